# SLOW NETS
# The derivative's ECO applied this at commit 087f9c7, whose route-stage
# restructuring left a flop driving gates 440 um away on the worst path
# (0.94 ns of slew), where timing repair took back every buffer it tried.
# With a tighter transition limit the ECO's repair_design buffers every net
# that slow. The later layouts meet their goals without it, so no level
# names it (ECO_PATCHES_bicske_dds_512=flow/bicske_dds/eco_slew.tcl applies
# it to the derivative).
set_max_transition 0.8 [current_design]
puts "ECO slow nets: [sta::max_slew_violation_count] over 0.8 ns"
