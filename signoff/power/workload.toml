# The bench's workload run, on which the release goals hold
[power]
workload = "test=workload"
