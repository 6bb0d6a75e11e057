# Tullow-MC top

export DESIGN_NAME = tullow_mc
export DESIGN_NICKNAME = tullow_mc
export PLATFORM = asap7
export PLATFORM_DIR = $(PROJECT_BUILD)/platform/asap7

# Technology
# LVT first, so flops, clock buffers, taps and ties are LVT.
export ASAP7_USE_VT = LVT RVT
export CORNER = WC

# Synthesized netlist, constraints and the partition's abstract
export SYNTH_NETLIST_FILES = $(PROJECT_BUILD)/tullow_mc/synth/tullow_mc.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/tullow_mc.flow.sdc
TOP_MEMORIES = fakeram_256x128 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach memory,$(TOP_MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef) \
	$(PROJECT_BUILD)/mc_interp/abstract/mc_interp.lef
export ADDITIONAL_LIBS = $(foreach memory,$(TOP_MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib) \
	$(PROJECT_BUILD)/mc_interp/abstract/mc_interp_slow.lib
export ADDITIONAL_GDS = $(PROJECT_BUILD)/mc_interp/final/mc_interp.gds
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
# The outline comes from every level's cells and macros at 52% and 2:1.
include $(PROJECT_BUILD)/tullow_mc/floorplan.mk
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/top_pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/top_macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(PROJECT_ROOT)/flow/top_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Scan
export SCAN_PLAIN = *rst_sync*
export SCAN_CHAINS = core_clk {0 1 2} fabric_clk {3}
export SCAN_RESTITCH = 1
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/floorplan_finish.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl

# Clock gates
# The floorplan step gives every clock gate the RVT master, before placement
# and the tree. An LVT gate leaks about six times as much at the slow corner.
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R

# Port pocket
# The registers of the prediction and command-ready outputs stand in rows at
# the east end of the channel between the east partitions, beside their
# pins, and are clocked as early as the skew limit allows, since their
# outputs also count from the clock pin (the specification, section Timing
# budgets). The tree step aims the branch 78 ps before the latest register on
# the placement's estimates, trying each source also with the repeater
# spacings of POCKET_CLOCK_STEPS. The ECO's clock round then sets it on the
# routed layout by the outputs' pin budgets and brings the rest of the tree
# within reach of it (the Makefile's ECO settings).
export POCKET_PORTS = pred_* cmd_ready
export POCKET_WIDTH = 16.2
export POCKET_SKEW_ROOM = 78
export POCKET_CLOCK_STEPS = 40 50 70 80 100
export POCKET_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
export POCKET_LEAF_BUFFER = BUFx8_ASAP7_75t_L
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/pocket_place.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/pocket_release.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/place_prepare.tcl
export SKIP_REPORT_METRICS = 1

# Spare cells
# The clock tree step adds them once the tree is built, as at the partition,
# on a grid over the core whose groups reach every cell of the top's own
# rows. The top's cells lie in narrow strips between the partitions and
# memories, so it needs about twice the partition's groups for about as many
# cells, and each group holds one of every kind but the inverter, to stay
# within 1% of the level's cells.
export SPARE_CLOCK = core_clk
export SPARE_CLOCK_SPAN = 20
export SPARE_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
export SPARE_REACH = 34
export SPARE_HALO = $(MACRO_PLACE_HALO)
export SPARE_GROUP = inverter 2 nand2 1 nor2 1 aoi 1 oai 1 buffer 1 flop 1

# Corners
# Repair sees the slow and the fast corner, each with the memories' views and
# the partition's view of that corner.
export CORNERS = slow fast
TOP_MEMORY_LIBS = $(foreach memory,$(TOP_MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_MEMORY_LIBS) $(PROJECT_BUILD)/mc_interp/abstract/mc_interp_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_MEMORY_LIBS) $(PROJECT_BUILD)/mc_interp/abstract/mc_interp_fast.lib

# Clock tree
# The builder balances the partitions' clock pins by the insertion delay that
# their views give, so the trunk reaches them early by their own tree. The
# memories are hung on the register tree after it is built.
export LEVEL_SDC = $(PROJECT_ROOT)/constraints/tullow_mc.flow.sdc
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_SKEW_LIMIT = 40
export CTS_SLEW_LIMIT = 70
# Leaves span at most 45 um: behind a clock gate the builder otherwise took
# registers that placement spread over 80 um and more under one leaf, which
# broke the clock slew limit once routed. The net that a memory's clock
# buffer hangs on gets a BUFx12, since the builder sized its driver without
# the memory's wire. The level's own scan chains are stitched again by clock
# leaf once the tree stands.
export MEMORY_CLOCK_BUFFER = BUFx8_ASAP7_75t_L
export MEMORY_PARENT_BUFFER = BUFx12_ASAP7_75t_L
export CTS_CLUSTER_DIAMETER = 45
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/top_cts_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/cts_finish.tcl

# Timing repair and routing
# Signals and clocks route on M2 to M7, over the partitions on M7 only.
# The router's crosstalk buffering is off from placement on, wires are
# estimated from the extraction rules from the tree on, and setup and hold
# are repaired again after global routing with 10 ps of hold in hand: on the
# rule estimates the worst hold lost at most 4.2 ps between global and
# detailed routing, but global routing reads a long port net at about twice
# its extracted load, and with 5 ps cmd_data[0] missed hold at sign-off by
# 6.5 ps (runs/top_repair.rst). The route ends by mending the markers that
# it left, which at the top sit at the east tag array's pins.
# Repair after global routing leaves the port buffers as they are.
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100
export MIN_CLK_ROUTING_LAYER = M4
export HOLD_SLACK_MARGIN = 10
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/top_route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/port_buffers_release.tcl
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/route_finish.tcl

# Finishing
# Sign-off analyses the static drop from the power bumps, so the flow's own
# analysis, which knows no bumps and no M8 and M9 resistance, is left out.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
