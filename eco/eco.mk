# Release 1.2: ECO on the finished layout of run R6

# The ECO starts from R6's final database as the flow builds it, and writes
# its stages into a folder of its own. The private settings keep the folder
# and flavours from reaching R6's stages when make builds them first.
ECO_BUILD := build/eco
ECO_VTS := LVT SLVT RVT
ECO_ENV = FLOW_BUILD=$(ECO_BUILD) FLOW_VTS="$(ECO_VTS)"
ECO_START := $(FLOW)/lora_delta.final.odb
ECO_SWAPS := eco/vt_swaps.txt
ECO_CONFIG := signoff/lora_delta_eco.toml

.PHONY: eco-r6-parasitics eco-port-timing eco-select eco-layout eco-measure-power eco-toggle-check eco-equiv eco-handoff eco-signoff

# Sign-off's parasitics of R6, from its slack check alone in a folder of its
# own (R6's hand-off views are those of its own commit, so its whole run
# belongs there)
R6_SIGNOFF := build/signoff_r6_slack
R6_PARASITICS ?= $(R6_SIGNOFF)/parasitics
eco-r6-parasitics: $(FLOW)/lora_delta.gds
	$(SIGNOFF) run $(CONFIG) --only slack --out $(R6_SIGNOFF)

# Swap list, judged on sign-off's parasitics of R6 (a generated file, committed)
ECO_SELECT_PARASITICS ?= $(R6_PARASITICS)
eco-select: $(FLOW)/lora_delta.gds
	@test -f $(ECO_SELECT_PARASITICS)/SS.spef -a -f $(ECO_SELECT_PARASITICS)/FF.spef || \
	  { echo "no sign-off parasitics in $(ECO_SELECT_PARASITICS), so run make eco-r6-parasitics first"; exit 1; }
	@mkdir -p $(ECO_BUILD)
	env FLOW_VTS="$(ECO_VTS)" SELECT_DB=$(ECO_START) SELECT_SPEF_DIR=$(ECO_SELECT_PARASITICS) SELECT_OUT=$(ECO_SWAPS) \
	  $(PNR_CMD) $(PNR_FLAGS) eco/select_vt.tcl > $(ECO_BUILD)/select_vt.log 2>&1 || { tail -20 $(ECO_BUILD)/select_vt.log; exit 1; }
	@grep -E "^(R6|all swapped|round|wrote)" $(ECO_BUILD)/select_vt.log

# Swaps and repair on R6's database
ECO_INPUTS := $(ECO_START) eco/eco.tcl $(ECO_SWAPS) $(LAYOUT_ROUTE) $(FLOW_COMMON)
$(ECO_BUILD)/6_eco.odb: private FLOW := $(ECO_BUILD)
$(ECO_BUILD)/6_eco.odb: $(FLOW)/lora_delta.gds eco/eco.tcl $(ECO_SWAPS) FORCE
	$(call stage,eco,$(ECO_INPUTS),env $(ECO_ENV) ECO_START=$(ECO_START) ECO_SWAPS=$(ECO_SWAPS) \
	  $(PNR_CMD) $(PNR_FLAGS) eco/eco.tcl)

# Final database, netlist and stream of the ECO
ECO_FINISH_INPUTS := $(ECO_BUILD)/6_eco.odb flow/finish.tcl flow/gds.py $(LAYOUT_ROUTE) $(FLOW_COMMON)
$(ECO_BUILD)/lora_delta.gds: private FLOW := $(ECO_BUILD)
$(ECO_BUILD)/lora_delta.gds: $(ECO_BUILD)/6_eco.odb FORCE
	$(call stage,finish,$(ECO_FINISH_INPUTS),env $(ECO_ENV) $(PNR_CMD) $(PNR_FLAGS) flow/finish.tcl)

eco-layout: $(ECO_BUILD)/lora_delta.gds

# Own checks of the ECO's layout
eco-measure-power: $(ECO_BUILD)/lora_delta.gds
	env FLOW_VTS="$(ECO_VTS)" $(PYTHON) scripts/measure_power.py --db $(ECO_BUILD)/lora_delta.final.odb \
	  --spef $(ECO_BUILD)/6_eco.spef --netlist $(ECO_BUILD)/lora_delta.final.v --work $(ECO_BUILD)/measure \
	  --router "$(PNR_CMD) $(PNR_FLAGS)" --verilate "$(SIM_VERILATE_CMD)"

eco-toggle-check:
	$(MAKE) --no-print-directory toggle-check TOGGLE_WORK=$(ECO_BUILD)/measure

# The final netlist holds RVT cells, so the proof reads their slow views too
# They are unpacked beside the synthesis views, not among them, since
# synthesis reads every view in its folder.
EQUIV_LIB_DIR := build/equiv_lib
ECO_EQUIV_LIBS := $(patsubst $(ASAP7_LIB_DIR)/%.lib.gz,$(EQUIV_LIB_DIR)/%.lib,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_RVT_SS_nldm_2*.lib.gz)) \
                  $(patsubst $(ASAP7_LIB_DIR)/%,$(EQUIV_LIB_DIR)/%,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_2*.lib))
$(EQUIV_LIB_DIR)/%.lib: $(ASAP7_LIB_DIR)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@
$(EQUIV_LIB_DIR)/%.lib: $(ASAP7_LIB_DIR)/%.lib
	@mkdir -p $(@D)
	cp $< $@
eco-equiv: $(ECO_BUILD)/lora_delta.gds build/synth/lora_delta.v $(ECO_EQUIV_LIBS)
	env EQUIV_FINAL_NETLIST=$(ECO_BUILD)/lora_delta.final.v EQUIV_FINAL_WORK=equiv_eco EQUIV_FINAL_LIBS="$(ECO_EQUIV_LIBS)" \
	  python3 tools/equiv_final.py

eco-handoff: $(ECO_BUILD)/lora_delta.gds
	$(MAKE) --no-print-directory handoff HANDOFF_SOURCE=$(ECO_BUILD) HANDOFF_POWER=$(ECO_BUILD)/measure/reports \
	  HANDOFF_RUN=$(RUN) FLOW_VTS="$(ECO_VTS)"

# Whole sign-off of the ECO's layout, after R6 and the ECO are built
eco-signoff: eco-layout
	$(MAKE) eco-measure-power
	$(MAKE) eco-toggle-check
	$(MAKE) eco-handoff RUN=$(RUN)
	$(SIGNOFF) run $(ECO_CONFIG) $(SIGNOFF_FLAGS)
	$(MAKE) check
	$(MAKE) measure-cells CELLS_DEF=$(ECO_BUILD)/lora_delta.final.def
	$(MAKE) xcheck
	$(MAKE) scan-shift SCAN_NETLIST=$(ECO_BUILD)/lora_delta.final.v
	$(MAKE) eco-equiv

# Port margins and port-register clock arrivals of R6 and the ECO, one corner
# a session, each on a folder of parasitics by corner (sign-off's, after a
# sign-off run of each)
ECO_PARASITICS ?= build/signoff/lora_delta_eco/parasitics
eco-port-timing: $(ECO_BUILD)/lora_delta.gds
	@for corner in ss tt ff; do \
	  env TIMING_CORNER=$$corner TIMING_DB=$(ECO_START) TIMING_SPEF_DIR=$(R6_PARASITICS) $(PNR_CMD) $(PNR_FLAGS) \
	    eco/port_timing.tcl > $(ECO_BUILD)/port_timing_r6_$$corner.log 2>&1 || { tail -20 $(ECO_BUILD)/port_timing_r6_$$corner.log; exit 1; }; \
	  env $(ECO_ENV) TIMING_CORNER=$$corner TIMING_DB=$(ECO_BUILD)/lora_delta.final.odb TIMING_SPEF_DIR=$(ECO_PARASITICS) \
	    $(PNR_CMD) $(PNR_FLAGS) eco/port_timing.tcl > $(ECO_BUILD)/port_timing_eco_$$corner.log 2>&1 || \
	    { tail -20 $(ECO_BUILD)/port_timing_eco_$$corner.log; exit 1; }; \
	done
	@for name in r6 eco; do for corner in ss tt ff; do \
	  grep -hE "^(layout|(ss|tt|ff) )" $(ECO_BUILD)/port_timing_$${name}_$$corner.log; done; done
