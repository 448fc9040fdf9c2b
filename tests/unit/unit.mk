# -----------------------------------------------------------------------------
# unit.mk  unit tests, in Verilator unless told otherwise
# -----------------------------------------------------------------------------

UNIT_TESTS     ?= macros regport sector lane builder expander top_smoke
UNIT_BUILD     ?= build/unit
UNIT_SIMULATOR ?= verilator

# Another simulator's run command stands in unit_run_NAME, in tools/unit.mk.
unit_run_verilator =

.PHONY: unit $(addprefix unit-,$(UNIT_TESTS))

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# Every test runs, also after a failure, each in its own folder, and the
# recipe fails when one of them did.
# $(1): tests, $(2): simulator
define run_unit_tests
	$(if $(filter verilator,$(2))$(value unit_run_$(2)),,$(error no run command for the simulator $(2)))
	@mkdir -p $(UNIT_BUILD)
	@passed=0; failed=0; \
	for test in $(1); do \
	  work=$(abspath $(UNIT_BUILD))/$${test}$(if $(filter-out verilator,$(2)),_$(2)); \
	  mkdir -p $$work; \
	  start=$$(date +%s); \
	  if UNIT_WORK=$$work UNIT_RUN='$(unit_run_$(2))' tests/unit/$$test/run.sh > $$work/unit.log 2>&1; then \
	    result=pass; passed=$$((passed + 1)); \
	  else \
	    result=FAIL; failed=$$((failed + 1)); \
	    tail -n 20 $$work/unit.log | sed "s/^/$$test: /"; \
	  fi; \
	  printf '%-10s %-5s %5d s  %s\n' $$test $$result $$(( $$(date +%s) - start )) $(UNIT_BUILD)/$${test}$(if $(filter-out verilator,$(2)),_$(2))/unit.log; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

unit:
	$(call run_unit_tests,$(UNIT_TESTS),$(UNIT_SIMULATOR))

$(addprefix unit-,$(UNIT_TESTS)):
	$(call run_unit_tests,$(patsubst unit-%,%,$@),$(UNIT_SIMULATOR))
