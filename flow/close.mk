# Release 1.3: chains restitched by clock gate, closed on sign-off's parasitics

# The layout starts from R6's placement, restitches the chains before the
# clock tree and runs the stages of R6 in a folder of its own. Sign-off's
# parasitics of the routed layout then drive the through bus's flavours and
# the hold repair.
CLOSE := build/close
CLOSE_FINAL := $(CLOSE)/final
CLOSE_SETTINGS := flow/settings_close.tcl
CLOSE_ENV = FLOW_BUILD=$(CLOSE) FLOW_VARIANT_SETTINGS=$(CLOSE_SETTINGS)
CLOSE_VTS := LVT SLVT RVT
CLOSE_FINAL_ENV = FLOW_BUILD=$(CLOSE_FINAL) FLOW_VARIANT_SETTINGS=$(CLOSE_SETTINGS) FLOW_VTS="$(CLOSE_VTS)"
CLOSE_CONFIG := signoff/lora_delta_close.toml
CLOSE_LAYOUT := $(CLOSE_FINAL)/lora_delta
CLOSE_COMMON := $(FLOW_COMMON) $(CLOSE_SETTINGS)

.PHONY: close-place close-cts close-route close-routed close-parasitics close-slack-gate close-layout close-measure-power \
        close-toggle-check close-equiv close-handoff close-split close-figures close-clock-report close-signoff

# Chains restitched on R6's placement
CLOSE_START := $(FLOW)/3_place.odb
CLOSE_PLACE_INPUTS := $(CLOSE_START) flow/scan_restitch.tcl $(CLOSE_COMMON)
$(CLOSE)/3_place.odb: private FLOW := $(CLOSE)
$(CLOSE)/3_place.odb: $(FLOW)/3_place.odb FORCE
	$(call stage,place,$(CLOSE_PLACE_INPUTS),env $(CLOSE_ENV) RESTITCH_START=$(CLOSE_START) \
	  $(PNR_CMD) $(PNR_FLAGS) flow/scan_restitch.tcl)

CLOSE_CTS_INPUTS := $(CLOSE)/3_place.odb flow/cts.tcl $(LAYOUT_ROUTE) $(CLOSE_COMMON)
$(CLOSE)/4_cts.odb: private FLOW := $(CLOSE)
$(CLOSE)/4_cts.odb: $(CLOSE)/3_place.odb FORCE
	$(call stage,cts,$(CLOSE_CTS_INPUTS),env $(CLOSE_ENV) $(PNR_CMD) $(PNR_FLAGS) flow/cts.tcl)

CLOSE_ROUTE_INPUTS := $(CLOSE)/4_cts.odb flow/route.tcl $(LAYOUT_ROUTE) $(CLOSE_COMMON)
$(CLOSE)/5_route.odb: private FLOW := $(CLOSE)
$(CLOSE)/5_route.odb: $(CLOSE)/4_cts.odb FORCE
	$(call stage,route,$(CLOSE_ROUTE_INPUTS),env $(CLOSE_ENV) $(PNR_CMD) $(PNR_FLAGS) flow/route.tcl)

CLOSE_ECO_INPUTS := $(CLOSE)/5_route.odb flow/eco.tcl $(LAYOUT_ROUTE) $(CLOSE_COMMON)
$(CLOSE)/6_eco.odb: private FLOW := $(CLOSE)
$(CLOSE)/6_eco.odb: $(CLOSE)/5_route.odb FORCE
	$(call stage,eco,$(CLOSE_ECO_INPUTS),env $(CLOSE_ENV) $(PNR_CMD) $(PNR_FLAGS) flow/eco.tcl)

CLOSE_ROUTED_INPUTS := $(CLOSE)/6_eco.odb flow/finish.tcl flow/gds.py $(LAYOUT_ROUTE) $(CLOSE_COMMON)
$(CLOSE)/lora_delta.gds: private FLOW := $(CLOSE)
$(CLOSE)/lora_delta.gds: $(CLOSE)/6_eco.odb FORCE
	$(call stage,finish,$(CLOSE_ROUTED_INPUTS),env $(CLOSE_ENV) $(PNR_CMD) $(PNR_FLAGS) flow/finish.tcl)

close-place: $(CLOSE)/3_place.odb
close-cts: $(CLOSE)/4_cts.odb
close-route: $(CLOSE)/5_route.odb
close-routed: $(CLOSE)/lora_delta.gds

# Sign-off's parasitics of the routed layout, from its extraction alone
# CLOSE_PARASITICS=router takes the router's extraction of the eco stage for
# every corner instead, where sign-off's does not fit the time at hand.
CLOSE_PARASITICS ?= signoff
CLOSE_SPEF_DIR_signoff := $(CLOSE)/signoff/parasitics
CLOSE_SPEF_DIR_router := $(CLOSE)/router_parasitics
CLOSE_SPEF_DIR := $(CLOSE_SPEF_DIR_$(CLOSE_PARASITICS))
# The stream is needed but not read, and it holds the date of its writing,
# so only the DEF counts among the inputs
CLOSE_PARASITIC_INPUTS := $(CLOSE)/lora_delta.final.def $(CLOSE_CONFIG)
$(CLOSE_SPEF_DIR_signoff)/FF.spef: private FLOW := $(CLOSE)
$(CLOSE_SPEF_DIR_signoff)/FF.spef: $(CLOSE)/lora_delta.gds FORCE
	$(call stage,parasitics,$(CLOSE_PARASITIC_INPUTS),$(SIGNOFF) run $(CLOSE_CONFIG) --only parasitics \
	  -D layout=$(CLOSE) -j $(CLOSE_SIGNOFF_THREADS) --out $(CLOSE)/signoff)
$(CLOSE_SPEF_DIR_router)/FF.spef: $(CLOSE)/lora_delta.gds
	@mkdir -p $(@D)
	for corner in SS FF; do cp $(CLOSE)/6_eco.spef $(@D)/$$corner.spef; done
CLOSE_SIGNOFF_THREADS ?= 4
close-parasitics: $(CLOSE_SPEF_DIR)/FF.spef

# Through bus at RVT by slack and hold repaired, both on those parasitics
CLOSE_FINAL_INPUTS := $(CLOSE)/lora_delta.final.odb $(CLOSE_SPEF_DIR)/SS.spef $(CLOSE_SPEF_DIR)/FF.spef \
  flow/close.tcl scripts/power_breakdown.tcl $(LAYOUT_ROUTE) $(CLOSE_COMMON)
$(CLOSE_FINAL)/6_eco.odb: private FLOW := $(CLOSE_FINAL)
$(CLOSE_FINAL)/6_eco.odb: $(CLOSE_SPEF_DIR)/FF.spef FORCE
	$(call stage,close,$(CLOSE_FINAL_INPUTS),env $(CLOSE_FINAL_ENV) CLOSE_START=$(CLOSE)/lora_delta.final.odb \
	  CLOSE_SPEF_DIR=$(CLOSE_SPEF_DIR) $(PNR_CMD) $(PNR_FLAGS) flow/close.tcl)

# Setup and hold of the closed layout on its own extraction, against the pending list
CLOSE_SLACK_INPUTS := $(CLOSE_FINAL)/6_eco.odb $(CLOSE_FINAL)/6_eco.spef scripts/slack_gate.tcl $(CLOSE_COMMON)
$(CLOSE_FINAL)/6_eco_slack.rpt: private FLOW := $(CLOSE_FINAL)
$(CLOSE_FINAL)/6_eco_slack.rpt: $(CLOSE_FINAL)/6_eco.odb FORCE
	$(call stage,slack,$(CLOSE_SLACK_INPUTS),env FLOW_VTS="$(CLOSE_VTS)" GATE_DB=$(CLOSE_FINAL)/6_eco.odb \
	  GATE_SPEF=$(CLOSE_FINAL)/6_eco.spef GATE_REPORT=$@ $(PNR_CMD) $(PNR_FLAGS) scripts/slack_gate.tcl)
close-slack-gate: $(CLOSE_FINAL)/6_eco_slack.rpt
	@$(PYTHON) scripts/slack_gate.py --report $< --pending $(PENDING) \
	  --setup-key lora_delta_close_setup --hold-key lora_delta_close_hold

CLOSE_FINISH_INPUTS := $(CLOSE_FINAL)/6_eco.odb flow/finish.tcl flow/gds.py $(LAYOUT_ROUTE) $(CLOSE_COMMON)
$(CLOSE_FINAL)/lora_delta.gds: private FLOW := $(CLOSE_FINAL)
$(CLOSE_FINAL)/lora_delta.gds: $(CLOSE_FINAL)/6_eco.odb close-slack-gate FORCE
	$(call stage,finish,$(CLOSE_FINISH_INPUTS),env $(CLOSE_FINAL_ENV) $(PNR_CMD) $(PNR_FLAGS) flow/finish.tcl)

close-layout: $(CLOSE_FINAL)/lora_delta.gds

# Own checks of the closed layout
close-measure-power: $(CLOSE_FINAL)/lora_delta.gds
	env FLOW_VTS="$(CLOSE_VTS)" $(PYTHON) scripts/measure_power.py --db $(CLOSE_LAYOUT).final.odb \
	  --spef $(CLOSE_FINAL)/6_eco.spef --netlist $(CLOSE_LAYOUT).final.v --work $(CLOSE_FINAL)/measure \
	  --router "$(PNR_CMD) $(PNR_FLAGS)" --verilate "$(SIM_VERILATE_CMD)"

close-toggle-check:
	$(MAKE) --no-print-directory toggle-check TOGGLE_WORK=$(CLOSE_FINAL)/measure

close-equiv: $(CLOSE_FINAL)/lora_delta.gds build/synth/lora_delta.v $(ECO_EQUIV_LIBS)
	env EQUIV_FINAL_NETLIST=$(CLOSE_LAYOUT).final.v EQUIV_FINAL_WORK=equiv_close EQUIV_FINAL_LIBS="$(ECO_EQUIV_LIBS)" \
	  python3 tools/equiv_final.py

close-handoff: $(CLOSE_FINAL)/lora_delta.gds
	$(MAKE) --no-print-directory handoff HANDOFF_SOURCE=$(CLOSE_FINAL) HANDOFF_POWER=$(CLOSE_FINAL)/measure/reports \
	  HANDOFF_RUN=$(RUN) FLOW_VTS="$(CLOSE_VTS)"

# Delay cells by cause on a layout and a folder of its parasitics by corner
SPLIT_LAYOUT ?= $(CLOSE_LAYOUT).final.odb
SPLIT_SPEF ?= build/signoff/lora_delta_close/parasitics/%C.spef
SPLIT_OUT ?= build/split/close
SPLIT_LABEL ?= $(RUN)
close-split:
	@mkdir -p $(SPLIT_OUT)
	env FLOW_VTS="$(CLOSE_VTS)" SPLIT_DB=$(SPLIT_LAYOUT) SPLIT_SPEF='$(SPLIT_SPEF)' SPLIT_OUT=$(SPLIT_OUT) \
	  SPLIT_LABEL="$(SPLIT_LABEL)" $(PNR_CMD) $(PNR_FLAGS) scripts/hold_split.tcl > $(SPLIT_OUT)/split.log 2>&1 || \
	  { tail -20 $(SPLIT_OUT)/split.log; exit 1; }
	@grep -E "^(layout|delay cells|scan delay cells)" $(SPLIT_OUT)/split.log

# Figures of a finished layout on sign-off's parasitics of its own: delay
# cells by cause, setup, hold and the port registers' arrivals by corner
# (FIGURES=folder of lora_delta.final.odb, .def and .gds)
FIGURES ?= $(CLOSE_FINAL)
close-figures:
	$(SIGNOFF) run $(CLOSE_CONFIG) --only parasitics -D layout=$(FIGURES) -j $(CLOSE_SIGNOFF_THREADS) --out $(FIGURES)/figures
	$(MAKE) --no-print-directory close-split SPLIT_LAYOUT=$(FIGURES)/lora_delta.final.odb \
	  SPLIT_SPEF=$(FIGURES)/figures/parasitics/%C.spef SPLIT_OUT=$(FIGURES)/split SPLIT_LABEL=$(FIGURES)
	@for corner in ss ff; do \
	  env FLOW_VTS="$(CLOSE_VTS)" TIMING_CORNER=$$corner TIMING_DB=$(FIGURES)/lora_delta.final.odb \
	    TIMING_SPEF_DIR=$(FIGURES)/figures/parasitics $(PNR_CMD) $(PNR_FLAGS) eco/port_timing.tcl \
	    > $(FIGURES)/split/port_timing_$$corner.log 2>&1 || { tail -20 $(FIGURES)/split/port_timing_$$corner.log; exit 1; }; \
	  grep -hE "^(layout|$$corner )" $(FIGURES)/split/port_timing_$$corner.log; \
	done

# Clock insertion by corner and scan enable timing of the closed layout, on
# the parasitics of its sign-off run
CLOCK_PARASITICS ?= build/signoff/lora_delta_close/parasitics
close-clock-report: $(CLOSE_FINAL)/lora_delta.gds
	@for corner in ss tt ff; do \
	  env FLOW_VTS="$(CLOSE_VTS)" TIMING_CORNER=$$corner TIMING_DB=$(CLOSE_LAYOUT).final.odb \
	    TIMING_SPEF_DIR=$(CLOCK_PARASITICS) $(PNR_CMD) $(PNR_FLAGS) scripts/clock_insertion.tcl \
	    > $(CLOSE_FINAL)/clock_insertion_$$corner.log 2>&1 || { tail -20 $(CLOSE_FINAL)/clock_insertion_$$corner.log; exit 1; }; \
	  grep -hE "^$$corner " $(CLOSE_FINAL)/clock_insertion_$$corner.log; \
	done

# Goals of the release's cell counts, from R7's delay cells classed by cause
# Of R7's 12,519 delay cells, 9,161 pad scan inputs fed from behind another
# clock gate. Restitched chains change gate at about 500 flops, so about
# 3,900 delay cells would stay; the goals leave room for the new clock tree.
# Sign-off's placed_cells has the same bound (signoff/lora_delta_close.toml).
CLOSE_CELL_GOALS := --max-cells 92000 --max-delay-cells 6000

# Whole sign-off of release 1.3, after R7 (which [frozen] starts from) and
# the closed layout are built. R7 is release 1.2's ECO, so this runs at
# commit 212679e.
close-signoff: eco-layout close-layout
	$(MAKE) close-measure-power
	$(MAKE) close-toggle-check
	$(MAKE) close-handoff RUN=$(RUN)
	$(SIGNOFF) run $(CLOSE_CONFIG) $(SIGNOFF_FLAGS)
	$(MAKE) check CHECK_PLACED=$(CLOSE)/3_place.def
	$(MAKE) measure-cells CELLS_DEF=$(CLOSE_LAYOUT).final.def CELLS_GOALS="$(CLOSE_CELL_GOALS)"
	$(MAKE) xcheck
	$(MAKE) scan-shift SCAN_NETLIST=$(CLOSE_LAYOUT).final.v SCAN_CHAINS=$(CLOSE)/scan_chains.txt
	$(MAKE) close-equiv
