# Tullow-MC build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
BUILD := $(CURDIR)/build
THREADS ?= 8
PLATFORM_DIR := $(BUILD)/platform/asap7
LIB := $(PLATFORM_DIR)/lib/NLDM
LEF := $(PLATFORM_DIR)/lef

# Technology set-up
PLATFORM_STAMP := $(PLATFORM_DIR)/config.mk

# Cells at the slow corner, LVT first, macros last
VT_FLAVOURS := LVT RVT
CELL_GROUPS := AO_%_@_nldm_211120.lib.gz INVBUF_%_@_nldm_220122.lib.gz OA_%_@_nldm_211120.lib.gz \
	SEQ_%_@_nldm_220123.lib SIMPLE_%_@_nldm_211120.lib.gz
cells_at = $(foreach vt,$(VT_FLAVOURS),$(foreach group,$(CELL_GROUPS),$(LIB)/asap7sc7p5t_$(subst @,$(1),$(subst %,$(vt),$(group)))))
SLOW_CELLS := $(call cells_at,SS)
TYPICAL_CELLS := $(call cells_at,TT)
FAST_CELLS := $(call cells_at,FF)
CELL_LEF := $(LEF)/asap7_tech_1x_201209.lef $(LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF)/asap7sc7p5t_28_R_1x_220121a.lef
INTERP_MACROS := fakeram_256x64
TOP_MACROS := fakeram_256x128 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Sources
COMMON_RTL := rtl/common/mc_pkg.sv $(filter-out rtl/common/mc_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
INTERP_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/interp/*.sv))
TOP_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/top/*.sv)) rtl/interp/mc_interp.sv

# Synthesis results
INTERP_SYNTH := $(BUILD)/mc_interp/synth
TOP_SYNTH := $(BUILD)/tullow_mc/synth
INTERP_NETLIST := $(INTERP_SYNTH)/mc_interp.v
TOP_NETLIST := $(TOP_SYNTH)/tullow_mc.v

# Content checksums
# A stage that reads committed files depends on a checksum of their content
# in build/sums, not on their dates, so a new checkout rebuilds nothing. The
# checksum rule runs every time, also under make -n, and rewrites its file
# only when a checksum differs.
#
# Where a checksum also covers a build product (a netlist, an outline), a
# product rebuilt with the same content does not redo the stages after it.
# make -n cannot know that content in advance, so it lists the product's own
# rule but not the stages after it.
SUMS := $(BUILD)/sums
.PHONY: FORCE
$(SUMS)/%.sha256: FORCE
	+@bash scripts/stage_checksum.sh $(patsubst $(CURDIR)/%,%,$@ $(filter-out FORCE,$^))

.PHONY: help platform synth-interp synth-top check-vt

help:
	@echo "Tullow-MC targets (THREADS=$(THREADS) pins the thread count of every step):"
	@echo "  platform         ASAP7 copy without SLVT views in build/platform/asap7"
	@echo "  synth-interp     synthesis of mc_interp"
	@echo "  synth-top        synthesis of tullow_mc with mc_interp as a black box"
	@echo "  check-vt         no SLVT cell in the synthesized netlists"
	@echo "  floorplan-interp floorplan, pins, L1 banks, power grid and scan flops of mc_interp"
	@echo "  place-interp     mc_interp through global placement, then its placed timing"
	@echo "  equivalence-interp placed mc_interp against its RTL"
	@echo "  cts-interp       mc_interp through the clock tree"
	@echo "  grt-interp       mc_interp through global routing"
	@echo "  route-interp     mc_interp routed, filled and streamed, with its hand-off views"
	@echo "  leakage-interp   leakage recovery of the routed mc_interp, LVT to RVT where setup allows"
	@echo "  views-interp     LEF and Liberty of the routed mc_interp at each corner"
	@echo "                   (INTERP_VIEW_STAGE=placed: from the placed layout, an estimate)"
	@echo "  floorplan-top    floorplan of tullow_mc, partitions at the corners"
	@echo "  place-top        tullow_mc through global placement, then its placed timing"
	@echo "  cts-top          tullow_mc through the clock tree"
	@echo "  grt-top          tullow_mc through global routing"
	@echo "  route-top        tullow_mc routed, filled and streamed, with its hand-off views"
	@echo "  eco-top          the ECO stage of route-top: setup (slow) and hold (fast) rounds on the routed tullow_mc,"
	@echo "                   then its leakage recovery"
	@echo "  bumps            power bump feed points of the routed top into signoff/tullow_mc.bumps.toml"
	@echo "  report-top       cells that layout added to the top by kind, and its gated clock leaves"
	@echo "  report-vt        cells, cell area and leakage by Vt of both levels, the clock trees and hold buffers"
	@echo "                   (VT_TOP_LAYOUT, VT_TOP_SPEF and VT_REPORTS take another layout of the top)"
	@echo "  report-vt-before the same on the layouts ahead of the leakage recovery stage"
	@echo "  flat-timing      both levels flat, each mode at slow and fast: port budgets, boundary paths, insertion, skew,"
	@echo "                   pred_* delay (FLAT_TOP and FLAT_OUT take another top, PORT_HOLD_TARGET=$(PORT_HOLD_TARGET) ps)"
	@echo "  fault-flat-ports flat timing with a tightened hold budget at cmd_ready, which must fail there alone"
	@echo "  spares-interp    spare cell map of the routed mc_interp (instance, cell, location, group)"
	@echo "  spares-top       spare cell map of the routed tullow_mc"
	@echo "  check-floorplan  utilization, keep-outs, pins, macros, channels, spares, chains, layers, Vt,"
	@echo "                   on each level's layout after its clock tree"
	@echo "                   (CHECK_LEVELS=\"$(CHECK_LEVELS)\")"
	@echo "  placed-def       placed layouts as DEF in build/LEVEL/placed"
	@echo "  pictures         pictures of the routed levels in doc/images"
	@echo "  ci-flow          the flow checks of continuous integration"
	@echo "  test-model       unit tests of the reference model"
	@echo "  fourstate        four-state reset check of both levels"
	@echo "  model            Murphi models of the L2 (outside CI, needs rumur)"
	@echo "  views-top        LEF and Liberty of the routed tullow_mc at each corner, func and scan_shift"
	@echo "  spef-interp-handoff hand-off parasitics of mc_interp, from OpenROAD's extractor"
	@echo "  spef-top         hand-off parasitics of the routed tullow_mc, from OpenROAD's extractor"
	@echo "  setup-interp     SLVT-free set-up and view list of mc_interp in build/setup"
	@echo "  setup-top        SLVT-free set-up and view list of tullow_mc in build/setup"
	@echo "  sdc-interp       hand-off SDC of mc_interp for each mode and corner, resolved on its routed layout"
	@echo "  sdc-top          hand-off SDC of tullow_mc for each mode and corner, resolved on its routed layout"
	@echo "  sdc-compare-interp port slack of the hand-off SDC of mc_interp against sign-off's, within 3 ps"
	@echo "  sdc-compare-top  port slack of the hand-off SDC of tullow_mc against sign-off's, within 3 ps"
	@echo "                   (LEVEL_COMPARE_LAYOUT, _PARASITICS, _SIGNOFF and _SDC name other inputs)"
	@echo "  fault-sdc-compare the comparison on a top SDC with a swapped reference register, which must fail"
	@echo "  sdc-compare-handoff the same for the delivered SDC on the delivered SPEF, from build/handoff"
	@echo "  handoff          GDS, netlist, SPEF, SDC, LEF, Liberty, set-up and manifest of both levels"
	@echo "  check-handoff    every file of the hand-off manifest present, non-empty and unchanged,"
	@echo "                   and no SDC that reads a file"
	@echo "  fault-handoff    the manifest check on a hand-off with an emptied view, which must fail"
	@echo "  fault-handoff-sdc the manifest check on a hand-off whose SDC sources a file, which must fail"
	@echo "  status-sample    error beats around a status read's sample cycle (fault-status-sample must fail)"
	@echo "  unit-benches     unit benches of the L2 and the partition: queued reads, miss entry wrap, head rule,"
	@echo "                   error token in the filters, L1 hits of repeated blocks (fault-unit-benches must fail on each)"
	@echo "  power-per-sample standard-cell power of the whole block per sample, against release 2.1 (fault-power-per-sample)"
	@echo "  throughput       workload figure and cycle accounting, seed 1 at the bench's latency (fault-throughput)"
	@echo "  metal-eco-source copy of rtl, model, tb and tests with METAL_ECO_PATCH applied (metal-only ECO kit)"
	@echo "  metal-eco-synth  synthesis of the patched top"
	@echo "  metal-eco        the metal-only ECO on the routed top: changed cones onto its spare cells,"
	@echo "                   touched nets routed on ECO_BOTTOM_LAYER to ECO_TOP_LAYER, every other wire held"
	@echo "  spef-metal-eco, views-metal-eco, sdc-metal-eco  hand-off parasitics, views and SDC of the ECO top"
	@echo "  eco-paths        slack at every used spare and at each net it reads"
	@echo "  fault-eco-paths  the path check on a small edit with one path below its floor, which must fail"
	@echo "  mask-changes     mask change list: every GDS layer of MASK_AFTER against MASK_BEFORE, written to MASK_OUT"
	@echo "  fault-mask-changes the list on copies of MASK_BEFORE: unchanged and M2-only pass, a moved cell must fail"
	@echo "  picture-spares   the top with its spares, those in SPARES_USED marked, in $(SPARE_PICTURE)"
	@echo "  signoff          both levels from RTL to GDS, the sign-off command and the project's checks"
	@echo "  ci               model tests, four-state check, ci-flow, then the sign-off checks of CI"

# Technology set-up
platform: $(PLATFORM_STAMP)

$(SUMS)/platform.sha256: scripts/make_platform.py
$(PLATFORM_STAMP): $(SUMS)/platform.sha256
	python3 scripts/make_platform.py --kit $(FLOW_HOME)/platforms/asap7 --out $(PLATFORM_DIR)

# Synthesis
synth-interp: $(INTERP_NETLIST)
synth-top: $(TOP_NETLIST)

$(INTERP_NETLIST): SYNTH_LIBERTY = $(SLOW_CELLS) $(foreach macro,$(INTERP_MACROS),$(LIB)/$(macro).lib)
$(INTERP_NETLIST): SYNTH_LEF = $(CELL_LEF) $(foreach macro,$(INTERP_MACROS),$(LEF)/$(macro).lef)
$(SUMS)/synth-interp.sha256: $(INTERP_RTL) constraints/mc_interp.flow.sdc constraints/mc_interp.func.sdc tools/synth.tcl
$(INTERP_NETLIST): $(SUMS)/synth-interp.sha256 | $(PLATFORM_STAMP)
	@mkdir -p $(INTERP_SYNTH)
	@echo "synthesis: mc_interp"
	@$(call synthesize,mc_interp,$(INTERP_RTL),constraints/mc_interp.flow.sdc,$@,$(INTERP_SYNTH),)
	@grep -E "^(Cells|Registers|Area|WNS|TNS)" $(INTERP_SYNTH)/results.txt || cat $(INTERP_SYNTH)/results.txt
	python3 scripts/check_vt.py $@

$(TOP_NETLIST): SYNTH_LIBERTY = $(SLOW_CELLS) $(foreach macro,$(TOP_MACROS),$(LIB)/$(macro).lib)
$(TOP_NETLIST): SYNTH_LEF = $(CELL_LEF) $(foreach macro,$(TOP_MACROS),$(LEF)/$(macro).lef)
$(SUMS)/synth-top.sha256: $(TOP_RTL) constraints/tullow_mc.flow.sdc constraints/tullow_mc.func.sdc tools/synth.tcl
$(TOP_NETLIST): $(SUMS)/synth-top.sha256 | $(PLATFORM_STAMP)
	@mkdir -p $(TOP_SYNTH)
	@echo "synthesis: tullow_mc"
	@$(call synthesize,tullow_mc,$(TOP_RTL),constraints/tullow_mc.flow.sdc,$@,$(TOP_SYNTH),mc_interp)
	@grep -E "^(Cells|Registers|Area|WNS|TNS)" $(TOP_SYNTH)/results.txt || cat $(TOP_SYNTH)/results.txt
	python3 scripts/check_vt.py $@

SYNTH_SDC_DIRS = /opt/signoff $(CURDIR)/constraints
SYNTH_DONT_USE = $(DONT_USE)

check-vt:
	python3 scripts/check_vt.py $(wildcard $(INTERP_NETLIST) $(TOP_NETLIST))

# Layout flow
# Each level runs the ORFS stages in build/LEVEL/flow with the router and
# placer of tools/tools.mk. A stage reruns only when its inputs change, and
# a new netlist clears every stage after synthesis. The flow's own make
# compares the dates of the scripts that it names (pins, macros, grid,
# estimates), so it takes every flow script as old and leaves that choice to
# the stage checksums.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1)/flow \
	PROJECT_ROOT=$(CURDIR) PROJECT_BUILD=$(BUILD) OPENROAD_EXE=$(PNR_EXE) \
	NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)' $(PNR_HOOKS) \
	-o $(BUILD)/$(1)/flow/results/asap7/$(1)/base/1_2_yosys.v \
	-o $(BUILD)/$(1)/flow/results/asap7/$(1)/base/1_2_yosys.sdc \
	$(foreach script,$(wildcard $(CURDIR)/flow/*.tcl),-o $(script))
RESULTS = $(BUILD)/$(1)/flow/results/asap7/$(1)/base
INTERP_RESULTS := $(call RESULTS,mc_interp)
TOP_RESULTS := $(call RESULTS,tullow_mc)
INTERP_LEF_FILES := $(CELL_LEF) $(LEF)/fakeram_256x64.lef
TOP_LEF_FILES := $(CELL_LEF) $(foreach macro,$(TOP_MACROS),$(LEF)/$(macro).lef)

.PHONY: place-interp place-top floorplan-interp timing-interp

# Partition outline from its netlist
$(SUMS)/outline-interp.sha256: $(INTERP_NETLIST) flow/size_floorplan.py
$(BUILD)/mc_interp/floorplan.mk: $(SUMS)/outline-interp.sha256
	python3 flow/size_floorplan.py --netlist $(INTERP_NETLIST) --lef $(INTERP_LEF_FILES) \
		--utilization 0.54 --aspect 1.5 --out $@

# Hand the netlist to the flow
$(SUMS)/handover-interp.sha256: $(INTERP_NETLIST) constraints/mc_interp.flow.sdc constraints/mc_interp.func.sdc
$(INTERP_RESULTS)/1_2_yosys.v: $(SUMS)/handover-interp.sha256
	@mkdir -p $(INTERP_RESULTS) $(BUILD)/mc_interp/flow/logs/asap7/mc_interp/base $(BUILD)/mc_interp/flow/reports/asap7/mc_interp/base
	rm -f $(INTERP_RESULTS)/1_synth.* $(INTERP_RESULTS)/[2-9]_*
	cp constraints/mc_interp.flow.sdc $(INTERP_RESULTS)/1_2_yosys.sdc
	cp $(INTERP_NETLIST) $@

# Restart from the stage whose scripts changed
INTERP_FLOORPLAN_SCRIPTS := flow/mc_interp/config.mk flow/interp_pins.tcl flow/interp_macros.tcl \
	flow/keep_out.tcl flow/interp_pdn.tcl flow/floorplan_finish.tcl flow/scan_swap.tcl flow/clock_gate_vt.tcl \
	$(BUILD)/mc_interp/floorplan.mk
$(SUMS)/floorplan-interp.sha256: $(INTERP_FLOORPLAN_SCRIPTS)
$(BUILD)/mc_interp/floorplan.stamp: $(SUMS)/floorplan-interp.sha256
	rm -f $(INTERP_RESULTS)/[2-9]_*
	touch $@

$(SUMS)/place-interp.sha256: flow/scan_stitch.tcl
$(BUILD)/mc_interp/place.stamp: $(SUMS)/place-interp.sha256
	@mkdir -p $(dir $@)
	rm -f $(INTERP_RESULTS)/[3-9]_*
	touch $@

INTERP_STAGES := $(INTERP_RESULTS)/1_2_yosys.v $(BUILD)/mc_interp/floorplan.stamp $(BUILD)/mc_interp/place.stamp

floorplan-interp: $(INTERP_STAGES)
	$(call ORFS,mc_interp) floorplan

$(INTERP_RESULTS)/3_place.odb: $(INTERP_STAGES)
	$(call ORFS,mc_interp) place

place-interp: $(INTERP_RESULTS)/3_place.odb
	$(MAKE) --no-print-directory timing-interp

timing-interp:
	@mkdir -p $(BUILD)/mc_interp/timing
	LEVEL=mc_interp DATABASE=$(INTERP_RESULTS)/3_place.odb SDC=constraints/mc_interp.flow.sdc \
		REPORTS=$(BUILD)/mc_interp/timing PLATFORM_DIR=$(PLATFORM_DIR) CORNER_LIBS='$(SLOW_CELLS) $(LIB)/fakeram_256x64.lib' \
		$(PNR_EXE) -exit -threads $(THREADS) flow/report_placed.tcl 2>&1 | tee $(BUILD)/mc_interp/timing/report.log
	@! grep -E "not found" $(BUILD)/mc_interp/timing/report.log \
		|| { echo "FAIL a constraint matches nothing"; exit 1; }

# Clock tree, routing and finishing of the partition
# A stage's own scripts clear it and every stage after it, so the next run
# starts from the last database that is still valid.
INTERP_FINAL := $(BUILD)/mc_interp/final
$(SUMS)/cts-interp.sha256: flow/cts_prepare.tcl flow/cts_finish.tcl flow/spare_cells.tcl tools/pnr_cts.tcl
$(BUILD)/mc_interp/cts.stamp: $(SUMS)/cts-interp.sha256
	@mkdir -p $(dir $@)
	rm -f $(INTERP_RESULTS)/[4-6]_*
	touch $@

$(INTERP_RESULTS)/4_cts.odb: $(INTERP_RESULTS)/3_place.odb $(BUILD)/mc_interp/cts.stamp
	$(call ORFS,mc_interp) cts

$(INTERP_RESULTS)/6_final.gds: $(INTERP_RESULTS)/3_place.odb $(BUILD)/mc_interp/cts.stamp
	$(call ORFS,mc_interp) finish

.PHONY: cts-interp grt-interp route-interp
cts-interp: $(INTERP_STAGES) $(BUILD)/mc_interp/cts.stamp
	$(call ORFS,mc_interp) cts

grt-interp: $(INTERP_STAGES) $(BUILD)/mc_interp/cts.stamp
	$(call ORFS,mc_interp) grt

route-interp: $(INTERP_FINAL)/mc_interp.def

# Leakage recovery
# LVT cells go to the RVT cell of the same footprint where setup allows, in
# order of leakage saved per ps of added delay, by a master swap that moves
# no wire. The setup round at the slow corner keeps every path it touches
# at LEAKAGE_SETUP_FLOOR or more, and the hold round at the fast corner
# takes back any swapped register that ends a hold path under the level's
# hold margin. Clock tree cells, clock gates, spare cells and the cells
# that LEAKAGE_KEEP names stay LVT. The partition's stage is the flow
# variant leakage, whose results are its final ones. The top's stage
# follows the ECO's hold round.
LEAKAGE_VARIANT := leakage
LEAKAGE_SETUP_FLOOR ?= 30
LEAKAGE_GROUP ?= 1000
INTERP_LEAKAGE_HOLD_MARGIN ?= 10
INTERP_LEAKAGE_RESULTS := $(BUILD)/mc_interp/flow/results/asap7/mc_interp/$(LEAKAGE_VARIANT)
INTERP_LEAKAGE_REPORTS := $(BUILD)/mc_interp/leakage
INTERP_FINAL_RESULTS := $(INTERP_LEAKAGE_RESULTS)

# $(call leakage_round,LEVEL,DATABASE,OUTPUT,CHECK,CORNER,LIBRARIES,REPORTS,HOLD_MARGIN,KEEP)
leakage_round = DATABASE=$(2) OUTPUT=$(3) LEAKAGE_CHECK=$(4) LEAKAGE_SWAPS=$(7)/leakage_swapped.txt \
	LEAKAGE_SETUP_FLOOR=$(LEAKAGE_SETUP_FLOOR) LEAKAGE_HOLD_MARGIN=$(8) LEAKAGE_GROUP=$(LEAKAGE_GROUP) LEAKAGE_KEEP='$(9)' \
	SDC=constraints/$(1).flow.sdc PLATFORM_DIR=$(PLATFORM_DIR) RC_RULES=$(RC_RULES) REPORTS=$(7) \
	CORNER_LIBS='$(call cells_of,$(5)) $(6)' \
	$(PNR_EXTRACT_HOOK) $(PNR_EXE) -exit -threads $(THREADS) flow/leakage.tcl > $(7)/leakage_$(4).log 2>&1 \
	|| { tail -20 $(7)/leakage_$(4).log; exit 1; }; grep "^leakage:" $(7)/leakage_$(4).log

.PHONY: leakage-interp
leakage-interp: $(INTERP_LEAKAGE_RESULTS)/6_final.gds

# Record the stage's settings
# The stage reads its settings from a file whose content changes only with
# them, so that other edits of this file leave the partition, and the top
# built on its views, as they are.
INTERP_LEAKAGE_SETTINGS := $(BUILD)/mc_interp/leakage_settings.txt
$(INTERP_LEAKAGE_SETTINGS): FORCE
	@mkdir -p $(dir $@)
	@echo "floor $(LEAKAGE_SETUP_FLOOR) group $(LEAKAGE_GROUP) hold $(INTERP_LEAKAGE_HOLD_MARGIN)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SUMS)/leakage-interp.sha256: flow/leakage.tcl flow/extract_timing.tcl tools/pnr_extract.tcl constraints/mc_interp.flow.sdc \
	$(INTERP_LEAKAGE_SETTINGS)
$(INTERP_LEAKAGE_RESULTS)/6_final.gds: $(INTERP_RESULTS)/6_final.gds $(SUMS)/leakage-interp.sha256
	@mkdir -p $(INTERP_LEAKAGE_RESULTS) $(INTERP_LEAKAGE_REPORTS) $(BUILD)/mc_interp/flow/logs/asap7/mc_interp/$(LEAKAGE_VARIANT) \
		$(BUILD)/mc_interp/flow/reports/asap7/mc_interp/$(LEAKAGE_VARIANT)
	rm -f $(INTERP_LEAKAGE_RESULTS)/6_* $(INTERP_LEAKAGE_REPORTS)/*
	$(call leakage_round,mc_interp,$(INTERP_RESULTS)/6_final.odb,$(INTERP_LEAKAGE_REPORTS)/setup.odb,setup,slow,$(LIB)/fakeram_256x64.lib,$(INTERP_LEAKAGE_REPORTS),$(INTERP_LEAKAGE_HOLD_MARGIN),)
	$(call leakage_round,mc_interp,$(INTERP_LEAKAGE_REPORTS)/setup.odb,$(INTERP_LEAKAGE_RESULTS)/6_1_fill.odb,hold,fast,$(LIB)/fakeram_256x64.lib,$(INTERP_LEAKAGE_REPORTS),$(INTERP_LEAKAGE_HOLD_MARGIN),)
	cp $(INTERP_RESULTS)/6_final.sdc $(INTERP_LEAKAGE_RESULTS)/6_1_fill.sdc
	$(call ORFS,mc_interp) FLOW_VARIANT=$(LEAKAGE_VARIANT) do-6_report do-gds

# Hold round on a swap record that names an LVT cell
# The partition's record gets one LVT cell of its final layout added, and
# the hold round must stop on it rather than time a swap that never was.
FAULT_LEAKAGE := $(BUILD)/checks/faults/leakage
.PHONY: fault-leakage
fault-leakage: $(INTERP_FINAL)/mc_interp.def
	rm -rf $(FAULT_LEAKAGE)
	@mkdir -p $(FAULT_LEAKAGE)
	cp $(INTERP_LEAKAGE_REPORTS)/leakage_swapped.txt $(FAULT_LEAKAGE)/
	awk '$$1 == "-" && $$3 ~ /^BUFx[0-9]+_ASAP7_75t_L$$/ && $$2 !~ /[\\[]/ { print $$2; exit }' $< >> $(FAULT_LEAKAGE)/leakage_swapped.txt
	@echo "fault: $$(tail -1 $(FAULT_LEAKAGE)/leakage_swapped.txt) added to the swap record"
	@added=$$(tail -1 $(FAULT_LEAKAGE)/leakage_swapped.txt); \
	( $(call leakage_round,mc_interp,$(INTERP_FINAL_RESULTS)/6_final.odb,$(FAULT_LEAKAGE)/hold.odb,hold,fast,$(LIB)/fakeram_256x64.lib,$(FAULT_LEAKAGE),$(INTERP_LEAKAGE_HOLD_MARGIN),) ) \
		> $(FAULT_LEAKAGE).log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -qF "swapped cell $$added is not an RVT cell" $(FAULT_LEAKAGE)/leakage_hold.log; \
	then echo "fault: PASS (the hold round stopped on a swap record naming an LVT cell)"; \
	else echo "fault: FAIL (the hold round took a swap record naming an LVT cell)"; exit 1; fi

# Hand-off views of the routed partition
$(INTERP_FINAL)/mc_interp.def: $(INTERP_FINAL_RESULTS)/6_final.gds
	@mkdir -p $(INTERP_FINAL)
	cp $(INTERP_FINAL_RESULTS)/6_final.def $@
	cp $(INTERP_FINAL_RESULTS)/6_final.gds $(INTERP_FINAL)/mc_interp.gds
	cp $(INTERP_FINAL_RESULTS)/6_final.v $(INTERP_FINAL)/mc_interp.v
	cp $(INTERP_FINAL_RESULTS)/6_final.spef $(INTERP_FINAL)/mc_interp.spef
	cp constraints/mc_interp.func.sdc constraints/mc_interp.scan_shift.sdc $(INTERP_FINAL)/
	python3 scripts/check_vt.py $@

# Parasitics at each extraction corner
# The ASAP7 platform holds one RC model, so every corner takes model 0 and
# the three files carry the same values.
VIEW_MODES := func scan_shift
VIEW_CORNERS := slow typical fast
RC_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
cells_of = $(if $(filter slow,$(1)),$(SLOW_CELLS),$(if $(filter fast,$(1)),$(FAST_CELLS),$(TYPICAL_CELLS)))
RC_MODEL_slow := 0
RC_MODEL_typical := 0
RC_MODEL_fast := 0

# Hand-off parasitics
# Every level's SPEF comes from OpenROAD's extractor on the final DEF, the
# extraction that sign-off times with. The partition's timing views, the
# top's views, flat timing and the hand-off SDC all read it, so both levels
# are built, signed off and handed off on one set of parasitics.
HANDOFF_EXTRACT_EXE := openroad -no_splash
extract_handoff = DEF=$(1) LEF_FILES='$(2)' PLATFORM_DIR=$(PLATFORM_DIR) RC_RULES=$(RC_RULES) RC_MODEL=$(RC_MODEL_$(3)) \
	CORNER=$(3) CORNER_LIBS='$(call cells_of,$(3))' SPEF=$(4) \
	$(HANDOFF_EXTRACT_EXE) -exit -threads $(THREADS) scripts/extract_handoff.tcl > $(4:.spef=.log) 2>&1 \
	|| { tail -20 $(4:.spef=.log); exit 1; }
INTERP_HANDOFF_CORNER_SPEF := $(foreach corner,$(VIEW_CORNERS),$(INTERP_FINAL)/handoff/mc_interp_$(corner).spef)

.PHONY: spef-interp-handoff
spef-interp-handoff: $(INTERP_HANDOFF_CORNER_SPEF)

$(SUMS)/spef-interp-handoff.sha256: scripts/extract_handoff.tcl
$(INTERP_FINAL)/handoff/mc_interp_%.spef: $(INTERP_FINAL)/mc_interp.def $(SUMS)/spef-interp-handoff.sha256
	@mkdir -p $(dir $@)
	$(call extract_handoff,$(INTERP_FINAL)/mc_interp.def,$(INTERP_LEF_FILES),$*,$@)
	@tail -1 $(@:.spef=.log)

# Partition views for the top
# Each corner's Liberty is written in a session of its own, since a session
# with several corners gives every view the slow clock-to-output delay. The
# views come from the routed partition with its extracted parasitics, or from
# the placed one for continuous integration (INTERP_VIEW_STAGE=placed), where
# they are an estimate.
INTERP_ABSTRACT := $(BUILD)/mc_interp/abstract
INTERP_VIEW_STAGE ?= routed
ifeq ($(INTERP_VIEW_STAGE),placed)
INTERP_VIEW_DATABASE := $(INTERP_RESULTS)/3_place.odb
INTERP_VIEW_SPEF :=
INTERP_TREE_BUILT := 0
else
INTERP_VIEW_DATABASE := $(INTERP_FINAL_RESULTS)/6_final.odb
INTERP_VIEW_SPEF := $(INTERP_HANDOFF_CORNER_SPEF)
INTERP_TREE_BUILT := 1
endif
write_view = LEVEL=mc_interp DATABASE=$(INTERP_VIEW_DATABASE) SPEF='$(if $(INTERP_VIEW_SPEF),$(INTERP_FINAL)/handoff/mc_interp_$(1).spef)' \
	TREE_BUILT=$(INTERP_TREE_BUILT) SCAN_FREE=1 SDC=constraints/mc_interp.func.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	CORNER_LIBS='$(2) $(LIB)/fakeram_256x64.lib' LIBRARY_NAME=mc_interp_$(1) \
	VIEW=$(INTERP_ABSTRACT)/mc_interp_$(1).lib LEF='$(3)' \
	$(PNR_EXE) -exit -threads $(THREADS) flow/write_views.tcl > $(INTERP_ABSTRACT)/$(1).log 2>&1 \
	|| { tail -20 $(INTERP_ABSTRACT)/$(1).log; exit 1; }

.PHONY: abstract-interp views-interp
abstract-interp views-interp: $(INTERP_ABSTRACT)/mc_interp.lef

$(SUMS)/views-interp.sha256: flow/write_views.tcl constraints/mc_interp.func.sdc
$(INTERP_ABSTRACT)/mc_interp.lef: $(if $(INTERP_VIEW_SPEF),$(INTERP_FINAL)/mc_interp.def $(INTERP_VIEW_SPEF),$(INTERP_VIEW_DATABASE)) \
		$(SUMS)/views-interp.sha256
	@mkdir -p $(INTERP_ABSTRACT)
	@echo "views: mc_interp from the $(INTERP_VIEW_STAGE) layout"
	$(call write_view,slow,$(SLOW_CELLS),$@.new)
	$(call write_view,typical,$(TYPICAL_CELLS),)
	$(call write_view,fast,$(FAST_CELLS),)
	mv $@.new $@

# Top outline from every level's contents
$(SUMS)/outline-top.sha256: $(TOP_NETLIST) flow/size_floorplan.py
$(BUILD)/tullow_mc/floorplan.mk: $(SUMS)/outline-top.sha256 $(BUILD)/mc_interp/floorplan.mk
	python3 flow/size_floorplan.py --netlist $(TOP_NETLIST) --lef $(TOP_LEF_FILES) \
		--block mc_interp $(BUILD)/mc_interp/floorplan.json 4 --utilization 0.52 --aspect 2 --out $@

$(SUMS)/handover-top.sha256: $(TOP_NETLIST) constraints/tullow_mc.flow.sdc constraints/tullow_mc.func.sdc
$(TOP_RESULTS)/1_2_yosys.v: $(SUMS)/handover-top.sha256 $(INTERP_ABSTRACT)/mc_interp.lef
	@mkdir -p $(TOP_RESULTS) $(BUILD)/tullow_mc/flow/logs/asap7/tullow_mc/base $(BUILD)/tullow_mc/flow/reports/asap7/tullow_mc/base
	rm -f $(TOP_RESULTS)/1_synth.* $(TOP_RESULTS)/[2-9]_*
	cp constraints/tullow_mc.flow.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	cp $(TOP_NETLIST) $@

TOP_FLOORPLAN_SCRIPTS := flow/tullow_mc/config.mk flow/top_pins.tcl flow/top_macros.tcl \
	flow/keep_out.tcl flow/top_pdn.tcl flow/floorplan_finish.tcl flow/scan_swap.tcl flow/clock_gate_vt.tcl \
	$(BUILD)/tullow_mc/floorplan.mk
$(SUMS)/floorplan-top.sha256: $(TOP_FLOORPLAN_SCRIPTS)
$(BUILD)/tullow_mc/floorplan.stamp: $(SUMS)/floorplan-top.sha256
	rm -f $(TOP_RESULTS)/[2-9]_*
	touch $@

$(SUMS)/place-top.sha256: flow/scan_stitch.tcl flow/port_cells.tcl flow/pocket_place.tcl flow/pocket_release.tcl \
	flow/place_prepare.tcl tools/pnr_repair.tcl
$(BUILD)/tullow_mc/place.stamp: $(SUMS)/place-top.sha256
	@mkdir -p $(dir $@)
	rm -f $(TOP_RESULTS)/[3-9]_*
	touch $@

TOP_STAGES := $(TOP_RESULTS)/1_2_yosys.v $(BUILD)/tullow_mc/floorplan.stamp $(BUILD)/tullow_mc/place.stamp

.PHONY: floorplan-top timing-top
floorplan-top: $(TOP_STAGES)
	$(call ORFS,tullow_mc) floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_STAGES)
	$(call ORFS,tullow_mc) place

place-top: $(TOP_RESULTS)/3_place.odb
	$(MAKE) --no-print-directory timing-top

timing-top:
	@mkdir -p $(BUILD)/tullow_mc/timing
	LEVEL=tullow_mc DATABASE=$(TOP_RESULTS)/3_place.odb SDC=constraints/tullow_mc.flow.sdc \
		REPORTS=$(BUILD)/tullow_mc/timing PLATFORM_DIR=$(PLATFORM_DIR) \
		CORNER_LIBS='$(SLOW_CELLS) $(foreach macro,$(TOP_MACROS),$(LIB)/$(macro).lib) $(INTERP_ABSTRACT)/mc_interp_slow.lib' \
		$(PNR_EXE) -exit -threads $(THREADS) flow/report_placed.tcl 2>&1 | tee $(BUILD)/tullow_mc/timing/report.log
	@! grep -E "not found" $(BUILD)/tullow_mc/timing/report.log || { echo "FAIL a constraint matches nothing"; exit 1; }

# Clock tree, routing and finishing of the top
TOP_FINAL := $(BUILD)/tullow_mc/final
$(SUMS)/cts-top.sha256: flow/cts_prepare.tcl flow/cts_finish.tcl flow/spare_cells.tcl flow/pocket_clock.tcl flow/scan_restitch.tcl tools/pnr_cts.tcl \
	flow/top_cts_prepare.tcl flow/estimates.tcl tools/pnr_estimates.tcl flow/route_finish.tcl tools/pnr_route.tcl \
	flow/top_route_prepare.tcl flow/port_buffers_keep.tcl flow/port_buffers_release.tcl
$(BUILD)/tullow_mc/cts.stamp: $(SUMS)/cts-top.sha256
	@mkdir -p $(dir $@)
	rm -f $(TOP_RESULTS)/[4-6]_*
	touch $@

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(BUILD)/tullow_mc/cts.stamp
	$(call ORFS,tullow_mc) cts

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/3_place.odb $(BUILD)/tullow_mc/cts.stamp
	$(call ORFS,tullow_mc) finish

.PHONY: cts-top grt-top route-top
cts-top: $(TOP_STAGES) $(BUILD)/tullow_mc/cts.stamp
	$(call ORFS,tullow_mc) cts

grt-top: $(TOP_STAGES) $(BUILD)/tullow_mc/cts.stamp
	$(call ORFS,tullow_mc) grt

route-top: $(TOP_FINAL)/tullow_mc.def

# Timing ECO of the routed top
# Five rounds on the finished layout, each a session with one corner and
# the flow's layout constraints, on parasitics extracted in the round. The
# clock round at the slow corner sets the port pocket by the outputs' pin
# budgets (ECO_PIN_BUDGETS, less ECO_PIN_MARGIN) and brings every other
# register, memory and partition within ECO_CLOCK_SKEW of it, by resizing
# tree buffers among CLOCK_TRIM_SIZES; a partition counts at its pin plus
# CLOCK_TRIM_PARTITION, its latest register behind the pin at the slow
# corner in flat timing. The clock round runs twice, since legalizing its
# larger cells and routing them again moved the pocket by up to 9 ps. The
# setup round at the slow corner then sizes, swaps thresholds and swaps pins
# alone. The hold rounds at the slow and then the fast corner add delay
# buffers, with ECO_HOLD_MARGIN between registers and ECO_PORT_HOLD_MARGIN
# at the ports, and may not take setup below ECO_HOLD_SETUP_KEEP. The east
# outputs, whose hold counts from the mean arrival, are mended in the slow
# round alone, where their clock-pin budgets bind, to
# ECO_EAST_HOLD_MARGIN_SLOW, which leaves more than the port margin at the
# fast corner. A setup or hold round with nothing under its margin keeps the
# layout. The changed cells are legalized with every other cell locked, and
# only their nets are routed again. The leakage recovery stage follows the
# hold rounds, with the port pocket's registers kept LVT (TOP_LEAKAGE_KEEP).
# The result is finished as the flow variant eco, whose layout, netlist,
# parasitics and GDS are the top's final ones. The ECO's settings are in
# this file, which is among its inputs.
ECO_VARIANT := eco
ECO_RESULTS := $(BUILD)/tullow_mc/flow/results/asap7/tullow_mc/$(ECO_VARIANT)
ECO_REPORTS := $(BUILD)/tullow_mc/eco
ECO_SETUP_MARGIN ?= 40
ECO_HOLD_MARGIN ?= 3
ECO_PORT_HOLD_MARGIN ?= 8
ECO_EAST_HOLD_MARGIN_SLOW ?= 12
ECO_HOLD_SETUP_KEEP ?= 7
ECO_CLOCK_SKEW ?= 88
ECO_CLOCK_TRIES ?= 40
ECO_PIN_BUDGETS ?= pred_* 578 cmd_ready 628
ECO_PIN_MARGIN ?= 10
CLOCK_TRIM_SIZES ?= BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
CLOCK_TRIM_PARTITION ?= 256
TOP_FINAL_RESULTS := $(ECO_RESULTS)
TOP_LEAKAGE_HOLD_MARGIN ?= $(ECO_HOLD_MARGIN)
TOP_LEAKAGE_KEEP := u_front.u_merge.pred_data* u_front.u_merge.pred_valid_q* u_front.u_merge.pred_last* \
	u_front.u_merge.pred_resp* u_front.u_parser.ready_q* u_core_rst_sync.port_en_q*
TOP_LEAKAGE_LIBS = $(foreach macro,$(TOP_MACROS),$(LIB)/$(macro).lib) $(INTERP_ABSTRACT)/mc_interp_$(1).lib
eco_round = DATABASE=$(1) OUTPUT=$(2) ECO_CHECK=$(3) ECO_MARGIN=$(4) ECO_SETUP_KEEP=$(ECO_HOLD_SETUP_KEEP) \
	ECO_PORT_HOLD_MARGIN=$(ECO_PORT_HOLD_MARGIN) ECO_EAST_HOLD_MARGIN=$(or $(7),$(ECO_PORT_HOLD_MARGIN)) \
	ECO_EAST_GUARD=$(if $(filter fast,$(5)),1,0) DONT_USE='$(DONT_USE)' \
	ECO_CLOCK_SKEW=$(ECO_CLOCK_SKEW) ECO_CLOCK_TRIES=$(ECO_CLOCK_TRIES) ECO_PIN_BUDGETS='$(ECO_PIN_BUDGETS)' \
	ECO_PIN_MARGIN=$(ECO_PIN_MARGIN) CLOCK_TRIM_SIZES='$(CLOCK_TRIM_SIZES)' CLOCK_TRIM_PARTITION=$(CLOCK_TRIM_PARTITION) \
	PARTITION_MASTER=mc_interp \
	SDC=constraints/tullow_mc.flow.sdc PLATFORM_DIR=$(PLATFORM_DIR) RC_RULES=$(RC_RULES) REPORTS=$(ECO_REPORTS) \
	CORNER_LIBS='$(call cells_of,$(5)) $(foreach macro,$(TOP_MACROS),$(LIB)/$(macro).lib) $(INTERP_ABSTRACT)/mc_interp_$(5).lib' \
	$(PNR_EXTRACT_HOOK) $(PNR_EXE) -exit -threads $(THREADS) flow/eco.tcl > $(ECO_REPORTS)/$(6).log 2>&1 \
	|| { tail -20 $(ECO_REPORTS)/$(6).log; exit 1; }; grep "^eco:" $(ECO_REPORTS)/$(6).log

.PHONY: eco-top
eco-top: $(ECO_RESULTS)/6_final.gds

# The stage's settings, in a file whose content changes only with them
ECO_SETTINGS := $(BUILD)/tullow_mc/eco_settings.txt
$(ECO_SETTINGS): FORCE
	@mkdir -p $(dir $@)
	@printf '%s\n' "setup $(ECO_SETUP_MARGIN) hold $(ECO_HOLD_MARGIN) port $(ECO_PORT_HOLD_MARGIN)" \
		"east $(ECO_EAST_HOLD_MARGIN_SLOW) keep $(ECO_HOLD_SETUP_KEEP) skew $(ECO_CLOCK_SKEW) tries $(ECO_CLOCK_TRIES)" \
		"budgets $(ECO_PIN_BUDGETS) margin $(ECO_PIN_MARGIN) trim $(CLOCK_TRIM_SIZES) partition $(CLOCK_TRIM_PARTITION)" \
		"leakage floor $(LEAKAGE_SETUP_FLOOR) group $(LEAKAGE_GROUP) hold $(TOP_LEAKAGE_HOLD_MARGIN) keep $(TOP_LEAKAGE_KEEP)" \
		"dont_use $(DONT_USE)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SUMS)/eco-top.sha256: flow/eco.tcl flow/eco_clock.tcl flow/clock_trim.tcl flow/extract_timing.tcl tools/pnr_extract.tcl \
	flow/leakage.tcl constraints/tullow_mc.flow.sdc $(ECO_SETTINGS)
$(ECO_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.gds $(SUMS)/eco-top.sha256
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(BUILD)/tullow_mc/flow/logs/asap7/tullow_mc/$(ECO_VARIANT) \
		$(BUILD)/tullow_mc/flow/reports/asap7/tullow_mc/$(ECO_VARIANT)
	rm -f $(ECO_RESULTS)/6_* $(ECO_REPORTS)/*
	$(call eco_round,$(TOP_RESULTS)/6_final.odb,$(ECO_REPORTS)/clock.odb,clock,0,slow,clock)
	$(call eco_round,$(ECO_REPORTS)/clock.odb,$(ECO_REPORTS)/clock_again.odb,clock,0,slow,clock_again)
	$(call eco_round,$(ECO_REPORTS)/clock_again.odb,$(ECO_REPORTS)/setup.odb,setup,$(ECO_SETUP_MARGIN),slow,setup)
	$(call eco_round,$(ECO_REPORTS)/setup.odb,$(ECO_REPORTS)/hold_slow.odb,hold,$(ECO_HOLD_MARGIN),slow,hold_slow,$(ECO_EAST_HOLD_MARGIN_SLOW))
	$(call eco_round,$(ECO_REPORTS)/hold_slow.odb,$(ECO_REPORTS)/hold.odb,hold,$(ECO_HOLD_MARGIN),fast,hold)
	$(call leakage_round,tullow_mc,$(ECO_REPORTS)/hold.odb,$(ECO_REPORTS)/leakage.odb,setup,slow,$(call TOP_LEAKAGE_LIBS,slow),$(ECO_REPORTS),$(TOP_LEAKAGE_HOLD_MARGIN),$(TOP_LEAKAGE_KEEP))
	$(call leakage_round,tullow_mc,$(ECO_REPORTS)/leakage.odb,$(ECO_RESULTS)/6_1_fill.odb,hold,fast,$(call TOP_LEAKAGE_LIBS,fast),$(ECO_REPORTS),$(TOP_LEAKAGE_HOLD_MARGIN),$(TOP_LEAKAGE_KEEP))
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(call ORFS,tullow_mc) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds

# Hand-off views of the routed top
$(TOP_FINAL)/tullow_mc.def: $(ECO_RESULTS)/6_final.gds
	@mkdir -p $(TOP_FINAL)
	cp $(ECO_RESULTS)/6_final.def $@
	cp $(ECO_RESULTS)/6_final.gds $(TOP_FINAL)/tullow_mc.gds
	cp $(ECO_RESULTS)/6_final.v $(TOP_FINAL)/tullow_mc.v
	cp $(ECO_RESULTS)/6_final.spef $(TOP_FINAL)/tullow_mc.spef
	cp constraints/tullow_mc.func.sdc constraints/tullow_mc.scan_shift.sdc $(TOP_FINAL)/
	python3 scripts/check_vt.py $@

# Spare cell maps from the final layouts
INTERP_SPARES := $(INTERP_FINAL)/mc_interp.spares.csv
TOP_SPARES := $(TOP_FINAL)/tullow_mc.spares.csv
.PHONY: spares-interp spares-top
spares-interp: $(INTERP_SPARES)
spares-top: $(TOP_SPARES)

$(SUMS)/spares.sha256: scripts/spare_map.py
$(INTERP_SPARES): $(INTERP_FINAL)/mc_interp.def $(SUMS)/spares.sha256
	python3 scripts/spare_map.py $< --out $@ --lef $(CELL_LEF)

$(TOP_SPARES): $(TOP_FINAL)/tullow_mc.def $(SUMS)/spares.sha256
	python3 scripts/spare_map.py $< --out $@ --lef $(CELL_LEF)

# Parasitics of the top at each extraction corner
TOP_CORNER_SPEF := $(foreach corner,$(VIEW_CORNERS),$(TOP_FINAL)/corners/tullow_mc_$(corner).spef)

.PHONY: spef-top
spef-top: $(TOP_CORNER_SPEF)

$(SUMS)/spef-top.sha256: scripts/extract_handoff.tcl
$(TOP_FINAL)/corners/tullow_mc_%.spef: $(TOP_FINAL)/tullow_mc.def $(INTERP_ABSTRACT)/mc_interp.lef $(SUMS)/spef-top.sha256
	@mkdir -p $(dir $@)
	$(call extract_handoff,$(TOP_FINAL)/tullow_mc.def,$(TOP_LEF_FILES) $(INTERP_ABSTRACT)/mc_interp.lef,$*,$@)
	@tail -1 $(@:.spef=.log)

# Top views for the chip
# Each corner's Liberty comes from a session of its own, with the
# partition's view of the same corner, the routed top and its parasitics.
# The functional views hold scan_en at 0. The shift views leave it free and
# hold both resets at 1, so that they carry the scan ports' arcs.
TOP_ABSTRACT := $(BUILD)/tullow_mc/abstract
top_view_name = tullow_mc_$(if $(filter scan_shift,$(1)),scan_shift_)$(2)
write_top_view = LEVEL=tullow_mc DATABASE=$(TOP_FINAL_RESULTS)/6_final.odb SPEF=$(TOP_FINAL)/corners/tullow_mc_$(2).spef \
	TREE_BUILT=1 SCAN_FREE=$(if $(filter scan_shift,$(1)),1,0) SDC=constraints/tullow_mc.$(1).sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	CORNER_LIBS='$(call cells_of,$(2)) $(foreach macro,$(TOP_MACROS),$(LIB)/$(macro).lib) $(INTERP_ABSTRACT)/mc_interp_$(2).lib' \
	LIBRARY_NAME=$(call top_view_name,$(1),$(2)) VIEW=$(TOP_ABSTRACT)/$(call top_view_name,$(1),$(2)).lib LEF='$(3)' \
	$(PNR_EXE) -exit -threads $(THREADS) flow/write_views.tcl > $(TOP_ABSTRACT)/$(1)_$(2).log 2>&1 \
	|| { tail -20 $(TOP_ABSTRACT)/$(1)_$(2).log; exit 1; }

.PHONY: views-top
views-top: $(TOP_ABSTRACT)/tullow_mc.lef

$(SUMS)/views-top.sha256: flow/write_views.tcl constraints/tullow_mc.func.sdc constraints/tullow_mc.scan_shift.sdc
$(TOP_ABSTRACT)/tullow_mc.lef: $(TOP_FINAL)/tullow_mc.def $(TOP_CORNER_SPEF) $(INTERP_ABSTRACT)/mc_interp.lef \
		$(SUMS)/views-top.sha256
	@mkdir -p $(TOP_ABSTRACT)
	@echo "views: tullow_mc from the routed layout"
	$(call write_top_view,func,slow,$@.new)
	$(call write_top_view,func,typical,)
	$(call write_top_view,func,fast,)
	$(call write_top_view,scan_shift,slow,)
	$(call write_top_view,scan_shift,typical,)
	$(call write_top_view,scan_shift,fast,)
	mv $@.new $@

# Layout report of the routed top
# The cells that layout added, by kind, and the gated clock leaves with their
# worst clock slew at the typical corner and the span of their sinks.
TOP_LAYOUT_REPORT := $(BUILD)/tullow_mc/report
.PHONY: report-top
report-top: $(TOP_FINAL)/tullow_mc.def $(TOP_FINAL)/corners/tullow_mc_typical.spef
	@mkdir -p $(TOP_LAYOUT_REPORT)
	DATABASE=$(TOP_FINAL_RESULTS)/6_final.odb $(PNR_EXE) -exit scripts/count_added_cells.tcl \
		> $(TOP_LAYOUT_REPORT)/cells.log 2>&1 || { tail -5 $(TOP_LAYOUT_REPORT)/cells.log; exit 1; }
	@grep "^cells:" $(TOP_LAYOUT_REPORT)/cells.log
	LEVEL=tullow_mc CORNER=typical REPORT=$(TOP_LAYOUT_REPORT)/gated_clocks.csv DATABASE=$(TOP_FINAL_RESULTS)/6_final.odb \
		SDC=constraints/tullow_mc.func.sdc SPEF=$(TOP_FINAL)/corners/tullow_mc_typical.spef PLATFORM_DIR=$(PLATFORM_DIR) \
		CORNER_LIBS='$(TYPICAL_CELLS) $(foreach macro,$(TOP_MACROS),$(LIB)/$(macro).lib) $(INTERP_ABSTRACT)/mc_interp_typical.lib' \
		$(PNR_EXE) -exit -threads $(THREADS) scripts/report_gated_clocks.tcl > $(TOP_LAYOUT_REPORT)/gated_clocks.log 2>&1 \
		|| { tail -5 $(TOP_LAYOUT_REPORT)/gated_clocks.log; exit 1; }
	@grep -E "^(gated:|FAIL)" $(TOP_LAYOUT_REPORT)/gated_clocks.log
	@head -8 $(TOP_LAYOUT_REPORT)/gated_clocks.csv

# Vt mix and leakage of both levels
# Cells, cell area and leakage by Vt, also of the clock tree, the hold
# buffers and the spare cells, at the slow and the typical corner in
# functional mode. The top's whole-block figures add four times the
# partition's report, since the
# partition's abstract carries no leakage. Another layout of the top is
# given with VT_TOP_LAYOUT (DEF or database), VT_TOP_SPEF (slow, then
# typical) and a VT_REPORTS folder of its own.
VT_REPORTS ?= $(BUILD)/vt
VT_INTERP_LAYOUT ?= $(INTERP_FINAL)/mc_interp.def
VT_INTERP_SPEF ?= $(foreach corner,slow typical,$(INTERP_FINAL)/handoff/mc_interp_$(corner).spef)
VT_TOP_LAYOUT ?= $(TOP_FINAL)/tullow_mc.def
VT_TOP_SPEF ?= $(foreach corner,slow typical,$(TOP_FINAL)/corners/tullow_mc_$(corner).spef)
TOP_MACRO_LIBS := $(foreach macro,$(TOP_MACROS),$(LIB)/$(macro).lib)

# $(call report_vt,LEVEL,LAYOUT,SPEF,LEF,SLOW_EXTRA_LIBS,TYPICAL_EXTRA_LIBS,PARTITION_REPORT)
report_vt = LEVEL=$(1) LAYOUT=$(2) SLOW_SPEF=$(word 1,$(3)) TYPICAL_SPEF=$(word 2,$(3)) LEF_FILES='$(4)' \
	SLOW_LIBS='$(SLOW_CELLS) $(5)' TYPICAL_LIBS='$(TYPICAL_CELLS) $(6)' SLOW_TEMPERATURE=100 SLOW_VOLTAGE=0.63 \
	SDC=constraints/$(1).func.sdc PARTITION_MASTER=mc_interp PARTITION_REPORT=$(7) REPORT=$(VT_REPORTS)/$(1).tsv \
	$(PNR_EXE) -exit -threads $(THREADS) scripts/report_vt.tcl > $(VT_REPORTS)/$(1).log 2>&1 \
	|| { grep -E "^FAIL|rror" $(VT_REPORTS)/$(1).log || tail -5 $(VT_REPORTS)/$(1).log; exit 1; }; \
	grep "^vt:" $(VT_REPORTS)/$(1).log

.PHONY: report-vt report-vt-before
report-vt: $(VT_INTERP_LAYOUT) $(VT_INTERP_SPEF) $(VT_TOP_LAYOUT) $(VT_TOP_SPEF) $(INTERP_ABSTRACT)/mc_interp.lef
	@mkdir -p $(VT_REPORTS)
	@$(call report_vt,mc_interp,$(VT_INTERP_LAYOUT),$(VT_INTERP_SPEF),$(INTERP_LEF_FILES),$(LIB)/fakeram_256x64.lib,$(LIB)/fakeram_256x64.lib,)
	@$(call report_vt,tullow_mc,$(VT_TOP_LAYOUT),$(VT_TOP_SPEF),$(TOP_LEF_FILES) $(INTERP_ABSTRACT)/mc_interp.lef,$(TOP_MACRO_LIBS) $(INTERP_ABSTRACT)/mc_interp_slow.lib,$(TOP_MACRO_LIBS) $(INTERP_ABSTRACT)/mc_interp_typical.lib,$(VT_REPORTS)/mc_interp.tsv)

# The same report on the layouts ahead of the leakage recovery stage, the
# partition's finished layout and the top's after the ECO's hold round,
# without parasitics.
report-vt-before: $(INTERP_FINAL_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.gds
	@$(MAKE) --no-print-directory report-vt VT_REPORTS=$(BUILD)/vt_before VT_INTERP_LAYOUT=$(INTERP_RESULTS)/6_final.odb \
		VT_INTERP_SPEF= VT_TOP_LAYOUT=$(ECO_REPORTS)/hold.odb VT_TOP_SPEF=

# Power bump feed points of the top
# Sign-off feeds the top from bumps on a 40 um grid for each rail, with a
# 16 um pad over one M9 strap of its rail.
.PHONY: bumps check-bumps
bumps: $(TOP_FINAL)/power.toml
	cp $< signoff/tullow_mc.bumps.toml

check-bumps: $(TOP_FINAL)/power.toml
	@cmp -s $< signoff/tullow_mc.bumps.toml && echo "check-bumps: PASS" \
		|| { echo "check-bumps: FAIL signoff/tullow_mc.bumps.toml differs from the routed grid, run make bumps"; exit 1; }

$(SUMS)/power-top.sha256: scripts/power_bumps.py
$(TOP_FINAL)/power.toml: $(TOP_FINAL)/tullow_mc.def $(SUMS)/power-top.sha256
	python3 scripts/power_bumps.py --def $< --layer M9 --pitch 40 --pad 16 --out $@

# Flat timing across the hierarchy
# Both levels' final netlists and parasitics, each mode at the slow and the
# fast corner, one corner a session. Every port is judged against its budget
# from the mean clock arrival over the top's own registers, and the pred_*
# outputs and cmd_ready must keep PORT_HOLD_TARGET ps of hold. The prediction
# port must also leave its 500 ps outside and the 33 ps of uncertainty from
# the clock pin's edge, and cmd_ready its 450 ps.
FLAT_MODES := func scan_shift
FLAT_CORNERS := slow fast
MEMORY_LIBS := $(foreach macro,$(INTERP_MACROS) $(TOP_MACROS),$(LIB)/$(macro).lib)
flat_libs = $(if $(filter slow,$(1)),$(SLOW_CELLS),$(FAST_CELLS)) $(MEMORY_LIBS)
FLAT_TOP ?= $(TOP_FINAL)
FLAT_OUT ?= $(BUILD)/checks/flat
PORT_HOLD_TARGET ?= 5

# $(call flat_session,MODE,CORNER,SDC,REPORTS)
flat_session = mkdir -p $(4); \
	libs="$(call flat_libs,slow)"; [ $(2) = fast ] && libs="$(call flat_libs,fast)"; \
	MODE=$(1) CORNER=$(2) REPORTS=$(4) CORNER_LIBS="$$libs" \
	TOP_NETLIST=$(FLAT_TOP)/tullow_mc.v TOP_SPEF=$(FLAT_TOP)/corners/tullow_mc_$(2).spef \
	PARTITION_NETLIST=$(INTERP_FINAL)/mc_interp.v PARTITION_SPEF=$(INTERP_FINAL)/handoff/mc_interp_$(2).spef \
	SDC=$(3) LATENCY_LIMIT=590 SKEW_LIMIT=100 PRED_BUDGET=578 CMD_BUDGET=628 \
	PORT_HOLD_TARGET=$(PORT_HOLD_TARGET) $(PNR_TIMING_HOOK) \
	$(PNR_EXE) -exit -threads $(THREADS) scripts/flat_timing.tcl > $(4)/flat.log 2>&1

FLAT_INPUTS := $(INTERP_HANDOFF_CORNER_SPEF) $(if $(filter $(TOP_FINAL),$(FLAT_TOP)),$(TOP_CORNER_SPEF))
.PHONY: flat-timing fault-flat-ports
flat-timing: $(FLAT_INPUTS)
	@status=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
		reports=$(FLAT_OUT)/$$mode-$$corner; \
		$(call flat_session,$$mode,$$corner,constraints/tullow_mc.$$mode.sdc,$$reports); \
		result=$$?; grep -E "^(flat:|FAIL)" $$reports/flat.log || tail -5 $$reports/flat.log; \
		grep -q "^flat: PASS" $$reports/flat.log && [ $$result -eq 0 ] || status=1; \
	done; done; \
	if [ $$status -eq 0 ]; then echo "flat-timing: PASS"; else echo "flat-timing: FAIL"; fi; exit $$status

# Flat port timing with a tightened hold budget
# The SDC copy asks at cmd_ready for FAULT_FLAT_SHORT ps more hold than the
# clean session leaves there, rounded up to a whole ps, as from a neighbour
# whose input flops need it. That port's real path must then come out short
# by exactly the asked hold in func at the slow corner, while every other
# port's slacks and every other failure stay as in the clean session.
FAULT_FLAT := $(BUILD)/checks/faults/flat_ports
FAULT_FLAT_SHORT ?= 20
fault-flat-ports: $(FLAT_INPUTS)
	rm -rf $(FAULT_FLAT)
	@mkdir -p $(FAULT_FLAT)/sdc
	@echo "fault: func at the slow corner with the committed SDC"; \
	$(call flat_session,func,slow,constraints/tullow_mc.func.sdc,$(FAULT_FLAT)/clean); \
	clean_hold=$$(awk '$$1 == "cmd_ready" { print $$4 }' $(FAULT_FLAT)/clean/ports.txt 2> /dev/null); \
	hold=$$(awk -v slack="$$clean_hold" 'BEGIN { if (slack ~ /^-?[0-9]+\.[0-9]+$$/) printf "%d", slack + $(FAULT_FLAT_SHORT) + 0.999 }'); \
	if [ -z "$$hold" ]; then tail -5 $(FAULT_FLAT)/clean/flat.log; echo "fault: FAIL (no hold slack of cmd_ready in the clean session)"; exit 1; fi; \
	echo "fault: cmd_ready keeps $$clean_hold ps of hold, so the SDC copy asks $$hold ps there"; \
	sed "s/^\(set_output_delay {\*}\$$core_outside -min\) 0 \(\[get_ports cmd_ready\]\)$$/\1 -$$hold \2/" \
		constraints/tullow_mc.func.sdc > $(FAULT_FLAT)/sdc/tullow_mc.func.sdc; \
	changed=$$(diff constraints/tullow_mc.func.sdc $(FAULT_FLAT)/sdc/tullow_mc.func.sdc | grep -c '^>'); \
	if [ $$changed -ne 1 ]; then echo "fault: FAIL (the SDC copy changed $$changed lines, not one)"; exit 1; fi; \
	echo "fault: func at the slow corner with the SDC copy"; \
	$(call flat_session,func,slow,$(FAULT_FLAT)/sdc/tullow_mc.func.sdc,$(FAULT_FLAT)/fault); \
	result=$$?; \
	for run in clean fault; do \
		grep -E "^flat: (PASS|FAIL) func slow" $(FAULT_FLAT)/$$run/flat.log > /dev/null && [ -s $(FAULT_FLAT)/$$run/ports.txt ] \
			|| { tail -5 $(FAULT_FLAT)/$$run/flat.log; echo "fault: FAIL (the $$run session did not finish)"; exit 1; }; \
	done; \
	grep "^FAIL port cmd_ready" $(FAULT_FLAT)/fault/flat.log; \
	grep "^FAIL" $(FAULT_FLAT)/clean/flat.log | grep -v "^FAIL port cmd_ready " > $(FAULT_FLAT)/clean.fails; \
	grep "^FAIL" $(FAULT_FLAT)/fault/flat.log | grep -v "^FAIL port cmd_ready " > $(FAULT_FLAT)/fault.fails; \
	awk -v hold=$$hold ' \
		FNR == 1 { next } \
		NR == FNR { clean[$$1] = $$3 " " $$4; next } \
		{ seen[$$1] = 1 } \
		$$1 == "cmd_ready" { split(clean[$$1], before, " "); change = before[2] - $$4; \
			printf "fault: cmd_ready hold %s ps clean, %s ps with the fault\n", before[2], $$4; \
			if ($$3 != before[1] || change < hold - 0.15 || change > hold + 0.15) bad++; next } \
		clean[$$1] != $$3 " " $$4 { printf "fault: %s moved from %s to %s %s\n", $$1, clean[$$1], $$3, $$4; bad++ } \
		END { for (port in clean) if (!(port in seen)) { print "fault: " port " missing"; bad++ } exit (bad > 0) }' \
		$(FAULT_FLAT)/clean/ports.txt $(FAULT_FLAT)/fault/ports.txt; \
	same=$$?; \
	if [ $$result -ne 0 ] && [ $$same -eq 0 ] && cmp -s $(FAULT_FLAT)/clean.fails $(FAULT_FLAT)/fault.fails \
		&& grep -q "^FAIL port cmd_ready hold slack -[0-9.]* ps (func slow)" $(FAULT_FLAT)/fault/flat.log; \
	then echo "fault: PASS (flat timing failed cmd_ready's hold on the tightened budget, and nothing else changed)"; \
	else echo "fault: FAIL (flat timing did not single out cmd_ready's tightened hold budget)"; exit 1; fi

# Hand-off constraints
# Each mode's SDC is read on the routed layout at each corner as sign-off
# reads it, and a copy is written for that corner alone. Its port delays hold
# the clock arrival of the register nearest the mean arrival as numbers, the
# late one in -max and the early one in -min, so that the copy reads no file
# and every timer counts the budgets from where sign-off does.
HANDOFF_SDC_CORNERS := slow fast
INTERP_SDC := $(BUILD)/mc_interp/sdc
TOP_SDC := $(BUILD)/tullow_mc/sdc
INTERP_HANDOFF_SDC := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),$(INTERP_SDC)/mc_interp.$(mode).$(corner).sdc))
TOP_HANDOFF_SDC := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),$(TOP_SDC)/tullow_mc.$(mode).$(corner).sdc))
interp_sdc_libs = $(call cells_of,$(1)) $(LIB)/fakeram_256x64.lib
top_sdc_libs = $(call cells_of,$(1)) $(foreach macro,$(TOP_MACROS),$(LIB)/$(macro).lib) $(INTERP_ABSTRACT)/mc_interp_$(1).lib

# $(call sdc_session,LEVEL,DATABASE,LIBRARIES,MODE,CORNER,RESOLVED,DEF[,REFERENCE,SPEF_FOLDER])
sdc_session = LEVEL=$(1) DATABASE=$(2) CORNER_LIBS='$(3)' SDC=constraints/$(1).$(4).sdc RESOLVED=$(6).new \
	DEF_SHA256=$$(sha256sum $(7) | cut -d' ' -f1) COMMIT=$$(git describe --always --dirty --abbrev=12 2>/dev/null || echo unknown) \
	CORNER=$(5) SPEF=$(or $(9),$(BUILD)/$(1)/final/corners)/$(1)_$(5).spef REFERENCE='$(8)' $(PNR_TIMING_HOOK) \
	$(PNR_EXE) -exit -threads $(THREADS) scripts/handoff_sdc.tcl > $(6:.sdc=.log) 2>&1 \
	|| { tail -20 $(6:.sdc=.log); exit 1; }; grep "^sdc: .* counts from" $(6:.sdc=.log); mv $(6).new $(6)

.PHONY: sdc-interp sdc-top
sdc-interp: $(INTERP_HANDOFF_SDC)
sdc-top: $(TOP_HANDOFF_SDC)

# $(call handoff_sdc_rule,MODE,CORNER)
define handoff_sdc_rule
$(INTERP_SDC)/mc_interp.$(1).$(2).sdc: constraints/mc_interp.$(1).sdc $(INTERP_FINAL)/mc_interp.def \
		$(INTERP_FINAL)/handoff/mc_interp_$(2).spef scripts/handoff_sdc.tcl tools/pnr_timing.tcl
	@mkdir -p $(INTERP_SDC)
	$$(call sdc_session,mc_interp,$(INTERP_FINAL_RESULTS)/6_final.odb,$$(call interp_sdc_libs,$(2)),$(1),$(2),$$@,$(INTERP_FINAL)/mc_interp.def,,$(INTERP_FINAL)/handoff)

$(TOP_SDC)/tullow_mc.$(1).$(2).sdc: constraints/tullow_mc.$(1).sdc $(TOP_FINAL)/tullow_mc.def \
		$(TOP_FINAL)/corners/tullow_mc_$(2).spef $(INTERP_ABSTRACT)/mc_interp.lef scripts/handoff_sdc.tcl tools/pnr_timing.tcl
	@mkdir -p $(TOP_SDC)
	$$(call sdc_session,tullow_mc,$(TOP_FINAL_RESULTS)/6_final.odb,$$(call top_sdc_libs,$(2)),$(1),$(2),$$@,$(TOP_FINAL)/tullow_mc.def)
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),$(eval $(call handoff_sdc_rule,$(mode),$(corner)))))

# Hand-off SDC against sign-off
# Each delivered SDC is timed in the layout tool on a level's layout and
# parasitics, and every port's setup and hold slack is compared with the
# port slack of the level's sign-off run. The check fails on a difference
# over 3 ps, a port that is short, and a missing report, port or line that
# can't be read. Give another layout, its parasitics (a folder of
# LEVEL_CORNER.spef, or sign-off's own) and its sign-off out folder through
# the variables below, for an ECO, say.
INTERP_COMPARE_LAYOUT ?= $(INTERP_FINAL_RESULTS)/6_final.odb
INTERP_COMPARE_SIGNOFF ?= $(BUILD)/signoff/mc_interp
INTERP_COMPARE_PARASITICS ?= $(INTERP_COMPARE_SIGNOFF)/parasitics
INTERP_COMPARE_SDC ?= $(INTERP_SDC)
TOP_COMPARE_LAYOUT ?= $(TOP_FINAL_RESULTS)/6_final.odb
TOP_COMPARE_SIGNOFF ?= $(BUILD)/signoff/tullow_mc
TOP_COMPARE_PARASITICS ?= $(TOP_COMPARE_SIGNOFF)/parasitics
TOP_COMPARE_SDC ?= $(TOP_SDC)
compare_sdc = CORNER_LIBS_SLOW='$(call $(1)_sdc_libs,slow)' CORNER_LIBS_FAST='$(call $(1)_sdc_libs,fast)' \
	PNR_EXE=$(PNR_EXE) THREADS=$(THREADS) $(PNR_TIMING_HOOK) bash scripts/compare_sdc.sh

.PHONY: sdc-compare-interp sdc-compare-top fault-sdc-compare
sdc-compare-interp: $(if $(filter $(INTERP_SDC),$(INTERP_COMPARE_SDC)),$(INTERP_HANDOFF_SDC))
	$(call compare_sdc,interp) mc_interp $(INTERP_COMPARE_LAYOUT) $(INTERP_COMPARE_PARASITICS) \
		$(INTERP_COMPARE_SIGNOFF) $(INTERP_COMPARE_SDC) $(BUILD)/checks/sdc_compare/mc_interp

sdc-compare-top: $(if $(filter $(TOP_SDC),$(TOP_COMPARE_SDC)),$(TOP_HANDOFF_SDC))
	$(call compare_sdc,top) tullow_mc $(TOP_COMPARE_LAYOUT) $(TOP_COMPARE_PARASITICS) \
		$(TOP_COMPARE_SIGNOFF) $(TOP_COMPARE_SDC) $(BUILD)/checks/sdc_compare/tullow_mc

# Hand-off SDC against sign-off, as the chip team reads it
# Each level's delivered SDC is timed on the delivered SPEF, both taken from
# the hand-off folder, on the layout that the hand-off holds, against that
# layout's sign-off.
.PHONY: sdc-compare-handoff
sdc-compare-handoff:
	@status=0; \
	$(call compare_sdc,interp) mc_interp $(INTERP_FINAL_RESULTS)/6_final.odb $(HANDOFF)/mc_interp $(BUILD)/signoff/mc_interp \
		$(HANDOFF)/mc_interp $(BUILD)/checks/sdc_compare_handoff/mc_interp || status=1; \
	$(call compare_sdc,top) tullow_mc $(TOP_FINAL_RESULTS)/6_final.odb $(HANDOFF)/tullow_mc $(BUILD)/signoff/tullow_mc \
		$(HANDOFF)/tullow_mc $(BUILD)/checks/sdc_compare_handoff/tullow_mc || status=1; \
	exit $$status

# Comparison on a hand-off SDC with a swapped reference register
# The top's functional SDC of the slow corner is written again with core_clk
# counted from a register of the prediction port, which the port pocket
# clocks about 60 ps before the mean, and the comparison must fail on it.
FAULT_SDC_COMPARE := $(BUILD)/checks/faults/sdc_compare
FAULT_SDC_REFERENCE := core_clk=u_front.u_merge.pred_data[33]$$_DFFE_PP_/CLK
fault-sdc-compare: $(TOP_HANDOFF_SDC)
	rm -rf $(FAULT_SDC_COMPARE)
	@mkdir -p $(FAULT_SDC_COMPARE)/sdc
	cp $(TOP_HANDOFF_SDC) $(FAULT_SDC_COMPARE)/sdc/
	$(call sdc_session,tullow_mc,$(TOP_FINAL_RESULTS)/6_final.odb,$(call top_sdc_libs,slow),func,slow,$(FAULT_SDC_COMPARE)/sdc/tullow_mc.func.slow.sdc,$(TOP_FINAL)/tullow_mc.def,$(FAULT_SDC_REFERENCE))
	@$(call compare_sdc,top) tullow_mc $(TOP_COMPARE_LAYOUT) $(TOP_COMPARE_PARASITICS) $(TOP_COMPARE_SIGNOFF) \
		$(FAULT_SDC_COMPARE)/sdc $(FAULT_SDC_COMPARE)/reports > $(FAULT_SDC_COMPARE).log 2>&1; \
	status=$$?; grep -E "^(PASS|FAIL) [a-z_]+/[a-z]+: |^compare: " $(FAULT_SDC_COMPARE).log; \
	echo "fault: $$(grep -c '^FAIL func/slow .* sign-off' $(FAULT_SDC_COMPARE).log) port slacks of func/slow differ by more than 3 ps"; \
	if [ $$status -ne 0 ] && grep -q "^FAIL func/slow: " $(FAULT_SDC_COMPARE).log \
		&& ! grep -q "^FAIL \(func/fast\|scan_shift/slow\|scan_shift/fast\): " $(FAULT_SDC_COMPARE).log; \
	then echo "fault: PASS (the comparison failed on the SDC with a swapped reference register, and only there)"; \
	else echo "fault: FAIL (the comparison did not single out the SDC with a swapped reference register)"; exit 1; fi

# Metal-only ECO kit
# A released top is revised on its spare cells alone. METAL_ECO_PATCH holds
# the change to rtl, model, tb and tests, and is applied to a copy whose top
# is synthesized as the release's was. The ECO reads the changed cones from
# that netlist and maps them onto the routed top's spare cells; only the
# nets it touches are routed, with every other wire held. METAL_ECO_START
# holds the checksum of the release's final DEF, which the ECO must start
# from. Release 2.1 was made this way (its commit holds its patch).
METAL_ECO_NAME ?= metal_fix
METAL_ECO_PATCH ?=
METAL_ECO_START ?=
METAL_ECO := $(BUILD)/eco/$(METAL_ECO_NAME)
METAL_ECO_SOURCE := $(METAL_ECO)/source
METAL_ECO_INPUTS := $(shell find rtl model tb tests -type f -not -path '*/__pycache__/*' | LC_ALL=C sort)
METAL_ECO_RTL := $(addprefix $(METAL_ECO_SOURCE)/,$(TOP_RTL))
METAL_ECO_NETLIST := $(METAL_ECO)/synth/tullow_mc.v

.PHONY: metal-eco-source metal-eco-synth check-metal-eco-inputs
metal-eco-source: $(METAL_ECO_SOURCE)/applied
metal-eco-synth: $(METAL_ECO_NETLIST)

check-metal-eco-inputs:
	@test -n "$(METAL_ECO_PATCH)" -a -f "$(METAL_ECO_PATCH)" -a -n "$(METAL_ECO_START)" -a -f "$(METAL_ECO_START)" \
		|| { echo "eco: FAIL METAL_ECO_PATCH and METAL_ECO_START must name a patch and a DEF checksum"; exit 1; }

# Apply the patch to a copy
$(SUMS)/metal-eco-source.sha256: $(METAL_ECO_PATCH) $(METAL_ECO_INPUTS)
$(METAL_ECO_SOURCE)/applied: $(SUMS)/metal-eco-source.sha256
	@$(MAKE) --no-print-directory check-metal-eco-inputs
	rm -rf $(METAL_ECO_SOURCE)
	@mkdir -p $(METAL_ECO_SOURCE)
	cp -r rtl model tb tests $(METAL_ECO_SOURCE)/
	patch -d $(METAL_ECO_SOURCE) -p1 --fuzz=0 --no-backup-if-mismatch --batch < $(METAL_ECO_PATCH)
	@echo "eco: $(METAL_ECO_PATCH) applied to $(METAL_ECO_SOURCE)"
	touch $@

# Synthesize the patched top as the release top was
$(METAL_ECO_NETLIST): SYNTH_LIBERTY = $(SLOW_CELLS) $(foreach macro,$(TOP_MACROS),$(LIB)/$(macro).lib)
$(METAL_ECO_NETLIST): SYNTH_LEF = $(CELL_LEF) $(foreach macro,$(TOP_MACROS),$(LEF)/$(macro).lef)
$(SUMS)/metal-eco-synth.sha256: $(METAL_ECO_PATCH) constraints/tullow_mc.flow.sdc constraints/tullow_mc.func.sdc tools/synth.tcl
$(METAL_ECO_NETLIST): $(METAL_ECO_SOURCE)/applied $(SUMS)/metal-eco-synth.sha256 | $(PLATFORM_STAMP)
	@mkdir -p $(METAL_ECO)/synth
	@echo "synthesis: tullow_mc with the patch"
	@$(call synthesize,tullow_mc,$(METAL_ECO_RTL),constraints/tullow_mc.flow.sdc,$@,$(METAL_ECO)/synth,mc_interp)
	@grep -E "^(Cells|Registers|Area|WNS|TNS)" $(METAL_ECO)/synth/results.txt || cat $(METAL_ECO)/synth/results.txt
	python3 scripts/check_vt.py $@

# Map the changed cones onto the spare cells and route what they touch
# The start must be the release's final DEF, byte for byte. The cones come
# from comparing the patched netlist with the routed one; a net whose loads
# all take a new function is rewired once. The added logic is mapped onto
# the spare kinds alone, each cell goes to the free spare nearest its nets,
# and the nets that the edit touches are routed on ECO_BOTTOM_LAYER to
# ECO_TOP_LAYER around every other wire, which stays as drawn.
METAL_ECO_VARIANT := $(METAL_ECO_NAME)
METAL_ECO_RESULTS := $(BUILD)/tullow_mc/flow/results/asap7/tullow_mc/$(METAL_ECO_VARIANT)
METAL_ECO_REPORTS := $(METAL_ECO)/reports
METAL_ECO_FINAL := $(METAL_ECO)/final
ECO_BOTTOM_LAYER ?= M2
ECO_TOP_LAYER ?= M5
ECO_SLACK_FLOOR ?= 60
ECO_SPARE_KINDS = $(shell tail -n +2 $(TOP_SPARES) | cut -d, -f2 | grep -v -e '^TIE' -e '^SDF' | LC_ALL=C sort -u)
METAL_ECO_LEF_FILES = $(TOP_LEF_FILES) $(INTERP_ABSTRACT)/mc_interp.lef

.PHONY: metal-eco check-eco-start
metal-eco: $(METAL_ECO_FINAL)/tullow_mc.def

check-eco-start: $(TOP_FINAL)/tullow_mc.def
	@$(MAKE) --no-print-directory check-metal-eco-inputs
	@test "$$(sha256sum $< | cut -d' ' -f1)" = "$$(cat $(METAL_ECO_START))" \
		&& echo "eco: the start is the release's final DEF, byte for byte" \
		|| { echo "eco: FAIL $< differs from the release's final DEF ($(METAL_ECO_START))"; exit 1; }

$(SUMS)/metal-eco.sha256: scripts/eco_spares.py scripts/eco_spare_assign.py scripts/eco_splice_def.py \
	flow/eco_spares.tcl flow/eco_database.tcl flow/net_slack.tcl flow/extract_timing.tcl tools/pnr_extract.tcl \
	tools/eco_map.tcl constraints/tullow_mc.func.sdc $(METAL_ECO_START)
$(METAL_ECO_RESULTS)/6_final.gds: $(METAL_ECO_NETLIST) $(TOP_FINAL)/tullow_mc.def $(TOP_SPARES) $(SUMS)/metal-eco.sha256
	@$(MAKE) --no-print-directory check-eco-start
	rm -rf $(METAL_ECO_REPORTS) $(METAL_ECO_RESULTS)
	@mkdir -p $(METAL_ECO_REPORTS) $(METAL_ECO_RESULTS) $(BUILD)/tullow_mc/flow/logs/asap7/tullow_mc/$(METAL_ECO_VARIANT) \
		$(BUILD)/tullow_mc/flow/reports/asap7/tullow_mc/$(METAL_ECO_VARIANT)
	python3 scripts/eco_spares.py --routed $(TOP_FINAL)/tullow_mc.v --patched $(METAL_ECO_NETLIST) --liberty $(SLOW_CELLS) \
		--lef $(foreach macro,$(TOP_MACROS),$(LEF)/$(macro).lef) $(INTERP_ABSTRACT)/mc_interp.lef \
		--def $(TOP_FINAL)/tullow_mc.def --tech-lef $(LEF)/asap7_tech_1x_201209.lef --top-layer $(ECO_TOP_LAYER) \
		--logic $(METAL_ECO_REPORTS)/logic.sv --plan $(METAL_ECO_REPORTS)/plan.json --report $(METAL_ECO_REPORTS)/cones.txt
	$(call map_spares,$(foreach lib,$(SLOW_CELLS),$(if $(findstring _RVT_,$(lib)),$(lib))),$(ECO_SPARE_KINDS),$(METAL_ECO_REPORTS)/logic.sv,$(METAL_ECO_REPORTS)/logic_mapped.v,$(METAL_ECO_REPORTS))
	DATABASE=$(TOP_FINAL_RESULTS)/6_final.odb SDC=constraints/tullow_mc.func.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
		RC_RULES=$(RC_RULES) REPORTS=$(METAL_ECO_REPORTS) OUTPUT=$(METAL_ECO_REPORTS)/net_slack.tsv \
		CORNER_LIBS='$(SLOW_CELLS) $(foreach macro,$(TOP_MACROS),$(LIB)/$(macro).lib) $(INTERP_ABSTRACT)/mc_interp_slow.lib' \
		$(PNR_EXTRACT_HOOK) $(PNR_EXE) -exit -threads $(THREADS) flow/net_slack.tcl > $(METAL_ECO_REPORTS)/net_slack.log 2>&1 \
		|| { tail -20 $(METAL_ECO_REPORTS)/net_slack.log; exit 1; }; grep "^slack:" $(METAL_ECO_REPORTS)/net_slack.log
	python3 scripts/eco_spare_assign.py --plan $(METAL_ECO_REPORTS)/plan.json --mapped $(METAL_ECO_REPORTS)/logic_mapped.v \
		--slack $(METAL_ECO_REPORTS)/net_slack.tsv --slack-floor $(ECO_SLACK_FLOOR) \
		--def $(TOP_FINAL)/tullow_mc.def --spares $(TOP_SPARES) --lef $(CELL_LEF) --tcl $(METAL_ECO_REPORTS)/edit.tcl \
		--nets $(METAL_ECO_REPORTS)/nets.txt --used $(METAL_ECO_REPORTS)/spares_used.csv --report $(METAL_ECO_REPORTS)/spares.txt
	LEF_FILES='$(METAL_ECO_LEF_FILES)' START_DEF=$(TOP_FINAL)/tullow_mc.def EDIT=$(METAL_ECO_REPORTS)/edit.tcl \
		NETS=$(METAL_ECO_REPORTS)/nets.txt ECO_BOTTOM_LAYER=$(ECO_BOTTOM_LAYER) ECO_TOP_LAYER=$(ECO_TOP_LAYER) \
		SCRATCH_DEF=$(METAL_ECO_REPORTS)/scratch.def REPORTS=$(METAL_ECO_REPORTS) \
		$(PNR_EXE) -exit -threads $(THREADS) flow/eco_spares.tcl > $(METAL_ECO_REPORTS)/route.log 2>&1 \
		|| { tail -20 $(METAL_ECO_REPORTS)/route.log; exit 1; }; grep "^eco:" $(METAL_ECO_REPORTS)/route.log
	python3 scripts/eco_splice_def.py --start $(TOP_FINAL)/tullow_mc.def --scratch $(METAL_ECO_REPORTS)/scratch.def \
		--nets $(METAL_ECO_REPORTS)/nets.txt --out $(METAL_ECO_REPORTS)/spliced.def
	LEF_FILES='$(METAL_ECO_LEF_FILES)' DEF=$(METAL_ECO_REPORTS)/spliced.def OUTPUT=$(METAL_ECO_RESULTS)/6_1_fill.odb \
		$(PNR_EXE) -exit -threads $(THREADS) flow/eco_database.tcl > $(METAL_ECO_REPORTS)/database.log 2>&1 \
		|| { tail -20 $(METAL_ECO_REPORTS)/database.log; exit 1; }
	cp $(ECO_RESULTS)/6_1_fill.sdc $(METAL_ECO_RESULTS)/6_1_fill.sdc
	$(call ORFS,tullow_mc) FLOW_VARIANT=$(METAL_ECO_VARIANT) do-6_report do-gds

$(METAL_ECO_FINAL)/tullow_mc.def: $(METAL_ECO_RESULTS)/6_final.gds
	@mkdir -p $(METAL_ECO_FINAL)
	cp $(METAL_ECO_RESULTS)/6_final.def $@
	cp $(METAL_ECO_RESULTS)/6_final.gds $(METAL_ECO_FINAL)/tullow_mc.gds
	cp $(METAL_ECO_RESULTS)/6_final.v $(METAL_ECO_FINAL)/tullow_mc.v
	cp $(METAL_ECO_RESULTS)/6_final.spef $(METAL_ECO_FINAL)/tullow_mc.spef
	cp $(METAL_ECO_REPORTS)/spares_used.csv $(METAL_ECO_FINAL)/tullow_mc.spares.csv
	python3 -c "import csv, sys; print(''.join(r['instance'] + '\\n' for r in csv.DictReader(open(sys.argv[1])) if r['used_for']), end='')" \
		$(METAL_ECO_FINAL)/tullow_mc.spares.csv > $(METAL_ECO_FINAL)/tullow_mc.spares_used.txt
	cp constraints/tullow_mc.func.sdc constraints/tullow_mc.scan_shift.sdc $(METAL_ECO_FINAL)/
	python3 scripts/check_vt.py $@

# The mask change list's inputs and output
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
MASK_BEFORE ?= $(TOP_FINAL)/tullow_mc.gds
MASK_AFTER ?= $(METAL_ECO_FINAL)/tullow_mc.gds
MASK_OUT ?= $(METAL_ECO_FINAL)/tullow_mc.mask_changes.rst

# Parasitics, views and constraints of the ECO top, as for the release top
METAL_ECO_CORNER_SPEF := $(foreach corner,$(VIEW_CORNERS),$(METAL_ECO_FINAL)/corners/tullow_mc_$(corner).spef)
METAL_ECO_ABSTRACT := $(METAL_ECO)/abstract
METAL_ECO_SDC := $(METAL_ECO)/sdc
METAL_ECO_HANDOFF_SDC := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),$(METAL_ECO_SDC)/tullow_mc.$(mode).$(corner).sdc))

.PHONY: spef-metal-eco views-metal-eco sdc-metal-eco
spef-metal-eco: $(METAL_ECO_CORNER_SPEF)
views-metal-eco: $(METAL_ECO_ABSTRACT)/tullow_mc.lef
sdc-metal-eco: $(METAL_ECO_HANDOFF_SDC)

$(METAL_ECO_FINAL)/corners/tullow_mc_%.spef: $(METAL_ECO_FINAL)/tullow_mc.def $(INTERP_ABSTRACT)/mc_interp.lef $(SUMS)/spef-top.sha256
	@mkdir -p $(dir $@)
	$(call extract_handoff,$(METAL_ECO_FINAL)/tullow_mc.def,$(TOP_LEF_FILES) $(INTERP_ABSTRACT)/mc_interp.lef,$*,$@)
	@tail -1 $(@:.spef=.log)

write_sclr_view = LEVEL=tullow_mc DATABASE=$(METAL_ECO_RESULTS)/6_final.odb SPEF=$(METAL_ECO_FINAL)/corners/tullow_mc_$(2).spef \
	TREE_BUILT=1 SCAN_FREE=$(if $(filter scan_shift,$(1)),1,0) SDC=constraints/tullow_mc.$(1).sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	CORNER_LIBS='$(call cells_of,$(2)) $(foreach macro,$(TOP_MACROS),$(LIB)/$(macro).lib) $(INTERP_ABSTRACT)/mc_interp_$(2).lib' \
	LIBRARY_NAME=$(call top_view_name,$(1),$(2)) VIEW=$(METAL_ECO_ABSTRACT)/$(call top_view_name,$(1),$(2)).lib LEF='$(3)' \
	$(PNR_EXE) -exit -threads $(THREADS) flow/write_views.tcl > $(METAL_ECO_ABSTRACT)/$(1)_$(2).log 2>&1 \
	|| { tail -20 $(METAL_ECO_ABSTRACT)/$(1)_$(2).log; exit 1; }

$(METAL_ECO_ABSTRACT)/tullow_mc.lef: $(METAL_ECO_FINAL)/tullow_mc.def $(METAL_ECO_CORNER_SPEF) $(INTERP_ABSTRACT)/mc_interp.lef \
		$(SUMS)/views-top.sha256
	@mkdir -p $(METAL_ECO_ABSTRACT)
	@echo "views: tullow_mc with the ECO, each corner in a session of its own"
	$(call write_sclr_view,func,slow,$@.new)
	$(call write_sclr_view,func,typical,)
	$(call write_sclr_view,func,fast,)
	$(call write_sclr_view,scan_shift,slow,)
	$(call write_sclr_view,scan_shift,typical,)
	$(call write_sclr_view,scan_shift,fast,)
	mv $@.new $@

# $(call sclr_sdc_rule,MODE,CORNER)
define sclr_sdc_rule
$(METAL_ECO_SDC)/tullow_mc.$(1).$(2).sdc: constraints/tullow_mc.$(1).sdc $(METAL_ECO_FINAL)/tullow_mc.def \
		$(METAL_ECO_FINAL)/corners/tullow_mc_$(2).spef $(INTERP_ABSTRACT)/mc_interp.lef scripts/handoff_sdc.tcl tools/pnr_timing.tcl
	@mkdir -p $(METAL_ECO_SDC)
	$$(call sdc_session,tullow_mc,$(METAL_ECO_RESULTS)/6_final.odb,$$(call top_sdc_libs,$(2)),$(1),$(2),$$@,$(METAL_ECO_FINAL)/tullow_mc.def,,$(METAL_ECO_FINAL)/corners)
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),$(eval $(call sclr_sdc_rule,$(mode),$(corner)))))

# Timing of the paths through the used spares
# The slack at each used spare's output and at each net that it reads, with
# setup at the slow corner and hold at the fast one, from the ECO top's own
# extraction; the project's floor for both is the sign-off's margin.
METAL_ECO_PATHS := $(METAL_ECO_REPORTS)/paths
ECO_PATH_SETUP_FLOOR ?= 25
ECO_PATH_HOLD_FLOOR ?= 5
sclr_slack = DATABASE=$(METAL_ECO_RESULTS)/6_final.odb SDC=constraints/tullow_mc.func.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	RC_RULES=$(RC_RULES) REPORTS=$(METAL_ECO_PATHS) OUTPUT=$(METAL_ECO_PATHS)/net_slack_$(1).tsv \
	CORNER_LIBS='$(call cells_of,$(1)) $(foreach macro,$(TOP_MACROS),$(LIB)/$(macro).lib) $(INTERP_ABSTRACT)/mc_interp_$(1).lib' \
	$(PNR_EXTRACT_HOOK) $(PNR_EXE) -exit -threads $(THREADS) flow/net_slack.tcl > $(METAL_ECO_PATHS)/net_slack_$(1).log 2>&1 \
	|| { tail -20 $(METAL_ECO_PATHS)/net_slack_$(1).log; exit 1; }

.PHONY: eco-paths
eco-paths: $(METAL_ECO_FINAL)/tullow_mc.def
	@mkdir -p $(METAL_ECO_PATHS)
	$(call sclr_slack,slow)
	$(call sclr_slack,fast)
	python3 scripts/eco_paths.py --edit $(METAL_ECO_REPORTS)/edit.tcl --slow $(METAL_ECO_PATHS)/net_slack_slow.tsv \
		--fast $(METAL_ECO_PATHS)/net_slack_fast.tsv --setup-floor $(ECO_PATH_SETUP_FLOOR) --hold-floor $(ECO_PATH_HOLD_FLOOR) \
		--out $(METAL_ECO_PATHS)/paths.txt

# Path check on a small edit
# Two spares on five nets, with 3.1 ps of hold at the inverter's output in
# tests/eco_paths. The check must pass with a hold floor of 3 ps and fail
# on that output alone with the project's floor of 5 ps.
FAULT_ECO_PATHS := $(BUILD)/checks/faults/eco_paths
eco_paths_fixture = python3 scripts/eco_paths.py --edit tests/eco_paths/edit.tcl --slow tests/eco_paths/slow.tsv \
	--fast tests/eco_paths/fast.tsv --setup-floor $(ECO_PATH_SETUP_FLOOR) --hold-floor $(1) --out $(FAULT_ECO_PATHS)/$(2).txt \
	> $(FAULT_ECO_PATHS)/$(2).log 2>&1

.PHONY: fault-eco-paths
fault-eco-paths:
	@mkdir -p $(FAULT_ECO_PATHS)
	@$(call eco_paths_fixture,3,floor3); status=$$?; tail -1 $(FAULT_ECO_PATHS)/floor3.log; \
	if [ $$status -ne 0 ]; then echo "fault: FAIL (the path check failed the small edit under a hold floor of 3 ps)"; exit 1; fi
	@$(call eco_paths_fixture,$(ECO_PATH_HOLD_FLOOR),floor5); status=$$?; tail -1 $(FAULT_ECO_PATHS)/floor5.log; \
	if [ $$status -ne 0 ] && [ "$$(grep -c '^FAIL' $(FAULT_ECO_PATHS)/floor5.log)" = 1 ] \
		&& grep -q "^FAIL spare_g03_inverter_1/Y drives u_front.flag_clear: .* hold 3.1 ps" $(FAULT_ECO_PATHS)/floor5.log; \
	then echo "fault: PASS (the path check failed on the output with 3.1 ps of hold, and only there)"; \
	else echo "fault: FAIL (the path check did not single out the output with 3.1 ps of hold)"; exit 1; fi

# GDS, netlist, parasitics, mode constraints, abstract, timing views and the
# set-up of both levels, in build/handoff, with a manifest that names each
# file, the stage that made it and its checksum.
HANDOFF := $(BUILD)/handoff
SETUP := $(BUILD)/setup
INTERP_HANDOFF := mc_interp/mc_interp.gds mc_interp/mc_interp.v
INTERP_HANDOFF_VIEWS := mc_interp/mc_interp.lef $(foreach corner,$(VIEW_CORNERS),mc_interp/mc_interp_$(corner).lib)
INTERP_HANDOFF_SPEF := $(foreach corner,$(VIEW_CORNERS),mc_interp/mc_interp_$(corner).spef)
TOP_HANDOFF := tullow_mc/tullow_mc.gds tullow_mc/tullow_mc.v
TOP_HANDOFF_VIEWS := tullow_mc/tullow_mc.lef \
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),tullow_mc/$(call top_view_name,$(mode),$(corner)).lib))
TOP_HANDOFF_SPEF := $(foreach corner,$(VIEW_CORNERS),tullow_mc/tullow_mc_$(corner).spef)

.PHONY: handoff check-handoff fault-handoff fault-handoff-sdc setup-interp setup-top
handoff: $(INTERP_FINAL)/mc_interp.def $(INTERP_ABSTRACT)/mc_interp.lef $(INTERP_HANDOFF_CORNER_SPEF) $(INTERP_HANDOFF_SDC) \
		$(INTERP_SPARES) $(TOP_FINAL)/tullow_mc.def $(TOP_ABSTRACT)/tullow_mc.lef $(TOP_CORNER_SPEF) $(TOP_HANDOFF_SDC) $(TOP_SPARES)
	rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/mc_interp $(HANDOFF)/tullow_mc $(HANDOFF)/setup
	cp $(INTERP_FINAL)/mc_interp.gds $(INTERP_FINAL)/mc_interp.v $(INTERP_HANDOFF_CORNER_SPEF) $(HANDOFF)/mc_interp/
	cp $(addprefix $(INTERP_ABSTRACT)/,$(notdir $(INTERP_HANDOFF_VIEWS))) $(HANDOFF)/mc_interp/
	cp $(INTERP_HANDOFF_SDC) $(HANDOFF)/mc_interp/
	cp $(INTERP_SPARES) $(HANDOFF)/mc_interp/
	cp $(TOP_FINAL)/tullow_mc.gds $(TOP_FINAL)/tullow_mc.v $(TOP_CORNER_SPEF) $(HANDOFF)/tullow_mc/
	cp $(addprefix $(TOP_ABSTRACT)/,$(notdir $(TOP_HANDOFF_VIEWS))) $(HANDOFF)/tullow_mc/
	cp $(TOP_HANDOFF_SDC) $(HANDOFF)/tullow_mc/
	cp $(TOP_SPARES) $(HANDOFF)/tullow_mc/
	cp scripts/setup_level.py scripts/make_platform.py $(HANDOFF)/setup/
	$(MAKE) --no-print-directory setup-interp setup-top
	cp $(SETUP)/mc_interp/mc_interp.views.csv $(HANDOFF)/mc_interp/
	cp $(SETUP)/tullow_mc/tullow_mc.views.csv $(HANDOFF)/tullow_mc/
	python3 scripts/handoff_manifest.py write --root $(HANDOFF) \
		--stage route-interp $(INTERP_HANDOFF) \
		--stage views-interp mc_interp/mc_interp.lef \
		--stage views-interp --mode "func scan_shift" $(filter %.lib,$(INTERP_HANDOFF_VIEWS)) \
		--stage spef-interp-handoff $(INTERP_HANDOFF_SPEF) \
		--stage sdc-interp $(addprefix mc_interp/,$(notdir $(INTERP_HANDOFF_SDC))) \
		--stage setup-interp mc_interp/mc_interp.views.csv \
		--stage spares-interp mc_interp/mc_interp.spares.csv \
		--stage route-top $(TOP_HANDOFF) \
		--stage views-top tullow_mc/tullow_mc.lef \
		--stage views-top --mode func $(foreach corner,$(VIEW_CORNERS),tullow_mc/$(call top_view_name,func,$(corner)).lib) \
		--stage views-top --mode scan_shift $(foreach corner,$(VIEW_CORNERS),tullow_mc/$(call top_view_name,scan_shift,$(corner)).lib) \
		--stage spef-top $(TOP_HANDOFF_SPEF) \
		--stage sdc-top $(addprefix tullow_mc/,$(notdir $(TOP_HANDOFF_SDC))) \
		--stage setup-top tullow_mc/tullow_mc.views.csv \
		--stage spares-top tullow_mc/tullow_mc.spares.csv \
		--stage scripts setup/setup_level.py setup/make_platform.py
	python3 scripts/check_vt.py $(HANDOFF)/mc_interp/mc_interp.v $(HANDOFF)/tullow_mc/tullow_mc.v
	python3 scripts/handoff_manifest.py check --root $(HANDOFF)
	@echo "handoff: views of both levels in $(HANDOFF)"

# Set-up of each level
# The SLVT-free platform copy and the list of views that the level loads.
# The top's list names the partition's hand-off views.
setup-interp:
	python3 scripts/setup_level.py mc_interp --out $(SETUP)/mc_interp --handoff $(HANDOFF)

setup-top:
	python3 scripts/setup_level.py tullow_mc --out $(SETUP)/tullow_mc --handoff $(HANDOFF)

check-handoff:
	python3 scripts/handoff_manifest.py check --root $(HANDOFF)

# Manifest check on a broken hand-off
# A linked copy of the hand-off with one Liberty view emptied must fail.
FAULT_HANDOFF := $(BUILD)/checks/faults/handoff
fault-handoff:
	rm -rf $(FAULT_HANDOFF)
	@mkdir -p $(dir $(FAULT_HANDOFF))
	cp -al $(HANDOFF) $(FAULT_HANDOFF)
	rm $(FAULT_HANDOFF)/tullow_mc/tullow_mc_fast.lib
	touch $(FAULT_HANDOFF)/tullow_mc/tullow_mc_fast.lib
	@python3 scripts/handoff_manifest.py check --root $(FAULT_HANDOFF) > $(FAULT_HANDOFF).log 2>&1; \
	status=$$?; cat $(FAULT_HANDOFF).log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL tullow_mc/tullow_mc_fast.lib .*: empty" $(FAULT_HANDOFF).log; \
	then echo "fault: PASS (the manifest check failed on an empty Liberty view)"; \
	else echo "fault: FAIL (the manifest check passed an empty Liberty view)"; exit 1; fi

# Manifest check on a hand-off SDC that reads a file
# A linked copy of the hand-off with the top's functional constraints, which
# source the sign-off helper, in place of the resolved copy must fail.
FAULT_HANDOFF_SDC := $(BUILD)/checks/faults/handoff_sdc
fault-handoff-sdc:
	rm -rf $(FAULT_HANDOFF_SDC)
	@mkdir -p $(dir $(FAULT_HANDOFF_SDC))
	cp -al $(HANDOFF) $(FAULT_HANDOFF_SDC)
	rm $(FAULT_HANDOFF_SDC)/tullow_mc/tullow_mc.func.slow.sdc
	cp constraints/tullow_mc.func.sdc $(FAULT_HANDOFF_SDC)/tullow_mc/tullow_mc.func.slow.sdc
	@python3 scripts/handoff_manifest.py check --root $(FAULT_HANDOFF_SDC) > $(FAULT_HANDOFF_SDC).log 2>&1; \
	status=$$?; cat $(FAULT_HANDOFF_SDC).log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL tullow_mc/tullow_mc.func.slow.sdc .*: line [0-9]* reads a file (source" $(FAULT_HANDOFF_SDC).log; \
	then echo "fault: PASS (the manifest check failed on an SDC that sources a file)"; \
	else echo "fault: FAIL (the manifest check passed an SDC that sources a file)"; exit 1; fi

# Mask change list
# Every GDS layer of the revised top is compared with the release's by an
# XOR, and the placements of its cells, macros and partitions are compared
# too. Only M1 to M5 and V1 to V4 may differ. The layer names come from the
# kit's layer map and the platform's KLayout technology, at run time.
MASK_LAYER_MAPS := $(or $(PDK_ROOT),/opt/pdk)/asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap \
	$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
mask_changes = $(KLAYOUT_PYTHON) scripts/mask_changes.py $(1) $(2) --out $(3) --threads $(THREADS) \
	--layer-map $(MASK_LAYER_MAPS)

.PHONY: mask-changes fault-mask-changes
mask-changes: $(MASK_OUT)

$(SUMS)/mask-changes.sha256: scripts/mask_changes.py
$(MASK_OUT): $(MASK_BEFORE) $(MASK_AFTER) $(SUMS)/mask-changes.sha256
	@mkdir -p $(dir $(MASK_OUT))
	$(call mask_changes,$(MASK_BEFORE),$(MASK_AFTER),$(MASK_OUT).new) || { rm -f $(MASK_OUT).new; exit 1; }
	mv $(MASK_OUT).new $(MASK_OUT)

# Mask change list on edited copies of the release top
# The release top against itself must list no change, and a copy without
# one M2 wire must pass with M2 counted alone. A copy with one cell moved
# east by a site must fail on the base layers and on the placements.
FAULT_MASK := $(BUILD)/checks/faults/mask_changes
fault-mask-changes:
	rm -rf $(FAULT_MASK)
	@mkdir -p $(FAULT_MASK)
	$(KLAYOUT_PYTHON) tests/faults/mask_edit.py $(MASK_BEFORE) --moved-cell $(FAULT_MASK)/moved_cell.gds \
		--m2-wire $(FAULT_MASK)/m2_wire.gds
	@$(call mask_changes,$(MASK_BEFORE),$(MASK_BEFORE),$(FAULT_MASK)/same.rst) > $(FAULT_MASK)/same.log 2>&1; \
	status=$$?; tail -1 $(FAULT_MASK)/same.log; \
	if [ $$status -ne 0 ] || ! grep -q "^mask: PASS, 0 changed shapes on 0 layers$$" $(FAULT_MASK)/same.log; \
	then echo "fault: FAIL (the release top against itself did not pass without changes)"; exit 1; fi
	@$(call mask_changes,$(MASK_BEFORE),$(FAULT_MASK)/m2_wire.gds,$(FAULT_MASK)/m2_wire.rst) > $(FAULT_MASK)/m2_wire.log 2>&1; \
	status=$$?; tail -1 $(FAULT_MASK)/m2_wire.log; \
	if [ $$status -ne 0 ] || ! grep -Eq "^mask: PASS, [1-9][0-9]* changed shapes? on 1 layer \(M2 20/0\)$$" $(FAULT_MASK)/m2_wire.log; \
	then echo "fault: FAIL (the copy without one M2 wire did not pass with M2 alone counted)"; exit 1; fi
	@$(call mask_changes,$(MASK_BEFORE),$(FAULT_MASK)/moved_cell.gds,$(FAULT_MASK)/moved_cell.rst) > $(FAULT_MASK)/moved_cell.log 2>&1; \
	status=$$?; grep "^mask: FAIL" $(FAULT_MASK)/moved_cell.log; \
	if [ $$status -ne 0 ] && grep -Eq "^mask: FAIL, [1-9][0-9]* layers? that may not change differ, 2 placements found" $(FAULT_MASK)/moved_cell.log \
		&& grep -q "^Verdict: FAIL" $(FAULT_MASK)/moved_cell.rst; \
	then echo "fault: PASS (the mask change list failed on a cell moved by a site, and passed the unchanged and M2-only copies)"; \
	else echo "fault: FAIL (the mask change list passed a cell moved by a site)"; exit 1; fi

# Spare cell picture
# The top with its spare groups and the used spares marked. The list of used
# spares holds one instance name a line.
SPARES_USED ?=
SPARE_PICTURE_DEF ?= $(TOP_FINAL)/tullow_mc.def
SPARE_PICTURE_MAP ?= $(TOP_SPARES)
SPARE_PICTURE ?= doc/images/tullow_mc_spares.png

.PHONY: picture-spares
picture-spares: $(SPARE_PICTURE)

$(SUMS)/picture-spares.sha256: scripts/spare_picture.tcl
$(SPARE_PICTURE): $(SPARE_PICTURE_DEF) $(SPARE_PICTURE_MAP) $(SPARES_USED) $(SUMS)/picture-spares.sha256
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen LEF_FILES='$(TOP_LEF_FILES) $(INTERP_ABSTRACT)/mc_interp.lef' DEF=$(SPARE_PICTURE_DEF) \
		SPARE_MAP=$(SPARE_PICTURE_MAP) SPARES_USED=$(SPARES_USED) PICTURE=$(abspath $@) PICTURE_WIDTH=2400 \
		$(PICTURE_EXE) -no_init -gui -exit scripts/spare_picture.tcl > $(BUILD)/tullow_mc/spares_picture.log 2>&1 \
		|| { tail -5 $(BUILD)/tullow_mc/spares_picture.log; exit 1; }
	@grep "^picture:" $(BUILD)/tullow_mc/spares_picture.log
	@test -s $@

# Whole sign-off
# Both levels are built to GDS from their RTL, and the hand-off constraints
# are written before any sign-off run, so that they name the commit before
# SIGNOFF_FLAGS=--record changes the sign-off record. Then both levels go
# through the sign-off command, partition first, and the project's own
# checks run on the final netlists and layouts.
# Every step runs even after a failure, and the summary names each one that
# failed. SIGNOFF_FLAGS=--release holds every configuration to the release
# bars.
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory platform
	$(MAKE) --no-print-directory route-interp views-interp
	$(MAKE) --no-print-directory route-top
	$(MAKE) --no-print-directory views-top
	$(MAKE) --no-print-directory sdc-interp sdc-top
	@failed=""; \
	run() { name=$$1; shift; echo "signoff: $$name"; "$$@" || failed="$$failed $$name"; }; \
	run bumps $(MAKE) --no-print-directory check-bumps; \
	run sign-off-partition signoff run signoff/mc_interp.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/mc_interp; \
	run sign-off-top signoff run signoff/tullow_mc.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/tullow_mc; \
	run fourstate bash tests/fourstate/run.sh; \
	run reset-sweep-netlists bash tests/reset_sweep/netlists.sh; \
	run scan-partition bash tests/scan/run.sh $(INTERP_FINAL)/mc_interp.v mc_interp; \
	run scan-top bash tests/scan/run.sh $(TOP_FINAL)/tullow_mc.v tullow_mc $(INTERP_FINAL)/mc_interp.v; \
	run flat-timing $(MAKE) --no-print-directory flat-timing; \
	run floorplan $(MAKE) --no-print-directory check-floorplan; \
	run vt python3 scripts/check_vt.py $(INTERP_FINAL)/mc_interp.v $(TOP_FINAL)/tullow_mc.v $(INTERP_FINAL)/mc_interp.def $(TOP_FINAL)/tullow_mc.def; \
	run sdc-compare $(MAKE) --no-print-directory sdc-compare-interp sdc-compare-top; \
	run model-tests $(MAKE) --no-print-directory test-model; \
	run status-sample $(MAKE) --no-print-directory status-sample; \
	run power-per-sample $(MAKE) --no-print-directory power-per-sample; \
	if [ -z "$$failed" ]; then echo "signoff: every step passed"; else echo "signoff: FAIL$$failed"; exit 1; fi

# Standard-cell power per interpolated sample
# Sign-off's workload power of the whole block less the memories' share, per
# sample of the workload figure, held to release 2.1's 14.107 pJ (release run
# 2.1, commit 8875724, both levels' sign-off reports).
POWER_PER_SAMPLE_BOUND ?= 14.107
power_per_sample = python3 scripts/power_per_sample.py --top $(1)/tullow_mc/report.json \
	--partition $(1)/mc_interp/report.json --at-most $(2)

.PHONY: power-per-sample fault-power-per-sample
power-per-sample:
	$(call power_per_sample,$(SIGNOFF_OUT),$(POWER_PER_SAMPLE_BOUND))

# The same figures held to a bound a tenth of release 2.1's must fail
fault-power-per-sample:
	@$(call power_per_sample,$(SIGNOFF_OUT),1.4107) > $(BUILD)/checks/power_per_sample_fault.log 2>&1; status=$$?; \
	tail -1 $(BUILD)/checks/power_per_sample_fault.log; \
	if [ $$status -ne 0 ] && grep -q "^power-per-sample: FAIL .* against at most 1.4107 pJ" $(BUILD)/checks/power_per_sample_fault.log; \
	then echo "fault: PASS (the power check failed under a bound of 1.4107 pJ)"; \
	else echo "fault: FAIL (the power check passed under a bound of 1.4107 pJ)"; exit 1; fi

# Floorplan and scan check of each placed level
# The check reads the layout after the clock tree, the first that holds the
# spare cells.
CHECK_LEVELS ?= mc_interp tullow_mc
.PHONY: check-floorplan
check-floorplan:
	@status=0; for level in $(CHECK_LEVELS); do \
		echo "check-floorplan: $$level"; \
		figures=$(BUILD)/$$level/floorplan.json; \
		test -f $$figures || { echo "FAIL $$level: no $$figures"; status=1; continue; }; \
		sized=$$(python3 -c "import json,sys; print(json.load(open(sys.argv[1]))['utilization_pct'])" $$figures); \
		content=$$(python3 -c "import json,sys; f=json.load(open(sys.argv[1])); print(f['cell_area'] + f['macro_area'])" $(BUILD)/mc_interp/floorplan.json); \
		layer=$$( [ $$level = mc_interp ] && echo M6 || echo M7 ); \
		halo=$$(sed -n 's/^export MACRO_PLACE_HALO = //p' flow/$$level/config.mk); \
		DATABASE=$(or $(CHECK_DATABASE),$(BUILD)/$$level/flow/results/asap7/$$level/base/4_cts.odb) \
		SIZED_UTILIZATION=$$sized PARTITION_CONTENT="mc_interp $$content" \
		MAX_ROUTING_LAYER=$$layer SCAN_PLAIN='*rst_sync*' SPARE_HALO="$$halo" \
		$(PNR_EXE) -exit scripts/check_floorplan.tcl 2>&1 | grep -E "^(PASS|FAIL|check:|  |[0-9]+ passed|Error|ERROR)" || status=1; \
	done; exit $$status

# Floorplan check on a broken top
# One cell moved into the west channel between the partitions must fail the
# keep-out verdict, while the east port channel may hold the port cells.
FAULT_FLOORPLAN := $(BUILD)/checks/faults/floorplan
.PHONY: fault-floorplan
fault-floorplan: $(TOP_RESULTS)/4_cts.odb
	@mkdir -p $(FAULT_FLOORPLAN)
	DATABASE=$< BROKEN=$(FAULT_FLOORPLAN)/4_cts.odb $(PNR_EXE) -exit tests/faults/floorplan_channel_cell.tcl \
		> $(FAULT_FLOORPLAN)/move.log 2>&1 || { tail -5 $(FAULT_FLOORPLAN)/move.log; exit 1; }
	@grep "^fault:" $(FAULT_FLOORPLAN)/move.log
	@$(MAKE) --no-print-directory check-floorplan CHECK_LEVELS=tullow_mc CHECK_DATABASE=$(FAULT_FLOORPLAN)/4_cts.odb \
		> $(FAULT_FLOORPLAN)/check.log 2>&1; \
	grep -E "^FAIL [1-9][0-9]* cells in channels" $(FAULT_FLOORPLAN)/check.log \
		&& echo "fault: PASS (the floorplan check failed on a cell in the west channel)" \
		|| { echo "fault: FAIL (the floorplan check passed a cell in the west channel)"; exit 1; }

# Spare check on a level without spares
# The partition after its clock tree, with every spare cell removed, must
# fail the reach verdict.
FAULT_SPARES := $(BUILD)/checks/faults/spares
.PHONY: fault-spares
fault-spares: $(INTERP_RESULTS)/4_cts.odb
	@mkdir -p $(FAULT_SPARES)
	DATABASE=$< BROKEN=$(FAULT_SPARES)/4_cts.odb $(PNR_EXE) -exit tests/faults/spares_removed.tcl \
		> $(FAULT_SPARES)/remove.log 2>&1 || { tail -5 $(FAULT_SPARES)/remove.log; exit 1; }
	@grep "^fault:" $(FAULT_SPARES)/remove.log
	@$(MAKE) --no-print-directory check-floorplan CHECK_LEVELS=mc_interp CHECK_DATABASE=$(FAULT_SPARES)/4_cts.odb \
		> $(FAULT_SPARES)/check.log 2>&1; \
	grep -E "^FAIL [1-9][0-9]* cells beyond [0-9]+ um of 0 spare groups" $(FAULT_SPARES)/check.log \
		&& echo "fault: PASS (the floorplan check failed on a partition without spares)" \
		|| { echo "fault: FAIL (the floorplan check passed a partition without spares)"; exit 1; }

# l1_lru with the L2 holding region 2
# Without the newer regions the L2 loses no line of region 2, and the run
# must fail rather than pass on an L1 check that could see nothing.
.PHONY: fault-l1-lru
fault-l1-lru:
	bash tests/faults/l1_lru_region_kept.sh

# Equivalence of the placed partition with its RTL
.PHONY: equivalence-interp
equivalence-interp: $(INTERP_RESULTS)/3_place.odb
	$(call prove,mc_interp,$(INTERP_RESULTS)/3_place.odb,$(INTERP_SYNTH)/stages,$(INTERP_RTL),$(SLOW_CELLS) $(LIB)/fakeram_256x64.lib,core_clk,$(BUILD)/mc_interp/equivalence)

# Placed layouts as DEF, for early sign-off and pictures
.PHONY: placed-def
placed-def: $(BUILD)/mc_interp/placed/mc_interp.def $(BUILD)/tullow_mc/placed/tullow_mc.def

$(BUILD)/mc_interp/placed/mc_interp.def: $(INTERP_RESULTS)/3_place.odb
	@mkdir -p $(dir $@)
	DATABASE=$< DEF=$@ $(PNR_EXE) -exit flow/write_def.tcl

$(BUILD)/tullow_mc/placed/tullow_mc.def: $(TOP_RESULTS)/3_place.odb
	@mkdir -p $(dir $@)
	DATABASE=$< DEF=$@ $(PNR_EXE) -exit flow/write_def.tcl

# Layout pictures
.PHONY: pictures
pictures: doc/images/mc_interp.png doc/images/tullow_mc.png doc/images/tullow_mc_small.png

$(SUMS)/pictures.sha256: flow/save_picture.tcl
doc/images/mc_interp.png: $(INTERP_FINAL)/mc_interp.def $(SUMS)/pictures.sha256
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen LEF_FILES='$(INTERP_LEF_FILES)' DEF=$< PICTURE=$(CURDIR)/$@ PICTURE_WIDTH=900 \
		$(PICTURE_EXE) -no_init -gui -exit flow/save_picture.tcl > $(INTERP_FINAL)/picture.log 2>&1
	@test -s $@ || { tail -5 $(INTERP_FINAL)/picture.log; exit 1; }

# Shrink the top's picture for the README's opening
# Both pictures are committed, so the copy follows the content of the large
# one and not the order in which a checkout dates them.
$(SUMS)/picture-small.sha256: doc/images/tullow_mc.png
doc/images/tullow_mc_small.png: $(SUMS)/picture-small.sha256
	magick doc/images/tullow_mc.png -resize 800x $@

doc/images/tullow_mc.png: $(TOP_FINAL)/tullow_mc.def $(SUMS)/pictures.sha256
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen LEF_FILES='$(TOP_LEF_FILES) $(INTERP_ABSTRACT)/mc_interp.lef' DEF=$< PICTURE=$(CURDIR)/$@ PICTURE_WIDTH=2400 \
		$(PICTURE_EXE) -no_init -gui -exit flow/save_picture.tcl > $(TOP_FINAL)/picture.log 2>&1
	@test -s $@ || { tail -5 $(TOP_FINAL)/picture.log; exit 1; }

# Flow checks of continuous integration
# The partition goes through global placement, where its timing report fails
# on an unconstrained endpoint, a constraint that matches nothing, an illegal
# macro or an open supply, and its placed netlist is proved equal to the RTL.
# The floorplan check follows the clock tree, which adds the spare cells.
.PHONY: ci-flow
ci-flow: platform
	$(MAKE) --no-print-directory synth-interp synth-top
	$(MAKE) --no-print-directory place-interp
	$(MAKE) --no-print-directory equivalence-interp
	$(MAKE) --no-print-directory cts-interp
	$(MAKE) --no-print-directory check-floorplan CHECK_LEVELS=mc_interp
	$(MAKE) --no-print-directory check-vt $(BUILD)/mc_interp/placed/mc_interp.def
	$(MAKE) --no-print-directory abstract-interp INTERP_VIEW_STAGE=placed

# Project checks
# The model's tests run under the system Python, which has pytest from the
# distribution's packages.
.PHONY: test-model fourstate model
test-model:
	/usr/bin/python3 -m pytest -q model/tests

# Error beats around a status read's sample cycle, and the check on a
# dispatcher that clears its flags a cycle late
.PHONY: status-sample fault-status-sample
status-sample:
	bash tests/status_sample/run.sh rtl

fault-status-sample:
	bash tests/faults/status_sample_late_clear.sh rtl

# Unit benches of the L2 and the partition, and each on its own faulty RTL
UNIT_FAULTS := units_queued_read_victim units_miss_wrap_binary_tail units_head_rule_window_present units_filter_token \
	units_l1_hits_list_bit

.PHONY: unit-benches fault-unit-benches
unit-benches:
	bash tests/units/run.sh

fault-unit-benches:
	@failed=""; \
	for fault in $(UNIT_FAULTS); do \
		echo "fault-unit-benches: $$fault"; \
		bash tests/faults/$$fault.sh rtl || failed="$$failed $$fault"; \
	done; \
	if [ -n "$$failed" ]; then echo "fault-unit-benches: FAIL$$failed"; exit 1; fi; \
	echo "fault-unit-benches: PASS"

# Workload throughput with the cycle accounting, seed 1 at the bench's
# latency, and the summary's check on a log with one cycle counted twice
.PHONY: throughput fault-throughput
throughput:
	bash tests/throughput/run.sh --seeds 1 --latencies 100

fault-throughput: throughput
	bash tests/faults/throughput_sum.sh

fourstate:
	bash tests/fourstate/run.sh

model:
	$(MAKE) --no-print-directory -C model/murphi model

# Continuous integration
# The sign-off command's function checks build the top testbench once for
# each check, and its C++ takes about 15 minutes, so the checks of both
# levels run beside the flow checks. The early sign-off runs read the placed
# partition and the top's netlist, with the partition's abstract from the
# flow, and so follow it. Each line of a parallel step carries its name.
# The flow's own make runs one job at a time, since its stages of one level
# must not overlap.
.PHONY: ci ci-checks ci-flow-early ci-function-interp ci-function-top
ci: ci-checks
	$(MAKE) --no-print-directory -j3 ci-flow-early ci-function-interp ci-function-top
	$(MAKE) --no-print-directory status-sample fault-status-sample fault-throughput

ci-checks: test-model fourstate unit-benches fault-unit-benches

ci-function-interp:
	signoff run signoff/mc_interp.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_interp 2>&1 \
		| sed -u 's/^/mc_interp function: /'

ci-function-top:
	signoff run signoff/tullow_mc.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_top 2>&1 \
		| sed -u 's/^/tullow_mc function: /'

ci-flow-early:
	$(MAKE) --no-print-directory -j1 ci-flow 2>&1 | sed -u 's/^/flow: /'
	signoff run signoff/mc_interp.toml --early build/mc_interp/placed/mc_interp.def --out $(BUILD)/signoff/ci_interp_early
	signoff run signoff/tullow_mc.toml --early build/tullow_mc/synth/tullow_mc.v --out $(BUILD)/signoff/ci_top_early

