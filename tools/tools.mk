# Tools of the flow

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
OPENROAD ?= openroad

# Synthesis
# $(call synthesize,TOP,SOURCES,SDC,NETLIST,REPORT_DIR,BLACKBOXES)
synthesize = SYNTH_TOP='$(1)' SYNTH_SOURCES='$(2)' SYNTH_SDC='$(3)' SYNTH_NETLIST='$(4)' \
	SYNTH_REPORTS='$(5)' SYNTH_BLACKBOXES='$(6)' SYNTH_LIBERTY='$(SYNTH_LIBERTY)' \
	SYNTH_LEF='$(SYNTH_LEF)' SYNTH_SDC_DIRS='$(SYNTH_SDC_DIRS)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	SYNTH_THREADS='$(THREADS)' $(GATESYN) tools/synth.tcl > $(5)/synth.log 2>&1 \
	|| { tail -30 $(5)/synth.log; exit 1; }

# Mapping of an ECO's added logic onto spare kinds
# $(call map_spares,LIBERTY,CELLS,SOURCE,NETLIST,REPORT_DIR)
map_spares = MAP_LIBERTY='$(1)' MAP_CELLS='$(2)' MAP_SOURCE='$(3)' MAP_NETLIST='$(4)' MAP_REPORTS='$(5)' \
	$(GATESYN) tools/eco_map.tcl > $(5)/map.log 2>&1 || { tail -30 $(5)/map.log; exit 1; }

# Layout
# The ORFS make flow runs its OpenROAD scripts in laypnr. The hooks give
# laypnr's own options to the steps that take them.
PNR_EXE = $(LAYPNR)
PNR_HOOKS = PNR_CTS_HOOK=$(CURDIR)/tools/pnr_cts.tcl PNR_ESTIMATE_HOOK=$(CURDIR)/tools/pnr_estimates.tcl \
	PNR_REPAIR_HOOK=$(CURDIR)/tools/pnr_repair.tcl PNR_ROUTE_HOOK=$(CURDIR)/tools/pnr_route.tcl

# Timing that is compared with sign-off's
# The hand-off SDC and its check read laypnr's timer with this hook.
PNR_TIMING_HOOK = PNR_TIMING_HOOK=$(CURDIR)/tools/pnr_timing.tcl

# Extraction that feeds the timer
# Layout rounds that time their own wires annotate laypnr's timer directly.
PNR_EXTRACT_HOOK = PNR_EXTRACT_HOOK=$(CURDIR)/tools/pnr_extract.tcl

# Pictures
# laypnr draws nothing, so the picture comes from OpenROAD's GUI on a DEF.
PICTURE_EXE = $(OPENROAD)

# Equivalence of a placed netlist with the RTL
# $(call prove,LEVEL,DATABASE,STAGES,SOURCES,LIBRARIES,CLOCKS,WORK)
prove = THREADS='$(THREADS)' tools/eqcheck.sh '$(1)' '$(2)' '$(3)' '$(4)' '$(5)' '$(6)' '$(7)'
