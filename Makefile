# Zander-HA build

THREADS     ?= 8
FLOW_HOME   ?= /opt/orfs/flow
PYTHON      ?= python3
DESIGN_JSON ?= design.json
BUILD       := build/flow

# Sources and constraints from the design description
json = $(shell $(PYTHON) -c 'import json, sys; d = json.load(open("$(DESIGN_JSON)")); print(" ".join($(1)))')
RTL_FILES := $(call json,d["files"])
RTL_INC   := $(call json,d.get("inc") or [])
SDC_FILES ?= $(call json,d["flow"]["sdc"])

include flow/config.mk

OPENROAD = openroad -threads $(THREADS) -no_init -no_splash -exit
STAGE_ENV = FLOW_HOME=$(FLOW_HOME) BUILD=$(BUILD) THREADS=$(THREADS) SDC_FILES="$(abspath $(SDC_FILES))" \
            PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 ASAP7_USE_VT="$(ASAP7_USE_VT)" \
            MACRO_MASTERS="$(MACRO_MASTERS)" DONT_USE="$(FLOW_DONT_USE)" \
            CORE_UTILIZATION=$(CORE_UTILIZATION) CORE_ASPECT=$(CORE_ASPECT) CORE_MARGIN=$(CORE_MARGIN) \
            DIE_SIZE="$(DIE_SIZE)" PAIR_CHANNEL=$(PAIR_CHANNEL) EAST_STRIP=$(EAST_STRIP) \
            WEST_PIN_LAYERS="$(WEST_PIN_LAYERS)" EAST_PIN_LAYERS="$(EAST_PIN_LAYERS)" \
            NORTH_PIN_LAYERS="$(NORTH_PIN_LAYERS)" SOUTH_PIN_LAYERS="$(SOUTH_PIN_LAYERS)" \
            TAP_DISTANCE=$(TAP_DISTANCE) MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) \
            MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) PLACE_DENSITY=$(PLACE_DENSITY) \
            EGRESS_DENSITY=$(EGRESS_DENSITY)
# Each stage is timed into its own log
run_stage = @mkdir -p $(BUILD)/logs && \
            /usr/bin/time -f '$(1) %e s, %M kB' -o $(BUILD)/logs/$(1).time \
            env $(STAGE_ENV) $(OPENROAD) flow/$(1).tcl > $(BUILD)/logs/$(1).log 2>&1 \
            || { tail -n 30 $(BUILD)/logs/$(1).log; exit 1; }; \
            cat $(BUILD)/logs/$(1).time

.PHONY: synth floorplan pdn scan place flow-checks check-floorplan signoff-early ci-flow times clean-flow

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
scan: $(BUILD)/3_scan.odb
place: $(BUILD)/4_gpl.odb

# Stage inputs are tracked by content: a stage's input digest is rewritten only
# when the hash of its inputs changes, and the stage depends on the digest.
STAGE_SCRIPTS = flow/common.tcl flow/config.mk Makefile
INPUTS_synth     = $(RTL_FILES) $(SDC_FILES) $(DESIGN_JSON) flow/config.mk flow/synth_keep.tcl Makefile
INPUTS_floorplan = flow/floorplan.tcl $(STAGE_SCRIPTS) $(BUILD)/1_synth.v
INPUTS_pdn       = flow/pdn.tcl $(STAGE_SCRIPTS) $(BUILD)/2_floorplan.odb
INPUTS_scan      = flow/scan.tcl $(STAGE_SCRIPTS) $(BUILD)/3_pdn.odb
INPUTS_place     = flow/place.tcl $(STAGE_SCRIPTS) $(SDC_FILES) $(BUILD)/3_scan.odb

.SECONDEXPANSION:
$(BUILD)/digest/%: $$(INPUTS_$$*) FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
FORCE:

# Synthesis by ORFS
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk PROJECT_ROOT=$(CURDIR) \
       WORK_HOME=$(CURDIR)/$(BUILD)/orfs NUM_CORES=$(THREADS) \
       RTL_FILES="$(abspath $(RTL_FILES))" FLOW_SDC=$(CURDIR)/$(BUILD)/synth.sdc \
       VERILOG_INCLUDE_DIRS="$(abspath $(RTL_INC))" DONT_USE_CELLS="$(FLOW_DONT_USE)"
ORFS_RESULTS = $(BUILD)/orfs/results/asap7/zander_ha/base

$(BUILD)/1_synth.v: $(BUILD)/digest/synth
	@mkdir -p $(BUILD)/logs
	cat $(SDC_FILES) > $(BUILD)/synth.sdc
	$(ORFS) clean_synth > $(BUILD)/logs/synth.log 2>&1
	/usr/bin/time -f 'synth %e s, %M kB' -o $(BUILD)/logs/synth.time \
	  $(ORFS) do-yosys-canonicalize do-yosys >> $(BUILD)/logs/synth.log 2>&1 \
	  || { tail -n 30 $(BUILD)/logs/synth.log; exit 1; }
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(BUILD)/orfs/reports/asap7/zander_ha/base/synth_stat.txt $(BUILD)/1_synth_stat.txt
	@cat $(BUILD)/logs/synth.time
	@grep -E "Number of cells|Chip area" $(BUILD)/1_synth_stat.txt | tail -n 2

# Own stages
$(BUILD)/2_floorplan.odb: $(BUILD)/digest/floorplan
	$(call run_stage,floorplan)

$(BUILD)/3_pdn.odb: $(BUILD)/digest/pdn
	$(call run_stage,pdn)

$(BUILD)/3_scan.odb: $(BUILD)/digest/scan
	$(call run_stage,scan)

$(BUILD)/4_gpl.odb: $(BUILD)/digest/place
	$(call run_stage,place)

# Checks on the placed design
flow-checks: $(BUILD)/4_gpl.odb
	$(call run_stage,checks)

check-floorplan: $(BUILD)/4_gpl.odb
	env $(STAGE_ENV) $(OPENROAD) scripts/check_floorplan.tcl $(BUILD)/4_gpl.odb

signoff-early: $(BUILD)/4_gpl.odb
	signoff run signoff/zander_ha.toml --early $(BUILD)/4_gpl.odb --out $(BUILD)/signoff-early

ci-flow: flow-checks check-floorplan signoff-early times

times:
	@cat $(wildcard $(BUILD)/logs/*.time)

clean-flow:
	rm -rf $(BUILD)
