# Scan chains stitched again by clock leaf

# Restitch the level's own chains once the tree is built
# The chains were stitched by location before the tree existed, so one hop
# in two or three joined flops on different leaves, whose clocks lie up to
# 50 ps apart, and hold repair then spent about 3,700 buffers on the shift
# paths alone. Each clock's flops are now taken leaf by leaf, the leaves in
# a serpentine over the die and the flops of a leaf in a serpentine of
# their own, and cut again into chains. The ports, the chains' clocks and
# lengths, and each chain's last flop stay as they were: the way from that
# flop to its scan output may share a cell with functional logic, so it is
# not touched.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Follow a scan net through repeaters to the scan inputs it reaches
proc scan_inputs {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|INV)} $master]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

proc scan_output {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# Order flops in a serpentine over bands
proc serpentine_order {items band} {
  set keyed {}
  foreach item $items {
    lassign $item thing x y
    set row [expr {int($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $thing]
  }
  return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
}

# Trace the chains as stitched
set chain_flops {}
set heads {}
set tails {}
dict for {clock numbers} $::env(SCAN_CHAINS) {
  foreach number $numbers {
    set net [[$block findBTerm "scan_in\[$number\]"] getNet]
    set head {}
    set members {}
    while {1} {
      set inputs [scan_inputs $net]
      if {[llength $inputs] == 0} {
        break
      }
      if {[llength $inputs] > 1} {
        utl::error FLW 963 "chain $number forks into [llength $inputs] scan inputs"
      }
      set iterm [lindex $inputs 0]
      if {$head eq ""} {
        set head [$iterm getNet]
      }
      set flop [$iterm getInst]
      lappend members $flop
      set net [[$flop findITerm QN] getNet]
    }
    dict set heads $number $head
    dict set tails $number [lindex $members end]
    dict lappend chain_flops $clock {*}[lrange $members 0 end-1]
    dict set lengths $number [llength $members]
  }
}

# Stitch each clock's flops again, leaf by leaf
set band [expr {20.0 * $dbu}]
set hops 0
set shared 0
dict for {clock numbers} $::env(SCAN_CHAINS) {
  set leaves {}
  foreach flop [dict get $chain_flops $clock] {
    lassign [$flop getLocation] x y
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] [list $flop $x $y]
  }
  set leaf_items {}
  dict for {leaf members} $leaves {
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      set sum_x [expr {$sum_x + [lindex $member 1]}]
      set sum_y [expr {$sum_y + [lindex $member 2]}]
    }
    set count [llength $members]
    lappend leaf_items [list $leaf [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  set ordered {}
  foreach leaf [serpentine_order $leaf_items $band] {
    lappend ordered {*}[serpentine_order [dict get $leaves $leaf] [expr {2.7 * $dbu}]]
  }
  set first 0
  foreach number $numbers {
    set count [expr {[dict get $lengths $number] - 1}]
    set chain [concat [lrange $ordered $first [expr {$first + $count - 1}]] [list [dict get $tails $number]]]
    incr first $count
    set previous [dict get $heads $number]
    set previous_leaf ""
    foreach flop $chain {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous
      set leaf [[$flop findITerm CLK] getNet]
      if {$leaf eq $previous_leaf} {
        incr shared
      }
      incr hops
      set previous_leaf $leaf
      set previous [scan_output $flop]
    }
    puts "scan: chain $number on $clock stitched again, [llength $chain] flops, last [[lindex $chain end] getName]"
  }
}
puts "scan: $shared of $hops hops stay on one clock leaf"

# Remove repeaters and nets that no scan input needs any more
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    if {[$net getITermCount] == 1 && [$net getBTermCount] == 0 && [$net getSigType] eq "SIGNAL"} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set changed 1
    }
  }
}
foreach net [$block getNets] {
  if {[string match *_scan_qn [$net getName]] && [$net getITermCount] == 1 && [$net getBTermCount] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "scan: $removed repeaters left without a load removed"
