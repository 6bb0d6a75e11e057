run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
interp_synth_1,mc_interp,synthesis,1,,,,,4950,30039,HFILTER_WIDTH 2; slack is the synthesis estimate of the layout
interp_synth_1_width1,mc_interp,synthesis,4,,,,,4282,25594,trial copy with HFILTER_WIDTH 1; slack is the synthesis estimate
interp_place_1,mc_interp,global placement,48.9,0,23.4,,,,33053,first placement; chains found broken by the check (checker fault)
interp_place_width1,mc_interp,global placement,,,,,,,28639,trial copy with HFILTER_WIDTH 1; cell count only
interp_place_2,mc_interp,global placement,30.7,0,24.7,0,,5984,33020,scan_en at nine cycles; overflow after global routing
top_place_1,tullow_mc,detailed placement,,,,,,,,failed: taps under the edge-strip blockages (DPL-0033)
top_place_2,tullow_mc,global placement,-62.0,-460.8,12.4,312,,,59571,stacked partitions 12.01 um apart; scan_en timed at 1111 ps
top_place_3,tullow_mc,global placement,-178.7,-1878.6,16.3,,,,55317,stack gap 11.88 um; scan_en timed at 1111 ps
top_place_4,tullow_mc,global placement,-182.4,-182.4,20.3,330,,7269,47042,scan_en at nine cycles; one path left in the dispatcher
top_place_5,tullow_mc,global placement,38.9,0,19.6,,,,47488,new RTL and per-corner partition views; floorplan check failed a 14.6 um gap
top_place_6,tullow_mc,global placement,4.5,0,21.9,,,,47256,memories in the band placed by the gap rule; floorplan check passes
interp_place_3,mc_interp,global placement,24.1,0,23.3,,,,32761,latest RTL; floorplan check 23 of 23
top_place_6_buffers,tullow_mc,global placement,4.5,0,21.9,,,,47256,of these about 19000 are buffers from timing-driven placement (+25.8% cell area)
interp_route_1,mc_interp,detailed route,20.5,0,10.0,3,0,,,memories hung on a register leaf: bank clocks 120 ps late and 2519 hold buffers at the tree; slack after the tree
interp_route_2,mc_interp,GDS,47.0,0,6.0,3,0,6224,35647,memories behind their own clock buffers; 1420 hold buffers at the tree; slack from sign-off at commit 87be501
top_route_1,tullow_mc,detailed route,-211.1,-49444.9,,49,2,,,reset pins counted from the mean arrival and scan_en cut to one cycle into fabric_clk; two M4 markers at the abutting tag arrays
top_route_2,tullow_mc,GDS,22.8,0,,0,0,,58233,constraints mended and register files 0.54 um off the bank row; flat setup slow corner at commit 87be501; pred_* 874.5 ps from the clock pin
interp_signoff_1,mc_interp,sign-off,47.0,0,6.0,,0,6224,35647,commit 87be501; SIGNOFF OPEN on gatesim (top RTL assertion before reset)
top_signoff_1,tullow_mc,sign-off,50.2,0,1.9,,4893,8266,58233,commit 87be501; FAIL on gatesim structure ir (14.1%) drc (V6 spacing and M7 width at the M6 to M8 via stacks)
top_signoff_2,tullow_mc,sign-off,49.2,0,2.8,,0,8342,,M7 straps and 10 um mesh; FAIL on gatesim and ir (4.15%); drc and structure pass
interp_route_3,mc_interp,GDS,31.7,0,4.1,0,0,7014,40023,commit f26a6b4 from its own checkout; slack from sign-off
interp_signoff_2,mc_interp,sign-off,31.7,0,4.1,,0,7014,40023,commit f26a6b4; SIGNOFF OPEN on gatesim (an output beat before reset from the all-ones start)
top_place_7,tullow_mc,global placement,-30.1,-172.4,20.7,,,,51830,commit f26a6b4; L2 arbiter entry_line to the tag arrays' raddr_in
top_grt_3,tullow_mc,global route,,,,2719,,,,failed (GRT-0232): repair after global routing added 15582 buffers in 12781 nets
top_route_3,tullow_mc,detailed route,,,,4293,1347,,,north partitions flipped and no repair after global routing; unrouted nets beside the west partitions; dropped
top_route_4,tullow_mc,detailed route,,,,2403,687,,,no repair after global routing; M4 markers at the tag arrays' pin edges (712 with the grid of 87be501)
top_route_5,tullow_mc,GDS,18.4,0,2.2,1524,0,,,tag arrays on the M5 track grid and a 20 ps hold margin; slack from sign-off; flat setup 6.6 ps; pred_* 804.3 ps from the clock pin
top_signoff_3,tullow_mc,sign-off,18.4,0,2.2,,0,,,commit f26a6b4; FAIL on ir (stale pending row) and levels (partition run in another checkout); static drop 0.92% VDD and 0.98% VSS; gatesim open
interp_route_4,mc_interp,GDS,53.5,0,6.4,0,0,7328,42035,commit 24d4c38 (two-way L1) from its own checkout; slack from sign-off
interp_signoff_3,mc_interp,sign-off,53.5,0,6.4,,0,7328,42035,commit 24d4c38; SIGNOFF PASS (27 checks); static drop 0.37%
top_route_6,tullow_mc,GDS,,,,0,0,9152,61534,commit 24d4c38 with the port pocket; flat setup 6.7 ps; pred_valid 551.0 ps and cmd_ready 583.6 ps from the clock pin
top_signoff_4,tullow_mc,sign-off,,,,,0,9152,61534,commit 24d4c38; FAIL: leaf nets named like their buffers (netlist checks in error and parasitics) and port skew 58.9 ps at the pocket
top_route_7,tullow_mc,GDS,17.6,0,11.6,0,0,9152,61534,commit e512279 (pocket nets renamed); slack from sign-off; flat setup 6.7 ps and hold 5.6 ps
top_signoff_5,tullow_mc,sign-off,17.6,0,11.6,,0,9152,61534,commit e512279; SIGNOFF OPEN on the throughput goal alone (3286 against 4000); static drop 1.46% VDD and 1.54% VSS
reset_sweep_interp,mc_interp,gate-level bench,,,,,,,,reset_sweep on the synthesized and routed partition (RTL of 5b15b15); 8 of 8 pass with 78 resets each
reset_sweep_top,tullow_mc,gate-level bench,,,,,,,,reset_sweep on the synthesized and routed top (RTL of 5b15b15); 8 of 8 pass with 78 resets each
top_grt_4,tullow_mc,global route,-119.8,-3759.7,,0,,9779,,commit 8d40fd4 tree with the stock repair after global routing; 5374 buffers in 5145 nets were crosstalk cures; 2371 hold buffers; slack on the platform's layer values; 1929 tracks over the adjusted capacity
top_grt_5,tullow_mc,global route,-35.4,,,0,,9270,,crosstalk cures off: design repair added nothing; setup repair chased pred_valid on the layer values; 2088 hold buffers
top_grt_6,tullow_mc,global route,-0.4,-1.0,,0,,9193,,crosstalk cures off and estimates from the extraction rules at global route only; pred_data[42] left 0.4 ps short by a 20 ps hold margin
top_route_8,tullow_mc,GDS,23.0,0,9.3,0,0,7904,51078,run4: repair after global routing with rules and no crosstalk cures from the tree on; hold margin 10; slack from sign-off slack and electrical (both pass); flat setup 13.3 ps; pred_valid 577.6 ps and cmd_ready 619.9 ps from the clock pin
top_route_9,tullow_mc,GDS,,,,0,0,7286,42761,run2: as run4 with rules and no crosstalk cures from placement on; flat timing FAIL on pred_data[42] at 578.6 ps from the clock pin
top_route_10,tullow_mc,GDS,29.7,,-6.5,0,0,7216,41775,run3: as run2 with a 5 ps hold margin; sign-off slack FAIL on hold from cmd_data[0] (-3.2 ps slow and -6.5 ps fast); electrical passes
top_route_11,tullow_mc,GDS,26.6,0,7.5,0,0,7319,43223,run5 (committed flow): no crosstalk cures from placement on; rules from the tree on; hold margin 10; sign-off slack and electrical pass (build/signoff/flow_3); flat setup 11.9 ps; pred_valid 570.4 ps and cmd_ready 600.9 ps from the clock pin
top_route_12,tullow_mc,GDS,4.8,,1.2,0,0,,,commit 73a83d9 (wake registers) with the earlier flow; slack from sign-off slack and electrical (pass); clocks FAIL on clock slew 82.0 ps at 5 pins of one arbiter entry's gated clock (limit 60 at TT); flat setup -8.3 ps on the grant path to the tag arrays' read address; pred_valid 557.9 ps and cmd_ready 595.3 ps from the clock pin; skew 97.3 ps
top_route_13,tullow_mc,GDS,-19.0,,7.3,0,0,,,"commit fde9b9b (offers formed before the grant) with TOP_ROUTE_REPAIR=1; sign-off slack FAIL (pred_ready into a pocket register, 5 endpoints); clocks and electrical pass; flat setup between registers +7.0 ps; pred_valid 662.6 ps and cmd_ready 699.7 ps from the clock pin (pocket branch 470 ps in the top's own timing against its 443 ps target)"
interp_release_1,mc_interp,sign-off,53.5,,6.4,,0,7328,42031,release run at commit 3cfb5bc with --release; SIGNOFF FAIL on record alone (bench figures of the earlier L2 in runs/signoff.csv); 28 checks pass; drop 0.37%
top_release_1,tullow_mc,sign-off,-2.2,,1.1,,20,9242,64310,"release run at commit 3cfb5bc with --release; SIGNOFF FAIL on slack (one endpoint into the coefficient table's write data), drc (20 V6 spacing markers), goals (throughput 3379 against 4000, pending), record and levels; 25 checks pass; drop 1.55% with the earlier die's feed points; flat setup -23.7 ps and hold -0.4 ps"
interp_release_2,mc_interp,sign-off,53.5,,6.4,,0,7328,42031,the release build signed again with --release at commit 66968ad after the record was renewed; SIGNOFF PASS (28 checks; lock not applicable in that copy)
top_eco_1,tullow_mc,ECO,13.5,0,1.1,,32,,,make eco-top on the release layout (commit 3cfb5bc) with its sign-off SS parasitics: _39578_ OA332x1 RVT to LVT; sign-off slack electrical clocks routing pass (build/signoff/eco_1); wd_in[61] of the coefficient table -2.2 to 16.9 ps; flat timing FAIL (that path -4.3 ps on the flow SPEF and a release hold of -0.35 ps at the fast corner); drc is the 32 router markers on VSS V6 vias that the release route has too
top_route_14,tullow_mc,ECO,,,,0,0,,,"partitions' grid over their supply pins (commit 52fe932) and a first ECO stage: router markers 0 (32 before); its rounds timed no extracted wires and swapped buffers to delay cells that the flow bars, so the script was mended (runs/top_close.rst)"
top_route_15,tullow_mc,ECO,4.5,0,-14.1,0,0,,,"ECO with its own extraction and the flow's cell choice: the hold round read pred_data outputs 14.1 ps short against the top's own mean arrival and added 686 buffers; port hold left to sign-off since"
top_route_16,tullow_mc,GDS,6.2,0,9.4,0,0,,,"ECO rounds on registers only, pocket aimed 85 ps: flat timing FAIL on skew 101.8 ps (pocket 423.8 ps, one L2 miss entry 525.6 ps); flat setup 6.2 ps"
top_route_17,tullow_mc,GDS,7.5,0,8.6,0,0,9506,64998,"pocket aimed 78 ps (commit 4830201): flat timing PASS, setup 7.5 ps, hold 8.0 ps, skew 98.4 ps, pred_valid 558.3 ps and cmd_ready 596.2 ps from the clock pin; repeated from the floorplan with the same DEF"
interp_signoff_4,mc_interp,sign-off,53.5,,6.4,,0,7328,42031,whole sign-off on the build of top_route_17: SIGNOFF PASS (29 checks)
top_signoff_6,tullow_mc,sign-off,21.4,,5.2,,0,9506,64998,"whole sign-off on the build of top_route_17: 28 checks pass including drc; FAIL on record (cell area 9506.5 against 9151.7); throughput goal open; drop 1.55%"
top_route_18,tullow_mc,GDS,26.8,0,10.5,0,0,7632,45894,"as top_route_17 with TOP_ROUTE_REPAIR=1: flat timing PASS, skew 91.6 ps, pred_valid 573.9 ps of 578; sign-off FAIL on clocks (clock slew 65.2 ps at TT on two registers of one merge output FIFO leaf spread over 82 um), setup 43.4 ps and drc pass; not kept"
interp_release_3,mc_interp,sign-off,53.5,,6.4,,0,7328,42031,release run 1.1 from a clean checkout of commit 30810d6: SIGNOFF PASS (29 checks)
top_release_2,tullow_mc,sign-off,21.4,,5.2,,0,9506,64998,"release run 1.1 from a clean checkout of commit 30810d6: SIGNOFF OPEN (29 checks pass, throughput goal open); flat timing, scan, reset sweep, four-state, floorplan and Vt pass; drop 1.55%"
top_route_19,tullow_mc,GDS,26.8,0,30.1,0,0,7632,45894,"repair after global routing as the default flow (commit 0c20b18's settings before its new steps): reproduces top_route_18; gated leaf clknet_leaf_3__13330_ at 62.7 ps at TT (17 pins over 82 um from the tree step on); flat skew 91.6 ps, pred_valid 573.9 ps (runs/top_lean.rst)"
top_route_20,tullow_mc,GDS,20.0,0,30.0,0,0,7692,46944,"leaves bounded to 30 um and the clock root buffer moved to the pin: worst gated leaf 47.7 ps at TT; legalization put the root back beside u_interp0 (86 ps at its output as before); pocket 457.6 ps, pred_valid 586.2 ps FAIL, skew 76.9 ps"
top_route_21,tullow_mc,route,,,,0,27,,,memory clock buffers beside the leaf buffer instead of the macro pin: 27 router markers on M4 at the east tag array's pins; not kept
top_route_22,tullow_mc,GDS,46.2,0,30.1,0,0,7715,47081,"leaves 45 um and the memories' parent nets driven by BUFx12: L2 banks no longer latest; 4,621 hold buffers (3,681 on scan inputs); flat skew 87.4 ps, pred_valid 579.5 ps FAIL; cells and area over the targets"
top_route_23,tullow_mc,route,,,,0,15,7393,43168,"top's scan chains stitched again by clock leaf: 1,118 hold buffers (route database); a pocket aim from the pin budgets on the tree step's estimates (222 ps of output path against 129 ps routed) chose the earliest tap, not kept; 15 router markers at the east tag array; scan tails rewired through functional cells, netlist not usable"
top_route_24,tullow_mc,GDS,8.2,0,30.0,0,0,7425,43514,"CTS_SLEW_LIMIT 55: deeper tree, u_interp3's registers 535 to 573 ps against u_interp0's 478 to 515 ps, flat skew 114.1 ps FAIL, pred_valid 588.6 ps FAIL; not kept; scan tails rewired through functional cells, netlist not usable"
top_route_25,tullow_mc,route,,,,0,22,,,"partitions' clock pins on repeated branches aimed at the earliest pin arrival: aims missed by up to 40 ps and the trunk took the load; not kept; route markers at the east tag array mended by routing their nets again (the route hook, kept); scan tails rewired through functional cells, netlist not usable"
top_route_26,tullow_mc,GDS,15.4,0,30.1,0,0,7428,43639,"a buffer beside each partition's clock pin: every partition about 20 ps later, flat skew 97.8 ps, pred_valid 578.3 ps FAIL; not kept; scan tails rewired through functional cells, netlist not usable"
top_route_27,tullow_mc,ECO,11.7,0,30.1,0,0,7404,43329,"first ECO clock round (fixed aim, pocket path not spared): trunk sized to BUFx16f, latest 509.6 ps, but pocket 413 ps: flat skew 100.4 ps FAIL, prediction outputs' hold -17.5 ps in flat timing; scan tails rewired through functional cells, netlist not usable"
top_route_28,tullow_mc,ECO,15.4,0,30.1,0,0,7419,43582,"clock round sparing the pocket's path, pocket set by its mean arrival: flat skew 93.1 ps, pred_valid 573.5 ps (flat read the pocket 4 ps later than the round); scan tails rewired through functional cells, netlist not usable"
top_route_29,tullow_mc,ECO,15.4,0,30.1,0,0,7419,43582,"pocket set by the outputs' arrivals, leaf buffers sized together, last trim from the pocket's first register: flat skew 89.0 ps, pred_valid 572.2 ps; sign-off slack (setup 26.8, hold 6.3), clocks and electrical pass (build/signoff/try1); scan tails rewired through functional cells, netlist not usable"
top_route_30,tullow_mc,GDS,42.4,0,30.1,0,0,7408,43315,"commit 51c56b3: the builder's default rules, route hook, ECO margin 9 ps and slew repair in the setup round (a 242 um detour of global routing); flat skew 87.5 ps, pred_valid 571.5 ps, cmd_ready 601.9 ps; sign-off slack (setup 51.4, hold 3.5), clocks, electrical and routing pass (build/signoff/try3); the netlist fails the workload (scan tails rewired through functional cells since top_route_23), so not usable"
top_route_31,tullow_mc,GDS,46.0,0,30.1,0,0,7403,43296,scan restitch keeps each chain's last flop: the workload passes on the final netlist (gatesim on a copy of the configuration) and the scan shift check passes; one clock round: pred_valid 575.6 ps FAIL (the pocket moved 9 ps when its larger leaf buffers were legalized and routed)
top_route_32,tullow_mc,GDS,46.0,0,30.1,0,0,7403,43296,"commit 15e5cc5: the clock round runs twice; flat timing pass, skew 84.5 ps, pred_valid 570.3 ps, cmd_ready 614.7 ps; worst gated leaf 49.2 ps at TT; scan shift check passes"
interp_release_4,mc_interp,sign-off,53.5,,6.4,,0,7328,42031,release run 1.2 from a clean checkout of commit 0d555b6 with --record: SIGNOFF PASS (28 checks; record written and not compared)
top_release_3,tullow_mc,sign-off,56.6,,4.7,,0,7403,43296,"release run 1.2 from a clean checkout of commit 0d555b6 with --record: SIGNOFF OPEN (28 checks pass, throughput goal open; record written and not compared); power 253.94 mW with every level; drop 1.55%; flat timing, scan, reset sweep, four-state, floorplan and Vt pass; flat skew 84.5 ps, pred_valid 570.3 ps, cmd_ready 614.7 ps; DEF identical to top_route_32"
top_slack_handoff,tullow_mc,sign-off slack,56.6,,4.7,,,7403,43296,"--only slack on the release 1.2 layout for the hand-off SDC comparison (run record Hand-off SDC against sign-off): 36 of 36 items pass, pred_data[33] hold +32.6 ps at the slow corner"
eco_bipred_0,tullow_mc,sign-off,,,,,,,43281,"first ECO edit (commit e102dc8): nested cone copies shared names and overwrote each other, 51 of 94 cells placed and 33 pins undriven; sign-off failed in structure, equivalence and every gate-level run; fixed in 49e2686"
eco_bipred_1,tullow_mc,sign-off,56.6,,3.0,,0,7405,43324,"ECO bipred_offset on the release 1.2 top (commit 49e2686, development build): 95 cells added (one register), 67 removed, 0 moved, 255 nets rerouted; SIGNOFF OPEN (29 checks pass, throughput goal open); flat skew 84.4 ps, pred_valid 570.5 ps, cmd_ready 614.8 ps; power 253.94 mW; hand-off SDC within 2.8 ps of sign-off at every port"
interp_release_5,mc_interp,sign-off,53.5,,6.4,,0,7328,42031,release run 1.3 from a clean checkout of commit 6ad88b0 with --record: SIGNOFF PASS (28 checks; record written and unchanged); hand-off SDC on the delivered SPEF within 1.5 ps of sign-off at every port
top_release_4,tullow_mc,sign-off,56.6,,4.7,,0,7403,43296,"release run 1.3 from a clean checkout of commit 6ad88b0 with --record: the release 1.2 top rebuilt byte for byte (final DEF sha256 dcd47638); SIGNOFF OPEN (28 checks pass, throughput goal open; record written and unchanged); flat skew 84.5 ps, pred_valid 570.3 ps, cmd_ready 614.7 ps; hand-off SDC within 2.4 ps of sign-off"
eco_bipred_release_1,tullow_mc,sign-off,56.6,,3.0,,0,7405,43324,"release run 1.3 from a clean checkout of commit 6ad88b0 with --record: ECO bipred_offset, 95 cells added (one register), 67 removed, 0 resized, 0 moved, 255 nets rerouted; SIGNOFF OPEN (29 checks pass, throughput goal open; record written and unchanged); flat skew 84.4 ps, pred_valid 570.5 ps, cmd_ready 614.8 ps; power 253.94 mW; delivered SDC on the delivered SPEF within 0.8 ps of sign-off; every project check passes"
top_port_hold_1,tullow_mc,flat timing,,,,,,,,"development build of commit 8c48e73: the ECO's hold rounds see the port budgets (inputs from sign-off's reference register, east outputs from the mean arrival, 8 ps); the fast round swapped 180 east output buffers for smaller RVT ones and flat timing failed with pred_valid 603.7 ps and cmd_ready 641.3 ps from the clock pin; east output hold +26.0 ps slow, +12.8 ps fast (run record Port hold at the top)"
top_port_hold_4,tullow_mc,flat timing,,,,,,,,"development build: east outputs slowed step by step (RVT output buffer, RVT inverter, smaller RVT buffers) at both corners; flat timing failed with pred_valid +3.95 ps of hold at the fast corner (target 5) and pred_data[61] at 574.9 ps from the clock pin (target 573)"
top_leakage_1,tullow_mc,sign-off slack,20.7,,9.9,,,7425,43285,"development build of commit 39455db with spares and the leakage stage: signoff --only slack,electrical passes, but setup +20.7 ps on the merge's product paths, which hold no swapped cell and which the ECO's setup round had left at 5.5 ps in the router's timer; whole-block leakage 559.5 uW at SS (run record Leakage recovery)"
interp_leakage_1,mc_interp,sign-off slack,31.9,,4.4,,,7371,42489,"development build of commit 39455db: 288 spares; leakage stage 1466 cells to RVT, 117.5 to 106.5 uW at SS, stage setup 42.4 to 30.0 ps; signoff --only slack,electrical passes"
top_port_hold_5,tullow_mc,sign-off slack,31.4,,9.9,,,,,"development build of commit 7c53151: east outputs mended at the slow corner alone to 12 ps, pocket 8 ps inside the pin budgets, setup round at 25 ps without the east outputs; signoff --only slack,electrical passes; flat timing passes every port: east output hold +31.4 ps slow, +15.9 ps fast, input hold +16.0 ps fast, pred_* 569.5 ps and cmd_ready 607.7 ps from the clock pin, setup between registers +31.2 ps; leakage 133.1 uW at the top (run records Port hold at the top, Leakage recovery)"
interp_release_6,mc_interp,sign-off,31.9,,4.4,,0,7371,42489,"release run 2.0 from a clean checkout of commit d1afa88 with --record: SIGNOFF PASS (28 checks); 288 spare cells; leakage 106.5 uW at SS after the stage (117.5 before); hand-off SDC on the delivered SPEF within 0.8 ps of sign-off at every port"
top_release_5,tullow_mc,sign-off,31.4,,9.9,,0,7425,43285,"release run 2.0 from a clean checkout of commit d1afa88 with --record: SIGNOFF OPEN (28 checks pass, throughput goal open); 340 spare cells; whole-block leakage 559.2 uW at SS (638.0 before the stage, 672.5 in release 1.3); port hold from the mean arrival +31.4/+15.9 ps (pred_valid), inputs +9.9 ps at FF in sign-off's reading; flat skew 86.8 ps, pred_* 569.5 ps and cmd_ready 607.7 ps from the clock pin; power 254.42 mW (release 1.3 253.94 mW); hand-off SDC within 1.8 ps of sign-off; every project check passes"
interp_power_13,mc_interp,sign-off power,,,,,,7328,42031,"release 1.3's partition rebuilt from commit 6ad88b0: signoff --only power 34.188 mW; clock buffers and gates 1.801, registers 4.174, hold buffers 0.064, other logic 1.866, memories 26.272, leakage 0.012 mW; tree 497 buffers in 5 levels, free part 76 buffers 1.308 mW (run record Power rise of release 2.0)"
interp_power_20,mc_interp,sign-off power,,,,,,7371,42489,"release run 2.0's partition (commit d1afa88): signoff --only power 34.246 mW; clock 1.872, registers 4.173, hold 0.058, other logic 1.840, spares 0.020, memories 26.274, leakage 0.010 mW; tree 648 buffers in 6 levels, free part 146 buffers 1.385 mW"
interp_power_nospare,mc_interp,sign-off power,,,,,,7328,42031,"flow of d1afa88 with POST_GLOBAL_PLACE_TCL= (no spares): layout ahead of the leakage stage equals release 1.3's byte for byte; 34.161 mW, clock 1.800 mW"
interp_power_noleakage,mc_interp,sign-off power,,,,,,7371,42489,"release run 2.0's layout ahead of the leakage stage: 34.263 mW, clock 1.872 mW; the spares ahead of the tree give +0.075 mW, the stage -0.018 mW"
interp_power_tied,mc_interp,sign-off power,,,,,,,,"flow of d1afa88 with the spare flops' clock pins tied: tree 516 buffers in 6 levels, 34.253 mW, clock 1.894 mW, free part 98 buffers 1.404 mW"
interp_power_after_tree,mc_interp,sign-off power,,,,,,,,"flow of d1afa88 with the spares added after the tree, each spare flop on the nearest free leaf: release 1.3's tree, 34.197 mW, clock 1.818 mW; timing not signed off (stage hold 1.6 ps)"
interp_power_density_nospare,mc_interp,sign-off power,,,,,,,,"eight builds without spares at PLACE_DENSITY 0.60 to 0.64, read ahead of the leakage stage: 34.127 to 34.332 mW, clock group 1.786 to 1.956 mW (mean 1.868)"
interp_power_density_spare,mc_interp,sign-off power,,,,,,,,"the same eight densities with spares: 34.164 to 34.356 mW, clock group 1.802 to 1.973 mW (mean 1.890); spares add 0.022 mW of clock power on average, with 0.075 mW of spread between pairs"
top_power_13,tullow_mc,sign-off power,,,,,,,,"release 1.3's ECO top rebuilt from commit 6ad88b0 (its release 1.2 top equal to release 1.2's final DEF); signoff --only power with the partitions at their Liberty's power: 117.189 mW; clock 2.581, registers 4.467, hold 0.092, other logic 3.635, memories and their outputs 106.397, leakage 0.017 mW; core_clk free part 153 buffers 1.977 mW (run record Power rise of release 2.0)"
top_power_20,tullow_mc,sign-off power,,,,,,,,"release run 2.0's top (commit d1afa88), read the same way: 117.434 mW, 0.244 above release 1.3; clock 2.693, registers 4.506, hold 0.135 (1316 buffers against 1098), other logic 3.626, spares 0.037, memories and their outputs 106.425, leakage 0.012 mW; core_clk free part 168 buffers 2.075 mW"
top_power_nospare,tullow_mc,sign-off power,,,,,,,,"flow of d1afa88 without the spare step in flow/pocket_release.tcl: 117.209 mW, 0.019 above release 1.3 and 0.225 below release 2.0; clock 2.631 mW, hold 1098 buffers 0.071 mW"
top_power_noleakage,tullow_mc,sign-off power,,,,,,,,"flow of d1afa88 without the top's leakage rounds; routed top ahead of the ECO stage equal to release 2.0's: 117.465 mW, so the stage saves 0.031 mW"
top_power_eco13,tullow_mc,sign-off power,,,,,,,,"flow of d1afa88 with release 1.3's ECO margins (ECO_SETUP_MARGIN=5 ECO_PIN_MARGIN=9): setup round kept the layout; 117.440 mW, 0.006 above release 2.0"
top_power_rtl12,tullow_mc,sign-off power,,,,,,,,"flow of d1afa88 on release 1.2's RTL, synthesized to release 1.2's netlist byte for byte: 117.445 mW, 0.257 above release 1.2's top (117.187 mW)"
top_power_rtl12_nospare,tullow_mc,sign-off power,,,,,,,,"the same without the spare step: 117.287 mW, so the spares give 0.158 mW on release 1.2's netlist, 0.105 mW of it in the clock group"
top_power_density_nospare,tullow_mc,sign-off power,,,,,,,,"tops without spares at PLACE_DENSITY 0.58 (read without the leakage stage), 0.60, 0.62 and 0.64, and on release 1.2's netlist: 117.200 to 117.354 mW (mean 117.27, standard deviation 0.06)"
top_power_density_spare,tullow_mc,sign-off power,,,,,,,,"the same five with spares: 117.151 to 117.445 mW (mean 117.34, standard deviation 0.12); spares add 0.073 mW on average (0.037 mW in the spare flops' clock pins), -0.204 to +0.225 mW between pairs; the 0.58 build with spares stopped in the leakage stage at -6.1 ps of hold and was rebuilt without it; timing of these builds not signed off"
eco_status_clear_1,tullow_mc,ECO sign-off --only,-188,,9.9,,,7425.4,43285,"status-clear ECO first layout (random simulation only, old wires of touched nets removed): equiv failed on 16 queue slots, frozen failed on M6 V5 M7 V6, setup -188 ps at bad_seen"
eco_status_clear_2,tullow_mc,ECO sign-off --only,2.1,,9.9,,,7425.4,43285,"solver proofs, nets above M5 avoided: equiv and frozen pass; a spare read the reset register's output (16 fF)"
eco_status_clear_3,tullow_mc,ECO sign-off --only,16.6,,9.9,,,7425.4,43285,"nearest copy of each input function, slow nets last; the L2's logic read a NOR2x1 output on a path to the L2 banks"
eco_status_clear_4,tullow_mc,ECO sign-off --only,31.4,,9.9,,,7425.4,43285,"joins with the old function and with nets of the old cone; electrical failed on 0.50 ns of slew at an INVxp33 output"
eco_status_clear_5,tullow_mc,ECO sign-off --only,31.4,,9.9,,,7425.4,43285,"commit 759afba: weak drivers count as slow; 12 spares, 35 nets, masks M2-M5 V1-V4 (2434 shapes), new paths +48.3/+34.9 ps"
release_2_1_interp,mc_interp,release sign-off,31.9,0,4.4,,0,7370.8,42489,"commit 8875724, SIGNOFF PASS"
release_2_1_top,tullow_mc,release sign-off,31.4,0,9.9,,0,7425.4,43285,"commit 8875724, release 2.0's top rebuilt byte for byte, SIGNOFF OPEN (throughput), power 254.42 mW"
release_2_1_eco,tullow_mc,release sign-off,31.4,0,9.9,,0,7425.4,43285,"commit 8875724, ECO top, SIGNOFF OPEN (throughput), 0 cells added removed resized moved, 35 nets rerouted, power 254.45 mW"
spares_tree_before_interp,mc_interp,sign-off --only,31.9,0,4.4,,,,42489,"commit 8d2a9c9 at 4 threads, DEF equal to release 2.1's; 34.2451 mW, 146 buffers in the tree's free part"
spares_tree_first_interp,mc_interp,sign-off --only,32.8,0,7.6,,,,42362,"commit e43822e, spares after the tree; 34.2009 mW, 76 free-part buffers; clock slew 59.6 ps at spare_11_flop_0"
port_hold_margin_interp,mc_interp,sign-off --only,34.2,0,7.6,,,,42856,"e43822e with the 15 ps boundary-input hold margin; 34.2126 mW, worst boundary input +17.0 ps"
spares_tree_final_interp,mc_interp,sign-off --only,34.1,0,7.8,,,,42951,"commit c3724a7; 34.2251 mW, worst boundary input +21.5 ps, clock slew 52.8 ps"
spares_tree_before_top,tullow_mc,sign-off --only,25.4,0,8.0,,,,44221,"commit 8d2a9c9 at 4 threads; 117.4322 mW with the partitions at their views"
spares_tree_final_top,tullow_mc,sign-off --only,20.3,0,10.4,,,,44019,"commit c3724a7; 117.3237 mW; setup under the +25 ps release bar (pred_ready into the pocket); flat timing passes, pred_* fast hold +5.2 ps"
first_layout_3_0_interp,mc_interp,sign-off,35.1,0,9.5,,clean,7421.7,42547,"commit 9382b8f, sixth attempt's RTL, spares after the tree; 34.54 mW; leakage 111.7 uW; fails record alone (no --record)"
first_layout_3_0_top,tullow_mc,sign-off,32.9,0,12.8,,clean,7723.4,44913,"commit 9382b8f; 117.63 mW own, 255.78 mW with the partitions; gatesim failed random seed 2 on the synthesized netlist until the assertion fix of e32cbf1, 24 of 24 after; leakage 587.9 uW whole block"
power_recovery_top_first,tullow_mc,sign-off --only,36.6,0,12.1,,,,45013,"commit 1080b61 working build, RVT clock gates and the first form of the L1 controller's gates; top leakage 141.3 uW after its stage"
power_recovery_top_margin25,tullow_mc,sign-off --only,23.4,0,11.4,,,,,"commit 9c3aaaa working build; merge path to ipred_ready[0] read 32.7 ps by the flow's extraction; flat skew 99.2 ps with the partition figure at 236 ps"
release_3_0_interp,mc_interp,sign-off,32.9,0,8.6,,clean,7487.1,43277,"release run 3.0, commit 7c4dc58; SIGNOFF PASS; 34.03 mW; leakage 106.5 uW; mutants 100% and 85% with the extra benches"
release_3_0_top,tullow_mc,sign-off,25.5,0,11.1,,clean,7706.5,44563,"release run 3.0, commit 7c4dc58; SIGNOFF OPEN on throughput (3444); 253.98 mW with the partitions; 561.5 uW leakage and 13.671 pJ a sample for the whole block"
weights_synth_8bit,tullow_mc,synthesis,-19,,,,,18394.6,35797,"commit 615e356, weights of 8 bits; slack is the synthesis estimate of the layout, latest path in the merge (stage2_addend to the output queue)"
weights_synth_9bit,tullow_mc,synthesis,-8,,,,,18430.1,36137,"weights of 9 bits (runs/weights_9bit.rst); slack is the synthesis estimate, latest path at the partition's scan port; merge +1.0 ps at the products"
