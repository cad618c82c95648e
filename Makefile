# LoRA delta unit

include tools/tools.mk

export FLOW_HOME
export FLOW_THREADS := $(PNR_THREADS)
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/lora_delta.toml
FLOW := build/flow
NETLIST := build/synth/lora_delta.v
FLOW_COMMON := flow/settings.tcl flow/common.tcl constraints/func.sdc
LAYOUT_ROUTE := flow/settings_route.tcl tools/layout_hooks.tcl

.PHONY: all slack-gate slack-gate-bad power-check-bad runs-picture bench-internal measure-cells measure-power toggle-check power-trace vt-estimate cts route eco finish routed-picture bench model-check floorplan scan place picture early check ci signoff clean
all: finish

# Run a stage only when the content of its inputs has changed
# Arguments: stage name, input files, command. The sum of the inputs is kept
# beside the outputs, so a new date on unchanged files redoes nothing.
define stage
	@mkdir -p $(FLOW)
	@sum=$$(sha256sum $(2) | sha256sum | cut -c1-64); \
	if [ -f $@ ] && [ "$$sum" = "$$(cat $(FLOW)/$(1).sha256 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged, keeping $@"; \
	else \
	  echo "$(1): running, log in $(FLOW)/$(1).log"; \
	  rm -f $(FLOW)/$(1).sha256; \
	  start=$$(date +%s); \
	  $(3) > $(FLOW)/$(1).log 2>&1 || { tail -30 $(FLOW)/$(1).log; exit 1; }; \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	  echo $$sum > $(FLOW)/$(1).sha256; \
	fi
endef

# Hand-off views
include flow/handoff.mk

# Release 1.2, the ECO on run R6
# Its swap list names R6's cells as the RTL of commit 212679e synthesizes
# them, so it runs at that commit and neither CI nor the release runs it here.
include eco/eco.mk

# Release 1.3, restitched and closed on sign-off's parasitics
include flow/close.mk

# Release 1.4, spare cells in the base layers
include flow/spare.mk

# Testbench
bench:
	$(PYTHON) scripts/bench.py

# The same runs with the bench's checks inside the unit (table crossing)
bench-internal:
	BENCH_DEFINES=INTERNAL_CHECKS BENCH_BUILD=build/bench_internal $(PYTHON) scripts/bench.py

# Reference model's own check
model-check:
	@mkdir -p build/model
	verilator --binary --timing -Wno-fatal -Mdir build/model --top-module model_check model/lora_model_pkg.sv model/model_check.sv -o model_check > build/model/build.log
	build/model/model_check

# Layout
FLOORPLAN_INPUTS := $(NETLIST) flow/floorplan.tcl $(FLOW_COMMON)
$(FLOW)/1_floorplan.odb: $(FLOORPLAN_INPUTS) FORCE
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),$(PNR_CMD) $(PNR_FLAGS) flow/floorplan.tcl)

SCAN_INPUTS := $(FLOW)/1_floorplan.odb flow/scan_insert.tcl $(FLOW_COMMON)
$(FLOW)/2_scan.odb: $(SCAN_INPUTS) FORCE
	$(call stage,scan,$(SCAN_INPUTS),$(PNR_CMD) $(PNR_FLAGS) flow/scan_insert.tcl)

PLACE_INPUTS := $(FLOW)/2_scan.odb flow/place.tcl flow/scan_stitch.tcl $(FLOW_COMMON)
$(FLOW)/3_place.odb: $(PLACE_INPUTS) FORCE
	$(call stage,place,$(PLACE_INPUTS),$(PNR_CMD) $(PNR_FLAGS) flow/place.tcl)

floorplan: $(FLOW)/1_floorplan.odb
scan: $(FLOW)/2_scan.odb
place: $(FLOW)/3_place.odb

# Clock trees, routing and the finished layout
CTS_INPUTS := $(FLOW)/3_place.odb flow/cts.tcl $(LAYOUT_ROUTE) $(FLOW_COMMON)
$(FLOW)/4_cts.odb: $(CTS_INPUTS) FORCE
	$(call stage,cts,$(CTS_INPUTS),$(PNR_CMD) $(PNR_FLAGS) flow/cts.tcl)

ROUTE_INPUTS := $(FLOW)/4_cts.odb flow/route.tcl $(LAYOUT_ROUTE) $(FLOW_COMMON)
$(FLOW)/5_route.odb: $(ROUTE_INPUTS) FORCE
	$(call stage,route,$(ROUTE_INPUTS),$(PNR_CMD) $(PNR_FLAGS) flow/route.tcl)

ECO_INPUTS := $(FLOW)/5_route.odb flow/eco.tcl $(LAYOUT_ROUTE) $(FLOW_COMMON)
$(FLOW)/6_eco.odb: $(ECO_INPUTS) FORCE
	$(call stage,eco,$(ECO_INPUTS),$(PNR_CMD) $(PNR_FLAGS) flow/eco.tcl)

# Worst setup at SS and hold at FF of the repaired layout on its own
# extraction, held to signoff/pending before the layout is finished
# The report is kept by the sum of its inputs, and the verdict is given anew
# on every run, since it follows the pending list.
PENDING := signoff/pending
SLACK_INPUTS := $(FLOW)/6_eco.odb $(FLOW)/6_eco.spef scripts/slack_gate.tcl $(FLOW_COMMON)
$(FLOW)/6_eco_slack.rpt: $(FLOW)/6_eco.odb FORCE
	$(call stage,slack,$(SLACK_INPUTS),env GATE_DB=$(FLOW)/6_eco.odb GATE_SPEF=$(FLOW)/6_eco.spef GATE_REPORT=$@ \
	  $(PNR_CMD) $(PNR_FLAGS) scripts/slack_gate.tcl)
slack-gate: $(FLOW)/6_eco_slack.rpt
	@$(PYTHON) scripts/slack_gate.py --report $< --pending $(PENDING) \
	  --setup-key lora_delta_flow_setup --hold-key lora_delta_flow_hold

# The gate's verdict on made-up reports and pending rows in build/gate_test:
# each miss without its row or beyond its row's figure, a bad row, and a
# missing or unparsed report must fail, and a listed miss must pass
slack-gate-bad:
	$(PYTHON) scripts/gate_bad_inputs.py slack

FINISH_INPUTS := $(FLOW)/6_eco.odb flow/finish.tcl flow/gds.py $(LAYOUT_ROUTE) $(FLOW_COMMON)
$(FLOW)/lora_delta.gds: $(FINISH_INPUTS) slack-gate FORCE
	$(call stage,finish,$(FINISH_INPUTS),$(PNR_CMD) $(PNR_FLAGS) flow/finish.tcl)

ROUTED_PICTURE_INPUTS := $(FLOW)/lora_delta.gds flow/picture_routed.tcl
$(FLOW)/lora_delta_routed.png: $(ROUTED_PICTURE_INPUTS) FORCE
	$(call stage,picture_routed,$(ROUTED_PICTURE_INPUTS),env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW)/lora_delta.final.def \
	  PICTURE_PNG=$@ PICTURE_WIDTH=800 openroad -no_splash -exit flow/picture_routed.tcl)

cts: $(FLOW)/4_cts.odb
route: $(FLOW)/5_route.odb
eco: $(FLOW)/6_eco.odb
finish: $(FLOW)/lora_delta.gds
routed-picture: $(FLOW)/lora_delta_routed.png

# Picture of the placed layout
PICTURE_INPUTS := $(FLOW)/3_place.odb flow/picture.tcl
$(FLOW)/lora_delta.png: $(PICTURE_INPUTS) FORCE
	$(call stage,picture,$(PICTURE_INPUTS),env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW)/3_place.def \
	  PICTURE_PNG=$@ PICTURE_WIDTH=1200 openroad -no_splash -exit flow/picture.tcl)
picture: $(SPARE)/lora_delta.png

# The small copy of the placed picture that the README shows, release 1.4's
# placement with its spare groups marked
runs-picture: $(SPARE)/lora_delta.png
	convert $< -resize 640x -colors 64 runs/lora_delta_placed.png

# Own measurements of the final layout
CELLS_DEF ?= $(FLOW)/lora_delta.final.def
CELLS_GOALS ?=
measure-cells:
	$(PYTHON) scripts/measure_cells.py --def $(CELLS_DEF) $(CELLS_GOALS)

# Idle, partial and full-load power of the final layout, with bench activity
measure-power: $(FLOW)/lora_delta.gds
	$(PYTHON) scripts/measure_power.py --db $(FLOW)/lora_delta.final.odb --spef $(FLOW)/6_eco.spef \
	  --netlist $(FLOW)/lora_delta.final.v --router "$(PNR_CMD) $(PNR_FLAGS)" --verilate "$(SIM_VERILATE_CMD)"

# The power check's verdict on made-up reports and pending rows in
# build/gate_test: an idle miss, a partial share over the row's figure and a
# row without a figure must fail
power-check-bad:
	$(PYTHON) scripts/gate_bad_inputs.py power

# Toggles at the multiplier inputs of the lanes that stay idle in the partial
# run, from its activity (after measure-power). TOGGLE_BREAK=N adds toggles to
# lane N in a copy, to see it fail.
TOGGLE_WORK ?= build/measure
TOGGLE_BREAK ?=
toggle-check:
	@mkdir -p $(TOGGLE_WORK)/toggle
	$(PYTHON) scripts/toggle_check.py --saif $(TOGGLE_WORK)/partial.saif --lanes $(LANES) \
	  --report $(TOGGLE_WORK)/toggle/report.txt $(if $(TOGGLE_BREAK),--break-lane $(TOGGLE_BREAK))

# Power of the idle lanes' cells in partial load against idle, by kind and
# by the signal that drives them (after measure-power)
TRACE_WORK := build/power_trace
power-trace: $(FLOW)/lora_delta.gds
	@mkdir -p $(TRACE_WORK)
	env TRACE_DB=$(FLOW)/lora_delta.final.odb TRACE_SPEF=$(FLOW)/6_eco.spef TRACE_SCOPE=lora_delta_tb/dut \
	  TRACE_UNITS='^lane\[[2-7]\]' TRACE_OUT=$(TRACE_WORK) TRACE_RUNS="idle build/measure/idle.saif partial build/measure/partial.saif" \
	  $(PNR_CMD) $(PNR_FLAGS) scripts/power_trace.tcl > $(TRACE_WORK)/trace.log 2>&1 || { tail -20 $(TRACE_WORK)/trace.log; exit 1; }
	$(PYTHON) scripts/power_trace.py --work $(TRACE_WORK) --runs partial idle

# Power and timing of the final layout with groups of cells at another
# threshold voltage, an estimate on its placement and wires (after measure-power)
VT_DIR := build/vt_estimate
VT_CASE_none :=
VT_CASE_trunk_lvt := trunk:L
VT_CASE_trunk_rvt := trunk:R
VT_CASE_clock_lvt := trunk:L trunk_gates:L bus_clock:L
VT_CASE_bus_registers_rvt := bus_registers:R
VT_CASE_clock_registers_rvt := trunk:R trunk_gates:R bus_clock:R bus_registers:R
VT_CASE_all_rvt := trunk:R trunk_gates:R bus_clock:R bus_registers:R bus_data:R
VT_CASES := none trunk_lvt trunk_rvt clock_lvt bus_registers_rvt clock_registers_rvt all_rvt
VT_ESTIMATE_ENV = ESTIMATE_DB=$(FLOW)/lora_delta.final.odb ESTIMATE_SPEF=$(FLOW)/6_eco.spef \
  ESTIMATE_ACTIVITY=build/measure ESTIMATE_SCOPE=lora_delta_tb/dut ESTIMATE_RULES="$(VT_CASE_$*)"
vt-estimate: $(foreach case,$(VT_CASES),$(VT_DIR)/$(case).power.log $(VT_DIR)/$(case).timing.log)
	grep -h "^estimate" $(VT_DIR)/*.power.log
$(VT_DIR)/%.power.log: scripts/vt_estimate_power.tcl scripts/vt_swap.tcl
	mkdir -p $(VT_DIR)
	$(VT_ESTIMATE_ENV) $(PNR_CMD) $(PNR_FLAGS) scripts/vt_estimate_power.tcl > $@.part 2>&1
	mv $@.part $@
$(VT_DIR)/%.timing.log: scripts/vt_estimate_timing.tcl scripts/vt_swap.tcl
	mkdir -p $(VT_DIR)
	$(VT_ESTIMATE_ENV) $(PNR_CMD) $(PNR_FLAGS) scripts/vt_estimate_timing.tcl > $@.part 2>&1
	mv $@.part $@

# Checks of the placed design
early: $(FLOW)/3_place.odb
	$(SIGNOFF) run $(CONFIG) --early $(FLOW)/3_place.def

CHECK_PLACED ?= $(FLOW)/3_place.def
check: $(FLOW)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --floorplan $(FLOW)/2_scan.def --placed $(CHECK_PLACED)

# Continuous integration
# Steps run side by side, each at a fixed thread count, with its own log in
# build/ci and a line in build/ci/times.txt. A failed step fails the run, and
# the steps that need it are listed as not run.
CI_STEP := scripts/ci_step.sh

# Threads beside the flow's 8, about 15 in all
CI_SIGNOFF_THREADS := 4
CI_EARLY_THREADS := 2
CI_BENCH_THREADS := 2

CI_STEPS := signoff synth place finish bench-internal xcheck model-check transfer-pick open-tile \
            slack-gate-bad power-check-bad early check measure-cells scan-shift equiv-final \
            close close-check spare spare-check spare-scan-shift spare-equiv transfer-pick-netlist \
            open-tile-netlist port-window measure-power toggle-check
CI_TIMES_FORMAT := '%-15s %-20s %-20s %7s  %s\n'

# make -n still runs each line that calls make, so a dry run skips the record
CI_DRY_RUN = $(findstring n,$(firstword -$(MAKEFLAGS)))

.PHONY: ci-steps $(addprefix ci-,$(CI_STEPS))

ci:
	@rm -rf build/ci
	@mkdir -p build/ci
	@start=$$(date +%s); \
	status=0; \
	$(MAKE) -k -j $(words $(CI_STEPS)) --no-print-directory ci-steps || status=$$?; \
	if [ -z "$(CI_DRY_RUN)" ]; then \
	  for step in $(CI_STEPS); do \
	    if ! grep -q "^$$step " build/ci/times.txt 2>/dev/null; then \
	      echo "$$step: not run, a step that it needs failed"; \
	      printf $(CI_TIMES_FORMAT) $$step - - - "not run" >> build/ci/times.txt; \
	    fi; \
	  done; \
	  echo "CI steps took $$(( $$(date +%s) - start )) s"; \
	  cat build/ci/times.txt; \
	fi; \
	exit $$status

ci-steps: $(addprefix ci-,$(CI_STEPS))

# Sign-off checks of the sources
ci-signoff:
	@$(CI_STEP) signoff $(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants \
	  -j $(CI_SIGNOFF_THREADS) --out build/ci/signoff

# Own checks of the sources
ci-bench-internal:
	@$(CI_STEP) bench-internal env BENCH_THREADS=$(CI_BENCH_THREADS) $(MAKE) bench-internal

ci-xcheck:
	@$(CI_STEP) xcheck $(MAKE) xcheck

ci-model-check:
	@$(CI_STEP) model-check $(MAKE) model-check

ci-transfer-pick:
	@$(CI_STEP) transfer-pick $(MAKE) transfer-pick

ci-open-tile:
	@$(CI_STEP) open-tile $(MAKE) open-tile

# The gates' verdicts on made-up reports
ci-slack-gate-bad:
	@$(CI_STEP) slack-gate-bad $(MAKE) slack-gate-bad

ci-power-check-bad:
	@$(CI_STEP) power-check-bad $(MAKE) power-check-bad

# Synthesis and layout, one stage after another
ci-synth:
	@$(CI_STEP) synth $(MAKE) synth

ci-place: ci-synth
	@$(CI_STEP) place $(MAKE) place

# A step after a flow stage takes its database as built (-o), so that no
# stage runs again while other steps read its output.
ci-finish: ci-place
	@$(CI_STEP) finish $(MAKE) -o $(FLOW)/3_place.odb finish

# Checks of the placed design, beside the clock tree and routing
ci-early: ci-place
	@$(CI_STEP) early $(SIGNOFF) run $(CONFIG) --early $(FLOW)/3_place.def \
	  -j $(CI_EARLY_THREADS) --out build/ci/early

ci-check: ci-place
	@$(CI_STEP) check $(MAKE) -o $(FLOW)/3_place.odb check

# Checks of the finished layout
ci-measure-cells: ci-finish
	@$(CI_STEP) measure-cells $(MAKE) measure-cells

ci-scan-shift: ci-finish
	@$(CI_STEP) scan-shift $(MAKE) scan-shift

ci-equiv-final: ci-finish
	@$(CI_STEP) equiv-final $(MAKE) -o $(NETLIST) equiv-final

# Release 1.3's restitched placement, and the release layout from it through
# the spare stage and the closing stage on sign-off's parasitics, with the
# spare check, the scan shift, the proof, the table-transfer and open-tile
# benches on its netlist and its power. The scan shift and the proof each use one folder, so
# they follow the runs of R6. Release 1.3's routed layout is built only for
# the whole sign-off, which holds the release to its pins.
ci-close: ci-place
	@$(CI_STEP) close $(MAKE) -o $(FLOW)/3_place.odb close-place

ci-close-check: ci-close
	@$(CI_STEP) close-check $(MAKE) -o $(FLOW)/3_place.odb check CHECK_PLACED=$(CLOSE)/3_place.def

ci-spare: ci-close
	@$(CI_STEP) spare $(MAKE) -o $(FLOW)/3_place.odb -o $(CLOSE)/3_place.odb spare-layout

ci-spare-check: ci-spare
	@$(CI_STEP) spare-check $(MAKE) -o $(SPARE_FINAL)/lora_delta.gds spare-check

ci-spare-scan-shift: ci-spare ci-scan-shift
	@$(CI_STEP) spare-scan-shift $(MAKE) scan-shift SCAN_NETLIST=$(SPARE_LAYOUT).final.v SCAN_CHAINS=$(CLOSE)/scan_chains.txt

ci-spare-equiv: ci-spare ci-equiv-final
	@$(CI_STEP) spare-equiv $(MAKE) -o $(SPARE_FINAL)/lora_delta.gds -o $(NETLIST) spare-equiv

ci-transfer-pick-netlist: ci-spare
	@$(CI_STEP) transfer-pick-netlist $(MAKE) transfer-pick-netlist TRANSFER_NETLIST=$(SPARE_LAYOUT).final.v

ci-open-tile-netlist: ci-spare
	@$(CI_STEP) open-tile-netlist $(MAKE) open-tile-netlist OPEN_TILE_NETLIST=$(SPARE_LAYOUT).final.v

# The port registers' clock window at SS, TT and FF on the router's extraction
# (timing only, so two threads serve)
ci-port-window: ci-spare
	@$(CI_STEP) port-window $(MAKE) -o $(SPARE_FINAL)/lora_delta.gds spare-port-registers PORT_PARTS=window \
	  PNR_THREADS=2

ci-measure-power: ci-spare
	@$(CI_STEP) measure-power $(MAKE) -o $(SPARE_FINAL)/lora_delta.gds spare-measure-power

ci-toggle-check: ci-measure-power
	@$(CI_STEP) toggle-check $(MAKE) spare-toggle-check

# Whole sign-off of the release, release 1.4's layout with spares (flow/spare.mk)
# The hand-off views are built first, since sign-off holds the committed
# copies to them. SIGNOFF_FLAGS=--record writes the run table.
SIGNOFF_FLAGS ?=
RUN ?= unnamed
signoff: spare-signoff

clean:
	rm -f $(FLOW)/*.odb $(FLOW)/*.def $(FLOW)/*.log $(FLOW)/*.sha256 $(FLOW)/*.png $(FLOW)/*.rpt $(FLOW)/*.spef $(FLOW)/*.gds $(FLOW)/*.v $(FLOW)/scan_chains.txt
	rm -rf build/bench build/bench_internal build/scan build/handoff
