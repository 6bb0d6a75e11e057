# Top power grid, M1 to M9

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Draw rails, straps and the M8 and M9 mesh
# M6 and M8 both run horizontally, so they cross nowhere and a direct
# connection found only 24 places to put vias; sign-off then read 14% of
# static drop. Upright M7 straps, one pair every 20 um, join them instead and
# take about 5% of M7's tracks. The cut pitches keep the vias within the
# deck's spacing: on the 0.288 um M6 straps pdngen cuts bars, which need
# 0.34 um of pitch for the deck's 45 nm between V6 cuts.
# The mesh straps are 2 um wide, the deck's widest, at a 6 um pitch, so each
# rail covers a third of M8 and M9. At 1.6 um every 10 um the mesh carried
# most of the drop from the bumps, 11 mV of the 16 mV at the fill FIFO.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 20.0 -offset 12.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the partitions' M6 supply pins to the mesh over M7
# The grid spans the partitions' supply pins, not their outlines. Over the
# outline, the mirrored east partitions' straps ran 1.92 um on into the channel
# between them, and the channel's VSS M6 strap then got a second row of V6
# cuts 8 nm from the core grid's own (32 cuts, rule V6.S.1-2-3). Over the pins
# the straps end at the last supply pin, 1.1 um inside the outline, and only
# those 32 V6 cuts and the M7 to M8 vias past the last pin are left out.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells mc_interp -grid_over_pg_pins
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.544 -pitch 20.0 -offset 12.0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid partitions -layers {M7 M8} -cut_pitch {0.078 0.078}

# Reach the L2 banks' M4 pins from M5
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeram_256x128} \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid memories -layers {M4 M5}

# Feed the small memories from dense straps up to M8
# The register files and the coefficient table draw 3 mW each on 8 um of
# width, several times the logic's density around them. At the core's pitch
# their current ran along M6 to M7 straps up to 10 um away, and sign-off read
# their supply pins 25 mV below the cells around them. M5 straps every
# 1.08 um, M6 every 2.16 um and two M7 pairs across each macro take it
# straight up to the mesh. The straps stop at the pin edges, which keep the
# router's way in.
define_pdn_grid -name small_memories -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64 fakeregfile_64x64 fakeram7_128x64} \
  -orient {R0 R180 MX MY} -halo {0 2.0 0 2.0}
add_pdn_stripe -grid small_memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid small_memories -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.513
add_pdn_stripe -grid small_memories -layer M7 -width 0.544 -spacing 0.544 -pitch 4.18 -offset 0.5
add_pdn_connect -grid small_memories -layers {M4 M5}
add_pdn_connect -grid small_memories -layers {M5 M6}
add_pdn_connect -grid small_memories -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid small_memories -layers {M7 M8} -cut_pitch {0.078 0.078}
