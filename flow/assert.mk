# RTL assertions

ASSERT_JOBS ?= 4
ASSERT_FLAGS ?=

.PHONY: assertions

# Run every bench run with the assertions compiled in
# ASSERT_FLAGS passes more options, such as --replace rtl/NAME.sv=COPY to simulate an edited copy.
assertions:
	python3 scripts/run_assertions.py --jobs $(ASSERT_JOBS) $(ASSERT_FLAGS)
