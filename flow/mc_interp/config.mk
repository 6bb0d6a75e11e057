# Interpolation partition

export DESIGN_NAME = mc_interp
export DESIGN_NICKNAME = mc_interp
export PLATFORM = asap7
export PLATFORM_DIR = $(PROJECT_BUILD)/platform/asap7

# Technology
# LVT first, so flops, clock buffers, taps and ties are LVT.
export ASAP7_USE_VT = LVT RVT
export CORNER = WC

# Synthesized netlist and constraints
export SYNTH_NETLIST_FILES = $(PROJECT_BUILD)/mc_interp/synth/mc_interp.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/mc_interp.flow.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Floorplan
# The outline comes from the netlist at 54% and 3:2.
include $(PROJECT_BUILD)/mc_interp/floorplan.mk
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/interp_pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/interp_macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(PROJECT_ROOT)/flow/interp_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Scan
export SCAN_PLAIN = *rst_sync*
export SCAN_CHAINS = core_clk {0 1 2 3}
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/floorplan_finish.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl

# Clock gates
# The floorplan step gives every clock gate the RVT master, before placement
# and the tree. An LVT gate leaks about six times as much at the slow corner.
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1

# Spare cells
# The clock tree step adds the groups once the tree is built, in free sites
# on a grid whose every point lies within SPARE_REACH um of the cells it
# serves. Each spare flop is clocked from the nearest leaf of SPARE_CLOCK
# ahead of the clock gates, or through a SPARE_CLOCK_BUFFER of its own where
# that leaf's nearest register lies beyond SPARE_CLOCK_SPAN um.
export SPARE_CLOCK = core_clk
export SPARE_CLOCK_SPAN = 20
export SPARE_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
export SPARE_REACH = 34
export SPARE_HALO = $(MACRO_PLACE_HALO)
export SPARE_GROUP = inverter 3 nand2 2 nor2 2 aoi 2 oai 2 buffer 2 flop 1

# Corners
# Repair sees the slow and the fast corner, each with the L1 banks' view.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Clock tree
# LVT buffers only. Skew inside the partition is held to 40 ps so that the
# top's trunk keeps most of the hierarchy's 100 ps. Typical slew at clock pins
# must stay under 60 ps, about 75 ps at the slow corner where the tree is built.
export LEVEL_SDC = $(PROJECT_ROOT)/constraints/mc_interp.flow.sdc
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_SKEW_LIMIT = 40
export CTS_SLEW_LIMIT = 70
export MEMORY_CLOCK_BUFFER = BUFx8_ASAP7_75t_L
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/cts_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/cts_finish.tcl

# Timing repair
# Hold gets 10 ps of margin, since flat timing across the hierarchy read hold
# inside a partition 4 to 6 ps worse than the partition alone.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100

# Routing
# Signals and clocks stay on M2 to M6, the partition's own layers.
export MIN_CLK_ROUTING_LAYER = M4

# Finishing
# Sign-off analyses the static drop with the real feed points, so the flow's
# own analysis, which needs a single corner, is left out.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
