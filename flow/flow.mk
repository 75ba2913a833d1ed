# flow (filled in by the flow work)
