# Gated clock leaves of a routed level

# Load one corner and the routed layout
foreach liberty $::env(CORNER_LIBS) {
  read_liberty $liberty
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {![file readable $::env(SPEF)]} {
  puts "FAIL no parasitics $::env(SPEF)"
  exit 1
}
read_spef $::env(SPEF)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Follow a gate's output through buffers to the nets that clock registers
proc gated_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    set sinks {}
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match {BUF*} $master] || [string match {INV*} $master] || [string match {CKINV*} $master]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] > 0} {
      lappend leaves [list $current $sinks]
    }
  }
  return $leaves
}

# Measure each leaf: sinks, span of the sinks and the driver, worst slew
set rows {}
set gates 0
foreach inst [$block getInsts] {
  if {![string match {ICG*} [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  incr gates
  foreach leaf [gated_leaves [$output getNet]] {
    lassign $leaf net sinks
    set xs {}
    set ys {}
    set worst 0.0
    foreach iterm [concat [list [$net getFirstOutput]] $sinks] {
      if {$iterm eq "NULL"} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend xs $x
      lappend ys $y
    }
    foreach iterm $sinks {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set span [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
    lappend rows [list $worst $span [llength $sinks] [$inst getName] [$net getName]]
  }
}

# Report the worst leaves
set rows [lsort -real -decreasing -index 0 $rows]
set report [open $::env(REPORT) w]
puts $report "# gated clock leaves of $::env(LEVEL) at the $::env(CORNER) corner, worst slew first"
puts $report "slew_ps,span_um,sinks,gate,leaf_net"
foreach row $rows {
  lassign $row slew span sinks gate net
  puts $report [format "%.1f,%.1f,%d,%s,%s" $slew $span $sinks $gate $net]
}
close $report
set worst_span [lindex [lsort -real -decreasing -index 1 $rows] 0]
puts [format "gated: %d gates, %d leaves; worst slew %.1f ps (%s), widest span %.1f um (%s, %d sinks)" \
  $gates [llength $rows] [lindex $rows 0 0] [lindex $rows 0 4] [lindex $worst_span 1] [lindex $worst_span 4] [lindex $worst_span 2]]
