# gatesyn synthesis of one level

set top $::env(SYNTH_TOP)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports
set_thread_count $::env(SYNTH_THREADS)

# Read cells, slow corner, macros last
# The first Liberty file sets the time unit (ps), so it must be a standard cell file.
foreach liberty $::env(SYNTH_LIBERTY) {
  read_liberty $liberty
}
foreach lef $::env(SYNTH_LEF) {
  read_lef $lef
}

# Bar cells without a scan twin
# DFFHQx4 has Q only and no SDFH equivalent, so the scan swap could not replace it.
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# Keep registers as written
# Every register of the text stays, in its own polarity, so the netlist pairs
# register for register with the RTL in equivalence and sign-off checks.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the design
set rtl_options [list -top $top -ignore_assertions]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_SOURCES)

# Read constraints
set sdc_options {}
foreach folder $::env(SYNTH_SDC_DIRS) {
  lappend sdc_options -read_dir $folder
}
read_sdc {*}$sdc_options $::env(SYNTH_SDC)

# Synthesize
synthesize -stages $reports/stages

# Report and write
report_results > $reports/results.txt
report_cell_usage > $reports/cell_usage.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_checks -path_count 20 -format end > $reports/endpoints.txt
report_checks -path_count 5 > $reports/paths.txt
report_memories > $reports/memories.txt
write_register_record $reports/registers.tsv
write_netlist $::env(SYNTH_NETLIST)
