# laypnr wire estimates

# Estimate wires from the extraction rules
# laypnr otherwise prices wires by the platform's layer values, which read
# the clock root and the pocket branch about 45 ps late at the slow corner
# against the extracted layout, so repair chased port paths that met.
set_extraction_rules_file $::env(RCX_RULES)
