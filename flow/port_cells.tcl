# Port register lookup

# Find the cells that drive the pocket's output ports
# From each port, the search goes back through buffers and at most two
# gates and stops at registers. It returns the registers and the other cells
# by name, and the port that reached each cell first.
proc port_cells {patterns} {
  set block [ord::get_db_block]
  set registers {}
  set gates {}
  set ports {}
  foreach bterm [$block getBTerms] {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set matched 1
      }
    }
    if {!$matched || [$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    set pending [list [list [$bterm getNet] 0]]
    while {[llength $pending] > 0} {
      set pending [lassign $pending item]
      lassign $item net depth
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![dict exists $ports [$inst getName]]} {
          dict set ports [$inst getName] [$bterm getName]
        }
        if {[$master isSequential]} {
          dict set registers [$inst getName] 1
          continue
        }
        if {![string match {BUF*} [$master getName]]} {
          if {$depth >= 2} {
            continue
          }
          incr depth
        }
        dict set gates [$inst getName] 1
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend pending [list [$input getNet] $depth]
          }
        }
      }
    }
  }
  return [list [dict keys $registers] [dict keys $gates] $ports]
}

# Find the pocket at the east end of the channel between the east partitions
# It returns the pocket's box in microns.
proc port_pocket {width} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core_right [expr {[[$block getCoreArea] xMax] / double($dbu)}]
  set east {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "mc_interp"} {
      set box [$inst getBBox]
      if {abs([$box xMax] / double($dbu) - $core_right) < 0.01} {
        lappend east [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  if {[llength $east] != 2} {
    utl::error FLW 951 "expected two partitions on the east edge, found [llength $east]"
  }
  set east [lsort -real -index 0 $east]
  return [list [expr {$core_right - $width}] [lindex $east 0 1] $core_right [lindex $east 1 0]]
}
