source [file join $::env(FLOW_ROOT) flow lib kit.tcl]
set ::memories {}
set ::blocks {}
read_lefs
read_def $::env(FLOW_DEF)
write_verilog $::env(FLOW_VERILOG)
