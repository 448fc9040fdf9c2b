# -----------------------------------------------------------------------------
# eco1.mk  ECO 1 on release 1.0's routed database
# -----------------------------------------------------------------------------

# Included by the root Makefile after the release's own stages, whose names it
# uses. Release 1.0 builds as before; ECO 1 starts from its routed database
# before fill and works in a build folder of its own.

ECO1          = build/kdc_eco1
ECO1_COPY     = $(ECO1)/src
ECO1_PATCHES  = eco/rtl.patch eco/bench.patch
ECO1_DESIGN   = $(ECO1)/design.json
ECO1_SETUP    = $(ECO1)/setup_generated.tcl
ECO1_SYNTH    = $(ECO1)/synth/kdc.v
ECO1_NETLIST  = eco/kdc_eco1.v
ECO1_DB       = $(ECO1)/eco/kdc.odb
ECO1_FINAL    = $(ECO1)/final/kdc.odb
ECO1_GDS      = $(ECO1)/final/kdc.gds
ECO1_FINAL_V  = $(ECO1)/final_netlist/kdc_func.v
ECO1_START   := $(ECO_DB)
ECO1_RTL     := $(addprefix $(ECO1_COPY)/,$(RTL_FILES))
ECO1_COPIED   = design.json rtl tb model tests/unit tests/xcheck tests/cases

# The rules below serve the release's own build folder; a make of the ECO's
# folder by the release's rules (the hand-off) reads them no more.
ifeq ($(BUILD),build/$(TOP))

.PHONY: eco1 eco1_copy eco1_netlist eco1_gds equiv_eco1 xcheck_eco1 unit_eco1

eco1:      $(ECO1_GDS)
eco1_copy: $(ECO1_DESIGN)
eco1_gds:  $(ECO1_GDS)

# -----------------------------------------------------------------------------
# Input stamps
# -----------------------------------------------------------------------------

inputs_eco1_copy  = $(ECO1_PATCHES) eco/patched_design.py design.json \
                    $(shell find $(ECO1_COPIED) -type f | sort)
inputs_eco1_synth = $(ECO1_DESIGN) $(ECO1_RTL) tools/synth.tcl constraints/kdc_func.sdc $(SETUP)
inputs_eco1       = $(ECO1_START:.odb=.def) $(ECO1_NETLIST) flow/eco_function.tcl $(layout_scripts)
inputs_eco1_final = $(ECO1_DB:.odb=.def) flow/final.tcl $(layout_scripts)
inputs_eco1_gds   = $(ECO1_FINAL:.odb=.def) flow/gds.py $(SETUP) $(CELL_GDS) $(MACRO_GDS)
inputs_eco1_final_netlist = $(ECO1_FINAL:.odb=.def) flow/setup.tcl flow/netlist.tcl $(SETUP)

$(STAMPS)/eco1_synth.sha:         $(ECO1_DESIGN) $(SETUP)
$(STAMPS)/eco1.sha:               $(ECO1_START)
$(STAMPS)/eco1_final.sha:         $(ECO1_DB)
$(STAMPS)/eco1_gds.sha:           $(ECO1_FINAL)
$(STAMPS)/eco1_final_netlist.sha: $(ECO1_FINAL)

# -----------------------------------------------------------------------------
# Patched copy and its synthesis
# -----------------------------------------------------------------------------

# The copy holds the RTL, the bench and the tests that the patches change,
# with the design file, model and test cases that the unit tests read beside
# them; the sign-off's bench reads the cases and the model from the project
# itself.
$(ECO1_DESIGN): $(STAMPS)/eco1_copy.sha
	rm -rf $(ECO1_COPY)
	mkdir -p $(ECO1_COPY)
	cp -r --parents $(ECO1_COPIED) $(ECO1_COPY)/
	for patch in $(ECO1_PATCHES); do patch -p1 -s -d $(ECO1_COPY) < $$patch || exit 1; done
	python3 eco/patched_design.py --copy $(ECO1_COPY) > $@

$(ECO1_SETUP): $(SETUP)
	mkdir -p $(@D)
	cp $< $@

$(ECO1_SYNTH): private RTL_FILES = $(ECO1_RTL)
$(ECO1_SYNTH): $(STAMPS)/eco1_synth.sha
	$(call run_synthesis,$(SETUP),$(@D))

# The ECO netlist is generated from the patched RTL's synthesis and committed;
# the copy in eco/ must be the one that its generator writes.
eco1_netlist: $(ECO1_SYNTH)
	mkdir -p $(ECO1)/netlist
	python3 eco/make_eco_netlist.py --netlist $(ECO1_SYNTH) --registers eco/registers.txt \
	  $$(sed -n 's/^set \(cell\|macro\)_lefs *{\(.*\)}/\2/p' $(SETUP) | tr ' ' '\n' | sed 's/^/--lef /') \
	  --out $(ECO1)/netlist/kdc_eco1.v
	diff -u $(ECO1_NETLIST) $(ECO1)/netlist/kdc_eco1.v | head -n 40; \
	cmp -s $(ECO1_NETLIST) $(ECO1)/netlist/kdc_eco1.v \
	  || { echo "eco1_netlist: $(ECO1_NETLIST) is not what its generator writes"; exit 1; }

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

$(ECO1_DB): private BUILD = $(ECO1)
$(ECO1_DB): export ECO_START_DB = $(abspath $(ECO1_START))
$(ECO1_DB): export ECO_NETLIST = $(ECO1_NETLIST)
$(ECO1_DB): $(STAMPS)/eco1.sha $(ECO1_SETUP)
	$(call run_layout,flow/eco_function.tcl,$(@D))

$(ECO1_FINAL): private BUILD = $(ECO1)
$(ECO1_FINAL): $(STAMPS)/eco1_final.sha
	$(call run_layout,flow/final.tcl,$(@D))

$(ECO1_GDS): $(STAMPS)/eco1_gds.sha
	$(call merge_gds,$(ECO1_FINAL:.odb=.def))

$(ECO1_FINAL_V): private BUILD = $(ECO1)
$(ECO1_FINAL_V): export NETLIST_STAGE = final
$(ECO1_FINAL_V): $(STAMPS)/eco1_final_netlist.sha
	$(call run_layout,flow/netlist.tcl,$(@D))

# -----------------------------------------------------------------------------
# Checks of the patched design
# -----------------------------------------------------------------------------

# The ECO layout's functional netlist against the patched RTL
equiv_eco1: private RTL_FILES = $(ECO1_RTL)
equiv_eco1: $(ECO1_FINAL_V) $(ECO1_SYNTH)
	$(call run_equivalence,$(SETUP),$(ECO1_FINAL_V),$(ECO1)/synth/stages,$(ECO1)/equiv,scan_out)

# The four-state reset check runs in the copy, on its patched RTL and bench
xcheck_eco1: $(ECO1_DESIGN)
	$(MAKE) --no-print-directory -C $(ECO1_COPY) -f $(CURDIR)/tools/checks.mk xcheck \
	  RTL_FILES="$(RTL_FILES)" CHECKS=$(abspath $(ECO1))/checks

unit_eco1: $(ECO1_DESIGN)
	$(MAKE) --no-print-directory -C $(ECO1_COPY) -f $(CURDIR)/tests/unit/unit.mk unit \
	  UNIT_BUILD=$(abspath $(ECO1))/unit

# -----------------------------------------------------------------------------
# Own checks of the ECO layout
# -----------------------------------------------------------------------------

.PHONY: check_floorplan_eco1 scan_shift_eco1 measure_eco1

# The floorplan, pin and chain rules on the ECO's database before fill, as the
# release's are checked on its placement before the clock tree
check_floorplan_eco1: $(ECO1_DB)
	python3 flow/check_floorplan.py --def $(ECO1_DB:.odb=.def) --setup $(SETUP) --zones $(BUILD)/floorplan/zones.txt

# Scan shift through every chain of the final ECO netlist, with the chains
# read from the ECO's database as it stitched them
scan_shift_eco1: $(ECO1_FINAL)
	$(MAKE) --no-print-directory scan_shift SCAN_BUILD=build/scan_eco1 \
	  SCAN_NETLIST=$(ECO1)/final/kdc.v SCAN_STITCHED=$(ECO1_DB:.odb=.def)

# Utilization, SLVT share and SRAM power of the ECO layout, and both
# correlation results against the ECO's sign-off: wire delay on its final
# database, and the release's stage estimates against its sign-off slack
measure_eco1:
	$(MAKE) --no-print-directory measure MEASURE_OUT=build/measure_eco1 SIGNOFF_DIR=build/signoff/kdc_eco1 \
	  MEASURE_DEF=$(ECO1_FINAL:.odb=.def) MEASURED_DB=$(ECO1_FINAL) MEASURED_SPEF=$(ECO1)/final/kdc.spef

# -----------------------------------------------------------------------------
# Hand-off of release 1.1
# -----------------------------------------------------------------------------

# The views, their check and the hand-off folder of the ECO layout, made by
# the release's own rules on the ECO's build folder, whose database and GDS
# are taken as they are.
.PHONY: handoff_eco1
handoff_eco1: $(ECO1_GDS) $(ECO1_SETUP)
	$(MAKE) --no-print-directory handoff BUILD=$(ECO1) -o $(ECO1_FINAL) -o $(ECO1_GDS) -o $(ECO1_SETUP) \
	  HANDOFF_RUN='$(HANDOFF_RUN)'

handoff: handoff_eco1

endif
