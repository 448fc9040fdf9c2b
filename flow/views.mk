# -----------------------------------------------------------------------------
# views.mk  hand-off views of the finished block
# -----------------------------------------------------------------------------

# Included by the root Makefile after flow/backend.mk, whose names it uses.

BUILD        ?= build/$(TOP)
STAMPS       ?= $(BUILD)/stamps
SETUP        ?= $(BUILD)/setup_generated.tcl
FINAL_DB     ?= $(BUILD)/final/kdc.odb
VIEW_THREADS ?= 4

VIEWS_DIR    = $(BUILD)/views
VIEW_CORNERS = slow fast typical
VIEW_LIBS    = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/kdc_$(corner).lib)
VIEW_SPEFS   = $(VIEWS_DIR)/kdc_slow.spef $(VIEWS_DIR)/kdc_fast.spef
VIEW_MODES   = func shift
VIEW_SDCS    = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/kdc_$(mode)_$(corner).sdc))
VIEW_COPIES  = $(VIEWS_DIR)/kdc.v
VIEW_FIGURES = $(VIEWS_DIR)/views_figures.txt

.PHONY: views check_views

views: $(VIEWS_DIR)/kdc.lef $(VIEW_LIBS) $(VIEW_SPEFS) $(VIEW_SDCS) $(VIEW_COPIES) $(VIEW_FIGURES)

# -----------------------------------------------------------------------------
# Input stamp
# -----------------------------------------------------------------------------

inputs_views = $(FINAL_DB:.odb=.def) flow/views.tcl flow/kit_vias.tcl flow/standalone_sdc.tcl \
               $(foreach mode,$(VIEW_MODES),constraints/kdc_$(mode).sdc) $(SETUP)

$(STAMPS)/views.sha: $(FINAL_DB) $(SETUP)

# -----------------------------------------------------------------------------
# Corner sessions
# -----------------------------------------------------------------------------

# One layout session a corner, each independent of the others, so that
# 'make -j3 views' runs them side by side. Each log is linked from the views
# folder before the session starts, so a failed session leaves it there too.
$(VIEW_LIBS): THREADS = $(VIEW_THREADS)
$(VIEWS_DIR)/kdc_%.lib: export VIEW_CORNER = $*
$(VIEWS_DIR)/kdc_%.lib: $(STAMPS)/views.sha
	mkdir -p $(VIEWS_DIR)/$*
	ln -sfn $*/log.txt $(VIEWS_DIR)/log_$*.txt
	$(call run_layout,flow/views.tcl,$(VIEWS_DIR)/$*)

# The abstract, the parasitics and the stand-alone SDC files come out of the
# sessions above.
$(VIEWS_DIR)/kdc.lef $(VIEWS_DIR)/kdc_slow.spef: $(VIEWS_DIR)/kdc_slow.lib
	@test -f $@ || { echo "views: the slow session wrote no $@"; exit 1; }

$(VIEWS_DIR)/kdc_fast.spef: $(VIEWS_DIR)/kdc_fast.lib
	@test -f $@ || { echo "views: the fast session wrote no $@"; exit 1; }

$(VIEWS_DIR)/kdc_func_%.sdc: $(VIEWS_DIR)/kdc_%.lib
	@test -f $@ || { echo "views: the $* session wrote no $@"; exit 1; }

$(VIEWS_DIR)/kdc_shift_%.sdc: $(VIEWS_DIR)/kdc_%.lib
	@test -f $@ || { echo "views: the $* session wrote no $@"; exit 1; }

# -----------------------------------------------------------------------------
# Netlist and figures
# -----------------------------------------------------------------------------

$(VIEWS_DIR)/kdc.v: $(STAMPS)/views.sha
	@mkdir -p $(@D)
	cp $(FINAL_DB:.odb=.v) $@

$(VIEW_FIGURES): $(VIEW_LIBS) flow/check_views.py
	python3 flow/check_views.py --figures $@ $(foreach corner,$(VIEW_CORNERS),--lib $(corner)=$(VIEWS_DIR)/kdc_$(corner).lib)
	@cat $@

# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

# Every stand-alone SDC is read back in a fresh session of its own, which has
# the corner's libraries and the delivered netlist alone. SDC_CHECK_FILES
# points the read-back at other files, and SDC_CHECK_CORNER then names their
# corner where the file name does not end in one.
SDC_CHECK_DIR     = $(BUILD)/sdc_check
SDC_CHECK_FILES  ?= $(VIEW_SDCS)
SDC_CHECK_CORNER ?=
SDC_CHECK_LOGS    = $(foreach file,$(SDC_CHECK_FILES),$(SDC_CHECK_DIR)/$(basename $(notdir $(file)))/log.txt)

$(SDC_CHECK_DIR)/%/log.txt: THREADS = $(VIEW_THREADS)
$(SDC_CHECK_DIR)/%/log.txt: export CHECK_SDC_FILE   = $(firstword $(filter %/$*.sdc $*.sdc,$(SDC_CHECK_FILES)))
$(SDC_CHECK_DIR)/%/log.txt: export CHECK_SDC_CORNER = $(or $(SDC_CHECK_CORNER),$(lastword $(subst _, ,$*)))
$(SDC_CHECK_DIR)/%/log.txt: export CHECK_SDC_DIR    = $(@D)
$(SDC_CHECK_DIR)/%/log.txt: FORCE
	$(call run_layout,flow/check_sdc.tcl,$(@D))

# Reads what 'make views' wrote and never rebuilds it: a missing view fails.
# Each corner session also timed every port under the project SDC and under
# the stand-alone file of each mode on the block's parasitics; the check holds
# the two slacks together.
check_views: $(SDC_CHECK_LOGS)
	python3 flow/check_views.py --def $(FINAL_DB:.odb=.def) --lef $(VIEWS_DIR)/kdc.lef \
	  $(foreach corner,$(VIEW_CORNERS),--lib $(corner)=$(VIEWS_DIR)/kdc_$(corner).lib) \
	  $(addprefix --sdc-log ,$(SDC_CHECK_LOGS)) \
	  $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),--slack $(VIEWS_DIR)/$(corner)/kdc_$(mode)_$(corner)_slack.txt))
