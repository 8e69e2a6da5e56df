# RTL assertions

ASSERT_JOBS ?= 4
ASSERT_FLAGS ?=

.PHONY: assertions

# Run every bench run with the assertions compiled in, then the template set and BIST drain runs at four lanes
# ASSERT_FLAGS passes more options, such as --replace rtl/NAME.sv=COPY to simulate an edited copy.
assertions:
	python3 scripts/run_assertions.py --jobs $(ASSERT_JOBS) $(ASSERT_FLAGS)
	python3 scripts/run_assertions.py --jobs $(ASSERT_JOBS) --lanes 4 --only "tpl_sets;bist_drain" $(ASSERT_FLAGS)
