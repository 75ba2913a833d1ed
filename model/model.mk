# model checking (filled in by the model work)
