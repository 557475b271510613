# Targets that the sign-off command does not measure, included by the Makefile

TARGETS_BUILD   = build/targets
TARGETS_THREADS ?= 2
FINAL_DB        ?= $(BUILD)/6_final.odb
CTS_DB          ?= $(BUILD)/5_cts.odb
SCAN_DB         ?= $(BUILD)/3_scan.odb
# The chains are reordered by clock leaf after the tree, and the final
# database follows that order.
CHAIN_ORDER     ?= $(BUILD)/scan_chains_cts.txt
TARGETS_ENV      = env FLOW_HOME=$(FLOW_HOME) BUILD=$(BUILD)
TARGETS_OPENROAD = openroad -threads $(TARGETS_THREADS) -no_init -no_splash -exit

TARGET_CHECKS = scan-shift clock-report hold-buffers layout-targets power-sources

.PHONY: targets $(TARGET_CHECKS) clock-report-SS clock-report-FF

# Every check runs, and the target fails if any of them failed.
targets:
	@failed=""; \
	for check in $(TARGET_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "targets: failed:$$failed"; exit 1; fi; \
	echo "targets: all passed"

scan-shift:
	@$(TARGETS_ENV) TARGET_OUT=$(TARGETS_BUILD)/scan CHAIN_ORDER=$(CHAIN_ORDER) THREADS=$(TARGETS_THREADS) \
	  scripts/scan_shift.sh $(FINAL_DB)

# One corner per OpenROAD session, so that neither corner's delays leak into the other
clock-report:
	@status=0; \
	for corner in SS FF; do \
	  $(MAKE) --no-print-directory clock-report-$$corner || status=1; \
	done; \
	exit $$status

clock-report-SS clock-report-FF: clock-report-%:
	@mkdir -p $(TARGETS_BUILD)/clock
	@$(TARGETS_ENV) TARGET_OUT=$(TARGETS_BUILD)/clock TARGET_DB=$(FINAL_DB) CORNER=$* \
	  $(TARGETS_OPENROAD) scripts/clock_report.tcl > $(TARGETS_BUILD)/clock/$*.log 2>&1; \
	status=$$?; grep -E "^(PASS|FAIL|OK|OVER|parasitics|clk |csr_clk )" $(TARGETS_BUILD)/clock/$*.log; \
	grep -q "^FAIL" $(TARGETS_BUILD)/clock/$*.log && status=1; \
	[ $$status -eq 0 ] || echo "FAIL  clock report $*: see $(TARGETS_BUILD)/clock/$*.log"; \
	exit $$status

# After the tree's own hold repair, and on the routed database with the ECO's
hold-buffers:
	@status=0; \
	for database in $(CTS_DB) $(FINAL_DB); do \
	  $(TARGETS_ENV) TARGET_OUT=$(TARGETS_BUILD) TARGET_DB=$$database $(TARGETS_OPENROAD) scripts/hold_buffers.tcl || status=1; \
	done; \
	exit $$status

layout-targets:
	@$(TARGETS_ENV) TARGET_OUT=$(TARGETS_BUILD) TARGET_DB=$(FINAL_DB) FLOORPLAN_DB=$(SCAN_DB) \
	  $(TARGETS_OPENROAD) scripts/layout_targets.tcl

power-sources:
	@$(TARGETS_ENV) TARGET_OUT=$(TARGETS_BUILD) TARGET_DB=$(FINAL_DB) $(TARGETS_OPENROAD) scripts/power_sources.tcl
