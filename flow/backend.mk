# -----------------------------------------------------------------------------
# backend.mk  clock tree, routing, fill, GDS and pictures
# -----------------------------------------------------------------------------

# Included by the root Makefile after its own stages, whose names it uses.

BUILD      ?= build/$(TOP)
STAMPS     ?= $(BUILD)/stamps
SETUP      ?= $(BUILD)/setup_generated.tcl
PLACED     ?= $(BUILD)/place/kdc.odb
KIT_DIR    ?= $(FLOW_HOME)/platforms/asap7
OPENROAD   ?= openroad
PYTHON_EXE ?= python3
THREADS    ?= 8

CTS_DB     = $(BUILD)/cts/kdc.odb
GROUTE_DB  = $(BUILD)/groute/kdc.odb
ROUTE_DB   = $(BUILD)/route/kdc.odb
ECO_DB     = $(BUILD)/eco/kdc.odb
FINAL_DB   = $(BUILD)/final/kdc.odb
GDS        = $(BUILD)/final/kdc.gds
LAYOUT_PNG = $(BUILD)/pictures/layout.png
GROUTE_PNG = $(BUILD)/pictures/congestion.png

# Cell layouts of the three flavours; the SRAM models ship none, and are
# left empty in the GDS
CELL_GDS   = $(foreach flavour,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
MACRO_GDS  = $(wildcard $(KIT_DIR)/gds/fake*.gds)
EMPTY_GDS  = fake.*

# Trial settings of the ECO round (ps), and sign-off's parasitics if given
ECO_SETUP_MARGIN ?=
ECO_HOLD_MARGIN  ?=
ECO_SPEF_SLOW    ?=
ECO_SPEF_FAST    ?=

.PHONY: cts groute route eco final gds picture congestion

cts:        $(CTS_DB)
groute:     $(GROUTE_DB)
route:      $(ROUTE_DB)
eco:        $(ECO_DB)
final:      $(FINAL_DB)
gds:        $(GDS)
congestion: $(GROUTE_PNG)
picture:    $(LAYOUT_PNG) $(GROUTE_PNG)

# -----------------------------------------------------------------------------
# Input stamps
# -----------------------------------------------------------------------------

layout_scripts  = flow/setup.tcl flow/kit_vias.tcl flow/stage_report.tcl flow/clock_report.tcl constraints/kdc_func.sdc $(SETUP)
inputs_cts      = $(PLACED:.odb=.def) flow/cts.tcl $(layout_scripts)
inputs_groute   = $(CTS_DB:.odb=.def) flow/route.tcl $(layout_scripts)
inputs_route    = $(GROUTE_DB:.odb=.def) flow/route.tcl $(layout_scripts)
inputs_eco      = $(ROUTE_DB:.odb=.def) flow/eco.tcl $(layout_scripts) $(ECO_SPEF_SLOW) $(ECO_SPEF_FAST)
inputs_final    = $(ECO_DB:.odb=.def) flow/final.tcl $(layout_scripts)
inputs_gds      = $(FINAL_DB:.odb=.def) flow/gds.py $(SETUP) $(CELL_GDS) $(MACRO_GDS)
inputs_layout_png = $(FINAL_DB:.odb=.def) flow/picture.tcl $(SETUP)
inputs_groute_png = $(CTS_DB:.odb=.def) $(BUILD)/groute/first_congestion.rpt flow/picture.tcl $(SETUP)

$(STAMPS)/cts.sha:        $(PLACED) $(SETUP)
$(STAMPS)/groute.sha:     $(CTS_DB)
$(STAMPS)/route.sha:      $(GROUTE_DB)
$(STAMPS)/final.sha:      $(ECO_DB)
$(STAMPS)/gds.sha:        $(FINAL_DB)
$(STAMPS)/layout_png.sha: $(FINAL_DB)
$(STAMPS)/groute_png.sha: $(CTS_DB)

# The ECO round also reruns when its settings change.
$(STAMPS)/eco.sha: $(ROUTE_DB) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(inputs_eco); \
	   echo "settings '$(ECO_SETUP_MARGIN)' '$(ECO_HOLD_MARGIN)' '$(ECO_SPEF_SLOW)' '$(ECO_SPEF_FAST)'"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

$(CTS_DB): $(STAMPS)/cts.sha
	$(call run_layout,flow/cts.tcl,$(@D))

$(GROUTE_DB): export ROUTE_STEP = global
$(GROUTE_DB): $(STAMPS)/groute.sha
	$(call run_layout,flow/route.tcl,$(@D))

$(ROUTE_DB): export ROUTE_STEP = detailed
$(ROUTE_DB): $(STAMPS)/route.sha
	$(call run_layout,flow/route.tcl,$(@D))

$(ECO_DB): export ECO_SETUP_MARGIN := $(ECO_SETUP_MARGIN)
$(ECO_DB): export ECO_HOLD_MARGIN  := $(ECO_HOLD_MARGIN)
$(ECO_DB): export ECO_SPEF_SLOW    := $(ECO_SPEF_SLOW)
$(ECO_DB): export ECO_SPEF_FAST    := $(ECO_SPEF_FAST)
$(ECO_DB): $(STAMPS)/eco.sha
	$(call run_layout,flow/eco.tcl,$(@D))

$(FINAL_DB): $(STAMPS)/final.sha
	$(call run_layout,flow/final.tcl,$(@D))

# $(1): final DEF; the GDS is the target, its log beside it
define merge_gds
	$(PYTHON_EXE) flow/gds.py --def $(1) --setup $(SETUP) \
	  --lyt $(KIT_DIR)/KLayout/asap7.lyt $(addprefix --gds ,$(CELL_GDS) $(MACRO_GDS)) \
	  --allow-empty '$(EMPTY_GDS)' --top $(TOP) --out $@ > $(@D)/gds_log.txt 2>&1 \
	  || { tail -20 $(@D)/gds_log.txt; exit 1; }
endef

$(GDS): $(STAMPS)/gds.sha
	$(call merge_gds,$(FINAL_DB:.odb=.def))

# -----------------------------------------------------------------------------
# Pictures
# -----------------------------------------------------------------------------

# $(1): DEF, $(2): congestion report or nothing, $(3): log
define draw_pictures
	mkdir -p $(BUILD)/pictures
	FLOW_BUILD=$(BUILD) THREADS=$(THREADS) PICTURE_DEF=$(1) PICTURE_DIR=$(BUILD)/pictures PICTURE_CONGESTION=$(2) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl > $(3) 2>&1 \
	  || { tail -20 $(3); exit 1; }
endef

$(LAYOUT_PNG): $(STAMPS)/layout_png.sha
	$(call draw_pictures,$(FINAL_DB:.odb=.def),,$(BUILD)/pictures/layout_log.txt)

# The congestion map needs only the first global route's report, which a
# route that stops on overflow writes too: after a failed 'make groute',
# 'make congestion' draws where it failed.
$(GROUTE_PNG): $(STAMPS)/groute_png.sha
	$(call draw_pictures,$(CTS_DB:.odb=.def),$(BUILD)/groute/first_congestion.rpt,$(BUILD)/pictures/congestion_log.txt)

# Small pictures of the final layout and of the final global route's
# congestion for the README and the run records: drawn at full width, then
# halved.
.PHONY: readme_pictures
readme_pictures: $(LAYOUT_PNG) $(GROUTE_DB)
	mkdir -p $(BUILD)/pictures_groute
	FLOW_BUILD=$(BUILD) THREADS=$(THREADS) PICTURE_DEF=$(CTS_DB:.odb=.def) PICTURE_DIR=$(BUILD)/pictures_groute \
	  PICTURE_CONGESTION=$(BUILD)/groute/groute_congestion.rpt QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(BUILD)/pictures_groute/congestion_log.txt 2>&1 \
	  || { tail -20 $(BUILD)/pictures_groute/congestion_log.txt; exit 1; }
	python3 flow/shrink_png.py $(BUILD)/pictures/placement.png doc/layout.png
	python3 flow/shrink_png.py $(BUILD)/pictures/signals.png runs/routed_layout.png
	python3 flow/shrink_png.py $(BUILD)/pictures_groute/congestion.png runs/congestion.png
