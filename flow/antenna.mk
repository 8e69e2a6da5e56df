# Tarifa-SM antenna check on the layout

# check_antennas sees only the SRAM abstracts, so the streamed layout is checked again with the kit's antenna deck,
# made strict, which counts the metal and gates inside the macros. On the full layout the deck runs for over half an
# hour. The check ends with status 1 on markers and 2 when it could not run.
ANTENNA_OUT := build/checks/antenna
ANTENNA_THREADS ?= 3
ANTENNA_CHECK := python3 scripts/check_antenna_gds.py --threads $(ANTENNA_THREADS)
ANTENNA_INPUTS := $(ANTENNA_OUT)/inputs
ANTENNA_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

.PHONY: check-antenna check-antenna-ir-eco check-antenna-bad

check-antenna: gds
	$(ANTENNA_CHECK) $(BUILD)/final/tarifa_sm.gds tarifa_sm $(ANTENNA_OUT)/final --odb $(BUILD)/final/tarifa_sm.odb

check-antenna-ir-eco: ir_eco
	$(ANTENNA_CHECK) $(BUILD)/ir_final/tarifa_sm.gds tarifa_sm $(ANTENNA_OUT)/ir_final --odb $(BUILD)/ir_final/tarifa_sm.odb

# Hold the check to one SRAM with a long Metal2 wire on an input
# The wire alone and the wire whose diode joins only through Metal3 must give markers, and rows in the marker table
# that the antenna ECO reads, and the wire with its diode joined on Metal2 must pass with a header alone. The kit's
# deck passes the second.
check-antenna-bad:
	$(ANTENNA_PYTHON) scripts/antenna_bad_input.py $(ANTENNA_INPUTS)/antenna_bad.gds --case bad
	$(ANTENNA_PYTHON) scripts/antenna_bad_input.py $(ANTENNA_INPUTS)/antenna_late_diode.gds --case late-diode
	$(ANTENNA_PYTHON) scripts/antenna_bad_input.py $(ANTENNA_INPUTS)/antenna_good.gds --case good
	@status=0; \
	for top in antenna_bad antenna_late_diode; do \
	    table=$(ANTENNA_OUT)/$$top.markers.tsv; \
	    $(ANTENNA_CHECK) --markers $$table $(ANTENNA_INPUTS)/$$top.gds $$top $(ANTENNA_OUT)/$$top; code=$$?; \
	    if [ $$code -eq 1 ]; then echo "check-antenna-bad: $$top has markers, as it must"; \
	    else echo "check-antenna-bad: $$top ended with status $$code, not with markers"; status=1; fi; \
	    rows=$$(tail -n +2 $$table 2>/dev/null | grep -c .); \
	    if [ -f $$table ] && [ $$rows -gt 0 ]; then echo "check-antenna-bad: $$top's marker table has $$rows rows"; \
	    else echo "check-antenna-bad: $$top's marker table is missing or empty"; status=1; fi; \
	done; \
	table=$(ANTENNA_OUT)/antenna_good.markers.tsv; \
	if $(ANTENNA_CHECK) --markers $$table $(ANTENNA_INPUTS)/antenna_good.gds antenna_good $(ANTENNA_OUT)/antenna_good; then \
	    echo "check-antenna-bad: antenna_good passed, as it must"; \
	else echo "check-antenna-bad: antenna_good did not pass"; status=1; fi; \
	if [ -f $$table ] && [ $$(grep -c . $$table) -eq 1 ]; then echo "check-antenna-bad: antenna_good's marker table has its header alone"; \
	else echo "check-antenna-bad: antenna_good's marker table is missing or has rows"; status=1; fi; \
	if [ $$status -eq 0 ]; then echo "PASS  check-antenna-bad"; else echo "FAIL  check-antenna-bad"; fi; \
	exit $$status
