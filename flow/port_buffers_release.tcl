# Port buffers after global routing

# Release the port buffers held through repair
if {[info exists port_buffers]} {
  foreach inst $port_buffers {
    $inst setDoNotTouch 0
  }
  puts "port buffers: [llength $port_buffers] released"
}
