# SYNTHESIS
SYNTH_DIR := build/synth
SYNTH_RTL := $(wildcard rtl/*.sv rtl/*.svh)
TIMING_MODES := func mbist scan
THREADS ?= 4
PYTHON ?= python3

.PHONY: synth timing-synth timing-place

synth: $(SYNTH_DIR)/icefisher.v

$(SYNTH_DIR)/icefisher.v $(SYNTH_DIR)/stat.txt &: $(call content,flow/synth.tcl $(SYNTH_RTL))
	mkdir -p $(SYNTH_DIR)
	SYNTH_DIR=$(SYNTH_DIR) THREADS=$(THREADS) yosys -q -l $(SYNTH_DIR)/synth.log -c flow/synth.tcl
	cat $(SYNTH_DIR)/stat.txt

# TIMING
# The netlist alone, with ideal clocks and no wires, and the placed database with estimated wires.
timing-synth: $(SYNTH_DIR)/icefisher.v
	mkdir -p $(SYNTH_DIR)/reports
	for mode in $(TIMING_MODES); do \
	  TIMING_DESIGN=$< TIMING_MODE=$$mode TIMING_REPORTS=$(SYNTH_DIR)/reports \
	    openroad -exit -no_init -no_splash -threads $(THREADS) flow/report_timing.tcl > $(SYNTH_DIR)/reports/timing_$$mode.log; \
	  head -3 $(SYNTH_DIR)/reports/timing_$$mode.rpt; \
	done

timing-place: build/flow/5_place.odb
	mkdir -p build/flow/reports
	for mode in $(TIMING_MODES); do \
	  TIMING_DESIGN=$< TIMING_MODE=$$mode TIMING_REPORTS=build/flow/reports \
	    openroad -exit -no_init -no_splash -threads $(THREADS) flow/report_timing.tcl > build/flow/reports/timing_$$mode.log; \
	  head -3 build/flow/reports/timing_$$mode.rpt; \
	done
