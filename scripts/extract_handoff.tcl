# Hand-off parasitics of one extraction corner

# This script runs in OpenROAD, not in the layout tool. With the same DEF,
# LEF and rules the layout tool's extractor reads about 7% more wire
# capacitance than OpenROAD's, which is the extraction that sign-off times
# with, so the delivered SPEF comes from OpenROAD (run record Hand-off SDC
# against sign-off, section Delivered parasitics).

# Load the corner's cells, the LEF and the routed layout
# The Liberty sets the resistance unit that the via values below are read in.
# OpenROAD can't read the layout tool's database, so the layout comes as DEF.
foreach liberty $::env(CORNER_LIBS) {
  read_liberty $liberty
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF)

# Set the via resistances
# The rules file gives wires only, so cuts take the platform's values.
source $::env(PLATFORM_DIR)/setRC.tcl

# Extract with the corner's model
define_process_corner -ext_model_index $::env(RC_MODEL) $::env(CORNER)
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(SPEF)
puts "extract: wrote $::env(SPEF) ($::env(CORNER), model $::env(RC_MODEL) of [file tail $::env(RC_RULES)], from [file tail $::env(DEF)])"
