# SLOW NETS
# Restructuring at the global route left one of the derivative's players
# with a flop driving gates 440 um away on its worst path (0.94 ns of slew,
# 0.99 ns from the clock pin), and timing repair took back every buffer it
# tried there. With a tighter transition limit the ECO's repair_design
# buffers every net that slow.
set_max_transition 0.8 [current_design]
puts "ECO slow nets: [sta::max_slew_violation_count] over 0.8 ns"
