# The whole ramps run, the one workload whose link messages, tables and DAC
# samples are the same on both tops (case ramps and its 512-word variant):
# the tops' own power compared on one workload.
[power]
workload = "+test=ramps +pclk_offset_ns=8.3"
