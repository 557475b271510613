# Hand-off views for chip integration, included by the Makefile

HANDOFF_DB   ?= $(BUILD)/6_final.odb
HANDOFF_GDS  ?= $(BUILD)/6_final.gds
VIEWS        ?= $(BUILD)/views
HANDOFF_WORK ?= $(BUILD)/handoff
HANDOFF_LOGS  = $(HANDOFF_WORK)/logs

HANDOFF_CORNERS = ss tt ff
HANDOFF_MODES   = func shift
HANDOFF_COMMON  = flow/handoff_common.tcl flow/common.tcl flow/config.mk

VIEW_FILES = $(VIEWS)/zander_ha.gds \
             $(VIEWS)/zander_ha.lef $(VIEWS)/zander_ha.pins.txt \
             $(VIEWS)/zander_ha.v $(VIEWS)/zander_ha.pg.v \
             $(HANDOFF_CORNERS:%=$(VIEWS)/zander_ha_%.lib) \
             $(HANDOFF_CORNERS:%=$(VIEWS)/zander_ha_%.spef) \
             $(HANDOFF_MODES:%=$(VIEWS)/zander_ha_%.sdc)

.PHONY: handoff handoff-times

# Every session reads one corner at most and runs on one thread, so make -j2
# builds the views two at a time.
run_handoff = @mkdir -p $(HANDOFF_LOGS) && \
              env FLOW_HOME=$(FLOW_HOME) BUILD=$(BUILD) HANDOFF_DB=$(HANDOFF_DB) VIEWS=$(VIEWS) $(2) \
              /usr/bin/time -f '$(1) %e s, %M kB' -o $(HANDOFF_LOGS)/$(1).time \
              openroad -threads 1 -no_init -no_splash -exit flow/$(3) > $(HANDOFF_LOGS)/$(1).log 2>&1 \
              || { tail -n 20 $(HANDOFF_LOGS)/$(1).log; exit 1; }; \
              cat $(HANDOFF_LOGS)/$(1).time

handoff: $(VIEW_FILES)
	$(call run_handoff,check,,handoff_check.tcl)
	@grep -E '^(pass|FAIL) ' $(HANDOFF_LOGS)/check.log

# Layout
$(VIEWS)/zander_ha.gds: $(HANDOFF_GDS)
	@test -s $< || { echo "layout $< is missing or empty"; exit 1; }
	@mkdir -p $(@D)
	cp $< $@

# Abstract, pin order and netlists
$(VIEWS)/zander_ha.lef: $(HANDOFF_DB) flow/handoff_physical.tcl $(HANDOFF_COMMON)
	$(call run_handoff,physical,,handoff_physical.tcl)

$(VIEWS)/zander_ha.pins.txt $(VIEWS)/zander_ha.v $(VIEWS)/zander_ha.pg.v: $(VIEWS)/zander_ha.lef

# Constraints of both modes
$(VIEWS)/zander_ha_%.sdc: $(HANDOFF_DB) constraints/%.sdc $(wildcard constraints/*.sdc) flow/handoff_sdc.tcl $(HANDOFF_COMMON)
	$(call run_handoff,sdc_$*,MODE=$* MODE_DIR=constraints,handoff_sdc.tcl)

# Timing models and parasitics, one session per corner
# The models take the functional constraints without set_driving_cell, from a
# copy of the constraints with those lines removed.
MODEL_SDC = $(HANDOFF_WORK)/model_sdc/func.sdc

$(MODEL_SDC): $(wildcard constraints/*.sdc)
	@rm -rf $(@D) && mkdir -p $(@D)
	@for file in $^; do sed '/^[[:space:]]*set_driving_cell/d' $$file > $(@D)/$${file##*/}; done
	@! grep -n 'set_driving_cell\|set_drive ' $(@D)/*.sdc || { echo "driving cells are left in $(@D)"; exit 1; }

$(VIEWS)/zander_ha_%.lib: $(HANDOFF_DB) $(MODEL_SDC) flow/handoff_timing.tcl $(HANDOFF_COMMON)
	$(call run_handoff,timing_$*,CORNER=$* MODEL_SDC=$(MODEL_SDC),handoff_timing.tcl)

$(VIEWS)/zander_ha_%.spef: $(VIEWS)/zander_ha_%.lib
	@test -s $@ || { echo "$@ is missing: $(HANDOFF_DB) has no routed nets"; exit 1; }

handoff-times:
	@cat $(HANDOFF_LOGS)/*.time
