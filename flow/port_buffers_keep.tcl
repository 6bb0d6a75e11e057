# Port buffers through repair

# Hold every port's buffer as it is
# Repair after global routing may fold a port's buffer into the logic
# behind it (pred_ready once drove an AND2 of the merge directly), and every
# port must meet a buffer before any logic. The buffers are released again
# once global routing ends. The list is global, since the flow sources each
# hook inside a procedure.
set ::port_buffers_held {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match {BUF*} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      lappend ::port_buffers_held $inst
    }
  }
}
foreach inst $::port_buffers_held {
  $inst setDoNotTouch 1
}
puts "port buffers: [llength $::port_buffers_held] held through repair"
