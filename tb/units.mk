# unit benches (filled in by the RTL work)
