# SIGN-OFF'S MUTANT
# The register file as read, with one pin bit of one cell inverted: the
# cell of the given type on the given line in the logic of the given signal,
# back to the registers that feed it.
set rtl $::env(MATCH_RTL)
set parameters "-G ADDRESS_BITS=$::env(MATCH_ADDRESS_BITS) -G READ_CYCLES=$::env(MATCH_READ_CYCLES)"
set common "$::env(MATCH_PROOFS)/clock_gate_cell.sv $rtl/common/clock_gate.sv $rtl/common/sync_cell.sv"
set signal $::env(MATCH_SIGNAL)
set cell_type $::env(MATCH_CELL)
set port $::env(MATCH_PORT)

yosys read_slang --top core_regs {*}$parameters {*}$common $rtl/top/core_regs.sv
yosys hierarchy -top core_regs
yosys proc
yosys opt_clean
yosys select -set logic w:$signal %ci1:+\$aldff\[Q\] %ci1:+\$aldff\[D\] w:$signal %u %ci*:-\$aldff
yosys select -set target @logic t:\$$cell_type %i a:src=*core_regs.sv:$::env(MATCH_LINE).* %i
yosys select -assert-count 1 @target
if {$::env(MATCH_OPERAND) ne ""} {
    yosys select -assert-count 1 @target w:$::env(MATCH_OPERAND) %co1:+\$$cell_type\[$port\] %i
}
yosys rename -enumerate -pattern mutated_cell% @target
yosys mutate -mode inv -module core_regs -cell mutated_cell0 -port $port -portbit $::env(MATCH_BIT)
yosys rename core_regs gold
yosys design -stash signoff

# EDITED COPY
set gate $::env(MATCH_GATE)
yosys read_slang --top $gate {*}$parameters {*}$common $rtl/top/$gate.sv
yosys hierarchy -top $gate
yosys proc
yosys opt_clean
yosys rename $gate gate
yosys design -copy-from signoff -as gold A:top

# EQUIVALENCE
yosys async2sync
yosys equiv_make gold gate equiv
yosys hierarchy -top equiv
yosys equiv_simple -seq 4
yosys equiv_induct -seq 4
yosys equiv_status -assert
