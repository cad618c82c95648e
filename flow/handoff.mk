# Hand-off views of the routed block

# The folder of the final database, the run it holds, and where the views go
HANDOFF_SOURCE ?= $(FLOW)
HANDOFF_RUN ?= unrecorded
HANDOFF_OUT ?= build/handoff
HANDOFF_POWER ?= build/measure/reports
# The router's extraction of the final database
HANDOFF_SPEF ?= $(HANDOFF_SOURCE)/6_eco.spef
# lef or lib: check a copy of that view with a fault in it, which must fail
HANDOFF_BREAK ?=

ifeq ($(strip $(HANDOFF_OUT)),)
$(error HANDOFF_OUT must name the folder of the views)
endif
HANDOFF_WORK := $(HANDOFF_OUT)/work
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_RUNS := idle partial workload
HANDOFF_ENV = env HANDOFF_SOURCE=$(HANDOFF_SOURCE) HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_OUT=$(HANDOFF_OUT)
# The open timer reads the views as chip integration will
HANDOFF_TIMER := sta -no_splash -exit
HANDOFF_COMMITTED := lora_delta.lef $(foreach corner,$(HANDOFF_CORNERS),lora_delta_$(corner).lib) \
                     $(foreach mode,$(HANDOFF_MODES),lora_delta_$(mode).sdc)
HANDOFF_BUILT := $(HANDOFF_COMMITTED) lora_delta.gds lora_delta.v lora_delta_physical.v \
                 $(foreach corner,$(HANDOFF_CORNERS),lora_delta_$(corner).spef) README.rst manifest.json

# Run one step of the views with its own log
# Arguments: step name, shell command.
define handoff_step
	@echo "$(1): log in $(HANDOFF_WORK)/$(1).log"; \
	start=$$(date +%s); \
	( $(2) ) > $(HANDOFF_WORK)/$(1).log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1).log; exit 1; }; \
	echo "$(1): done in $$(( $$(date +%s) - start )) s"
endef

.PHONY: handoff handoff-views handoff-check handoff-commit

# Read the views back with the open timer and against the routed block
define handoff_check
	@mkdir -p $(HANDOFF_WORK)
	@rm -f $(HANDOFF_WORK)/read_back.passed
	$(PYTHON) scripts/read_back.py --views $(HANDOFF_OUT) --source $(HANDOFF_SOURCE) --spef $(HANDOFF_SPEF) --work $(HANDOFF_WORK)/read_back \
	  --model-sdc $(HANDOFF_WORK)/lora_delta_model.sdc --router "$(PNR_CMD) $(PNR_FLAGS)" --timer "$(HANDOFF_TIMER)" \
	  $(if $(HANDOFF_BREAK),--break $(HANDOFF_BREAK))
	@$(if $(HANDOFF_BREAK),,touch $(HANDOFF_WORK)/read_back.passed)
endef

handoff: handoff-views
	$(handoff_check)

handoff-views:
	@test -f $(HANDOFF_SOURCE)/lora_delta.final.odb || { echo "no final database in $(HANDOFF_SOURCE)"; exit 1; }
	@for name in $(HANDOFF_RUNS); do \
	  test -f $(HANDOFF_POWER)/$$name.json || { echo "no $(HANDOFF_POWER)/$$name.json, so make measure-power first"; exit 1; }; \
	done
	@rm -rf $(HANDOFF_WORK) $(HANDOFF_OUT)/power
	@rm -f $(addprefix $(HANDOFF_OUT)/,$(HANDOFF_BUILT))
	@mkdir -p $(HANDOFF_WORK) $(HANDOFF_OUT)/power
	@echo "hand-off views of $(HANDOFF_SOURCE) (run $(HANDOFF_RUN)) into $(HANDOFF_OUT)"

# Measure the mean clock arrivals, one session a corner
	$(call handoff_step,arrivals,for corner in $(HANDOFF_CORNERS); do \
	  $(HANDOFF_ENV) HANDOFF_CORNER=$$corner $(PNR_CMD) $(PNR_FLAGS) flow/handoff_arrival.tcl || exit 1; done)

# Resolve the port budgets of each mode, and the model's constraints
	$(call handoff_step,constraints,for mode in $(HANDOFF_MODES); do \
	  $(PYTHON) scripts/handoff_sdc.py --sdc constraints/$$mode.sdc --arrivals $(HANDOFF_WORK)/arrival_CORNER.txt \
	    --target handoff --out $(HANDOFF_OUT)/lora_delta_$$mode.sdc || exit 1; done; \
	  $(PYTHON) scripts/handoff_sdc.py --model --sdc constraints/func.sdc --arrivals $(HANDOFF_WORK)/arrival_CORNER.txt \
	    --target handoff --out $(HANDOFF_WORK)/lora_delta_model.sdc)

# Write the timing models, one session a corner
	$(call handoff_step,models,for corner in $(HANDOFF_CORNERS); do \
	  $(HANDOFF_ENV) HANDOFF_CORNER=$$corner HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/lora_delta_model.sdc \
	    HANDOFF_MODEL=$(HANDOFF_OUT)/lora_delta_$$corner.lib $(PNR_CMD) $(PNR_FLAGS) flow/handoff_model.tcl || exit 1; done)

# Write the abstract and both netlists
	$(call handoff_step,abstract,$(HANDOFF_ENV) $(PNR_CMD) $(PNR_FLAGS) flow/handoff_abstract.tcl)

# Copy the stream, the parasitics for each corner, the power reports and the notes
# The flow extracts with one set of rules, as sign-off does at every
# corner, so the three parasitics files are the same extraction.
	$(call handoff_step,copies,cp $(HANDOFF_SOURCE)/lora_delta.gds $(HANDOFF_OUT)/ && \
	  for corner in $(HANDOFF_CORNERS); do cp $(HANDOFF_SPEF) $(HANDOFF_OUT)/lora_delta_$$corner.spef || exit 1; done && \
	  cp -r $(HANDOFF_POWER)/. $(HANDOFF_OUT)/power/ && cp handoff/README.rst $(HANDOFF_OUT)/)

# List every view with its hash, commit and run
	$(call handoff_step,manifest,$(PYTHON) scripts/handoff_manifest.py --views $(HANDOFF_OUT) --source $(HANDOFF_SOURCE) \
	  --run $(HANDOFF_RUN))

handoff-check:
	$(handoff_check)

# Copy the views that are committed into handoff/
handoff-commit:
	@test -f $(HANDOFF_WORK)/read_back.passed || { echo "the views in $(HANDOFF_OUT) have not passed make handoff-check"; exit 1; }
	cp $(addprefix $(HANDOFF_OUT)/,$(HANDOFF_COMMITTED)) handoff/
