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

.PHONY: synth floorplan pdn scan global-place stitch place tree cts global-route congestion route eco vt final gds routed-picture tree-picture flow-checks check-floorplan signoff-early ci-flow flow-times clean-flow

# Flow through placement
# Each stage depends on the digest of its inputs, which is rewritten only when
# their content changes, so an unchanged input never reruns a stage.
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
scan: $(BUILD)/3_scan.odb
global-place: $(BUILD)/4_gpl.odb
stitch: $(BUILD)/4_stitch.odb
place: $(BUILD)/4_place.odb
tree: $(BUILD)/5_1_tree.odb
cts: $(BUILD)/5_cts.odb
global-route: $(BUILD)/5_grt.odb
route: $(BUILD)/5_route.odb
eco: $(BUILD)/5_eco.odb
vt: $(BUILD)/5_vt.odb
final: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds

CONSTRAINTS      = $(sort $(SDC_FILES) $(wildcard $(addsuffix *.sdc,$(dir $(SDC_FILES)))))
STAGE_SCRIPTS    = flow/common.tcl flow/config.mk
INPUTS_synth     = $(RTL_FILES) $(CONSTRAINTS) $(BUILD)/synth_design.json flow/config.mk
INPUTS_floorplan = flow/floorplan.tcl $(STAGE_SCRIPTS) $(BUILD)/1_synth.v $(BUILD)/1_synth_hierarchy.rtlil
INPUTS_pdn       = flow/pdn.tcl $(STAGE_SCRIPTS) $(BUILD)/2_floorplan.odb
INPUTS_scan      = flow/scan.tcl $(STAGE_SCRIPTS) $(BUILD)/3_pdn.odb
INPUTS_gpl       = flow/global_place.tcl $(STAGE_SCRIPTS) $(CONSTRAINTS) $(BUILD)/3_scan.odb
INPUTS_stitch    = flow/scan_stitch.tcl $(STAGE_SCRIPTS) $(BUILD)/4_gpl.odb
INPUTS_place     = flow/place.tcl flow/timing.tcl flow/pictures.py $(STAGE_SCRIPTS) $(CONSTRAINTS) $(BUILD)/4_stitch.odb
INPUTS_tree      = flow/cts.tcl flow/clock_trunk.tcl flow/clock_gates.tcl flow/corners.tcl $(STAGE_SCRIPTS) $(CONSTRAINTS) $(BUILD)/4_place.odb
INPUTS_cts       = flow/cts_repair.tcl flow/corners.tcl flow/scan_reorder.tcl $(STAGE_SCRIPTS) $(CONSTRAINTS) $(BUILD)/5_1_tree.odb
INPUTS_grt       = flow/global_route.tcl flow/corners.tcl $(STAGE_SCRIPTS) $(CONSTRAINTS) $(BUILD)/5_cts.odb
INPUTS_route     = flow/detail_route.tcl $(STAGE_SCRIPTS) $(BUILD)/5_grt.odb
INPUTS_vt        = flow/eco_vt.tcl flow/vt_check.tcl flow/eco_modes.tcl flow/corners.tcl $(STAGE_SCRIPTS) $(CONSTRAINTS) $(BUILD)/5_eco.odb
INPUTS_final     = flow/final.tcl $(STAGE_SCRIPTS) $(BUILD)/5_vt.odb
INPUTS_eco       = flow/eco.tcl flow/eco_extract.tcl flow/eco_route.tcl flow/eco_modes.tcl flow/eco_check.tcl flow/corners.tcl $(STAGE_SCRIPTS) $(CONSTRAINTS) $(BUILD)/5_route.odb

# A stage that fails part way leaves no target behind, so it runs again.
.DELETE_ON_ERROR:

.SECONDEXPANSION:
$(BUILD)/digest/%: $$(INPUTS_$$*) FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
FORCE:

# Synthesis reads only these fields of the design description, so that a
# change to its bench part leaves the layout stages alone
$(BUILD)/synth_design.json: FORCE
	@mkdir -p $(@D)
	@$(PYTHON_EXE) -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(json.dumps({k: d.get(k) for k in ("top", "files", "inc", "flow")}, indent=1))' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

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

$(BUILD)/4_stitch.odb: $(BUILD)/digest/stitch
	$(call run_stage,scan_stitch)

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

# Clock tree, routing and the final database

$(BUILD)/5_1_tree.odb: $(BUILD)/digest/tree
	$(call run_stage,cts)

$(BUILD)/5_cts.odb: $(BUILD)/digest/cts
	$(call run_stage,cts_repair)

$(BUILD)/5_grt.odb: $(BUILD)/digest/grt
	$(call run_stage,global_route)

# Congestion picture of the global route, for the run records
congestion: $(BUILD)/5_grt.odb
	env BUILD=$(BUILD) PYTHON_EXE=$(PYTHON_EXE) QT_QPA_PLATFORM=offscreen \
	  openroad -gui -threads $(THREADS) -no_splash flow/congestion.tcl > $(BUILD)/logs/congestion.log 2>&1 \
	  || { tail -n 20 $(BUILD)/logs/congestion.log; exit 1; }
	@tail -n 1 $(BUILD)/logs/congestion.log

$(BUILD)/5_route.odb: $(BUILD)/digest/route
	@rm -f $(BUILD)/reports/5_eco/no_access.txt
	$(call run_stage,detail_route)

$(BUILD)/6_final.odb: $(BUILD)/digest/final
	$(call run_stage,final)

# Clock tree picture: trunk, tree buffers, gates and clock nets over the floorplan
tree-picture: $(BUILD)/6_final.odb
	env BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) PYTHON_EXE=$(PYTHON_EXE) QT_QPA_PLATFORM=offscreen \
	  PICTURE_DB=$< PICTURE_OUT=$(BUILD)/reports/clock_tree \
	  openroad -threads $(THREADS) -no_init -no_splash -exit flow/clock_picture.tcl > $(BUILD)/logs/clock_picture.log 2>&1 \
	  || { tail -n 20 $(BUILD)/logs/clock_picture.log; exit 1; }

# Routed layout pictures: every signal metal for the README, then the lower
# and the upper three apart, where the layers can be told from each other
routed-picture: $(BUILD)/6_final.gds
	$(PYTHON_EXE) flow/route_picture.py $< $(BUILD)/reports/routed.png
	$(PYTHON_EXE) flow/route_picture.py $< $(BUILD)/reports/routed_m2_m4.png M2,M3,M4
	$(PYTHON_EXE) flow/route_picture.py $< $(BUILD)/reports/routed_m5_m7.png M5,M6,M7

# Timing ECO on the routed database, with extracted parasitics
# The extraction runs in a session of its own, since it rewrites the wires,
# and so does the routing of the change, which needs no timing.
# A pin that the router can't reach stops the routing session, which names
# the pin in no_access.txt, and the next session starts again from the placed
# database without the wires near that pin (flow/eco_route.tcl). The list
# holds for every later ECO on the same routed database: the same pin stopped
# the first session in signoff-10, signoff-11 and signoff-12.
ECO_ROUTE_ATTEMPTS ?= 4
$(BUILD)/5_eco.odb: $(BUILD)/digest/eco
	$(call run_stage,eco_extract)
	$(call run_stage,eco)
	@for attempt in $$(seq $(ECO_ROUTE_ATTEMPTS)); do \
	  log=$(BUILD)/logs/eco_route_$$attempt; \
	  env FLOW_HOME=$(FLOW_HOME) BUILD=$(BUILD) PYTHON_EXE=$(PYTHON_EXE) SDC_FILES="$(abspath $(SDC_FILES))" \
	    /usr/bin/time -f "eco_route $$attempt %e s, %M kB" -o $$log.time \
	    $(OPENROAD) flow/eco_route.tcl > $$log.log 2>&1 && { cat $$log.time; exit 0; }; \
	  cat $$log.time; \
	  grep -q "^eco route: no access to" $$log.log || { tail -n 30 $$log.log; exit 1; }; \
	  grep "^eco route: no access to" $$log.log; \
	done; \
	echo "eco route: pins without access after $(ECO_ROUTE_ATTEMPTS) attempts"; exit 1
	$(call run_stage,eco_check)

# Vt swaps on the routed ECO, timed on its extraction, with no new wire
$(BUILD)/5_vt.odb: $(BUILD)/digest/vt
	$(call run_stage,eco_vt)
	$(call run_stage,vt_check)

# GDS from the final DEF and the kit's cell layouts, cells kept as instances.
# The fakeram macros have no layout in the kit, so they stay empty cells.
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
VT_TAGS      = $(patsubst %VT,%,$(shell sed -n 's/^export ASAP7_USE_VT *= *//p' flow/config.mk))
MACRO_LEFS   = $(foreach m,$(shell sed -n 's/^MACRO_MASTERS *= *//p' flow/config.mk),$(PLATFORM_DIR)/lef/$(m).lef)
$(BUILD)/6_final.gds: $(BUILD)/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(BUILD)/klayout.lyt --reference-dir $(BUILD) \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach t,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(t)_1x_220121a.lef) $(MACRO_LEFS)
	@# The floorplan's soft blockages would land on layer 31/0, which the layer map does not have.
	sed -i 's|<produce-placement-blockages>true<|<produce-placement-blockages>false<|' $(BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' /usr/bin/time -f 'gds %e s, %M kB' -o $(BUILD)/logs/gds.time \
	  klayout -zz -rd design_name=zander_ha -rd in_def=$(BUILD)/6_final.def \
	  -rd in_files="$(foreach t,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(t)_220121a.gds)" \
	  -rd seal_file="" -rd layer_map="" -rd tech_file=$(BUILD)/klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/logs/gds.log 2>&1 || { tail -n 30 $(BUILD)/logs/gds.log; exit 1; }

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
include mk/handoff.mk
include mk/targets.mk

# Sign-off from a clean checkout: the flow to GDS, then the command in both
# modes at every corner, the hand-off views and the project's own target
# scripts. The three only read the final database, so they run side by side,
# each into its own log, which is printed when all have ended. Every part
# runs, and the target fails where one failed.
SIGNOFF_OUT ?= build/signoff
HANDOFF_JOBS ?= 3
.PHONY: signoff
signoff: $(BUILD)/6_final.gds
	@mkdir -p $(BUILD)/logs; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(BUILD)/logs/signoff_run.log 2>&1 & run=$$!; \
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff > $(BUILD)/logs/handoff.log 2>&1 & views=$$!; \
	$(MAKE) --no-print-directory targets > $(BUILD)/logs/targets.log 2>&1 & checks=$$!; \
	status=0; \
	wait $$run || status=1; \
	wait $$views || status=1; \
	wait $$checks || status=1; \
	cat $(BUILD)/logs/signoff_run.log $(BUILD)/logs/handoff.log $(BUILD)/logs/targets.log; \
	$(MAKE) --no-print-directory flow-times; \
	exit $$status
