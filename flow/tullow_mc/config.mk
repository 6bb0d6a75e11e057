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
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl

# Port pocket
# The registers of the prediction and command-ready outputs stand in rows at
# the east end of the channel between the east partitions, beside their
# pins, and are clocked as early as the skew limit allows, since their
# outputs also count from the clock pin (the specification, section Timing
# budgets). The branch is aimed on the placement's estimates, and on the
# routed layout the latest register came 16.8 ps further from the pocket
# than aimed at 85 ps (101.8 ps of skew in flat timing), so the aim keeps
# 22 ps of the 100 ps limit in hand.
export POCKET_PORTS = pred_* cmd_ready
export POCKET_WIDTH = 16.2
export POCKET_SKEW_ROOM = 78
export POCKET_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
export POCKET_LEAF_BUFFER = BUFx8_ASAP7_75t_L
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/pocket_place.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/pocket_release.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
ifeq ($(TOP_ROUTE_REPAIR),1)
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/place_prepare.tcl
endif
export SKIP_REPORT_METRICS = 1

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
export MEMORY_CLOCK_BUFFER = BUFx8_ASAP7_75t_L
ifeq ($(TOP_ROUTE_REPAIR),1)
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/top_cts_prepare.tcl
else
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/cts_prepare.tcl
endif
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/cts_finish.tcl

# Timing repair and routing
# Signals and clocks route on M2 to M7, over the partitions on M7 only.
#
# TOP_ROUTE_REPAIR=1 turns the router's crosstalk buffering off from
# placement on, estimates wires from the extraction rules from the tree on,
# and repairs setup and hold again after global routing, with 10 ps of hold
# in hand: on the estimates from the rules the worst hold lost at most
# 4.2 ps between global and detailed routing, but global routing reads a
# long port net at about twice its extracted load, and with 5 ps
# cmd_data[0] missed hold at sign-off by 6.5 ps. It closed the layout of
# commit 8d40fd4 with 43,223 cells, but on the RTL with the L2's wake
# registers the port pocket's branch came out about 85 ps later than its
# estimate and pred_valid missed its pin budget, so the default keeps the
# earlier settings (runs/top_repair.rst).
#
# By default hold keeps 20 ps in hand after the tree and nothing repairs
# after global routing: with 10 ps the tree step left 4.8 ps, and two scan
# paths of the L2 missed hold by 2.7 ps after routing.
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100
export MIN_CLK_ROUTING_LAYER = M4
ifeq ($(TOP_ROUTE_REPAIR),1)
export HOLD_SLACK_MARGIN = 10
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/estimates.tcl
else
export HOLD_SLACK_MARGIN = 20
export SKIP_INCREMENTAL_REPAIR = 1
endif

# Finishing
# Sign-off analyses the static drop from the power bumps, so the flow's own
# analysis, which knows no bumps and no M8 and M9 resistance, is left out.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
