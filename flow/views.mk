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
VIEW_COPIES  = $(VIEWS_DIR)/kdc.v $(VIEWS_DIR)/kdc_func.sdc $(VIEWS_DIR)/kdc_shift.sdc
VIEW_FIGURES = $(VIEWS_DIR)/views_figures.txt

.PHONY: views check_views

views: $(VIEWS_DIR)/kdc.lef $(VIEW_LIBS) $(VIEW_SPEFS) $(VIEW_COPIES) $(VIEW_FIGURES)

# -----------------------------------------------------------------------------
# Input stamp
# -----------------------------------------------------------------------------

inputs_views = $(FINAL_DB:.odb=.def) flow/views.tcl flow/kit_vias.tcl constraints/kdc_func.sdc $(SETUP)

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

# The abstract and the parasitics come out of the sessions above.
$(VIEWS_DIR)/kdc.lef $(VIEWS_DIR)/kdc_slow.spef: $(VIEWS_DIR)/kdc_slow.lib
	@test -f $@ || { echo "views: the slow session wrote no $@"; exit 1; }

$(VIEWS_DIR)/kdc_fast.spef: $(VIEWS_DIR)/kdc_fast.lib
	@test -f $@ || { echo "views: the fast session wrote no $@"; exit 1; }

# -----------------------------------------------------------------------------
# Copies and figures
# -----------------------------------------------------------------------------

$(VIEWS_DIR)/kdc.v: $(STAMPS)/views.sha
	@mkdir -p $(@D)
	cp $(FINAL_DB:.odb=.v) $@

$(VIEWS_DIR)/kdc_%.sdc: constraints/kdc_%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_FIGURES): $(VIEW_LIBS) flow/check_views.py
	python3 flow/check_views.py --figures $@ $(foreach corner,$(VIEW_CORNERS),--lib $(corner)=$(VIEWS_DIR)/kdc_$(corner).lib)
	@cat $@

# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

# Reads what 'make views' wrote and never rebuilds it: a missing view fails.
check_views:
	python3 flow/check_views.py --def $(FINAL_DB:.odb=.def) --lef $(VIEWS_DIR)/kdc.lef \
	  $(foreach corner,$(VIEW_CORNERS),--lib $(corner)=$(VIEWS_DIR)/kdc_$(corner).lib)
