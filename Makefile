# Tarifa-SM build

BUILD := build/flow
STAMP := python3 flow/stamp.py
OPENROAD := openroad -exit -no_splash
YOSYS := yosys
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := constraints/tarifa_sm_func.sdc constraints/tarifa_sm_shift.sdc constraints/tarifa_sm_ports.sdc
SETUP := flow/setup.tcl flow/stamp.py

# An RTL file list of your own replaces design.json's (FLOW_RTL=path.sv ...).
FLOW_RTL ?=
export FLOW_RTL
# Synthesis follows the RTL files and their list, not the bench settings that share design.json.
SOURCES := $(if $(FLOW_RTL),$(FLOW_RTL),$(RTL))

.PHONY: all flow synth floorplan power place cts groute route eco electrical antenna trim final gds check-floorplan check-clock image pictures tree-picture \
    early signoff own-checks own-checks-ir-eco check-clock-ir-eco check-hold-cells check-hold-cells-ir-eco bist-fault-ir-eco scan-shift-ir-eco bist-fault-final scan-shift-final clean-flow FORCE

all: flow

flow: gds check-floorplan check-clock pictures

# Stages
synth: $(BUILD)/synth/stamp
floorplan: $(BUILD)/floorplan/stamp
power: $(BUILD)/power/stamp
place: $(BUILD)/place/stamp
cts: $(BUILD)/cts/stamp
groute: $(BUILD)/groute/stamp
route: $(BUILD)/route/stamp
eco: $(BUILD)/eco/stamp
electrical: $(BUILD)/electrical/stamp
antenna: $(BUILD)/antenna/stamp
trim: $(BUILD)/trim/stamp
final: $(BUILD)/final/stamp
gds: $(BUILD)/gds/stamp

$(BUILD)/synth/stamp: FORCE
	@$(STAMP) $@ --log $(BUILD)/synth/synth.log --value "$(FLOW_RTL)" --value "$(RTL)" \
	    --inputs $(SOURCES) flow/synth.tcl flow/abc.script $(SETUP) -- $(YOSYS) -c flow/synth.tcl

$(BUILD)/floorplan/stamp: $(BUILD)/synth/stamp FORCE
	@$(STAMP) $@ --log $(BUILD)/floorplan/floorplan.log \
	    --inputs $< flow/floorplan.tcl $(SDC) $(SETUP) -- $(OPENROAD) flow/floorplan.tcl

$(BUILD)/power/stamp: $(BUILD)/floorplan/stamp FORCE
	@$(STAMP) $@ --log $(BUILD)/power/power.log \
	    --inputs $< flow/power.tcl $(SDC) $(SETUP) -- $(OPENROAD) flow/power.tcl

$(BUILD)/place/stamp: $(BUILD)/power/stamp FORCE
	@$(STAMP) $@ --log $(BUILD)/place/place.log \
	    --inputs $< flow/place.tcl $(SDC) $(SETUP) -- $(OPENROAD) flow/place.tcl

# The clock tree starts from the stitched database once the scan stage exists
-include flow/scan.mk
CTS_FROM := $(if $(wildcard flow/scan.mk),scan,place)

$(BUILD)/cts/stamp: $(BUILD)/$(CTS_FROM)/stamp FORCE
	@CTS_FROM=$(CTS_FROM) $(STAMP) $@ --log $(BUILD)/cts/cts.log --value $(CTS_FROM) \
	    --inputs $< flow/cts.tcl flow/tree.tcl $(SDC) $(SETUP) -- $(OPENROAD) flow/cts.tcl

$(BUILD)/groute/stamp: $(BUILD)/cts/stamp FORCE
	@$(STAMP) $@ --log $(BUILD)/groute/groute.log \
	    --inputs $< flow/groute.tcl flow/diodes.tcl $(SDC) $(SETUP) -- $(OPENROAD) flow/groute.tcl

$(BUILD)/route/stamp: $(BUILD)/groute/stamp FORCE
	@$(STAMP) $@ --log $(BUILD)/route/route.log \
	    --inputs $< flow/route.tcl $(SETUP) -- $(OPENROAD) flow/route.tcl

$(BUILD)/eco/stamp: $(BUILD)/route/stamp FORCE
	@$(STAMP) $@ --log $(BUILD)/eco/eco.log \
	    --inputs $< flow/eco.tcl flow/diodes.tcl flow/tree.tcl flow/extract.tcl flow/guides.tcl $(SDC) $(SETUP) -- $(OPENROAD) flow/eco.tcl

# Buffer the nets whose slew or load is near a limit on extracted wires (flow/electrical.tcl)
$(BUILD)/electrical/stamp: $(BUILD)/eco/stamp FORCE
	@$(STAMP) $@ --log $(BUILD)/electrical/electrical.log \
	    --inputs $< flow/electrical.tcl flow/diodes.tcl flow/extract.tcl flow/guides.tcl $(SDC) $(SETUP) -- $(OPENROAD) flow/electrical.tcl

# Diodes beside the cell inputs that the layout antenna check finds over the rule (flow/antenna_eco.tcl)
$(BUILD)/antenna/stamp: $(BUILD)/electrical/stamp FORCE
	@$(STAMP) $@ --log $(BUILD)/antenna/antenna.log \
	    --inputs $< flow/antenna_eco.tcl flow/guides.tcl flow/stream.py scripts/check_antenna_gds.py $(SETUP) -- \
	    $(OPENROAD) flow/antenna_eco.tcl

# Smaller hold delay cells on setup paths whose hold has room (flow/trim.tcl)
$(BUILD)/trim/stamp: $(BUILD)/antenna/stamp FORCE
	@$(STAMP) $@ --log $(BUILD)/trim/trim.log \
	    --inputs $< flow/trim.tcl flow/guides.tcl flow/extract.tcl $(SETUP) -- $(OPENROAD) flow/trim.tcl

# The final database comes from the hold cell trim, or from an earlier stage with FINAL_FROM=antenna, electrical,
# eco or route
FINAL_FROM ?= trim
$(BUILD)/final/stamp: $(BUILD)/$(FINAL_FROM)/stamp FORCE
	@FINAL_FROM=$(FINAL_FROM) $(STAMP) $@ --log $(BUILD)/final/final.log --value $(FINAL_FROM) \
	    --inputs $< flow/finish.tcl $(SDC) $(SETUP) -- $(OPENROAD) flow/finish.tcl

$(BUILD)/gds/stamp: $(BUILD)/final/stamp FORCE
	@$(STAMP) $@ --log $(BUILD)/gds/gds.log --inputs $< flow/stream.py flow/stamp.py -- \
	    klayout -zz -r flow/stream.py -rd def_file=$(BUILD)/final/tarifa_sm.def -rd gds_file=$(BUILD)/final/tarifa_sm.gds

# Checks and pictures
check-floorplan: place
	python3 scripts/check_floorplan.py $(BUILD)/place/tarifa_sm.odb

image: place
	@$(STAMP) $(BUILD)/image/stamp --log $(BUILD)/image/image.log \
	    --inputs $(BUILD)/place/stamp flow/image.tcl $(SETUP) -- env QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl

check-clock: final
	python3 scripts/check_clock.py $(BUILD)/final/tarifa_sm.odb

# Hold delay cells counted by master against the release goal
check-hold-cells: final
	python3 scripts/check_hold_cells.py $(BUILD)/final/tarifa_sm.odb

pictures: final
	env QT_QPA_PLATFORM=offscreen PICTURE_STAGE=place $(OPENROAD) flow/pictures.tcl
	env QT_QPA_PLATFORM=offscreen PICTURE_STAGE=final $(OPENROAD) flow/pictures.tcl
	python3 flow/shrink_png.py $(BUILD)/pictures/placed_full.png $(BUILD)/pictures/placed.png
	python3 flow/shrink_png.py $(BUILD)/pictures/routed_full.png $(BUILD)/pictures/routed.png

# Clock trees over the floorplan, coloured by branch
tree-picture: final
	$(OPENROAD) flow/tree_picture.tcl
	python3 flow/tree_picture.py $(BUILD)/pictures/tree_final.txt $(BUILD)/pictures/tree.png

early: place
	signoff run signoff/tarifa_sm.toml --early $(BUILD)/place/tarifa_sm.odb --out $(BUILD)/signoff-early

# The whole sign-off of the level, then the project's own checks
# make signoff signs off both configurations: the final database (signoff/tarifa_sm.toml) and the IR ECO's
# database (signoff/tarifa_sm_eco.toml), which is the one handed off. The IR ECO needs only its own IR run on the
# final database, so the ECO, its sign-off and its own checks run beside the first sign-off, with their output in
# build/flow/ir_final/signoff.log, printed at the end. Every check runs even when an earlier one fails, and the
# target fails if any did. SIGNOFF_JOBS sets the cores that each sign-off command uses.
# SIGNOFF_FLAGS passes more options, such as --record.
SIGNOFF_JOBS ?= 7
SIGNOFF_FLAGS ?=
signoff: gds
	@status=0; mkdir -p $(BUILD)/ir_final; \
	( status=0; \
	  $(MAKE) signoff-ir-eco || status=1; \
	  $(MAKE) -k own-checks-ir-eco || status=1; \
	  exit $$status ) > $(BUILD)/ir_final/signoff.log 2>&1 & ir_job=$$!; \
	signoff run signoff/tarifa_sm.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k own-checks || status=1; \
	wait $$ir_job || status=1; \
	echo "make signoff: the IR ECO's database (from $(BUILD)/ir_final/signoff.log)"; \
	cat $(BUILD)/ir_final/signoff.log; \
	if [ $$status -ne 0 ]; then echo "make signoff: a check failed"; fi; \
	exit $$status

own-checks: check-floorplan check-clock check-hold-cells fourstate bist-fault-final scan-shift-final check-antenna

# BIST fault detection and scan shift on the final netlist
bist-fault-final: final
	python3 scripts/run_bist_fault.py NETLIST=$(BUILD)/final/tarifa_sm.v --build build/checks/bist_fault/final

scan-shift-final: final
	python3 scripts/run_scan_shift.py $(BUILD)/final/tarifa_sm.v

# The own checks on the IR ECO's database: clock tree, BIST fault detection, scan shift, the hand-off views and
# the antenna check on the layout
own-checks-ir-eco: check-clock-ir-eco check-hold-cells-ir-eco bist-fault-ir-eco scan-shift-ir-eco check-views \
    check-antenna-ir-eco

check-clock-ir-eco: ir_eco
	python3 scripts/check_clock.py $(BUILD)/ir_final/tarifa_sm.odb

check-hold-cells-ir-eco: ir_eco
	python3 scripts/check_hold_cells.py $(BUILD)/ir_final/tarifa_sm.odb

bist-fault-ir-eco: ir_eco
	python3 scripts/run_bist_fault.py NETLIST=$(BUILD)/ir_final/tarifa_sm.v --build build/checks/bist_fault/ir_final

scan-shift-ir-eco: ir_eco
	python3 scripts/run_scan_shift.py $(BUILD)/ir_final/tarifa_sm.v --build build/checks/scan/ir_final

clean-flow:
	rm -rf $(BUILD)

FORCE:

-include flow/ci.mk
-include flow/assert.mk
-include flow/views.mk
-include flow/ir_eco.mk
-include flow/antenna.mk
