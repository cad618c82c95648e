# Release 1.4: spare cells in the base layers of release 1.3

# The layout starts from release 1.3's restitched placement, adds the spare
# groups before the clock tree and runs release 1.3's stages in a folder of
# its own: tree, routing, repair, sign-off's parasitics and the closing stage.
SPARE := build/spare
SPARE_FINAL := $(SPARE)/final
SPARE_ENV = FLOW_BUILD=$(SPARE) FLOW_VARIANT_SETTINGS=$(CLOSE_SETTINGS)
# The closing stage and the finish after it take release 1.3's settings with
# one more rule (flow/settings_spare.tcl)
SPARE_SETTINGS := flow/settings_spare.tcl
SPARE_FINAL_ENV = FLOW_BUILD=$(SPARE_FINAL) FLOW_VARIANT_SETTINGS=$(SPARE_SETTINGS) FLOW_VTS="$(CLOSE_VTS)"
SPARE_CONFIG := signoff/lora_delta_spare.toml
SPARE_LAYOUT := $(SPARE_FINAL)/lora_delta
SPARE_PLAN := flow/spare_plan.tcl

.PHONY: spare-place spare-cts spare-route spare-routed spare-parasitics spare-slack-gate spare-layout spare-check spare-swaps \
        spare-check-bad spare-measure-power spare-toggle-check spare-equiv spare-handoff spare-figures spare-signoff \
        spare-port-registers spare-port-window

# Spare groups on release 1.3's restitched placement
SPARE_PLACE_INPUTS := $(CLOSE)/3_place.odb flow/spare_insert.tcl $(SPARE_PLAN) $(CLOSE_COMMON)
$(SPARE)/3_place.odb: private FLOW := $(SPARE)
$(SPARE)/3_place.odb: $(CLOSE)/3_place.odb FORCE
	$(call stage,place,$(SPARE_PLACE_INPUTS),env $(SPARE_ENV) SPARE_START=$(CLOSE)/3_place.odb \
	  $(PNR_CMD) $(PNR_FLAGS) flow/spare_insert.tcl)

SPARE_CTS_INPUTS := $(SPARE)/3_place.odb flow/cts.tcl $(LAYOUT_ROUTE) $(CLOSE_COMMON)
$(SPARE)/4_cts.odb: private FLOW := $(SPARE)
$(SPARE)/4_cts.odb: $(SPARE)/3_place.odb FORCE
	$(call stage,cts,$(SPARE_CTS_INPUTS),env $(SPARE_ENV) $(PNR_CMD) $(PNR_FLAGS) flow/cts.tcl)

SPARE_ROUTE_INPUTS := $(SPARE)/4_cts.odb flow/route.tcl $(LAYOUT_ROUTE) $(CLOSE_COMMON)
$(SPARE)/5_route.odb: private FLOW := $(SPARE)
$(SPARE)/5_route.odb: $(SPARE)/4_cts.odb FORCE
	$(call stage,route,$(SPARE_ROUTE_INPUTS),env $(SPARE_ENV) $(PNR_CMD) $(PNR_FLAGS) flow/route.tcl)

SPARE_ECO_INPUTS := $(SPARE)/5_route.odb flow/eco.tcl $(LAYOUT_ROUTE) $(CLOSE_COMMON)
$(SPARE)/6_eco.odb: private FLOW := $(SPARE)
$(SPARE)/6_eco.odb: $(SPARE)/5_route.odb FORCE
	$(call stage,eco,$(SPARE_ECO_INPUTS),env $(SPARE_ENV) $(PNR_CMD) $(PNR_FLAGS) flow/eco.tcl)

SPARE_ROUTED_INPUTS := $(SPARE)/6_eco.odb flow/finish.tcl flow/gds.py $(LAYOUT_ROUTE) $(CLOSE_COMMON)
$(SPARE)/lora_delta.gds: private FLOW := $(SPARE)
$(SPARE)/lora_delta.gds: $(SPARE)/6_eco.odb FORCE
	$(call stage,finish,$(SPARE_ROUTED_INPUTS),env $(SPARE_ENV) $(PNR_CMD) $(PNR_FLAGS) flow/finish.tcl)

spare-place: $(SPARE)/3_place.odb
spare-cts: $(SPARE)/4_cts.odb
spare-route: $(SPARE)/5_route.odb
spare-routed: $(SPARE)/lora_delta.gds

# Sign-off's parasitics of the routed layout (SPARE_PARASITICS=router takes
# the router's extraction of the eco stage for every corner instead)
SPARE_PARASITICS ?= signoff
SPARE_SPEF_DIR_signoff := $(SPARE)/signoff/parasitics
SPARE_SPEF_DIR_router := $(SPARE)/router_parasitics
SPARE_SPEF_DIR := $(SPARE_SPEF_DIR_$(SPARE_PARASITICS))
SPARE_PARASITIC_INPUTS := $(SPARE)/lora_delta.final.def $(SPARE_CONFIG)
$(SPARE_SPEF_DIR_signoff)/FF.spef: private FLOW := $(SPARE)
$(SPARE_SPEF_DIR_signoff)/FF.spef: $(SPARE)/lora_delta.gds FORCE
	$(call stage,parasitics,$(SPARE_PARASITIC_INPUTS),$(SIGNOFF) run $(SPARE_CONFIG) --only parasitics \
	  -D layout=$(SPARE) -j $(CLOSE_SIGNOFF_THREADS) --out $(SPARE)/signoff)
$(SPARE_SPEF_DIR_router)/FF.spef: $(SPARE)/lora_delta.gds
	@mkdir -p $(@D)
	for corner in SS FF; do cp $(SPARE)/6_eco.spef $(@D)/$$corner.spef; done
spare-parasitics: $(SPARE_SPEF_DIR)/FF.spef

# The closing stage of release 1.3 on those parasitics
SPARE_FINAL_INPUTS := $(SPARE)/lora_delta.final.odb $(SPARE_SPEF_DIR)/SS.spef $(SPARE_SPEF_DIR)/FF.spef \
  flow/close.tcl scripts/power_breakdown.tcl $(LAYOUT_ROUTE) $(CLOSE_COMMON) $(SPARE_SETTINGS)
$(SPARE_FINAL)/6_eco.odb: private FLOW := $(SPARE_FINAL)
$(SPARE_FINAL)/6_eco.odb: $(SPARE_SPEF_DIR)/FF.spef FORCE
	$(call stage,close,$(SPARE_FINAL_INPUTS),env $(SPARE_FINAL_ENV) CLOSE_START=$(SPARE)/lora_delta.final.odb \
	  CLOSE_SPEF_DIR=$(SPARE_SPEF_DIR) $(PNR_CMD) $(PNR_FLAGS) flow/close.tcl)

# Flavour swaps on the closed layout, which change no wire: the through
# bus's stage-1 clock buffers slower, the feeder's tightest input delay cells
# faster
SPARE_SWAPS_INPUTS := $(SPARE_FINAL)/6_eco.odb $(SPARE_FINAL)/6_eco.spef flow/swaps.tcl $(LAYOUT_ROUTE) \
  $(CLOSE_COMMON) $(SPARE_SETTINGS)
$(SPARE_FINAL)/7_swaps.odb: private FLOW := $(SPARE_FINAL)
$(SPARE_FINAL)/7_swaps.odb: $(SPARE_FINAL)/6_eco.odb FORCE
	$(call stage,swaps,$(SPARE_SWAPS_INPUTS),env $(SPARE_FINAL_ENV) SWAPS_START=$(SPARE_FINAL)/6_eco.odb \
	  SWAPS_SPEF=$(SPARE_FINAL)/6_eco.spef $(PNR_CMD) $(PNR_FLAGS) flow/swaps.tcl)
spare-swaps: $(SPARE_FINAL)/7_swaps.odb

# Setup and hold of the final layout on its own extraction, against the pending list
SPARE_SLACK_INPUTS := $(SPARE_FINAL)/7_swaps.odb $(SPARE_FINAL)/7_swaps.spef scripts/slack_gate.tcl $(CLOSE_COMMON)
$(SPARE_FINAL)/7_swaps_slack.rpt: private FLOW := $(SPARE_FINAL)
$(SPARE_FINAL)/7_swaps_slack.rpt: $(SPARE_FINAL)/7_swaps.odb FORCE
	$(call stage,slack,$(SPARE_SLACK_INPUTS),env FLOW_VTS="$(CLOSE_VTS)" GATE_DB=$(SPARE_FINAL)/7_swaps.odb \
	  GATE_SPEF=$(SPARE_FINAL)/7_swaps.spef GATE_REPORT=$@ $(PNR_CMD) $(PNR_FLAGS) scripts/slack_gate.tcl)
spare-slack-gate: $(SPARE_FINAL)/7_swaps_slack.rpt
	@$(PYTHON) scripts/slack_gate.py --report $< --pending $(PENDING) \
	  --setup-key lora_delta_spare_setup --hold-key lora_delta_spare_hold

SPARE_FINISH_INPUTS := $(SPARE_FINAL)/7_swaps.odb flow/finish.tcl flow/gds.py $(LAYOUT_ROUTE) $(CLOSE_COMMON) $(SPARE_SETTINGS)
$(SPARE_FINAL)/lora_delta.gds: private FLOW := $(SPARE_FINAL)
$(SPARE_FINAL)/lora_delta.gds: $(SPARE_FINAL)/7_swaps.odb spare-slack-gate FORCE
	$(call stage,finish,$(SPARE_FINISH_INPUTS),env $(SPARE_FINAL_ENV) FINISH_STAGE=7_swaps $(PNR_CMD) $(PNR_FLAGS) flow/finish.tcl)

spare-layout: $(SPARE_FINAL)/lora_delta.gds

# Placement picture with the spare groups marked (yellow full groups, cyan
# gate groups beside the through-bus strips, magenta the ring corner)
SPARE_PICTURE_INPUTS := $(SPARE)/3_place.odb flow/picture_spare.tcl scripts/mark_spares.py
$(SPARE)/lora_delta.png: private FLOW := $(SPARE)
$(SPARE)/lora_delta.png: $(SPARE)/3_place.odb FORCE
	$(call stage,picture,$(SPARE_PICTURE_INPUTS),env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(SPARE)/3_place.def \
	  PICTURE_PNG=$(SPARE)/lora_delta_plain.png PICTURE_WIDTH=1200 openroad -no_splash -exit flow/picture_spare.tcl && \
	  $(PYTHON) scripts/mark_spares.py --list $(SPARE)/spare_cells.txt --image $(SPARE)/lora_delta_plain.png \
	    --die 284.58 177.93 --out $@ --width 1200)

# Own checks of the layout with spares
spare-measure-power: $(SPARE_FINAL)/lora_delta.gds
	env FLOW_VTS="$(CLOSE_VTS)" $(PYTHON) scripts/measure_power.py --db $(SPARE_LAYOUT).final.odb \
	  --spef $(SPARE_FINAL)/7_swaps.spef --netlist $(SPARE_LAYOUT).final.v --work $(SPARE_FINAL)/measure \
	  --router "$(PNR_CMD) $(PNR_FLAGS)" --verilate "$(SIM_VERILATE_CMD)"

spare-toggle-check:
	$(MAKE) --no-print-directory toggle-check TOGGLE_WORK=$(SPARE_FINAL)/measure

spare-equiv: $(SPARE_FINAL)/lora_delta.gds build/synth/lora_delta.v $(ECO_EQUIV_LIBS)
	env EQUIV_FINAL_NETLIST=$(SPARE_LAYOUT).final.v EQUIV_FINAL_WORK=equiv_spare EQUIV_FINAL_LIBS="$(ECO_EQUIV_LIBS)" \
	  python3 tools/equiv_final.py

spare-handoff: $(SPARE_FINAL)/lora_delta.gds
	$(MAKE) --no-print-directory handoff HANDOFF_SOURCE=$(SPARE_FINAL) HANDOFF_POWER=$(SPARE_FINAL)/measure/reports \
	  HANDOFF_SPEF=$(SPARE_FINAL)/7_swaps.spef \
	  HANDOFF_RUN=$(RUN) FLOW_VTS="$(CLOSE_VTS)"

# Figures of release 1.4's final layout on the parasitics of its sign-off
# run: port margins and the port registers' arrivals at SS and FF, and the
# clock insertion at SS, TT and FF. SPARE_FIGURES_SPEF names the folder of
# sign-off's parasitics by corner (the whole run's by default).
SPARE_FIGURES_SPEF ?= build/signoff/lora_delta_spare/parasitics
SPARE_FIGURES_OUT := $(SPARE_FINAL)/figures
spare-figures: $(SPARE_FINAL)/lora_delta.gds
	@mkdir -p $(SPARE_FIGURES_OUT)
	@for corner in ss ff; do \
	  env FLOW_VTS="$(CLOSE_VTS)" TIMING_CORNER=$$corner TIMING_DB=$(SPARE_LAYOUT).final.odb \
	    TIMING_SPEF_DIR=$(SPARE_FIGURES_SPEF) $(PNR_CMD) $(PNR_FLAGS) eco/port_timing.tcl \
	    > $(SPARE_FIGURES_OUT)/port_timing_$$corner.log 2>&1 || { tail -20 $(SPARE_FIGURES_OUT)/port_timing_$$corner.log; exit 1; }; \
	  grep -hE "^(layout|$$corner )" $(SPARE_FIGURES_OUT)/port_timing_$$corner.log; \
	done
	@for corner in ss tt ff; do \
	  env FLOW_VTS="$(CLOSE_VTS)" TIMING_CORNER=$$corner TIMING_DB=$(SPARE_LAYOUT).final.odb \
	    TIMING_SPEF_DIR=$(SPARE_FIGURES_SPEF) $(PNR_CMD) $(PNR_FLAGS) scripts/clock_insertion.tcl \
	    > $(SPARE_FIGURES_OUT)/clock_insertion_$$corner.log 2>&1 || { tail -20 $(SPARE_FIGURES_OUT)/clock_insertion_$$corner.log; exit 1; }; \
	  grep -hE "^$$corner " $(SPARE_FIGURES_OUT)/clock_insertion_$$corner.log; \
	done

# Port registers of the release layout against their pins and the mean clock
# arrival at SS, TT and FF. PORT_SPEF_DIR names a folder of parasitics by
# corner (SS.spef, TT.spef, FF.spef); without it the closing stage's own
# extraction stands for every corner.
PORT_SPEF_DIR ?=
# PORT_PARTS=window judges the clock arrival alone (spare-port-window)
PORT_PARTS ?= window reach
PORT_OUT = $(SPARE_FINAL)/port_registers$(if $(filter reach,$(PORT_PARTS)),,_window)
spare-port-registers: $(SPARE_FINAL)/lora_delta.gds
	@mkdir -p $(PORT_OUT)
	@failed=0; \
	for corner in ss tt ff; do \
	  spef=$(if $(PORT_SPEF_DIR),$(PORT_SPEF_DIR)/$$(echo $$corner | tr a-z A-Z).spef,$(SPARE_FINAL)/7_swaps.spef); \
	  env FLOW_VTS="$(CLOSE_VTS)" TIMING_CORNER=$$corner TIMING_DB=$(SPARE_LAYOUT).final.odb TIMING_SPEF=$$spef \
	    PORT_PARTS="$(PORT_PARTS)" $(PNR_CMD) $(PNR_FLAGS) scripts/port_registers.tcl > $(PORT_OUT)/$$corner.log 2>&1 || failed=1; \
	  grep -hE "^($$corner |FAIL|PASS|Error)" $(PORT_OUT)/$$corner.log | head -40; \
	done; \
	exit $$failed

# The clock window alone, which the release meets (the reach is listed in
# signoff/pending)
spare-port-window:
	@$(MAKE) --no-print-directory spare-port-registers PORT_PARTS=window

# Goals of the release's cell counts: release 1.3's bounds with the 1,236
# planned spare cells on top (sign-off's placed_cells has the same bound)
SPARE_CELL_GOALS := --max-cells 93236 --max-delay-cells 6000

# Whole sign-off of the release, after release 1.3's routed layout of this
# RTL (which [frozen] starts from) and the layout with spares are built
spare-signoff: close-routed spare-layout
	$(MAKE) spare-measure-power
	$(MAKE) spare-toggle-check
	$(MAKE) spare-handoff RUN=$(RUN)
	$(SIGNOFF) run $(SPARE_CONFIG) $(SIGNOFF_FLAGS)
	$(MAKE) check CHECK_PLACED=$(SPARE)/3_place.def
	$(MAKE) measure-cells CELLS_DEF=$(SPARE_LAYOUT).final.def CELLS_GOALS="$(SPARE_CELL_GOALS)"
	$(MAKE) xcheck
	$(MAKE) scan-shift SCAN_NETLIST=$(SPARE_LAYOUT).final.v SCAN_CHAINS=$(CLOSE)/scan_chains.txt
	$(MAKE) spare-equiv
	$(MAKE) spare-check

# Own checks of the spare cells
# The check reads the final layout unless SPARE_CHECK_DB names another, and
# passes only on its own verdict line with a zero exit status.
SPARE_CHECK_DB ?= $(SPARE_LAYOUT).final.odb
SPARE_CHECK_LIST ?= $(SPARE)/spare_cells.txt
SPARE_CHECK_WORK := build/spare_check
SPARE_CHECK_OUT ?= $(SPARE_CHECK_WORK)/check
SPARE_CHECK_ENV = FLOW_VTS="$(CLOSE_VTS)" SPARE_CHECK_PLAN=$(SPARE_PLAN) SPARE_CHECK_DB=$(SPARE_CHECK_DB) \
  SPARE_CHECK_LIST=$(SPARE_CHECK_LIST) SPARE_CHECK_REPORT=$(SPARE_CHECK_OUT).rpt

spare-check:
	@mkdir -p $(dir $(SPARE_CHECK_OUT))
	@rm -f $(SPARE_CHECK_OUT).rpt
	@echo "spare check: $(SPARE_CHECK_DB), log in $(SPARE_CHECK_OUT).log"
	@status=0; env $(SPARE_CHECK_ENV) $(PNR_CMD) $(PNR_FLAGS) scripts/spare_check.tcl \
	  > $(SPARE_CHECK_OUT).log 2>&1 || status=$$?; \
	if [ -f $(SPARE_CHECK_OUT).rpt ]; then cat $(SPARE_CHECK_OUT).rpt; else tail -20 $(SPARE_CHECK_OUT).log; fi; \
	if [ $$status -ne 0 ] || [ "$$(tail -1 $(SPARE_CHECK_OUT).rpt 2>/dev/null)" != "SPARE CHECK PASS" ]; then \
	  echo "spare check failed (exit status $$status)"; exit 1; fi

# Two bad copies of the layout: one spare deleted, and one spare input moved
# onto a functional net. Each must fail the check with its own fault named.
SPARE_BAD_CASES := removed moved
spare-check-bad:
	@mkdir -p $(SPARE_CHECK_WORK)
	@for case in $(SPARE_BAD_CASES); do \
	  copy=$(SPARE_CHECK_WORK)/bad_$$case; \
	  rm -f $$copy.odb $$copy.expected; \
	  env SPARE_BAD_CASE=$$case SPARE_BAD_DB=$(SPARE_CHECK_DB) SPARE_BAD_LIST=$(SPARE_CHECK_LIST) \
	    SPARE_BAD_OUT=$(SPARE_CHECK_WORK) $(PNR_CMD) $(PNR_FLAGS) scripts/spare_bad.tcl > $$copy.copy.log 2>&1 && \
	    [ -f $$copy.odb ] || { tail -20 $$copy.copy.log; echo "spare-check-bad: no copy $$case"; exit 1; }; \
	  grep "^bad copy" $$copy.copy.log; \
	  if $(MAKE) --no-print-directory spare-check SPARE_CHECK_DB=$$copy.odb SPARE_CHECK_OUT=$$copy \
	       > $$copy.out 2>&1; then \
	    echo "spare-check-bad: the check passed the $$case copy"; exit 1; fi; \
	  grep -E "^(FAULT|SPARE CHECK)" $$copy.rpt | grep -v "^FAULT logic cell beyond reach" || true; \
	  if ! grep -q -F -f $$copy.expected $$copy.rpt; then \
	    echo "spare-check-bad: the check did not name the fault: $$(cat $$copy.expected)"; exit 1; fi; \
	  echo "spare-check-bad: $$case copy failed as it must, with: $$(cat $$copy.expected)"; \
	done
	@echo "spare-check-bad: the check failed on every bad copy and named its fault"
