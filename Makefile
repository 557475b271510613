# Zander-HA build

THREADS     ?= 8
FLOW_HOME   ?= /opt/orfs/flow
PYTHON_EXE  ?= python3
DESIGN_JSON ?= design.json
BUILD       := build/flow

# Sources and constraints from the design description
json = $(shell $(PYTHON_EXE) -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(" ".join($(1)))')
RTL_FILES := $(call json,d["files"])
RTL_INC   := $(call json,d.get("inc") or [])
SDC_FILES ?= $(call json,d["flow"]["sdc"])

.PHONY: synth floorplan pdn scan global-place place flow-checks check-floorplan signoff-early ci-flow flow-times clean-flow

# Flow through placement
# Each stage depends on the digest of its inputs, which is rewritten only when
# their content changes, so an unchanged input never reruns a stage.
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
scan: $(BUILD)/3_scan.odb
global-place: $(BUILD)/4_gpl.odb
place: $(BUILD)/4_place.odb

CONSTRAINTS      = $(sort $(SDC_FILES) $(wildcard $(addsuffix *.sdc,$(dir $(SDC_FILES)))))
STAGE_SCRIPTS    = flow/common.tcl flow/config.mk
INPUTS_synth     = $(RTL_FILES) $(CONSTRAINTS) $(DESIGN_JSON) flow/config.mk
INPUTS_floorplan = flow/floorplan.tcl $(STAGE_SCRIPTS) $(BUILD)/1_synth.v $(BUILD)/1_synth_hierarchy.rtlil
INPUTS_pdn       = flow/pdn.tcl $(STAGE_SCRIPTS) $(BUILD)/2_floorplan.odb
INPUTS_scan      = flow/scan.tcl $(STAGE_SCRIPTS) $(BUILD)/3_pdn.odb
INPUTS_gpl       = flow/global_place.tcl $(STAGE_SCRIPTS) $(CONSTRAINTS) $(BUILD)/3_scan.odb
INPUTS_place     = flow/place.tcl flow/timing.tcl flow/pictures.py $(STAGE_SCRIPTS) $(CONSTRAINTS) $(BUILD)/4_gpl.odb

# A stage that fails part way leaves no target behind, so it runs again.
.DELETE_ON_ERROR:

.SECONDEXPANSION:
$(BUILD)/digest/%: $$(INPUTS_$$*) FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
FORCE:

# The platform assigns DONT_USE_CELLS itself, so ORFS gets the flow's list on
# its command line.
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(CURDIR)/$(BUILD)/orfs NUM_CORES=$(THREADS) 'DONT_USE_CELLS=$$(FLOW_DONT_USE)' \
       RTL_FILES="$(abspath $(RTL_FILES))" FLOW_SDC=$(abspath $(firstword $(SDC_FILES))) \
       VERILOG_INCLUDE_DIRS="$(abspath $(RTL_INC))"
ORFS_RESULTS = $(BUILD)/orfs/results/asap7/zander_ha/base

$(BUILD)/1_synth.v: $(BUILD)/digest/synth
	@test -n "$(RTL_FILES)" || { echo "$(DESIGN_JSON) lists no RTL files"; exit 1; }
	@mkdir -p $(BUILD)/logs
	@$(ORFS) clean_synth > $(BUILD)/logs/synth.log 2>&1
	@/usr/bin/time -f 'synth %e s, %M kB' -o $(BUILD)/logs/synth.time \
	  $(ORFS) do-yosys-canonicalize do-yosys >> $(BUILD)/logs/synth.log 2>&1 \
	  || { tail -n 30 $(BUILD)/logs/synth.log; exit 1; }
	@cp $(ORFS_RESULTS)/1_2_yosys.v $@
	@cp $(ORFS_RESULTS)/1_1_yosys_canonicalize.rtlil $(BUILD)/1_synth_hierarchy.rtlil
	@cp $(BUILD)/orfs/reports/asap7/zander_ha/base/synth_stat.txt $(BUILD)/1_synth_stat.txt
	@cat $(BUILD)/logs/synth.time
	@grep -E "cells$$" $(BUILD)/1_synth_stat.txt | tail -n 1

$(BUILD)/1_synth_hierarchy.rtlil: $(BUILD)/1_synth.v

# Tcl stages, each timed into its own log
OPENROAD = openroad -threads $(THREADS) -no_init -no_splash -exit
run_stage = @mkdir -p $(BUILD)/logs && \
            env FLOW_HOME=$(FLOW_HOME) BUILD=$(BUILD) PYTHON_EXE=$(PYTHON_EXE) SDC_FILES="$(abspath $(SDC_FILES))" \
            /usr/bin/time -f '$(1) %e s, %M kB' -o $(BUILD)/logs/$(1).time \
            $(OPENROAD) flow/$(1).tcl > $(BUILD)/logs/$(1).log 2>&1 \
            || { tail -n 30 $(BUILD)/logs/$(1).log; exit 1; }; \
            cat $(BUILD)/logs/$(1).time

$(BUILD)/2_floorplan.odb: $(BUILD)/digest/floorplan
	$(call run_stage,floorplan)

$(BUILD)/3_pdn.odb: $(BUILD)/digest/pdn
	$(call run_stage,pdn)

$(BUILD)/3_scan.odb: $(BUILD)/digest/scan
	$(call run_stage,scan)

$(BUILD)/4_gpl.odb: $(BUILD)/digest/gpl
	$(call run_stage,global_place)
	@cat $(BUILD)/reports/4_gpl/summary.txt

# The placed timing is reported twice, under the flow constraints that repair
# works to and under the functional mode that sign-off judges.
MODE_SDC ?= constraints/func.sdc
PLACE_REPORT = $(BUILD)/reports/4_place
run_timing = @env FLOW_HOME=$(FLOW_HOME) BUILD=$(BUILD) STAGE=4_place LABEL=$(1) SDC_FILES="$(abspath $(2))" \
             /usr/bin/time -f 'timing_$(1) %e s, %M kB' -o $(BUILD)/logs/timing_$(1).time \
             $(OPENROAD) flow/timing.tcl > $(BUILD)/logs/timing_$(1).log 2>&1 \
             || { tail -n 30 $(BUILD)/logs/timing_$(1).log; exit 1; }

$(BUILD)/4_place.odb: $(BUILD)/digest/place
	$(call run_stage,place)
	$(call run_timing,flow,$(SDC_FILES))
	$(call run_timing,func,$(MODE_SDC))
	@cat $(PLACE_REPORT)/area.txt $(PLACE_REPORT)/timing_flow.txt $(PLACE_REPORT)/timing_func.txt > $(PLACE_REPORT)/summary.txt
	@for part in area timing_flow timing_func; do sed -n '1,/^$$/p' $(PLACE_REPORT)/$$part.txt; done

# Checks on the placed design
flow-checks: $(BUILD)/4_place.odb
	$(call run_stage,checks)

check-floorplan: $(BUILD)/4_place.odb
	CHECK_DB=$(BUILD)/4_place.odb $(OPENROAD) scripts/check_floorplan.tcl

signoff-early: $(BUILD)/4_place.odb
	signoff run signoff/zander_ha.toml --early $(BUILD)/4_place.odb --out $(BUILD)/signoff-early

ci-flow: flow-checks check-floorplan signoff-early flow-times

flow-times:
	@cat $(BUILD)/logs/*.time

clean-flow:
	rm -rf $(BUILD)

include mk/verify.mk
