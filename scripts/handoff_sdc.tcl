# Hand-off constraints of one mode

# Load one corner's libraries and the routed layout
foreach liberty $::env(CORNER_LIBS) {
  read_liberty $liberty
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)

# Read the constraints as sign-off does
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]
puts "sdc: read $::env(SDC) on $::env(LEVEL) at the $::env(CORNER) corner"

# Write the resolved copy
# The words that at_mean_arrival returned replace each expansion, with the
# reference pin by name, and the flow's scan_en switch is resolved as unset,
# so the copy reads no file and needs no helper.
if {[info exists ::env(RESOLVED)] && $::env(RESOLVED) ne ""} {
  set original [open $::env(SDC)]
  set lines [split [read -nonewline $original] "\n"]
  close $original

  # Find the helper's results
  set words {}
  set notes {}
  foreach line $lines {
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
      set resolved {}
      set start "its edge at the pin"
      foreach {option argument} [set ::$name] {
        if {$option eq "-reference_pin"} {
          set start [get_full_name $argument]
          set argument "\[get_pins {$start}\]"
        }
        lappend resolved "$option $argument"
      }
      dict set words "\{*\}\$$name " "[join $resolved " "] "
      dict set notes $name [format "# %s: %s, nearest the mean arrival of %.1f ps" $clock $start [mean_clock_arrival $clock]]
    }
  }
  if {![dict size $words]} {
    error "no at_mean_arrival result in $::env(SDC)"
  }

  # Rewrite the text line for line
  set header [list [lindex $lines 0] \
    "# Resolved on the routed $::env(LEVEL) of commit $::env(COMMIT)" \
    "# DEF sha256 $::env(DEF_SHA256)" \
    "# Port delays count from the register nearest the mean clock arrival of that" \
    "# layout at the $::env(CORNER) corner, with its cells, parasitics and clock tree." \
    "# Time it with propagated clocks."]
  set text {}
  set scan_block 0
  foreach line [lrange $lines 1 end] {
    if {[regexp {^\s*source\s+\S*sdc\.tcl\s*$} $line]} {
      lappend text "# Reference registers at the $::env(CORNER) corner"
    } elseif {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+\w+\]\s*$} $line -> name]} {
      lappend text [dict get $notes $name]
    } elseif {[regexp {^if \{!\[info exists ::scan_enable_free\]\} \{$} $line]} {
      set scan_block 1
    } elseif {$scan_block && $line eq "\}"} {
      set scan_block 0
    } else {
      if {$scan_block} {
        set line [string trimleft $line]
      }
      lappend text [string map $words $line]
    }
  }
  set resolved_text [join [concat $header $text] "\n"]

  # Refuse what is left unresolved
  foreach pattern {{\msource\M} {at_mean_arrival} {mean_clock_arrival} {scan_enable_free} {\{\*\}\$}} {
    if {[regexp -line "^\[^#\]*$pattern" $resolved_text match]} {
      error "resolved copy still holds '$match'"
    }
  }
  set copy [open $::env(RESOLVED) w]
  puts $copy $resolved_text
  close $copy
  puts "sdc: wrote $::env(RESOLVED)"
}

# Report every port's slack and the worst port paths
set report [open $::env(REPORT) w]
set ports {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  lappend ports [get_full_name $port]
}
foreach name [lsort -dictionary $ports] {
  set port [get_ports $name]
  puts $report [format "%s setup %s hold %s" $name [get_property $port slack_max] [get_property $port slack_min]]
}
close $report
report_checks -from [all_inputs -no_clocks] -path_delay min_max -group_path_count 5 -format full_clock_expanded \
  -digits 6 >> $::env(REPORT)
report_checks -to [all_outputs] -path_delay min_max -group_path_count 5 -format full_clock_expanded \
  -digits 6 >> $::env(REPORT)
puts "sdc: [llength $ports] ports reported in $::env(REPORT)"
