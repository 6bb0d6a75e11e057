# Cells that layout added to a level, by kind

# Load the layout
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc area_of {master} {
  upvar #0 dbu dbu
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Sort a buffer or inverter by what its net tree reaches
# The tree is every net joined to the cell's nets through other repeaters.
# It counts with the partitions where it reaches a partition pin, else with
# the memories where it reaches a memory pin, else with the ports where it
# reaches a port, else with the top's own logic.
proc repeater? {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match {BUF*} $name] || [string match {INV*} $name]}]
}
proc reach {inst} {
  set seen_nets {}
  set pending {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
  set seen_insts [list [$inst getName]]
  set found {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $seen_nets [$net getName]]} {
      continue
    }
    dict set seen_nets [$net getName] 1
    if {[$net getBTermCount] > 0} {
      lappend found port
    }
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      set master [$other getMaster]
      if {[$master isBlock]} {
        lappend found [expr {[$master getName] eq "mc_interp" ? "partition" : "memory"}]
      } elseif {[repeater? $other] && [$other getName] ni $seen_insts} {
        lappend seen_insts [$other getName]
        foreach next [$other getITerms] {
          if {[$next getSigType] eq "SIGNAL" && [$next getNet] ne "NULL"} {
            lappend pending [$next getNet]
          }
        }
      }
    }
  }
  foreach kind {partition memory port} {
    if {$kind in $found} {
      return $kind
    }
  }
  return top
}

# Count every cell but taps, fill and macros
set kinds {logic "repeaters on partition nets" "repeaters on memory nets" "repeaters on port nets" \
  "repeaters on top nets" "hold buffers" "clock buffers" "port cells"}
foreach kind $kinds {
  dict set count $kind 0
  dict set area $kind 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}
      || [string match {TAP*} $name] || [string match {FILLER*} $name]} {
    continue
  }
  set output [$inst getFirstOutput]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
    set kind "clock buffers"
  } elseif {[string match {hold*} $name]} {
    set kind "hold buffers"
  } elseif {[string match {input*} $name] || [string match {output*} $name] || [string match {port_*} $name]} {
    set kind "port cells"
  } elseif {[repeater? $inst] && ![regexp {^_[0-9]+_$} $name]} {
    set kind "repeaters on [reach $inst] nets"
  } else {
    set kind logic
  }
  dict incr count $kind
  dict set area $kind [expr {[dict get $area $kind] + [area_of $master]}]
}

# Report
set total 0
set total_area 0.0
foreach kind $kinds {
  puts [format "cells: %-30s %7d %9.1f um2" $kind [dict get $count $kind] [dict get $area $kind]]
  incr total [dict get $count $kind]
  set total_area [expr {$total_area + [dict get $area $kind]}]
}
puts [format "cells: %-30s %7d %9.1f um2" total $total $total_area]
