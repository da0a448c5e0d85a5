# Equivalence of the routed netlists with the RTL, included by the Makefile

EQCHECK = eqcheck
EQCHECK_THREADS = $(THREADS)
EQCHECK_WALL_S = 1800

# eqcheck refuses a path through a symbolic link and inputs in its working folder, so each level
# runs in a real folder inside the build folder (the target of the build link where build is one,
# so that no two checkouts share it), with its inputs one folder below
EQCHECK_DIR ?= $(or $(realpath build),$(CURDIR)/build)/equivalence

# Inputs held in function, and the scan outputs, which the RTL ties off and the scan stage rewires
EQCHECK_CONSTANTS = scan_en=0 test_mode=0
EQCHECK_SCAN_PORTS = scan_out

# The top's scan flops go in as plain flops. At the top eqcheck finds no relation for an SDFH
# flop that pairs with its RTL register by name, even with SE and SI tied low, and the check ends
# without an answer. The same flop as DFFHQN passes. The script refuses a flop whose SE pin does
# not come from scan_en through buffers, and with scan_en held low the two cells are alike.
EQCHECK_SCAN_ENABLE = scan_en
EQCHECK_SCAN_CELL = SDFHx[0-9]+_(ASAP7_75t_[A-Z]+)
EQCHECK_PLAIN_CELL = DFFHQNx1_\1
EQCHECK_BUFFER_CELL = BUFx[0-9a-z]+_ASAP7_75t_[A-Z]+

# Fill and tap cells have no Liberty view
EQCHECK_IGNORED = $(FILL_CELLS) TAPCELL_ASAP7_75t_R
EQCHECK_LIBS = $(call cell_libs,SS) $(MEMORY_LIBS)

# Engine
EQCHECK_CLOCKS.$(ENGINE) = clk
EQCHECK_RESETS.$(ENGINE) =
EQCHECK_GOLDEN_X.$(ENGINE) = free
EQCHECK_PLAIN_SCAN.$(ENGINE) =
EQCHECK_BOXES.$(ENGINE) =
EQCHECK_BOX_PINS.$(ENGINE) =

# Top, with the engines as black boxes. reg_clk comes from the clock gate inside, so clk is the
# only clock input. The scan stage feeds the engines' scan_in from the top's own chains, so that
# pin is dropped from both sides; the engine check shows that with scan_en low no engine output
# depends on it.
EQCHECK_CLOCKS.$(TOP) = clk
EQCHECK_RESETS.$(TOP) = core_rst_n=0 reg_rst_n=0
EQCHECK_BOXES.$(TOP) = $(ENGINE)
EQCHECK_BOX_PINS.$(TOP) = scan_in
EQCHECK_BOX_COUNT.$(TOP) = 8
EQCHECK_PLAIN_SCAN.$(TOP) = yes

# The output buffer in flow_control has 31 entries behind a 5-bit read index, and the reference
# reads entry 31 as x although the index never gets there. The other x of the reference are the
# defaults of if-else chains under an enable. Under golden_x: free the netlist would have to
# match every value of that read.
EQCHECK_GOLDEN_X.$(TOP) = dont_care

# One level: libraries, reference, netlist copy and job in LEVEL/in, then the check itself.
# The routed netlist is taken as it stands, so the check never restarts the flow.
eqcheck_libs = $(foreach lib,$(EQCHECK_LIBS),in/$(notdir $(lib:.gz=)))
eqcheck_drop_pins = $(PYTHON) tools/eqcheck/drop_box_pins.py --module $(EQCHECK_BOXES.$(1)) \
	$(EQCHECK_BOX_PINS.$(1):%=--pin %) $(2) $(3)

eqcheck_plain_scan = $(PYTHON) tools/eqcheck/plain_scan_flops.py --top $(1) --enable $(EQCHECK_SCAN_ENABLE) \
	--scan-cell '$(EQCHECK_SCAN_CELL)' --plain-cell '$(EQCHECK_PLAIN_CELL)' --buffer '$(EQCHECK_BUFFER_CELL)' \
	$(EQCHECK_DIR)/$(1)/raw/scan.v $(EQCHECK_DIR)/$(1)/raw/net.v

define eqcheck_level
.PHONY: check-equivalence-$(1)
check-equivalence-$(1):
	@test -f $(BUILD)/$(1)/final.v || { echo "no routed netlist of $(1): run make $(1)-eco first"; exit 1; }
	@case "$(EQCHECK_DIR)" in /*) ;; *) echo "EQCHECK_DIR must be an absolute path: '$(EQCHECK_DIR)'"; exit 1;; esac
	@mkdir -p $(EQCHECK_DIR)/$(1)
	@test "$$$$(realpath $(EQCHECK_DIR)/$(1))" = "$(EQCHECK_DIR)/$(1)" \
		|| { echo "$(EQCHECK_DIR)/$(1) passes through a symbolic link"; exit 1; }
	rm -rf $(EQCHECK_DIR)/$(1)/in $(EQCHECK_DIR)/$(1)/raw $(EQCHECK_DIR)/$(1)/out
	mkdir -p $(EQCHECK_DIR)/$(1)/in $(EQCHECK_DIR)/$(1)/raw $(EQCHECK_DIR)/$(1)/out

	for lib in $(EQCHECK_LIBS); do \
		name=$$$$(basename $$$$lib .gz); \
		case $$$$lib in *.gz) gzip -dc $$$$lib > $(EQCHECK_DIR)/$(1)/in/$$$$name;; \
			*) cp $$$$lib $(EQCHECK_DIR)/$(1)/in/$$$$name;; esac || exit 1; \
	done

	gatesyn ref --top $(1) --threads $(EQCHECK_THREADS) \
		$(foreach lib,$(call eqcheck_libs),--lib $(EQCHECK_DIR)/$(1)/$(lib)) \
		$(foreach box,$(MEMORIES) $(EQCHECK_BOXES.$(1)),--blackbox $(box)) \
		$(foreach port,$(EQCHECK_SCAN_PORTS),--remove-port $(port)) \
		--findings $(EQCHECK_DIR)/$(1)/in/ref.findings -o $(EQCHECK_DIR)/$(1)/raw/ref.v \
		$(RTL.$(1)) > $(EQCHECK_DIR)/$(1)/out/ref.log 2>&1 \
		|| { tail -20 $(EQCHECK_DIR)/$(1)/out/ref.log; exit 1; }
	$(PYTHON) tools/eqcheck/drop_ports.py --top $(1) $(EQCHECK_SCAN_PORTS:%=--port %) \
		$(BUILD)/$(1)/final.v $(EQCHECK_DIR)/$(1)/raw/$(if $(EQCHECK_PLAIN_SCAN.$(1)),scan.v,net.v)
	$(if $(EQCHECK_PLAIN_SCAN.$(1)),$(call eqcheck_plain_scan,$(1)))
	$(if $(EQCHECK_BOX_PINS.$(1)),\
		$(call eqcheck_drop_pins,$(1),--expect $(EQCHECK_BOX_COUNT.$(1)) $(EQCHECK_DIR)/$(1)/raw/ref.v,$(EQCHECK_DIR)/$(1)/in/ref.v) && \
		$(call eqcheck_drop_pins,$(1),--expect $(EQCHECK_BOX_COUNT.$(1)) $(EQCHECK_DIR)/$(1)/raw/net.v,$(EQCHECK_DIR)/$(1)/in/net.v) && \
		$(call eqcheck_drop_pins,$(1),$(EQCHECK_DIR)/$(1)/raw/ref.v.boxes,$(EQCHECK_DIR)/$(1)/in/ref.v.boxes),\
		cp $(EQCHECK_DIR)/$(1)/raw/ref.v $(EQCHECK_DIR)/$(1)/raw/ref.v.boxes $(EQCHECK_DIR)/$(1)/raw/net.v $(EQCHECK_DIR)/$(1)/in/)

	$(PYTHON) tools/eqcheck/job.py --top $(1) --reference in/ref.v --netlist in/net.v \
		--boxes in/ref.v.boxes --libs $(call eqcheck_libs) --clocks $(EQCHECK_CLOCKS.$(1)) \
		--constants $(EQCHECK_CONSTANTS) --resets $(EQCHECK_RESETS.$(1)) --golden-x $(EQCHECK_GOLDEN_X.$(1)) \
		--ignored-cells $(EQCHECK_IGNORED) --threads $(EQCHECK_THREADS) --wall $(EQCHECK_WALL_S) \
		--report out/report.json --log out/eqcheck.log --output $(EQCHECK_DIR)/$(1)/job.yaml
	cd $(EQCHECK_DIR)/$(1) && $(EQCHECK) --config job.yaml > out/run.log 2>&1; \
		status=$$$$?; grep -h -E 'diagnosis|Verdict' $(EQCHECK_DIR)/$(1)/out/run.log | sed 's/.*\] //'; \
		test $$$$status -eq 0 || { echo "$(1): eqcheck exit $$$$status, see $(EQCHECK_DIR)/$(1)/out"; exit 1; }
endef

$(foreach level,$(LEVELS),$(eval $(call eqcheck_level,$(level))))

.PHONY: check-equivalence
check-equivalence: check-equivalence-$(ENGINE) check-equivalence-$(TOP)

# The top's claim rests on the engine's, and both use the same threads
check-equivalence-$(TOP): check-equivalence-$(ENGINE)
