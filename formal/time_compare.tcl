# SOURCES
# Release 1.6's update control, ramp queue and realign unit are read under
# new module names beside the tree's, and the wiring of the two units is
# copied under a new name for them.
set tree $::env(TIME_RTL)
set release $::env(TIME_RELEASE)
set proofs $::env(TIME_PROOFS)
set work [pwd]

proc renamed {from to edits} {
    set file [open $from]
    set text [read $file]
    close $file
    foreach {pattern replacement} $edits {
        if {[regsub -all -line $pattern $text $replacement text] != 1} {
            error "time-compare: $pattern is not found once in $from"
        }
    }
    set file [open $to w]
    puts -nonewline $file $text
    close $file
}

renamed $release/update_ctrl.sv $work/update_ctrl_release.sv {
    {^module update_ctrl\y} {module update_ctrl_release}
    {^  ramp_queue u_segment_queue\y} {  ramp_queue_release u_segment_queue}
    {^  ramp_queue u_command_queue\y} {  ramp_queue_release u_command_queue}
}
renamed $release/ramp_queue.sv $work/ramp_queue_release.sv {
    {^module ramp_queue\y} {module ramp_queue_release}
}
renamed $release/realign.sv $work/realign_release.sv {
    {^module realign\y} {module realign_release}
}
renamed $proofs/time_compare_units.sv $work/time_units_release.sv {
    {^module time_units\y} {module time_units_release}
    {^  update_ctrl u_update\y} {  update_ctrl_release u_update}
    {^  realign u_realign\y} {  realign_release u_realign}
}

yosys read_slang --top time_compare -G INVARIANTS=$::env(TIME_INVARIANTS) \
    $proofs/clock_gate_cell.sv $tree/common/clock_gate.sv \
    $tree/tile/ramp_queue.sv $tree/tile/update_ctrl.sv $tree/tile/realign.sv $proofs/time_compare_units.sv \
    $work/ramp_queue_release.sv $work/update_ctrl_release.sv $work/realign_release.sv $work/time_units_release.sv \
    $proofs/time_compare.sv
yosys hierarchy -top time_compare
yosys proc

# MODEL
# Each clock gate becomes the enable of the registers behind it. The units'
# own assertions are left out.
yosys opt_clean
yosys formalff -declockgate
yosys opt_clean
yosys select -assert-none t:\$dlatch
yosys delete t:\$check c:reference.* c:tree.* %u %i
yosys select -assert-count 18 t:\$check c:output_* %i
