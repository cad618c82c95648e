# Tool commands and recipes

SYNTH_CMD := gatesyn
PNR_CMD := laypnr
SIM_CMD := poppy sim
# The simulator's Verilator-compatible build, which writes SAIF for power
SIM_VERILATE_CMD := poppy verilate
EQUIV_CMD := eqcheck

# Thread counts are pinned so that runs repeat exactly
SYNTH_THREADS := 4
PNR_THREADS := 8

PNR_FLAGS := -exit -no_init -threads $(PNR_THREADS)

# Router options beyond OpenROAD's, read by the clock tree stage
export FLOW_HOOKS := tools/layout_hooks.tcl

LANES ?= 8
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

# Slow-corner cell libraries, unpacked at run time
FLOW_HOME ?= /opt/orfs/flow
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VTS := LVT SLVT
SYNTH_LIB_DIR := build/synth/lib
SYNTH_PACKED := $(foreach vt,$(SYNTH_VTS),$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_*.lib.gz)))
SYNTH_PLAIN := $(foreach vt,$(SYNTH_VTS),$(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SYNTH_LIBS := $(patsubst $(ASAP7_LIB_DIR)/%.lib.gz,$(SYNTH_LIB_DIR)/%.lib,$(SYNTH_PACKED)) \
              $(patsubst $(ASAP7_LIB_DIR)/%,$(SYNTH_LIB_DIR)/%,$(SYNTH_PLAIN))
MACRO_LIBS := $(SYNTH_LIB_DIR)/fakeram_256x64.lib $(SYNTH_LIB_DIR)/fakeram_256x128.lib

$(SYNTH_LIB_DIR)/%.lib: $(ASAP7_LIB_DIR)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(SYNTH_LIB_DIR)/%.lib: $(ASAP7_LIB_DIR)/%.lib
	@mkdir -p $(@D)
	cp $< $@

# Record the lane count, so that a new one rebuilds the netlist
build/synth/lanes: FORCE
	@mkdir -p $(@D)
	@echo $(LANES) | cmp -s - $@ || echo $(LANES) > $@

# Synthesis
build/synth/lora_delta.v: $(RTL_FILES) tools/synth.tcl constraints/func.sdc build/synth/lanes $(SYNTH_LIBS) $(MACRO_LIBS)
	@mkdir -p $(@D)
	$(SYNTH_CMD) tools/synth.tcl lora_delta build/synth $(SYNTH_LIB_DIR) $(LANES) $(SYNTH_THREADS) $(RTL_FILES) \
	  2> build/synth/lora_delta.log || (tail -20 build/synth/lora_delta.log; exit 1)

.PHONY: synth equiv FORCE
synth: build/synth/lora_delta.v

# Equivalence of the synthesized netlist with the RTL
# The checker refuses inputs behind a link or in its own working folder, so
# it runs in the real build folder and reads the synthesis folder below it.
equiv: build/synth/lora_delta.v
	cd $(realpath build) && $(EQUIV_CMD) --config synth/lora_delta.equiv.yaml > synth/lora_delta.equiv.log 2>&1

# Equivalence of the final netlist: the synthesized netlist against the RTL,
# then the final netlist against it, register by register
.PHONY: equiv-final
equiv-final: build/synth/lora_delta.v
	python3 tools/equiv_final.py

# Four-state run: no control output is unknown after reset
.PHONY: xcheck
xcheck:
	@mkdir -p build/xcheck
	$(SIM_CMD) --top reset_xcheck_tb --timescale 1ns/1ps $(RTL_FILES) tb/models/*.v tests/cases/reset_xcheck_tb.sv > build/xcheck/run.log 2>&1 || (tail -20 build/xcheck/run.log; exit 1)
	@grep -q "RESET XCHECK PASS" build/xcheck/run.log || (tail -20 build/xcheck/run.log; exit 1)
	@tail -1 build/xcheck/run.log

# Scan shift through every chain of the final netlist
# The netlist runs from X on the kit's cell models, with their specify blocks
# off. SCAN_BREAK=N swaps two SI nets of chain N in a copy, to see it fail.
SCAN_NETLIST ?= build/flow/lora_delta.final.v
SCAN_CHAINS ?= build/flow/scan_chains.txt
SCAN_BREAK ?=
SCAN_TIMEOUT_S := 600
SCAN_SIM_FLAGS := -nospecify --timescale 1ns/1ps --threads 2 --build-threads 2 --top scan_shift_tb

.PHONY: scan-shift
scan-shift:
	python3 scripts/scan_shift.py prepare --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --kit $(FLOW_HOME)/platforms/asap7/verilog/stdcell --models tb/models $(if $(SCAN_BREAK),--break $(SCAN_BREAK))
	@echo "simulating, log in build/scan/run.log"
	@status=0; timeout $(SCAN_TIMEOUT_S) $(SIM_CMD) $(SCAN_SIM_FLAGS) -f build/scan/files.f > build/scan/run.log 2>&1 || status=$$?; \
	  python3 scripts/scan_shift.py check build/scan/run.log --status $$status

# Table transfer against the pick of a waiting token
# The RTL runs with 8 and 4 lanes, a netlist with its 8. TRANSFER_RTL_DIR
# points the RTL runs at another copy of the RTL, for example one exported
# from an older commit with git archive into build/transfer_pick.
TRANSFER_RTL_DIR ?= rtl
TRANSFER_NETLIST ?= build/spare/final/lora_delta.final.v
TRANSFER_BUILD := build/transfer_pick
TRANSFER_RTL_WORK := $(TRANSFER_BUILD)/$(subst /,_,$(TRANSFER_RTL_DIR))
TRANSFER_SOURCES := model/lora_model_pkg.sv tests/cases/transfer_pick_tb.sv
TRANSFER_RTL_TIMEOUT_S := 300
TRANSFER_NETLIST_TIMEOUT_S := 900
TRANSFER_SIM_FLAGS := --timescale 1ns/1ps --top transfer_pick_tb

# Run the bench once and judge it: name, log, time limit, simulator arguments
# Only the simulator's own exit status and the bench's pass line pass a run,
# and the run ends with the verdict. Lines of single cases go to the log alone.
define transfer_run
echo "transfer pick: $(1), log in $(2)"; \
start=$$(date +%s); \
timeout $(3) $(SIM_CMD) $(TRANSFER_SIM_FLAGS) $(4) 2>&1 | tee $(2) | grep --line-buffered -v -e '^case ' -e '^TRANSFER PICK '; \
status=$${PIPESTATUS[0]}; \
verdict=$$(grep '^TRANSFER PICK ' $(2) | tail -1); \
if [ $$status -eq 124 ]; then verdict="TRANSFER PICK FAIL: timed out after $(3) s"; \
elif [ $$status -ne 0 ]; then verdict="TRANSFER PICK FAIL: the simulator exited with status $$status"; \
elif [ -z "$$verdict" ]; then verdict="TRANSFER PICK FAIL: no verdict in the log"; fi; \
case "$$verdict" in "TRANSFER PICK PASS"*) ;; *) failed=1 ;; esac; \
echo "$$verdict ($(1), $$(( $$(date +%s) - start )) s)"
endef

.PHONY: transfer-pick transfer-pick-netlist
transfer-pick transfer-pick-netlist: SHELL := /bin/bash

transfer-pick:
	@mkdir -p $(TRANSFER_RTL_WORK)
	@failed=0; \
	for lanes in 8 4; do \
	  $(call transfer_run,RTL of $(TRANSFER_RTL_DIR) with $$lanes lanes,$(TRANSFER_RTL_WORK)/lanes_$$lanes.log,$(TRANSFER_RTL_TIMEOUT_S),--threads 2 --build-threads 2 -G LANES=$$lanes $(sort $(wildcard $(TRANSFER_RTL_DIR)/*.sv)) tb/models/*.v $(TRANSFER_SOURCES)); \
	done; \
	exit $$failed

# The netlist runs from X on the kit's cell models, with their specify blocks off
transfer-pick-netlist:
	@python3 scripts/gate_models.py --netlist $(TRANSFER_NETLIST) --work $(TRANSFER_BUILD)/netlist \
	  --kit $(FLOW_HOME)/platforms/asap7/verilog/stdcell --models tb/models $(TRANSFER_SOURCES) || \
	  { echo "TRANSFER PICK FAIL: no models for $(TRANSFER_NETLIST)"; exit 1; }
	@failed=0; \
	$(call transfer_run,netlist $(TRANSFER_NETLIST),$(TRANSFER_BUILD)/netlist/run.log,$(TRANSFER_NETLIST_TIMEOUT_S),-nospecify --threads 4 --build-threads 4 +define+NETLIST -f $(TRANSFER_BUILD)/netlist/files.f); \
	exit $$failed

# Open tile against an adapter change
# The RTL runs with 8 and 4 lanes, a netlist with its 8. OPEN_TILE_RTL_DIR
# points the RTL runs at another copy of the RTL, for example one exported
# from an older commit with git archive.
OPEN_TILE_RTL_DIR ?= rtl
OPEN_TILE_NETLIST ?= build/spare/final/lora_delta.final.v
OPEN_TILE_BUILD := build/open_tile
OPEN_TILE_RTL_WORK := $(OPEN_TILE_BUILD)/$(subst /,_,$(OPEN_TILE_RTL_DIR))
OPEN_TILE_SOURCES := model/lora_model_pkg.sv tests/cases/open_tile_tb.sv
OPEN_TILE_RTL_TIMEOUT_S := 300
OPEN_TILE_NETLIST_TIMEOUT_S := 900
OPEN_TILE_SIM_FLAGS := --timescale 1ns/1ps --top open_tile_tb

# Run the bench once and judge it: name, log, time limit, simulator arguments
# The bench ends a failing run with an error, so a non-zero exit keeps the
# bench's own fail line and adds the status. A pass line passes the run only
# with a zero exit status.
define open_tile_run
echo "open tile: $(1), log in $(2)"; \
start=$$(date +%s); \
timeout $(3) $(SIM_CMD) $(OPEN_TILE_SIM_FLAGS) $(4) 2>&1 | tee $(2) | grep --line-buffered -v -e '^OPEN TILE '; \
status=$${PIPESTATUS[0]}; \
verdict=$$(grep '^OPEN TILE ' $(2) | tail -1); \
if [ $$status -eq 124 ]; then verdict="OPEN TILE FAIL: timed out after $(3) s"; \
elif [ -z "$$verdict" ]; then verdict="OPEN TILE FAIL: no verdict in the log, the simulator exited with status $$status"; \
elif [ $$status -ne 0 ]; then \
  case "$$verdict" in "OPEN TILE PASS"*) verdict="OPEN TILE FAIL: the simulator exited with status $$status after the pass line" ;; \
  *) verdict="$$verdict, simulator status $$status" ;; esac; \
fi; \
case "$$verdict" in "OPEN TILE PASS"*) ;; *) failed=1 ;; esac; \
echo "$$verdict ($(1), $$(( $$(date +%s) - start )) s)"
endef

.PHONY: open-tile open-tile-netlist
open-tile open-tile-netlist: SHELL := /bin/bash

open-tile:
	@mkdir -p $(OPEN_TILE_RTL_WORK)
	@failed=0; \
	for lanes in 8 4; do \
	  $(call open_tile_run,RTL of $(OPEN_TILE_RTL_DIR) with $$lanes lanes,$(OPEN_TILE_RTL_WORK)/lanes_$$lanes.log,$(OPEN_TILE_RTL_TIMEOUT_S),--threads 2 --build-threads 2 -G LANES=$$lanes $(sort $(wildcard $(OPEN_TILE_RTL_DIR)/*.sv)) tb/models/*.v $(OPEN_TILE_SOURCES)); \
	done; \
	exit $$failed

# The netlist runs from X on the kit's cell models, with their specify blocks off
open-tile-netlist:
	@python3 scripts/gate_models.py --netlist $(OPEN_TILE_NETLIST) --work $(OPEN_TILE_BUILD)/netlist \
	  --kit $(FLOW_HOME)/platforms/asap7/verilog/stdcell --models tb/models $(OPEN_TILE_SOURCES) || \
	  { echo "OPEN TILE FAIL: no models for $(OPEN_TILE_NETLIST)"; exit 1; }
	@failed=0; \
	$(call open_tile_run,netlist $(OPEN_TILE_NETLIST),$(OPEN_TILE_BUILD)/netlist/run.log,$(OPEN_TILE_NETLIST_TIMEOUT_S),-nospecify --threads 4 --build-threads 4 +define+NETLIST -f $(OPEN_TILE_BUILD)/netlist/files.f); \
	exit $$failed
