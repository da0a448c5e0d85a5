# Implementation flow of ink_split: eight hardened strip_engine partitions and the top around them.
# Each stage of each level writes an .odb and a .def checkpoint under $(BUILD)/LEVEL, and is redone
# when the content of its inputs changes.

include tools/tools.mk

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.SECONDEXPANSION:

BUILD ?= build/flow
ENGINE = strip_engine
TOP = ink_split
LEVELS = $(ENGINE) $(TOP)

# Kit views
FLOW_HOME ?= /opt/orfs/flow
PLATFORM ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM)/lib/NLDM
LEF_DIR = $(PLATFORM)/lef
TECH_LEF = $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MEMORIES = fakeram_256x64 fakeram_256x128
# Time written into each GDS's library and structure records. It is fixed, so that a GDS's digest
# follows its layout alone and two builds of one commit give one digest: release 1.1's date.
GDS_TIME = 2026-12-26T00:00:00
MEMORY_LEFS = $(MEMORIES:%=$(LEF_DIR)/%.lef)
MEMORY_LIBS = $(MEMORIES:%=$(LIB_DIR)/%.lib)
cell_libs = $(foreach vt,LVT RVT SLVT,\
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

# Cells kept out of synthesis and repair. DFFHQx4 has no scan twin, and plain flops stay at
# DFFHQNx1 so that the scan stage can swap each one for SDFHx1.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFHQNx2_* DFFHQNx3_* DFFL* DHL* DLL*

# Sources and constraints of each level; the mode file sources its neighbours, which count too
DESIGN_JSON.$(TOP) ?= design.json
DESIGN_JSON.$(ENGINE) ?= designs/$(ENGINE).json
json = $(shell $(TCLSH) flow/design_json.tcl $(DESIGN_JSON.$(1)) $(2))
sdc = $(or $(call json,$(1),flow sdc),constraints/$(1)/func.sdc)
SDC.$(TOP) ?= $(call sdc,$(TOP))
SDC.$(ENGINE) ?= $(call sdc,$(ENGINE))
CONSTRAINTS.$(TOP) = $(wildcard $(dir $(firstword $(SDC.$(TOP))))*.sdc)
CONSTRAINTS.$(ENGINE) = $(wildcard $(dir $(firstword $(SDC.$(ENGINE))))*.sdc)
RTL.$(TOP) = $(call json,$(TOP),files)
RTL.$(ENGINE) = $(call json,$(ENGINE),files)

# Engine views for the top, from the routed engine unless ENGINE_VIEWS_FROM names an earlier stage
VIEWS = $(BUILD)/$(ENGINE)/views
ENGINE_VIEWS_FROM ?= final
ENGINE_LEF = $(VIEWS)/$(ENGINE).lef
ENGINE_LIBS = $(VIEWS)/$(ENGINE)_ss.lib $(VIEWS)/$(ENGINE)_tt.lib $(VIEWS)/$(ENGINE)_ff.lib
CORNER.ss = SS
CORNER.tt = TT
CORNER.ff = FF
ENGINE_VIEWS = $(ENGINE_LEF) $(ENGINE_LIBS)

LEFS.$(ENGINE) = $(TECH_LEF) $(CELL_LEFS) $(MEMORY_LEFS)
LEFS.$(TOP) = $(TECH_LEF) $(CELL_LEFS) $(MEMORY_LEFS) $(ENGINE_LEF)
LIBS.$(ENGINE) = $(call cell_libs,SS) $(MEMORY_LIBS)
LIBS.$(TOP) = $(call cell_libs,SS) $(VIEWS)/$(ENGINE)_ss.lib $(MEMORY_LIBS)
VIEWS_NEEDED.$(ENGINE) =
VIEWS_NEEDED.$(TOP) = $(ENGINE_LEF) $(VIEWS)/$(ENGINE)_ss.lib

# From the clock tree on, timing is repaired at the slow and the fast corner together
LIBS_SS.$(ENGINE) = $(LIBS.$(ENGINE))
LIBS_SS.$(TOP) = $(LIBS.$(TOP))
LIBS_FF.$(ENGINE) = $(call cell_libs,FF) $(MEMORY_LIBS)
LIBS_FF.$(TOP) = $(call cell_libs,FF) $(VIEWS)/$(ENGINE)_ff.lib $(MEMORY_LIBS)
BACK_VIEWS_NEEDED.$(ENGINE) =
BACK_VIEWS_NEEDED.$(TOP) = $(ENGINE_VIEWS)

# Fill of every threshold flavour, since the rows take the flavour of their cells
FILL_CELLS = $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# Layout files for KLayout's Python module: the kit's layer map, the cells' GDS and, at the top,
# the engine's
PYTHON ?= $(or $(PYTHON_EXE),python3)
KLAYOUT_TECH = $(PLATFORM)/KLayout/asap7.lyt
KLAYOUT_PROPERTIES = $(PLATFORM)/KLayout/asap7.lyp
CELL_GDS = $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS.$(ENGINE) = $(CELL_GDS)
GDS.$(TOP) = $(CELL_GDS) $(BUILD)/$(ENGINE)/final.gds

# Settings of each level; every LEVEL_NAME there reaches the scripts as FLOW_NAME
include $(LEVELS:%=flow/%.mk) flow/sources.mk
settings = $(foreach name,$(filter $(1)_%,$(.VARIABLES)),FLOW_$(patsubst $(1)_%,%,$(name))="$($(name))")

STAGES = synth floorplan pdn scan place cts route eco gds

.PHONY: all views $(LEVELS) $(foreach level,$(LEVELS),$(STAGES:%=$(level)-%)) clean-flow FORCE
all: $(LEVELS) views
$(ENGINE): $(BUILD)/$(ENGINE)/final.gds $(BUILD)/$(ENGINE)/final.png $(BUILD)/$(ENGINE)/sources.toml
$(TOP): $(BUILD)/$(TOP)/final.gds $(BUILD)/$(TOP)/final.png $(BUILD)/$(TOP)/sources.toml
views: $(ENGINE_VIEWS)
$(foreach level,$(LEVELS),$(eval $(level)-synth: $(BUILD)/$(level)/1_synth.odb))
$(foreach level,$(LEVELS),$(eval $(level)-floorplan: $(BUILD)/$(level)/2_floorplan.odb))
$(foreach level,$(LEVELS),$(eval $(level)-pdn: $(BUILD)/$(level)/3_pdn.odb))
$(foreach level,$(LEVELS),$(eval $(level)-scan: $(BUILD)/$(level)/4_scan.odb))
$(foreach level,$(LEVELS),$(eval $(level)-place: $(BUILD)/$(level)/5_place.odb))
$(foreach level,$(LEVELS),$(eval $(level)-cts: $(BUILD)/$(level)/6_cts.odb))
$(foreach level,$(LEVELS),$(eval $(level)-route: $(BUILD)/$(level)/7_route.odb))
$(foreach level,$(LEVELS),$(eval $(level)-eco: $(BUILD)/$(level)/final.odb))
$(foreach level,$(LEVELS),$(eval $(level)-gds: $(BUILD)/$(level)/final.gds $(BUILD)/$(level)/final.png))

# A stamp holds the digest of a stage's inputs and is rewritten only when that digest changes,
# so that a stage is redone for new content and never for a new date.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(STAMP_WORDS)'; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef
STAMP_WORDS = $(SYNTH) $(SYNTH_VERSION) $(PNR) $(PNR_VERSION) $(PNR_REPAIR_DESIGN) $(DONT_USE) $(THREADS)

# One session of the router: level, input, output name, Liberty (default the slow corner's),
# script, further settings
define pnr
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports $(dir $(3))
	FLOW_LEVEL=$(1) FLOW_IN=$(2) FLOW_OUT=$(3) FLOW_REPORTS=$(BUILD)/$(1)/reports \
	FLOW_PLATFORM=$(PLATFORM) FLOW_LEFS="$(LEFS.$(1))" FLOW_LIBS="$(or $(4),$(LIBS.$(1)))" \
	FLOW_SDC="$(SDC.$(1))" FLOW_DFM=$(BUILD)/dfm/$(1).tcl FLOW_DONT_USE="$(DONT_USE)" \
	FLOW_REPAIR_DESIGN="$(PNR_REPAIR_DESIGN)" \
	$(call settings,$(1)) $(6) \
	$(PNR) $(5) > $(BUILD)/$(1)/logs/$(notdir $(3)).log 2>&1 \
	|| { tail -20 $(BUILD)/$(1)/logs/$(notdir $(3)).log; false; }
endef

# DFM rules applied to the installed kit
$(BUILD)/dfm/%.tcl: flow/dfm.tcl $(TECH_LEF) $(CELL_LEFS)
	@mkdir -p $(@D)
	$(TCLSH) flow/dfm.tcl $* $@ $(CELL_LEFS)

# Synthesis
$(BUILD)/%/stamps/synth: tools/synth.tcl flow/synth.tcl flow/load.tcl flow/report.tcl \
		$$(DESIGN_JSON.$$*) $$(RTL.$$*) $$(CONSTRAINTS.$$*) $$(VIEWS_NEEDED.$$*) $(BUILD)/dfm/%.tcl FORCE
	$(stamp)

$(BUILD)/%/1_synth.odb: $(BUILD)/%/stamps/synth
	@mkdir -p $(@D)/logs $(@D)/reports
	SYNTH_TOP=$* SYNTH_FILES="$(RTL.$*)" SYNTH_INCLUDES="$(call json,$*,inc)" \
	SYNTH_DEFINES="$(call json,$*,defines)" SYNTH_LIBS="$(LIBS.$*)" SYNTH_LEFS="$(LEFS.$*)" \
	SYNTH_RC=$(PLATFORM)/setRC.tcl SYNTH_DONT_USE="$(DONT_USE)" SYNTH_SDC="$(SDC.$*)" \
	SYNTH_SDC_DIR=/opt/signoff SYNTH_THREADS=$(THREADS) SYNTH_NETLIST=$(@D)/1_synth.v \
	SYNTH_REPORTS=$(@D)/reports $(SYNTH) > $(@D)/logs/1_synth_netlist.log 2>&1 \
	|| { tail -20 $(@D)/logs/1_synth_netlist.log; false; }
	$(call pnr,$*,$(@D)/1_synth.v,$(@D)/1_synth,,flow/synth.tcl)

# Floorplan, power grid, scan and placement
$(BUILD)/%/stamps/floorplan: flow/floorplan_$$*.tcl flow/load.tcl flow/report.tcl flow/$$*.mk \
		$(BUILD)/%/1_synth.odb $$(CONSTRAINTS.$$*) $(BUILD)/dfm/%.tcl FORCE
	$(stamp)
$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/stamps/floorplan
	$(call pnr,$*,$(@D)/1_synth.odb,$(@D)/2_floorplan,,flow/floorplan_$*.tcl)

$(BUILD)/%/stamps/pdn: flow/pdn_$$*.tcl flow/load.tcl flow/report.tcl flow/$$*.mk \
		$(BUILD)/%/2_floorplan.odb $$(CONSTRAINTS.$$*) $(BUILD)/dfm/%.tcl FORCE
	$(stamp)
$(BUILD)/%/3_pdn.odb: $(BUILD)/%/stamps/pdn
	$(call pnr,$*,$(@D)/2_floorplan.odb,$(@D)/3_pdn,,flow/pdn_$*.tcl)

$(BUILD)/%/stamps/scan: flow/scan.tcl flow/scan_$$*.tcl flow/load.tcl flow/report.tcl flow/$$*.mk \
		$(BUILD)/%/3_pdn.odb $$(CONSTRAINTS.$$*) $(BUILD)/dfm/%.tcl FORCE
	$(stamp)
$(BUILD)/%/4_scan.odb: $(BUILD)/%/stamps/scan
	$(call pnr,$*,$(@D)/3_pdn.odb,$(@D)/4_scan,,flow/scan.tcl)

$(BUILD)/%/stamps/place: flow/place.tcl flow/load.tcl flow/report.tcl flow/$$*.mk \
		$(BUILD)/%/4_scan.odb $$(CONSTRAINTS.$$*) $(BUILD)/dfm/%.tcl FORCE
	$(stamp)
$(BUILD)/%/5_place.odb: $(BUILD)/%/stamps/place
	$(call pnr,$*,$(@D)/4_scan.odb,$(@D)/5_place,,flow/place.tcl)

# Clock tree, route and ECO, with the libraries of both corners; the ECO stage writes the final
# database, DEF and netlist
back_settings = FLOW_LIBS_SS="$(LIBS_SS.$(1))" FLOW_LIBS_FF="$(LIBS_FF.$(1))" FLOW_FILL_CELLS="$(FILL_CELLS)"
BACK_INPUTS = flow/corners.tcl flow/figures.tcl flow/load.tcl flow/port_delays.tcl flow/report.tcl

$(BUILD)/%/stamps/cts: flow/cts.tcl $(BACK_INPUTS) flow/$$*.mk $(BUILD)/%/5_place.odb \
		$$(CONSTRAINTS.$$*) $$(BACK_VIEWS_NEEDED.$$*) $(BUILD)/dfm/%.tcl FORCE
	$(stamp)
$(BUILD)/%/6_cts.odb: $(BUILD)/%/stamps/cts
	$(call pnr,$*,$(@D)/5_place.odb,$(@D)/6_cts,,flow/cts.tcl,$(call back_settings,$*))

$(BUILD)/%/stamps/route: flow/route.tcl $(BACK_INPUTS) flow/$$*.mk $(BUILD)/%/6_cts.odb \
		$$(CONSTRAINTS.$$*) $$(BACK_VIEWS_NEEDED.$$*) $(BUILD)/dfm/%.tcl FORCE
	$(stamp)
$(BUILD)/%/7_route.odb: $(BUILD)/%/stamps/route
	$(call pnr,$*,$(@D)/6_cts.odb,$(@D)/7_route,,flow/route.tcl,$(call back_settings,$*))

$(BUILD)/%/stamps/eco: flow/eco.tcl $(BACK_INPUTS) flow/$$*.mk $(BUILD)/%/7_route.odb \
		$$(CONSTRAINTS.$$*) $$(BACK_VIEWS_NEEDED.$$*) $(BUILD)/dfm/%.tcl FORCE
	$(stamp)
$(BUILD)/%/final.odb: $(BUILD)/%/stamps/eco
	$(call pnr,$*,$(@D)/7_route.odb,$(@D)/final,,flow/eco.tcl,$(call back_settings,$*))
$(BUILD)/%/final.def $(BUILD)/%/final.v: $(BUILD)/%/final.odb ;

# Supply feed points of the final layout for sign-off's IR drop
$(BUILD)/%/stamps/sources: private STAMP_WORDS += $(SOURCE_LAYER.$*) $(SOURCE_PITCH.$*)
$(BUILD)/%/stamps/sources: flow/sources.tcl flow/sources.mk $(BUILD)/%/final.odb FORCE
	$(stamp)
$(BUILD)/%/sources.toml: $(BUILD)/%/stamps/sources
	$(call pnr,$*,$(@D)/final.odb,$(@D)/sources,,flow/sources.tcl,\
		FLOW_SOURCE_LAYER=$(SOURCE_LAYER.$*) FLOW_SOURCE_PITCH="$(SOURCE_PITCH.$*)")

# GDS: the final DEF streamed with the kit's layer map, cells kept as instances and filled from
# their GDS; memories have no GDS in the kit and stay empty cells. A picture of it beside.
$(BUILD)/%/final.gds: flow/gds.py $(BUILD)/%/final.def $$(LEFS.$$*) $$(GDS.$$*) $(KLAYOUT_TECH)
	$(PYTHON) flow/gds.py --def $(@D)/final.def --tech $(KLAYOUT_TECH) --lefs $(LEFS.$*) \
		--gds $(GDS.$*) --empty $(MEMORIES) --time $(GDS_TIME) --out $@ > $(@D)/logs/final_gds.log 2>&1 \
		|| { tail -20 $(@D)/logs/final_gds.log; false; }
$(BUILD)/%/final.png: flow/picture.py $(BUILD)/%/final.gds $(KLAYOUT_PROPERTIES)
	$(PYTHON) flow/picture.py --gds $(@D)/final.gds --properties $(KLAYOUT_PROPERTIES) --out $@ \
		> $(@D)/logs/final_png.log 2>&1 || { tail -20 $(@D)/logs/final_png.log; false; }

# Floorplan pictures from the final DEF, cells coloured by unit; the top draws its engines from
# the engine's DEF and writes a small copy without legend for the README
FLOORPLAN_OPTIONS.$(ENGINE) = --straps M5 --width 1800
FLOORPLAN_OPTIONS.$(TOP) = --straps M6 M7 --width 2400 --inside $(BUILD)/$(ENGINE)/final.def \
	--thumbnail $(BUILD)/$(TOP)/floorplan_small.png
FLOORPLAN_INPUTS.$(TOP) = $(BUILD)/$(ENGINE)/final.def
.PHONY: floorplans
floorplans: $(LEVELS:%=$(BUILD)/%/floorplan.png) $(LEVELS:%=$(BUILD)/%/congestion.png)
$(BUILD)/%/floorplan.png: flow/floorplan_picture.py $(BUILD)/%/final.def $$(LEFS.$$*) $$(FLOORPLAN_INPUTS.$$*)
	$(PYTHON) flow/floorplan_picture.py --def $(@D)/final.def --lefs $(LEFS.$*) --memories $(MEMORIES) \
		$(FLOORPLAN_OPTIONS.$*) --out $@ > $(@D)/logs/floorplan_png.log 2>&1 \
		|| { tail -20 $(@D)/logs/floorplan_png.log; false; }

# The gcell edges over the adjusted capacity in the first global route, drawn over the cells as
# global route found them (the clock tree stage's DEF), with a count by place in the log
$(BUILD)/%/congestion.png: flow/floorplan_picture.py $(BUILD)/%/7_route.odb $$(LEFS.$$*) $$(FLOORPLAN_INPUTS.$$*)
	$(PYTHON) flow/floorplan_picture.py --def $(@D)/6_cts.def --lefs $(LEFS.$*) --memories $(MEMORIES) \
		--congestion $(@D)/reports/global_route_congestion.rpt $(filter-out --thumbnail %.png,$(FLOORPLAN_OPTIONS.$*)) \
		--out $@ > $(@D)/logs/congestion_png.log 2>&1 || { tail -20 $(@D)/logs/congestion_png.log; false; }

# Engine views for the top: the abstract, and Liberty written with one corner loaded at a time
$(BUILD)/$(ENGINE)/stamps/views: private STAMP_WORDS += $(ENGINE_VIEWS_FROM)
$(BUILD)/$(ENGINE)/stamps/views: flow/views.tcl flow/load.tcl flow/$(ENGINE).mk $(BUILD)/$(ENGINE)/$(ENGINE_VIEWS_FROM).odb \
		$(CONSTRAINTS.$(ENGINE)) $(BUILD)/dfm/$(ENGINE).tcl FORCE
	$(stamp)
$(ENGINE_LEF): $(BUILD)/$(ENGINE)/stamps/views
	$(call pnr,$(ENGINE),$(BUILD)/$(ENGINE)/$(ENGINE_VIEWS_FROM).odb,$(VIEWS)/$(ENGINE),,flow/views.tcl)
$(VIEWS)/$(ENGINE)_%.lib: $(BUILD)/$(ENGINE)/stamps/views
	$(call pnr,$(ENGINE),$(BUILD)/$(ENGINE)/$(ENGINE_VIEWS_FROM).odb,$(VIEWS)/$(ENGINE)_$*,$(call cell_libs,$(CORNER.$*)) $(MEMORY_LIBS),flow/views.tcl,FLOW_CORNER=$* FLOW_CLOCK_TREE_BUILT=$(TREE_BUILT))
TREE_BUILT = $(if $(filter 1_synth 2_floorplan 3_pdn 4_scan 5_place,$(ENGINE_VIEWS_FROM)),0,1)

# Checks and benches of the project, kept beside the flow
-include checks/floorplan.mk tests/bench.mk tools/sim.mk
-include checks/scan_shift.mk checks/four_state.mk checks/slvt.mk
-include checks/signoff.mk tools/checks.mk
-include flow/handoff.mk flow/handoff_timing.mk
-include ci.mk

clean-flow:
	rm -rf $(BUILD)/$(ENGINE) $(BUILD)/$(TOP) $(BUILD)/dfm
