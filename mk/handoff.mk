# Hand-off views for chip integration, included by the Makefile

HANDOFF_DB   ?= $(BUILD)/6_final.odb
HANDOFF_GDS  ?= $(BUILD)/6_final.gds
VIEWS        ?= $(BUILD)/views
HANDOFF_WORK ?= $(BUILD)/handoff
HANDOFF_LOGS  = $(HANDOFF_WORK)/logs

HANDOFF_CORNERS = ss tt ff
HANDOFF_MODES   = func shift
HANDOFF_MODELS  = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(mode)_%))
HANDOFF_EDGES   = west east north south
HANDOFF_COMMON  = flow/handoff_common.tcl flow/common.tcl flow/config.mk

VIEW_FILES = $(VIEWS)/zander_ha.gds \
             $(VIEWS)/zander_ha.lef $(HANDOFF_EDGES:%=$(VIEWS)/zander_ha_%.pins) \
             $(VIEWS)/zander_ha.v $(VIEWS)/zander_ha.pg.v \
             $(HANDOFF_MODELS:%=$(VIEWS)/zander_ha_%_late.lib) $(HANDOFF_MODELS:%=$(VIEWS)/zander_ha_%_early.lib) \
             $(HANDOFF_MODELS:%=$(VIEWS)/zander_ha_%.sdc) \
             $(HANDOFF_CORNERS:%=$(VIEWS)/zander_ha_%.spef)
MODEL_CHECKS = $(HANDOFF_MODELS:%=$(HANDOFF_WORK)/model_check/%.txt)

# Flat figures and constraint copies stay for the checks and for rebuilds
.SECONDARY: $(HANDOFF_MODELS:%=$(HANDOFF_WORK)/flat/%.txt) $(HANDOFF_MODES:%=$(HANDOFF_WORK)/model_sdc/%.sdc)

.PHONY: handoff handoff-model-check handoff-times

# Every session reads one corner at most, so make -j2 builds two views at a
# time within the machine's share.
HANDOFF_THREADS ?= 2
run_handoff = @mkdir -p $(HANDOFF_LOGS) && \
              env FLOW_HOME=$(FLOW_HOME) BUILD=$(BUILD) HANDOFF_DB=$(HANDOFF_DB) VIEWS=$(VIEWS) HANDOFF_WORK=$(HANDOFF_WORK) $(2) \
              /usr/bin/time -f '$(1) %e s, %M kB' -o $(HANDOFF_LOGS)/$(1).time \
              openroad -threads $(HANDOFF_THREADS) -no_init -no_splash -exit flow/$(3) > $(HANDOFF_LOGS)/$(1).log 2>&1 \
              || { tail -n 30 $(HANDOFF_LOGS)/$(1).log; exit 1; }; \
              cat $(HANDOFF_LOGS)/$(1).time

handoff: $(VIEW_FILES) $(MODEL_CHECKS) $(HANDOFF_WORK)/gds.txt
	$(call run_handoff,check,,handoff_check.tcl)
	@grep -E '^(pass|FAIL) ' $(HANDOFF_LOGS)/check.log

# Layout
$(VIEWS)/zander_ha.gds: $(HANDOFF_GDS)
	@test -s $< || { echo "layout $< is missing or empty"; exit 1; }
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_WORK)/gds.txt: $(VIEWS)/zander_ha.gds scripts/handoff_gds.py
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	klayout -zz -rd gds=$< -rd tech=$(BUILD)/klayout.lyt -rd out=$@ -r scripts/handoff_gds.py \
	  > $(HANDOFF_LOGS)/gds.log 2>&1 || { tail -n 20 $(HANDOFF_LOGS)/gds.log; exit 1; }

# Abstract, pin order and netlists
$(VIEWS)/zander_ha.lef: $(HANDOFF_DB) flow/handoff_physical.tcl $(HANDOFF_COMMON)
	$(call run_handoff,physical,,handoff_physical.tcl)

$(HANDOFF_EDGES:%=$(VIEWS)/zander_ha_%.pins) $(VIEWS)/zander_ha.v $(VIEWS)/zander_ha.pg.v $(HANDOFF_WORK)/model_top.v: $(VIEWS)/zander_ha.lef

# Parasitics
# The kit has one set of extraction rules, so one extraction serves every
# corner and the three SPEF files are copies of it.
$(HANDOFF_WORK)/zander_ha.spef: $(HANDOFF_DB) flow/handoff_extract.tcl $(HANDOFF_COMMON)
	$(call run_handoff,extract,,handoff_extract.tcl)

$(VIEWS)/zander_ha_%.spef: $(HANDOFF_WORK)/zander_ha.spef
	@mkdir -p $(@D)
	cp $< $@

# Timing models and constraints, one session for each mode and corner
# The models take the mode's constraints without set_driving_cell, from a
# copy with those lines removed, because write_timing_model counts the clock
# port's driver into every arc. A second session moves the model's arcs onto
# the flat timing and writes them as an early and a late library.
MODEL_SDC = $(HANDOFF_WORK)/model_sdc

$(MODEL_SDC)/%.sdc: $(wildcard constraints/*.sdc)
	@mkdir -p $(@D)
	@for file in $^; do sed '/^[[:space:]]*set_driving_cell/d' $$file > $(@D)/$${file##*/}; done
	@! grep -n 'set_driving_cell\|set_drive ' $(@D)/*.sdc || { echo "driving cells are left in $(@D)"; exit 1; }

model_mode   = $(word 1,$(subst _, ,$(1)))
model_corner = $(word 2,$(subst _, ,$(1)))

$(VIEWS)/zander_ha_%_late.lib: $(HANDOFF_DB) $(HANDOFF_WORK)/zander_ha.spef $(MODEL_SDC)/$$(call model_mode,$$*).sdc \
                               $(HANDOFF_WORK)/model_top.v flow/handoff_timing.tcl flow/handoff_model.tcl $(HANDOFF_COMMON)
	$(call run_handoff,timing_$*,MODE=$(call model_mode,$*) CORNER=$(call model_corner,$*) MODEL_SDC=$(MODEL_SDC),handoff_timing.tcl)
	$(call run_handoff,model_$*,MODEL=$*,handoff_model.tcl)

$(VIEWS)/zander_ha_%_early.lib $(VIEWS)/zander_ha_%.sdc $(HANDOFF_WORK)/flat/%.txt: $(VIEWS)/zander_ha_%_late.lib
	@test -s $@ || { echo "$@ was not written with $<"; exit 1; }

# Both models of each mode and corner against its flat timing
$(HANDOFF_WORK)/model_check/%.txt: $(VIEWS)/zander_ha_%_late.lib $(VIEWS)/zander_ha_%_early.lib $(VIEWS)/zander_ha_%.sdc \
                                   $(HANDOFF_WORK)/flat/%.txt flow/handoff_model_check.tcl $(HANDOFF_COMMON)
	@mkdir -p $(@D)
	$(call run_handoff,model_check_$*,MODEL=$* MODEL_LATE=$(VIEWS)/zander_ha_$*_late.lib MODEL_EARLY=$(VIEWS)/zander_ha_$*_early.lib REPORT=$@,handoff_model_check.tcl)
	@sed -n '/^summary/,$$p' $@

# Models from elsewhere against the flat timing of MODEL (mode_corner):
# make handoff-model-check MODEL=func_ss MODEL_LATE=late.lib MODEL_EARLY=early.lib
handoff-model-check:
	@test -n "$(MODEL)" -a -s "$(MODEL_LATE)" -a -s "$(MODEL_EARLY)" || { echo "name MODEL, MODEL_LATE and MODEL_EARLY"; exit 1; }
	@mkdir -p $(HANDOFF_WORK)/model_check
	$(call run_handoff,model_check_case,MODEL=$(MODEL) MODEL_LATE=$(MODEL_LATE) MODEL_EARLY=$(MODEL_EARLY) REPORT=$(HANDOFF_WORK)/model_check/case.txt,handoff_model_check.tcl)

handoff-times:
	@cat $(HANDOFF_LOGS)/*.time
