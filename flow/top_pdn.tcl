# Top power grid, M1 to M9

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Draw rails, straps and the M8 and M9 mesh
# The mesh's straps stand 10 um apart, because at 20 um the drop between
# bumps read 15 to 20 mV over plain logic against the top's 12 mV.
# M6 and M8 both run horizontally, so they cross nowhere and a direct
# connection found only 24 places to put vias; sign-off then read 14% of
# static drop. Upright M7 straps, one pair every 20 um, join them instead and
# take about 5% of M7's tracks. The cut pitches keep the vias within the
# deck's spacing: on the 0.288 um M6 straps pdngen cuts bars, which need
# 0.34 um of pitch for the deck's 45 nm between V6 cuts.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 20.0 -offset 12.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the partitions' M6 supply pins to the mesh over M7
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells mc_interp -halo {0 0 0 0}
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.544 -pitch 20.0 -offset 12.0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid partitions -layers {M7 M8} -cut_pitch {0.078 0.078}

# Reach the SRAMs' M4 pins from M5
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeram7_128x64} \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid memories -layers {M4 M5}

# Reach the register files' M4 pins from denser M5 straps
# At the core's 5.4 um pitch one or two straps of each net cross an 8.36 um
# register file, and sign-off read its supply pins 25 mV below the cells
# around it.
define_pdn_grid -name register_files -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64 fakeregfile_64x64} \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
