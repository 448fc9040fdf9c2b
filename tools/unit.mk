# -----------------------------------------------------------------------------
# unit.mk  unit tests in the four-state simulator
# -----------------------------------------------------------------------------

SIMULATOR ?= poppy

# Poppy compiles and runs at once, from the test's build folder, where it
# keeps its own files.
unit_run_poppy = $(SIMULATOR) sim -f "$$BENCH_FILES" --top "$$BENCH_TOP" --seed "$${BENCH_SEED:-1}" "$$@"

.PHONY: unit-poppy

unit-poppy:
	$(call run_unit_tests,$(UNIT_TESTS),poppy)

unit-%-poppy:
	$(call run_unit_tests,$*,poppy)
