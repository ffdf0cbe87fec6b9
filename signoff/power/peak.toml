# The bench's peak-activity run: every ramp player on segments of the least
# length, link messages at the full rate, a realign on every channel and an
# SRAM loaded over APB
[power]
workload = "+test=peak"
