# Top power grid, M1 to M6 and M8 to M9

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Draw rails, straps and the M8 and M9 mesh
# M7 carries no supply, so it stays free for signals over the partitions.
# The cut pitches keep the stacked vias within the deck's spacing.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the partitions' M6 supply pins from M8
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells mc_interp -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M8} -cut_pitch {0.078 0.078}

# Reach the SRAMs' and register files' M4 pins from M5
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64} \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid memories -layers {M4 M5}
