# -----------------------------------------------------------------------------
# handoff.mk  the folder handed to chip integration
# -----------------------------------------------------------------------------

# Included by the root Makefile after flow/backend.mk and flow/views.mk, whose
# names it uses.

HANDOFF_DIR   = $(BUILD)/handoff
HANDOFF_RUN  ?= local
HANDOFF_FILES = $(GDS) $(VIEWS_DIR)/kdc.lef $(VIEW_LIBS) $(VIEWS_DIR)/kdc.v $(VIEW_SPEFS) $(VIEW_SDCS) $(SETUP)

.PHONY: handoff

# The folder is removed before the views are checked, so that a failed check
# leaves none behind, and laid anew after it with exactly the files of the
# manifest.
handoff: views $(GDS)
	rm -rf $(HANDOFF_DIR)
	$(MAKE) --no-print-directory check_views
	mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_FILES) $(HANDOFF_DIR)/
	python3 flow/manifest.py --folder $(HANDOFF_DIR) --run '$(HANDOFF_RUN)'
	@cat $(HANDOFF_DIR)/MANIFEST.txt
