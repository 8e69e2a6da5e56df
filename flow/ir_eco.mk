# Tarifa-SM IR drop ECO

# The ECO starts from the final database and its parasitics, and finds the hot spots in the node voltages of a
# sign-off IR run on that database. IR_VOLTAGES names the ir folder of an earlier run in place of a new one.
IR_START_DB ?= $(BUILD)/final/tarifa_sm.odb
IR_START_SPEF ?= $(IR_START_DB:.odb=.spef)
IR_OUT ?= $(BUILD)/ir_final
IR_VOLTAGES ?=
IR_FRACTION ?= 0.8
IR_THREADS ?= 6
IR_START_RUN := $(BUILD)/ir_start/signoff
IR_VOLTAGE_DIR := $(if $(IR_VOLTAGES),$(IR_VOLTAGES),$(IR_START_RUN)/ir)
IR_START_STAMP := $(if $(filter $(BUILD)/final/tarifa_sm.odb,$(IR_START_DB)),$(BUILD)/final/stamp,$(IR_START_DB))

.PHONY: ir_eco ir_start ir_hotspots signoff-ir-eco pictures-ir-eco

ir_eco: $(IR_OUT)/stream/stamp
ir_start: $(IR_START_RUN)/ir/VDD.voltage.csv
ir_hotspots: $(IR_OUT)/hotspots.tsv

# Run sign-off's IR check on the start database
# A failing IR check still writes its node voltages, and those are what the ECO needs, so the run's verdict is
# only printed and the voltage files decide.
$(IR_START_RUN)/ir/VDD.voltage.csv: $(IR_START_STAMP)
	@if [ "$(IR_START_DB)" != "$(BUILD)/final/tarifa_sm.odb" ]; then \
	    echo "ir_start: signoff/tarifa_sm.toml reads $(BUILD)/final/tarifa_sm.odb;" \
	        "give IR_VOLTAGES for $(IR_START_DB)"; \
	    exit 1; fi
	signoff run signoff/tarifa_sm.toml --only ir -j $(IR_THREADS) --out $(IR_START_RUN) || \
	    echo "ir_start: the IR run did not pass, and its node voltages still set the hot spots"
	test -s $(IR_START_RUN)/ir/VDD.voltage.csv && test -s $(IR_START_RUN)/ir/VSS.voltage.csv

# Find the hot spots
$(IR_OUT)/hotspots.tsv: $(IR_VOLTAGE_DIR)/VDD.voltage.csv scripts/ir_hotspots.py
	python3 scripts/ir_hotspots.py $(IR_VOLTAGE_DIR) $@ --fraction $(IR_FRACTION)

# Add straps, stacks and Metal5 segments, spread the clock buffers, route and time
$(IR_OUT)/stamp: $(IR_START_STAMP) $(IR_OUT)/hotspots.tsv FORCE
	@IR_START_DB=$(IR_START_DB) IR_START_SPEF=$(IR_START_SPEF) IR_HOTSPOTS=$(IR_OUT)/hotspots.tsv IR_OUT=$(IR_OUT) \
	    FLOW_THREADS=$(IR_THREADS) $(STAMP) $@ --log $(IR_OUT)/ir_eco.log \
	    --inputs $(IR_START_DB) $(IR_START_SPEF) $(IR_OUT)/hotspots.tsv flow/ir_eco.tcl flow/guides.tcl flow/diodes.tcl $(SDC) $(SETUP) \
	    -- $(OPENROAD) flow/ir_eco.tcl

# Stream the GDS
$(IR_OUT)/stream/stamp: $(IR_OUT)/stamp FORCE
	@$(STAMP) $@ --log $(IR_OUT)/stream/stream.log --inputs $< flow/stream.py flow/stamp.py -- \
	    klayout -zz -r flow/stream.py -rd def_file=$(IR_OUT)/tarifa_sm.def -rd gds_file=$(IR_OUT)/tarifa_sm.gds

# Sign off the ECO's database
# Its reports go to build/signoff/tarifa_sm_eco, beside those of signoff/tarifa_sm.toml.
# It usually starts after the first sign-off has ended, so it takes more cores (IR_SIGNOFF_JOBS).
IR_SIGNOFF_JOBS ?= 11
signoff-ir-eco: ir_eco
	signoff run signoff/tarifa_sm_eco.toml -j $(IR_SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/tarifa_sm_eco

# Layout picture of the ECO's database, the one handed off
pictures-ir-eco: ir_eco
	env QT_QPA_PLATFORM=offscreen PICTURE_STAGE=ir_final $(OPENROAD) flow/pictures.tcl
	python3 flow/shrink_png.py $(BUILD)/pictures/handoff_full.png $(BUILD)/pictures/handoff.png
