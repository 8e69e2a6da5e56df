# Hand-off views for chip integration

.PHONY: views check-views

# The views come from the IR ECO's final database unless VIEWS_DB and VIEWS_GDS name another
VIEWS_DB ?= $(BUILD)/ir_final/tarifa_sm.odb
VIEWS_GDS ?= $(BUILD)/ir_final/tarifa_sm.gds
VIEWS := build/views
VIEWS_LOG := $(VIEWS)/log
VIEWS_THREADS ?= 3
VIEWS_ENV := VIEWS_DB=$(VIEWS_DB) VIEWS_OUT=$(VIEWS) VIEWS_THREADS=$(VIEWS_THREADS)
VIEWS_STEPS := gds layout spef_slow spef_typ spef_fast sdc_func sdc_shift liberty_slow liberty_typ liberty_fast

views: $(foreach step,$(VIEWS_STEPS),$(VIEWS_LOG)/$(step)/stamp)

$(VIEWS_LOG)/gds/stamp: FORCE
	@$(STAMP) $@ --log $(VIEWS_LOG)/gds/gds.log --inputs $(VIEWS_GDS) flow/stamp.py -- \
	    cp $(VIEWS_GDS) $(VIEWS)/tarifa_sm.gds

# Abstract and netlists
$(VIEWS_LOG)/layout/stamp: FORCE
	@$(VIEWS_ENV) $(STAMP) $@ --log $(VIEWS_LOG)/layout/layout.log \
	    --inputs $(VIEWS_DB) flow/views.tcl $(SETUP) -- $(OPENROAD) flow/views.tcl

# Parasitics, one corner a session
# Each session holds the whole design, so the sessions of the views run one after the other, also under make -j.
$(VIEWS_LOG)/spef_slow/stamp: FORCE | $(VIEWS_LOG)/layout/stamp
$(VIEWS_LOG)/spef_typ/stamp: FORCE | $(VIEWS_LOG)/spef_slow/stamp
$(VIEWS_LOG)/spef_fast/stamp: FORCE | $(VIEWS_LOG)/spef_typ/stamp
$(VIEWS_LOG)/spef_%/stamp:
	@$(VIEWS_ENV) VIEWS_CORNER=$* $(STAMP) $@ --log $(VIEWS_LOG)/spef_$*/spef_$*.log \
	    --inputs $(VIEWS_DB) flow/views_spef.tcl $(SETUP) -- $(OPENROAD) flow/views_spef.tcl

# Constraints of each mode
VIEWS_SPEF := $(foreach corner,slow typ fast,$(VIEWS_LOG)/spef_$(corner)/stamp)
$(VIEWS_LOG)/sdc_func/stamp: $(VIEWS_SPEF) FORCE
$(VIEWS_LOG)/sdc_shift/stamp: $(VIEWS_SPEF) FORCE | $(VIEWS_LOG)/sdc_func/stamp
$(VIEWS_LOG)/sdc_%/stamp:
	@$(VIEWS_ENV) VIEWS_MODE=$* $(STAMP) $@ --log $(VIEWS_LOG)/sdc_$*/sdc_$*.log \
	    --inputs $(filter %/stamp,$^) flow/views_sdc.tcl $(SDC) $(SETUP) -- $(OPENROAD) flow/views_sdc.tcl

# Timing models, one corner a session
$(VIEWS_LOG)/liberty_slow/stamp: $(VIEWS_LOG)/spef_slow/stamp $(VIEWS_LOG)/sdc_func/stamp FORCE \
    | $(VIEWS_LOG)/sdc_shift/stamp
$(VIEWS_LOG)/liberty_typ/stamp: $(VIEWS_LOG)/spef_typ/stamp $(VIEWS_LOG)/sdc_func/stamp FORCE \
    | $(VIEWS_LOG)/liberty_slow/stamp
$(VIEWS_LOG)/liberty_fast/stamp: $(VIEWS_LOG)/spef_fast/stamp $(VIEWS_LOG)/sdc_func/stamp FORCE \
    | $(VIEWS_LOG)/liberty_typ/stamp
$(VIEWS_LOG)/liberty_%/stamp:
	@$(VIEWS_ENV) VIEWS_CORNER=$* $(STAMP) $@ --log $(VIEWS_LOG)/liberty_$*/liberty_$*.log \
	    --inputs $(filter %/stamp,$^) flow/views_liberty.tcl $(SETUP) -- $(OPENROAD) flow/views_liberty.tcl

# Read every view back and hold the models to the block's own timing
check-views: views
	python3 scripts/check_views.py --views $(VIEWS)
