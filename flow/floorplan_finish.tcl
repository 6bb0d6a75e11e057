# Floorplan completion

# Swap the flops for their scan twins, then set the clock gates' Vt
source $::env(PROJECT_ROOT)/flow/scan_swap.tcl
source $::env(PROJECT_ROOT)/flow/clock_gate_vt.tcl
