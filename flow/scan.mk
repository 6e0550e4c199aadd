# SCAN CHAINS
# The chains are stitched on the globally placed database, ahead of repair and detailed placement,
# with the layout thread count (flow/flow.mk).
THREADS ?= 4
SCAN_PLACED ?= $(FLOW_DIR)/4_gpl.odb
SCAN_STITCHED ?= $(FLOW_DIR)/4_scan.odb
SCAN_NETLIST ?= $(SCAN_STITCHED:.odb=.v)
SCAN_REPORTS ?= $(FLOW_DIR)/reports
SCAN_CHAINS_JSON := $(SCAN_REPORTS)/scan_chains.json
SCAN_DB ?= $(SCAN_STITCHED)
SCAN_SIM_DIR ?= build/scan/sim
OPENROAD_PYTHON := openroad -python -no_splash -no_init -threads $(THREADS) -exit

.PHONY: scan-stitch scan-check scan-sim

scan-stitch: $(SCAN_STITCHED)

$(SCAN_STITCHED) $(SCAN_NETLIST) $(SCAN_CHAINS_JSON) &: $(call content,$(SCAN_PLACED) flow/scan_stitch.py)
	mkdir -p $(dir $(SCAN_STITCHED)) $(SCAN_REPORTS)
	openroad -python -no_splash -no_init -threads $(LAYOUT_THREADS) -exit flow/scan_stitch.py $(SCAN_PLACED) $(SCAN_STITCHED) \
	  --report $(SCAN_REPORTS)/scan_chains.rpt --json $(SCAN_CHAINS_JSON) --netlist $(SCAN_NETLIST)

# Any later database can be checked too: make scan-check SCAN_DB=build/flow/5_place.odb
scan-check: $(SCAN_DB)
	$(OPENROAD_PYTHON) scripts/scan_chains.py $(SCAN_DB)

scan-sim: $(SCAN_NETLIST) $(SCAN_CHAINS_JSON)
	THREADS=$(THREADS) scripts/scan_shift.sh $(SCAN_NETLIST) $(SCAN_CHAINS_JSON) $(SCAN_SIM_DIR)
