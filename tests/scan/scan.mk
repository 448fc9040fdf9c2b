# -----------------------------------------------------------------------------
# scan.mk  scan shift simulation of the routed netlist
# -----------------------------------------------------------------------------

SCAN_BUILD    ?= build/scan
SCAN_NETLIST  ?= $(BUILD)/final/kdc.v
SCAN_STITCHED ?= $(BUILD)/place/kdc.def
SCAN_RUN      ?= $(SCAN_BUILD)/final
SCAN_JOBS     ?= 8

SCAN_CELLS  = $(SCAN_BUILD)/cells.v
SCAN_CHAINS = $(SCAN_BUILD)/chains.hex
SCAN_MACROS = $(wildcard tb/macros/*.sv)
SCAN_BENCH  = $(SCAN_RUN)/obj/Vkdc_scan_tb

.PHONY: scan_shift

# The chains are read from the layout as stitched, before the clock tree and
# repair, so that a later stage that breaks a chain shows as a difference.
$(SCAN_CHAINS): tests/scan/scan_chains.py $(SCAN_STITCHED)
	@mkdir -p $(@D)
	python3 tests/scan/scan_chains.py --def $(SCAN_STITCHED) --hex $@ --order $(@:.hex=.txt)

$(SCAN_CELLS): tests/scan/cell_models.py
	@mkdir -p $(@D)
	python3 tests/scan/cell_models.py --lib $(KIT_DIR)/lib/NLDM --out $@

$(SCAN_BENCH): tests/scan/kdc_scan_tb.sv $(SCAN_CELLS) $(SCAN_MACROS) $(SCAN_NETLIST)
	@mkdir -p $(SCAN_RUN)
	@echo "compiling $(SCAN_NETLIST), log in $(SCAN_RUN)/build.log"
	@verilator --binary --timing --top-module kdc_scan_tb --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style -j $(SCAN_JOBS) -CFLAGS -O1 -Mdir $(@D) \
	  $(SCAN_CELLS) $(SCAN_MACROS) $(SCAN_NETLIST) tests/scan/kdc_scan_tb.sv \
	  > $(SCAN_RUN)/build.log 2>&1 || { tail -n 20 $(SCAN_RUN)/build.log; exit 1; }

scan_shift: $(SCAN_BENCH) $(SCAN_CHAINS)
	@$(SCAN_BENCH) +chains=$(SCAN_CHAINS) > $(SCAN_RUN)/shift.log 2>&1; \
	status=$$?; \
	cat $(SCAN_RUN)/shift.log; \
	exit $$status
