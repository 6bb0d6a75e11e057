# Power and clock tree by group

set out $::env(SIGNOFF_OUT)
set power_dir $out/power
set inputs [list $power_dir/power.tcl $power_dir/instances.tsv $out/layout/final.odb $out/parasitics/TT.spef $out/report.json]
foreach file $inputs {
  if {![file readable $file]} {
    puts "FAIL missing input $file"
    exit 1
  }
}

# Read the libraries, layout and parasitics of sign-off's power run
set script [open $power_dir/power.tcl]
set libraries {}
foreach line [split [read $script] \n] {
  if {[string match {set ::so::libs *} $line]} {
    foreach {match library} [regexp -all -inline {"([^"]+)"} $line] {
      lappend libraries $library
    }
  }
}
close $script
if {[llength $libraries] == 0} {
  puts "FAIL no library list in $power_dir/power.tcl"
  exit 1
}
suppress_message STA 1212
foreach library $libraries {
  read_liberty $library
}
read_db $out/layout/final.odb
read_spef $out/parasitics/TT.spef
set block [ord::get_db_block]
proc add {name keys value} {
  upvar $name table
  set sum $value
  if {[dict exists $table {*}$keys]} {
    set sum [expr {[dict get $table {*}$keys] + $value}]
  }
  dict set table {*}$keys $sum
}

# Sort every instance into a group
# Clock cells drive a clock net, as sign-off's clock group counts them. Hold
# buffers are named hold* and spare cells spare*, as in the Vt report.
set group {}
set count {}
set cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set output [$inst getFirstOutput]
  set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
  if {[[$inst getMaster] isBlock]} {
    set kind memories
  } elseif {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
    set kind clock
  } elseif {[string match spare* $name]} {
    set kind spares
  } elseif {[string match hold* $name]} {
    set kind hold
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    set kind registers
  } else {
    set kind logic
  }
  dict set group [string map {\\ {}} $name] $kind
}

# Sum sign-off's power of each instance by group
# Net switching counts with the driver, so the clock group holds the clock
# wires and the register clock pins that its nets reach.
set table [open $power_dir/instances.tsv]
gets $table
set sums {}
set clock_power {}
set total 0.0
while {[gets $table line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage all
  if {![dict exists $group $name]} {
    puts "FAIL $name of the power table is not in the layout"
    exit 1
  }
  set kind [dict get $group $name]
  dict incr count $kind
  if {$kind eq "clock"} {
    dict set clock_power $name [list [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
  }
  foreach column {internal switching leakage} {
    add sums [list $kind $column] [set $column]
  }
  set total [expr {$total + $all}]
}
close $table

# Check the sum against sign-off's figures
# Sign-off adds the memories' stated power to the table's, so the memories
# are taken from its macro figure.
set report [open $out/report.json]
set text [read $report]
close $report
foreach figure {power_mw macro_power_mw clock_power_mw} {
  if {![regexp "\"$figure\":\\s*(\[0-9.eE+-\]+)" $text -> value]} {
    puts "FAIL no $figure in $out/report.json"
    exit 1
  }
  set signoff($figure) $value
}
set table_memories [expr {([dict get $sums memories internal] + [dict get $sums memories switching] \
  + [dict get $sums memories leakage]) * 1e3}]
set total_mw [expr {$total * 1e3 - $table_memories + $signoff(macro_power_mw)}]
set clock_mw [expr {([dict get $sums clock internal] + [dict get $sums clock switching] \
  + [dict get $sums clock leakage]) * 1e3}]
foreach {mine figure} [list $total_mw power_mw $clock_mw clock_power_mw] {
  if {abs($mine - $signoff($figure)) > 0.001} {
    puts "FAIL the groups give [format %.4f $mine] mW for $figure, sign-off [format %.4f $signoff($figure)] mW"
    exit 1
  }
}

# Report dynamic power by group and leakage apart
puts "power: group cells internal_mw switching_mw dynamic_mw leakage_mw"
set leakage_mw 0.0
foreach kind {clock registers hold logic spares} {
  if {![dict exists $sums $kind]} {
    puts "power: $kind 0 0 0 0 0"
    continue
  }
  set internal [expr {[dict get $sums $kind internal] * 1e3}]
  set switching [expr {[dict get $sums $kind switching] * 1e3}]
  set leakage [expr {[dict get $sums $kind leakage] * 1e3}]
  set leakage_mw [expr {$leakage_mw + $leakage}]
  puts [format "power: %s %d %.4f %.4f %.4f %.4f" $kind [dict get $count $kind] $internal $switching \
    [expr {$internal + $switching}] $leakage]
}
puts [format "power: memories %d %.4f" [dict get $count memories] $signoff(macro_power_mw)]
puts [format "power: leakage %.4f" $leakage_mw]
puts [format "power: total %.4f mW, sign-off %.4f mW" $total_mw $signoff(power_mw)]

# Walk each clock tree from its port
# Each net gets the level of its driver, the port's net being 0, and counts
# as gated below a clock gate. A clock cell's power holds the switching of
# the net that it drives.
set clock_ports {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$bterm getIoType] eq "INPUT"} {
    lappend clock_ports [$bterm getName]
  }
}
set clock_ports [lsort $clock_ports]
set levels {}
set parts {}
set masters {}
foreach port $clock_ports {
  set frontier [list [[$block findBTerm $port] getNet] 0]
  set level 0
  while {[llength $frontier] > 0} {
    set next {}
    foreach {net gated} $frontier {
      set sinks 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set output [$inst getFirstOutput]
        set driven [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
        if {$driven ne "NULL" && [$driven getSigType] eq "CLOCK" && ![[$inst getMaster] isBlock]} {
          set master [[$inst getMaster] getName]
          set gate [string match ICG* $master]
          lappend next $driven [expr {$gated || $gate}]
          dict incr cells $port,$level,[regsub {_ASAP7_75t_.*$} $master ""]
          set part [expr {$gate ? "gates" : ($gated ? "gated" : "free")}]
          lassign [dict get $clock_power [string map {\\ {}} [$inst getName]]] internal switching leakage
          add parts [list $port $part cells] 1
          add parts [list $port $part internal] $internal
          add parts [list $port $part switching] $switching
          add parts [list $port $part power] [expr {$internal + $switching + $leakage}]
          add masters [list $port $part [regsub {_ASAP7_75t_.*$} $master ""]] 1
        } else {
          incr sinks
        }
      }
      set sta_net [sta::find_net [$net getName]]
      set pin_cap [expr {[$sta_net pin_capacitance [sta::cmd_scene] max] * 1e15}]
      set wire_cap [expr {[$sta_net wire_capacitance [sta::cmd_scene] max] * 1e15}]
      set part [expr {$gated ? "gated" : "free"}]
      foreach {key value} [list nets 1 sinks $sinks pin_cap $pin_cap wire_cap $wire_cap] {
        add levels [list $port $level $key] $value
        add parts [list $port $part $key] $value
      }
    }
    set frontier $next
    incr level
  }
}
set reached 0
dict for {port figures} $parts {
  foreach part {free gates gated} {
    if {[dict exists $figures $part cells]} {
      incr reached [dict get $figures $part cells]
    }
  }
}
if {$reached != [dict get $count clock]} {
  puts "FAIL the walk from [join $clock_ports {, }] reached $reached clock cells of [dict get $count clock]"
  exit 1
}

# Report each level of each tree
puts "tree: clock level nets sinks pin_ff wire_ff cells_driving_the_next_level"
dict for {port port_levels} $levels {
  dict for {level figures} $port_levels {
    set kinds {}
    foreach key [lsort -dictionary [dict keys $cells $port,$level,*]] {
      lappend kinds "[lindex [split $key ,] 2] [dict get $cells $key]"
    }
    puts [format "tree: %s %d %d %d %.1f %.1f %s" $port $level [dict get $figures nets] [dict get $figures sinks] \
      [dict get $figures pin_cap] [dict get $figures wire_cap] [join $kinds ", "]]
  }
}

# Report the free and gated parts of each tree
# Free nets switch every cycle, gated ones only when their gate is enabled.
puts "part: clock part nets sinks pin_ff wire_ff cells internal_mw switching_mw power_mw cells_by_kind"
foreach port $clock_ports {
  foreach part {free gates gated} {
    set figures [expr {[dict exists $parts $port $part] ? [dict get $parts $port $part] : {}}]
    set values {}
    foreach key {nets sinks pin_cap wire_cap cells internal switching power} {
      lappend values [expr {[dict exists $figures $key] ? [dict get $figures $key] : 0}]
    }
    set kinds {}
    if {[dict exists $masters $port $part]} {
      dict for {base number} [dict get $masters $port $part] {
        lappend kinds "$base $number"
      }
    }
    puts [format "part: %s %s %d %d %.1f %.1f %d %.4f %.4f %.4f %s" $port $part {*}$values \
      [join [lsort -dictionary $kinds] ", "]]
  }
}
