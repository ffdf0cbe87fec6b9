# The self-test's run in the latency run, from the start's core edge to DONE:
# the four SRAMs under March C- and the bit mask element. The run prints the
# window's bounds.
[power]
workload = "+test=latency,bist_run +pclk_offset_ns=2.1"
from_ns = "bist_from_ns"
to_ns = "bist_to_ns"
