# Hand-off constraints of one mode and corner

# Load the corner's libraries and the routed layout
foreach liberty $::env(CORNER_LIBS) {
  read_liberty $liberty
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)

# Time as sign-off does
if {[info exists ::env(PNR_TIMING_HOOK)]} {
  source $::env(PNR_TIMING_HOOK)
}

# Read the constraints as sign-off does
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]
puts "sdc: read $::env(SDC) on $::env(LEVEL) at the $::env(CORNER) corner"

# Read the original text
set original [open $::env(SDC)]
set lines [split [read -nonewline $original] "\n"]
close $original

# Find each reference register and its clock arrival
# A pin named in REFERENCE (CLOCK=PIN, space separated) replaces the one that
# at_mean_arrival picked.
set chosen {}
foreach pair [expr {[info exists ::env(REFERENCE)] ? $::env(REFERENCE) : ""}] {
  lassign [split $pair =] clock pin
  dict set chosen $clock $pin
}
set arrivals {}
set notes {}
foreach line $lines {
  if {![regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
    continue
  }
  set words [set ::$name]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "$clock has no clock tree, so at_mean_arrival named no register"
  }
  set pin [get_full_name [lindex $words $at+1]]
  if {[dict exists $chosen $clock]} {
    set pin [dict get $chosen $clock]
  }
  with_output_to_variable report [list report_arrival -digits 6 [get_pins $pin]]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
    error "cannot read the rising arrival of $clock at $pin from: $report"
  }
  dict set arrivals $name [list $clock $early $late]
  dict set notes $name [format "# %s: %s, mean arrival %.1f ps, this register %.1f ps early and %.1f ps late" \
    $clock $pin [mean_clock_arrival $clock] $early $late]
  puts "sdc: $clock counts from $pin, early $early ps, late $late ps"
}
if {![dict size $arrivals]} {
  error "no at_mean_arrival result in $::env(SDC)"
}

# Rewrite the text line for line
# Each port delay takes the register's arrival in as a number: the late one
# in -max and the early one in -min, added to an input's delay and taken from
# an output's. Sign-off reads a reference pin on the data's own side and
# without common-path credit, and the numbers keep every timer to that.
set header [list [lindex $lines 0] \
  "# Resolved on the routed $::env(LEVEL) of commit $::env(COMMIT)" \
  "# DEF sha256 $::env(DEF_SHA256)" \
  "# Port delays count from the clock arrival of the register nearest the mean" \
  "# arrival of that layout at the $::env(CORNER) corner, with its cells and parasitics." \
  "# Each delay holds that arrival, the late one in -max and the early one in -min." \
  "# Time it at that corner alone, with propagated clocks."]
set text {}
set scan_block 0
set delay {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)\s+(.+)$}
foreach line [lrange $lines 1 end] {
  if {[regexp {^\s*source\s+\S*sdc\.tcl\s*$} $line]} {
    lappend text "# Reference registers at the $::env(CORNER) corner"
  } elseif {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+\w+\]\s*$} $line -> name]} {
    lappend text [dict get $notes $name]
  } elseif {[regexp {^if \{!\[info exists ::scan_enable_free\]\} \{$} $line]} {
    set scan_block 1
  } elseif {$scan_block && $line eq "\}"} {
    set scan_block 0
  } elseif {[regexp $delay $line -> indent command name side value ports]} {
    if {![dict exists $arrivals $name]} {
      error "\$$name is no at_mean_arrival result: $line"
    }
    lassign [dict get $arrivals $name] clock early late
    set arrival [expr {$side eq "max" ? $late : $early}]
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    set resolved [format "%.3f" [expr {$value + $sign * $arrival}]]
    lappend text "$indent$command -clock $clock -$side $resolved $ports"
  } else {
    if {$scan_block} {
      set line [string trimleft $line]
    }
    lappend text $line
  }
}
set resolved_text [join [concat $header $text] "\n"]

# Refuse what is left unresolved
foreach pattern {{\msource\M} {at_mean_arrival} {mean_clock_arrival} {scan_enable_free} {\{\*\}\$} {-reference_pin}} {
  if {[regexp -line "^\[^#\]*$pattern" $resolved_text match]} {
    error "resolved copy still holds '$match'"
  }
}
set copy [open $::env(RESOLVED) w]
puts $copy $resolved_text
close $copy
puts "sdc: wrote $::env(RESOLVED)"
