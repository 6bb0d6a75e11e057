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
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1
