# -----------------------------------------------------------------------------
# Makefile  build of the clusterer from RTL to placed layout
# -----------------------------------------------------------------------------

TOP       = kdc
BUILD     = build/$(TOP)
KIT_DIR  ?= $(FLOW_HOME)/platforms/asap7
RTL_FILES ?= $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')

include tools/tools.mk

SETUP     = $(BUILD)/setup_generated.tcl
NETLIST   = $(BUILD)/synth/kdc.v
FLOORPLAN = $(BUILD)/floorplan/kdc.odb
PLACED    = $(BUILD)/place/kdc.odb
STAMPS    = $(BUILD)/stamps

.PHONY: all setup synth equiv floorplan place check_floorplan clean FORCE
all: place

setup:     $(SETUP)
synth:     $(NETLIST)
floorplan: $(FLOORPLAN)
place:     $(PLACED)

# -----------------------------------------------------------------------------
# Input stamps
# -----------------------------------------------------------------------------

# Each stage reruns when the content of one of its inputs changes. A stamp
# holds the inputs' hashes and is rewritten only when these differ, so its
# date moves with content alone.
inputs_setup     = flow/make_setup.py constraints/kdc_func.sdc
inputs_synth     = $(RTL_FILES) tools/synth.tcl constraints/kdc_func.sdc $(SETUP)
inputs_floorplan = $(NETLIST) flow/setup.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl \
                   constraints/kdc_func.sdc $(SETUP)
inputs_place     = $(FLOORPLAN:.odb=.def) flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl \
                   constraints/kdc_func.sdc $(SETUP)

$(STAMPS)/setup.sha: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(inputs_setup); ls -l $(KIT_DIR)/lib/NLDM $(KIT_DIR)/lef; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(inputs_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/synth.sha:     $(SETUP)
$(STAMPS)/floorplan.sha: $(NETLIST) $(SETUP)
$(STAMPS)/place.sha:     $(FLOORPLAN) $(SETUP)

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

$(SETUP): $(STAMPS)/setup.sha
	python3 flow/make_setup.py --kit $(KIT_DIR) --sdc constraints/kdc_func.sdc --out $@

$(NETLIST): $(STAMPS)/synth.sha
	$(call run_synthesis,$(SETUP),$(@D))

$(FLOORPLAN): $(STAMPS)/floorplan.sha
	$(call run_layout,flow/floorplan.tcl,$(@D))

$(PLACED): $(STAMPS)/place.sha
	$(call run_layout,flow/place.tcl,$(@D))

equiv: $(NETLIST)
	$(call run_equivalence,$(SETUP),$(BUILD)/synth,$(BUILD)/equiv)

check_floorplan: $(PLACED)
	python3 flow/check_floorplan.py --def $(PLACED:.odb=.def) --setup $(SETUP) --zones $(BUILD)/floorplan/zones.txt

clean:
	rm -rf $(BUILD)

FORCE:

include flow/backend.mk
include flow/measure.mk
include tools/checks.mk
include tests/unit/unit.mk
include tools/unit.mk
include ci.mk
