# Clock tree preparation of the top

source $::env(PROJECT_ROOT)/flow/cts_prepare.tcl
source $::env(PROJECT_ROOT)/flow/estimates.tcl
