# Scan chain stitching by location

# Place once without chains
# The chains follow this placement, and the next global placement sees them.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
global_placement -skip_io -density $::env(PLACE_DENSITY)

# Trace a clock pin back to its port through buffers and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Group scan flops by clock
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {![dict exists $::env(SCAN_CHAINS) $clock]} {
    utl::error FLW 911 "scan flop [$inst getName] is clocked from '$clock', which has no chain"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list $inst $x $y]
}

# Order a clock's flops in a serpentine over bands of rows
proc serpentine {members band} {
  set keyed {}
  foreach member $members {
    lassign $member inst x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Connect a pin to a port's net, making the net where none is
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 912 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# Free a scan output from its tie cell
proc drive_port {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      } else {
        utl::error FLW 913 "$name is driven by [$inst getName], not by a tie cell"
      }
    }
    $bterm disconnect
    if {[llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}

# Stitch each clock's chains
# Flops are cut into equal runs along the serpentine. No chain may end on a
# synchronizer's first stage, whose output is metastable in capture.
set band [expr {round(10.0 * $dbu)}]
dict for {clock chains} $::env(SCAN_CHAINS) {
  if {![dict exists $flops $clock]} {
    utl::warn FLW 914 "no scan flop on $clock"
    continue
  }
  set ordered [serpentine [dict get $flops $clock] $band]
  set count [llength $chains]
  set total [llength $ordered]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    set chain [lrange $ordered $first $last]
    if {[llength $chain] > 1 && [string match *sync.stage1* [[lindex $chain end] getName]]} {
      set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
    }
    set number [lindex $chains $index]
    set previous [port_net "scan_in\[$number\]"]
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst]
    }
    drive_port "scan_out\[$number\]" $previous
    puts "scan: chain $number on $clock, [llength $chain] flops"
  }
}
