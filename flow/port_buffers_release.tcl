# Port buffers after global routing

# Release the port buffers held through repair
if {![info exists ::port_buffers_held]} {
  error "port buffers: no list of held buffers, the set-up hook did not run"
}
foreach inst $::port_buffers_held {
  $inst setDoNotTouch 0
}
puts "port buffers: [llength $::port_buffers_held] released"
