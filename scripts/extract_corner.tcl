# Parasitics of one extraction corner

# Load the corner's cells and the routed layout
# The Liberty sets the resistance unit that the via values below are read in.
foreach liberty $::env(CORNER_LIBS) {
  read_liberty $liberty
}
read_db $::env(DATABASE)

# Set the via resistances
# The rules file gives wires only, so cuts take the platform's values,
# which are also those of sign-off's extraction.
source $::env(PLATFORM_DIR)/setRC.tcl

# Extract with the corner's model
define_process_corner -ext_model_index $::env(RC_MODEL) $::env(CORNER)
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(SPEF)
puts "extract: wrote $::env(SPEF) ($::env(CORNER), model $::env(RC_MODEL) of [file tail $::env(RC_RULES)])"
