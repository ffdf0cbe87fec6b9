# The peak-activity window of the ramps run: every ramp player on segments of
# the least length, link messages at the full rate, a realign with every
# event and an SRAM loaded over APB. The run prints the window's bounds.
[power]
workload = "+test=ramps +pclk_offset_ns=8.3"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"
