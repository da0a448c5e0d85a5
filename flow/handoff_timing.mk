# Timing part of the block's hand-off: Liberty abstracts of the routed block at SS and FF in each
# mode, their comparison with the routed block, the clock report and a read-back in the timer.
# Included after the Makefile and checks/flat_timing.mk, whose settings it takes.

HANDOFF ?= build/handoff
HANDOFF_WORK ?= $(HANDOFF)-work
HANDOFF_MODES ?= func shift
HANDOFF_CORNERS ?= ss ff
HANDOFF_LEF ?= $(HANDOFF)/$(TOP).lef
TIMING_WORK = $(HANDOFF_WORK)/timing
TIMING_VIEWS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
TIMING_LIBERTY = $(TIMING_VIEWS:%=$(HANDOFF)/$(TOP)_%.lib)
TIMING_SDC_DIR = $(dir $(firstword $(SDC.$(TOP))))

view_mode = $(word 1,$(subst _, ,$(1)))
view_corner = $(word 2,$(subst _, ,$(1)))

# The routed block and the engine's views are read from a finished build folder, which may be a
# release that must stay as it is, so they are checked here and never made. The block's parasitics
# are those of the flat timing check, from the extraction that sign-off runs.
timing_spef = $(FLAT_WORK)/$(TOP)/$(CORNER.$(1)).spef
TIMING_BUILT = $(BUILD)/$(TOP)/final.odb $(BUILD)/$(TOP)/final.v $(VIEWS)/$(ENGINE)_ss.lib $(VIEWS)/$(ENGINE)_ff.lib \
	$(foreach corner,$(HANDOFF_CORNERS),$(call timing_spef,$(corner)))

# A stamp holds the digest of its prerequisites and of the built files named, and is rewritten
# only when that digest changes
define timing_stamp
	@mkdir -p $(@D)
	@for file in $(1); do [ -f $$file ] || { echo "FAIL $(@F): no $$file, the layout is not built"; exit 1; }; done
	@{ echo '$(PNR) $(PNR_VERSION) $(STA)'; sha256sum $(filter-out FORCE flat-inputs-%,$^) $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# One session of the router: name, script, settings
define timing_session
	@mkdir -p $(TIMING_WORK)/logs
	@start=$$(date +%s); \
	$(3) $(PNR) $(2) > $(TIMING_WORK)/logs/$(1).log 2>&1 \
	  || { tail -20 $(TIMING_WORK)/logs/$(1).log; echo "FAIL $(1): see $(TIMING_WORK)/logs/$(1).log"; exit 1; }; \
	echo "session $(1): $$(( $$(date +%s) - start )) s"
endef

.PHONY: handoff-timing handoff-readback-timing handoff-readback-timing-fails
handoff-timing: $(TIMING_LIBERTY) $(HANDOFF)/timing_compare.txt $(HANDOFF)/clock_report.txt

$(TIMING_WORK)/stamps/built: flat-inputs-$(TOP) FORCE
	$(call timing_stamp,$(TIMING_BUILT))

# Abstracts, and the routed block's slack of each port group
# The sessions read the flat timing check's copy of the sequential cells, whose clock gate passes
# its rising edge when held open in shift mode (see checks/flat_timing.mk).
timing_libs = $(call flat_libs,$(CORNER.$(1))) $(VIEWS)/$(ENGINE)_$(1).lib
routed_settings = HANDOFF_STEP=$(2) HANDOFF_WORK=$(TIMING_WORK) HANDOFF_OUT=$(3) \
	HANDOFF_LIBS="$(call timing_libs,$(call view_corner,$(1)))" HANDOFF_DB=$(BUILD)/$(TOP)/final.odb \
	HANDOFF_SPEF=$(call timing_spef,$(call view_corner,$(1))) HANDOFF_SDC=$(TIMING_SDC_DIR)$(call view_mode,$(1)).sdc \
	HANDOFF_LIBRARY=$(TOP)_$(1)

# A stamp for each output, since make takes a stamp that it has visited once as changed for every
# further target that needs it
ROUTED_INPUTS = flow/handoff_timing.tcl flow/handoff_ports.tcl $(CONSTRAINTS.$(TOP)) /opt/signoff/sdc.tcl $(FLAT_MENDED)
$(TIMING_WORK)/stamps/model_%: $(ROUTED_INPUTS) $(TIMING_WORK)/stamps/built FORCE
	$(call timing_stamp)
$(TIMING_WORK)/stamps/routed_%: $(ROUTED_INPUTS) $(TIMING_WORK)/stamps/built FORCE
	$(call timing_stamp)

$(HANDOFF)/$(TOP)_%.lib: $(TIMING_WORK)/stamps/model_%
	@mkdir -p $(@D)
	$(call timing_session,model_$*,flow/handoff_timing.tcl,$(call routed_settings,$*,model,$@))

$(TIMING_WORK)/routed_%.tcl: $(TIMING_WORK)/stamps/routed_%
	$(call timing_session,routed_$*,flow/handoff_timing.tcl,$(call routed_settings,$*,routed,$@))

# Wrapper around one instance, with the block's ports
$(TIMING_WORK)/$(TOP)_wrapper.v: flow/handoff_wrapper_netlist.tcl $(TIMING_WORK)/stamps/built
	$(TCLSH) flow/handoff_wrapper_netlist.tcl $(BUILD)/$(TOP)/final.v $(TOP) $@

# Sessions on the wrapper: view, step, Liberty, output
wrapper_settings = HANDOFF_STEP=$(2) HANDOFF_VIEW=$(1) HANDOFF_TOP=$(TOP) HANDOFF_WORK=$(TIMING_WORK) \
	HANDOFF_OUT=$(4) HANDOFF_MODEL=$(3) HANDOFF_WRAPPER=$(TIMING_WORK)/$(TOP)_wrapper.v \
	HANDOFF_LIBS="$(call cell_libs,$(CORNER.$(call view_corner,$(1))))" HANDOFF_LEFS="$(TECH_LEF) $(CELL_LEFS) $(HANDOFF_LEF)" \
	HANDOFF_SDC=$(TIMING_SDC_DIR)$(call view_mode,$(1)).sdc HANDOFF_CLOCKS=flow/handoff_clocks.sdc \
	HANDOFF_ROUTED=$(TIMING_WORK)/routed_$(1).tcl
WRAPPER_INPUTS = $(TIMING_WORK)/$(TOP)_wrapper.v flow/handoff_wrapper.tcl flow/handoff_ports.tcl \
	flow/handoff_clocks.sdc $(CONSTRAINTS.$(TOP))

# Comparison of each abstract with the routed block
$(TIMING_WORK)/compare_%.txt: $(HANDOFF)/$(TOP)_%.lib $(TIMING_WORK)/routed_%.tcl $(WRAPPER_INPUTS)
	$(call timing_session,compare_$*,flow/handoff_wrapper.tcl,$(call wrapper_settings,$*,compare,$<,$@))

$(HANDOFF)/timing_compare.txt: $(TIMING_VIEWS:%=$(TIMING_WORK)/compare_%.txt)
	@mkdir -p $(@D)
	@{ echo "Worst slack (ps) of each port group of $(TOP): the routed block, and its Liberty abstract"; \
	  echo "around one instance in a wrapper under the same port constraints. The difference is the"; \
	  echo "abstract's slack less the routed block's, so a positive one is optimism of the abstract,"; \
	  echo "except on reset_in: the block bounds each reset to its synchronizers without clock latency,"; \
	  echo "while the abstract's setup arc counts from the clock pin and so takes off the synchronizer's"; \
	  echo "early clock insertion, which is that row's difference (integration notes, section Resets)."; \
	  echo; \
	  printf '%-6s %-6s %-10s %-9s %6s  %-25s  %-25s\n' "" "" "" "" "" setup hold; \
	  printf '%-6s %-6s %-10s %-9s %6s  %8s %8s %7s  %8s %8s %7s\n' mode corner group clock ports \
	    routed abstract diff routed abstract diff; \
	  cat $^ | awk '{ printf "%-6s %-6s %-10s %-9s %6s  %8s %8s %7s  %8s %8s %7s\n", $$1, $$2, $$3, $$4, $$5, \
	    $$6, $$7, $$8, $$9, $$10, $$11 }'; \
	} > $@.new && mv $@.new $@
	@cat $@

# Clock report: one flat session a mode and corner, loaded as the flat timing check loads them
TIMING_CLOCK_SESSIONS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(CORNER.$(corner))))
clock_settings = $(call flat_env,$(1),$(2),$(3)_flat) FLAT_CLOCK_REPORT= HANDOFF_CLOCK_ROWS=$(3).txt

define clock_session
mkdir -p $(dir $(3)); \
digest=$$($(call digest,$(call flat_files,$(1),$(2)) flow/clock_report.tcl flow/handoff_ports.tcl,$(call clock_settings,$(1),$(2),$(3)))); \
if [ "$$(cat $(3).digest 2>/dev/null)" = "$$digest" ] && grep -q '^DONE' $(3).txt 2>/dev/null; then \
  echo "clock session $(1) $(2): $(3).txt is up to date"; \
else \
  rm -f $(3).digest $(3).txt; start=$$(date +%s); \
  $(call clock_settings,$(1),$(2),$(3)) $(STA) -no_init -no_splash -exit -threads $(FLAT_THREADS) flow/clock_report.tcl \
    > $(3).log 2>&1; \
  echo "clock session $(1) $(2): $$(( $$(date +%s) - start )) s, log $(3).log"; \
  grep -q '^DONE' $(3).txt 2>/dev/null || { tail -5 $(3).log; echo "FAIL clock session $(1) $(2)"; exit 1; }; \
  echo $$digest > $(3).digest; \
fi
endef

.PHONY: $(TIMING_CLOCK_SESSIONS:%=handoff-clock-%)
$(TIMING_CLOCK_SESSIONS:%=handoff-clock-%): handoff-clock-%: $(LEVELS:%=flat-inputs-%) $(FLAT_MENDED)
	@$(call clock_session,$(call flat_mode,$*),$(call flat_corner,$*),$(TIMING_WORK)/clock/$*)

$(HANDOFF)/clock_report.txt: $(TIMING_CLOCK_SESSIONS:%=handoff-clock-%)
	@mkdir -p $(@D)
	@{ echo "Clock insertion (ps) of $(TOP), timed flat with every engine's own netlist and parasitics:"; \
	  echo "the late arrival of the rising edge at the clock pins of the registers on port paths and of"; \
	  echo "all registers (memories and the divider's gate left out), their spread across the block and"; \
	  echo "the worst spread inside one engine. axi_clk reaches only its port, where its early and late"; \
	  echo "arrival stand under least and greatest."; \
	  echo; \
	  printf '%-6s %-6s %-9s %9s  %-16s  %-24s  %6s  %-17s\n' "" "" "" "" "port registers" "all registers" block engine; \
	  printf '%-6s %-6s %-9s %9s  %7s %8s  %7s %7s %8s  %6s  %6s %-10s\n' mode corner clock registers \
	    least greatest least mean greatest skew skew worst; \
	  cat $(TIMING_CLOCK_SESSIONS:%=$(TIMING_WORK)/clock/%.txt) | grep -v '^DONE' \
	    | awk '{ printf "%-6s %-6s %-9s %9s  %7s %8s  %7s %7s %8s  %6s  %6s %-10s\n", $$1, $$2, $$3, $$4, \
	      $$5, $$6, $$7, $$8, $$9, $$10, $$11, $$12 }'; \
	} > $@.new && mv $@.new $@
	@cat $@

# Read-back of each abstract with the block's LEF, in the wrapper
# Every result line of a finished report, and a failure for a report that did not finish: reports
define readback_verdict
status=0; \
for report in $(1); do \
  if grep -q '^DONE' $$report 2>/dev/null; then \
    grep -E '^(PASS|FAIL|NOTE) ' $$report; grep -q '^FAIL' $$report && status=1; \
  else \
    echo "FAIL readback: no finished report $$report"; status=1; \
  fi; \
done; \
exit $$status
endef

$(TIMING_WORK)/readback_%.txt: $(HANDOFF)/$(TOP)_%.lib $(HANDOFF_LEF) $(TIMING_WORK)/routed_%.tcl $(WRAPPER_INPUTS) FORCE
	@rm -f $@
	$(call timing_session,readback_$*,flow/handoff_wrapper.tcl,$(call wrapper_settings,$*,readback,$<,$@))

handoff-readback-timing: $(TIMING_VIEWS:%=$(TIMING_WORK)/readback_%.txt)
	@( $(call readback_verdict,$^) ) | tee $(HANDOFF)/timing_readback.txt

# Bad input: an abstract with one pin taken out, which the read-back must name
TIMING_CASE_VIEW ?= func_ss
TIMING_CASE_PIN ?= drop_ready
TIMING_CASE = $(TIMING_WORK)/cases/drop_pin
TIMING_CASE_LIBERTY = $(TIMING_CASE)/$(TOP)_$(TIMING_CASE_VIEW).lib
TIMING_CASE_EXPECT = ^FAIL readback $(TIMING_CASE_VIEW) pins: in the LEF, not in the Liberty: $(TIMING_CASE_PIN)$$

handoff-readback-timing-fails: $(HANDOFF)/$(TOP)_$(TIMING_CASE_VIEW).lib $(HANDOFF_LEF) \
		$(TIMING_WORK)/routed_$(TIMING_CASE_VIEW).tcl $(WRAPPER_INPUTS) tests/cases/handoff_timing/drop_pin.py
	@mkdir -p $(TIMING_CASE)
	@rm -f $(TIMING_CASE)/readback.txt
	python3 tests/cases/handoff_timing/drop_pin.py $< $(TIMING_CASE_LIBERTY) $(TIMING_CASE_PIN)
	$(call timing_session,case_drop_pin,flow/handoff_wrapper.tcl,$(call wrapper_settings,$(TIMING_CASE_VIEW),readback,$(TIMING_CASE_LIBERTY),$(TIMING_CASE)/readback.txt))
	@report=$(TIMING_CASE)/readback.txt; \
	if ! grep -q '^DONE' $$report 2>/dev/null; then \
	  echo "NOT CAUGHT drop_pin: the read-back did not finish, see $(TIMING_WORK)/logs/case_drop_pin.log"; exit 1; \
	elif grep -Eq '$(TIMING_CASE_EXPECT)' $$report; then \
	  echo "caught drop_pin ($(TIMING_CASE_PIN) taken out of the Liberty) by $$(sed -n 's/^FAIL [^ ]* [^ ]* \([^:]*\):.*/\1/p' $$report | paste -sd ',')"; \
	  grep '^FAIL' $$report; \
	else \
	  echo "NOT CAUGHT drop_pin by $(TIMING_CASE_EXPECT):"; grep -E '^(PASS|FAIL|NOTE) ' $$report; exit 1; \
	fi
