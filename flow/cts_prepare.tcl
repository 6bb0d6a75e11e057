# Clock tree preparation

# Estimate clock wires on M5
# The platform's clock wire value is about M1's resistance, while the tree is
# routed on M4 and above, so the builder would buffer far too often.
set_wire_rc -clock -layer M5

# Take the memories' clock pins off the tree
# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the registers. The pins are hung on the register tree afterwards.
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fake* [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend ::memory_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "clock tree: [llength $::memory_clock_pins] memory clock pins taken off the tree"

# Take the port pocket's registers off the tree
# They get an earlier tap of their own once the tree is built.
set ::pocket_clock_pins {}
if {[info exists ::env(POCKET_PORTS)]} {
  source $::env(PROJECT_ROOT)/flow/port_cells.tcl
  foreach name [lindex [port_cells $::env(POCKET_PORTS)] 0] {
    set iterm [[[ord::get_db_block] findInst $name] findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 954 "pocket register $name has no clock pin"
    }
    lappend ::pocket_clock_pins [list $name [[$iterm getNet] getName]]
    $iterm disconnect
  }
  puts "clock tree: [llength $::pocket_clock_pins] pocket register clock pins taken off the tree"
}

# Give the builder its cells and limits
if {[info exists ::env(PNR_CTS_HOOK)]} {
  source $::env(PNR_CTS_HOOK)
}
