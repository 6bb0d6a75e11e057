# Top global routing set-up

# Set the router's estimates, then hold the port buffers
source [file join [file dirname [info script]] estimates.tcl]
source [file join [file dirname [info script]] port_buffers_keep.tcl]
