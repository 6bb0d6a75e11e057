# Slack at each net's driver, for the ECO's choice among nets of one function

foreach liberty $::env(CORNER_LIBS) {
  read_liberty $liberty
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] extract_timing.tcl]
extract_for_timing $::env(RC_RULES) $::env(REPORTS)/net_slack.spef
set_propagated_clock [all_clocks]

# Worst setup and hold slack through each driver, in ps
set out [open $::env(OUTPUT) w]
puts $out "net\tsetup_ps\thold_ps"
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      break
    }
  }
  if {$driver eq ""} {
    continue
  }
  set pin [get_pins $driver]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  puts $out [format "%s\t%s\t%s" [$net getName] \
    [expr {[string is double -strict $setup] ? $setup : "inf"}] [expr {[string is double -strict $hold] ? $hold : "inf"}]]
  incr count
}
close $out
puts "slack: $count nets written to $::env(OUTPUT)"
