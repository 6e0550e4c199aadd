# Icefisher-ELR build: synthesis, layout, simulation and sign-off.
SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/icefisher.toml
THREADS ?= 4
export THREADS

# CONTENT STAMPS
# A result is made again when the content of one of its inputs changes, not its date. Rules name
# their inputs through $(call content,FILES), which stands for one stamp per file under
# build/stamps that holds the file's hash. A stamp's date moves only when the hash changes, so a
# checkout, a copy or a touch that leaves a file as it was makes nothing again, and a stage that is
# run again and writes the same database leaves the stages after it alone. A new stamp takes its
# file's date. In recipes, $(call source_of,$<) names the file behind a stamp. Since every stamp is
# checked on every call, 'make -n' lists each stage whose inputs exist as if it were out of date;
# 'make --trace' shows what a real run does and why.
STAMPS := build/stamps
content = $(patsubst %,$(STAMPS)/%.sha,$(1))
source_of = $(patsubst $(STAMPS)/%.sha,%,$(1))
.PRECIOUS: $(STAMPS)/%.sha
.NOTINTERMEDIATE: $(STAMPS)/%.sha
$(STAMPS)/%.sha: % FORCE
	@mkdir -p $(@D); hash=$$(sha1sum < $* | cut -c1-40); \
	  if [ ! -f $@ ]; then echo $$hash > $@; touch -r $* $@; \
	  elif [ "$$(cat $@)" != "$$hash" ]; then echo $$hash > $@; fi
.PHONY: FORCE
FORCE:

include flow/synth.mk
include flow/flow.mk
include flow/scan.mk
include tests/reset/reset.mk
include tests/unit/unit.mk
include flow/gds.mk
include flow/views.mk

# GENERATED SOURCES
rtl/icefisher_decim_coef.svh: $(call content,model/decim_coefficients.py)
	$(PYTHON) model/decim_coefficients.py > $@

.PHONY: cases
cases:
	$(PYTHON) model/make_cases.py

# CHECKS
.PHONY: model-test bench early ci signoff script-tests help

model-test:
	$(PYTHON) -m pytest -q model/test_model.py

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants

early: build/flow/5_place.odb
	$(SIGNOFF) run $(CONFIG) --early build/flow/5_place.odb

ci: model-test bench script-tests reset-x unit place early check_floorplan

# SIGN-OFF
# The full sign-off run, then the project's checks of what it does not measure. Every step runs
# whatever the steps before it gave, and the target fails unless all of them passed.
SIGNOFF_OUT := build/signoff/icefisher
OWN_DIR := build/own-checks

# $(call own_step,NAME,COMMAND) keeps the step's log and adds its line to the summary.
define own_step
	@echo "signoff: $(1)"
	@status=0; $(2) > $(OWN_DIR)/$(1).log 2>&1 || status=$$?; tail -n 4 $(OWN_DIR)/$(1).log; \
	  if [ $$status -eq 0 ]; then verdict=PASS; else verdict=FAIL; fi; \
	  detail=$$(grep -v -e '^[[:space:]]*$$' -e 'swig/python' -e '$$finish' -e ' PASS$$' -e ' FAIL$$' $(OWN_DIR)/$(1).log | tail -n 1 || true); \
	  printf '%-14s %s  %s\n' $(1) $$verdict "$$detail" >> $(OWN_DIR)/summary
endef

# SCAN SHIFT WITH DELAYS
# The shift simulation with the delays of the final stage's extraction, which is sign-off's, at the
# slow and the fast corner. It takes about half an hour a corner, so it runs apart from make signoff,
# whose own step shifts the chains without delays.
SCAN_CORNER_SPEFS = slow_1p08V_125C=$(FLOW_DIR)/final_slow.spef fast_1p32V_m40C=$(FLOW_DIR)/final_fast.spef

.PHONY: mbist-record scan-record
mbist-record: $(FLOW_DIR)/final.v
	$(PYTHON) scripts/mbist_record.py --netlist $(FLOW_DIR)/final.v --work build/mbist --record runs/mbist.rst --threads $(THREADS)

scan-record: $(FLOW_DIR)/final.v $(SCAN_CHAINS_JSON)
	SCAN_RECORD=runs/scan.rst THREADS=$(THREADS) scripts/scan_shift.sh $(FLOW_DIR)/final.v $(SCAN_CHAINS_JSON) build/scan/record $(SCAN_CORNER_SPEFS)

signoff: $(SYNTH_DIR)/icefisher.v $(SYNTH_DIR)/stat.txt $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.gds $(FLOW_DIR)/reports/stage_timing.txt
	@rm -rf $(OWN_DIR)
	@mkdir -p $(OWN_DIR)
	@status=0; $(SIGNOFF) run $(CONFIG) -j $(THREADS) --record --out $(SIGNOFF_OUT) 2>&1 | tee $(OWN_DIR)/signoff.log || status=$$?; \
	  verdict=$$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' $(SIGNOFF_OUT)/report.json 2>/dev/null || echo none); \
	  if [ "$$verdict" = PASS ] && [ $$status -eq 0 ]; then result=PASS; else result=FAIL; fi; \
	  printf '%-14s %s  %s\n' signoff $$result "verdict $$verdict, exit status $$status" >> $(OWN_DIR)/summary
	$(call own_step,scan-chains,$(OPENROAD_PYTHON) scripts/scan_chains.py $(FLOW_DIR)/final.odb)
	$(call own_step,scan-shift,THREADS=$(THREADS) scripts/scan_shift.sh $(FLOW_DIR)/final.v $(SCAN_CHAINS_JSON) build/scan/final)
	$(call own_step,reset-x,bash scripts/reset_x_check.sh rtl $(RESET_X_DIR))
	$(call own_step,sram-slack,$(PYTHON) scripts/sram_slack.py $(SIGNOFF_OUT))
	$(call own_step,utilization,$(OPENROAD_PYTHON) scripts/utilization.py $(SYNTH_DIR)/stat.txt $(FLOW_DIR)/final.odb)
	$(call own_step,em,$(OPENROAD_PYTHON) scripts/em_check.py $(SIGNOFF_OUT) $(FLOW_DIR)/final.odb)
	$(call own_step,signal-layers,$(OPENROAD_PYTHON) scripts/signal_layers.py $(FLOW_DIR)/final.odb)
	$(call own_step,mbist,$(PYTHON) scripts/mbist_record.py --netlist $(FLOW_DIR)/final.v --work build/mbist --record runs/mbist.rst --threads $(THREADS))
	@echo "SUMMARY"
	@cat $(OWN_DIR)/summary
	@awk '$$2 != "PASS" { failed++ } END { if (failed) { print failed " of " NR " steps failed"; exit 1 } }' $(OWN_DIR)/summary

# SCRIPT TESTS
# Each own script on a good sample, which must pass, and on bad ones, which must fail with the
# expected message.
SCRIPT_TESTS := build/script-tests
SCRIPT_FIXTURES := tests/scripts
SRAM_CASES := $(SCRIPT_FIXTURES)/sram_slack
MBIST_LOGS := $(SCRIPT_FIXTURES)/mbist
SPEF_CASES := $(SCRIPT_FIXTURES)/spef_merge
SPEF_MERGE = $(PYTHON) flow/spef_merge.py
LAYER_CASES := good top empty
comma := ,
# The sign-off folders of the cases hold no layout, so every run names its netlist.
SRAM_SLACK = $(PYTHON) scripts/sram_slack.py
SRAM_NETLIST = --netlist $(SRAM_CASES)/final.v

# $(call script_test,NAME,pass or fail,TEXT,COMMAND) notes whether the script ended as expected.
define script_test
	@status=0; $(4) > $(SCRIPT_TESTS)/$(1).log 2>&1 || status=$$?; \
	  case "$(2):$$status" in pass:0|fail:[1-9]*) outcome=expected ;; *) outcome=WRONG ;; esac; \
	  grep -qF -- '$(3)' $(SCRIPT_TESTS)/$(1).log || outcome=WRONG; \
	  echo "$(1): should $(2), status $$status, $$outcome" | tee -a $(SCRIPT_TESTS)/results
endef

$(SCRIPT_TESTS)/chains_balanced.odb: $(call content,tests/scripts/make_chain_db.py)
	@mkdir -p $(SCRIPT_TESTS)
	$(OPENROAD_PYTHON) tests/scripts/make_chain_db.py 50,50,50,51 $@ > $@.log 2>&1

$(SCRIPT_TESTS)/chains_unbalanced.odb: $(call content,tests/scripts/make_chain_db.py)
	@mkdir -p $(SCRIPT_TESTS)
	$(OPENROAD_PYTHON) tests/scripts/make_chain_db.py 50,50,50,52 $@ > $@.log 2>&1

$(SCRIPT_TESTS)/rows.odb: $(call content,tests/scripts/make_rows_db.py)
	@mkdir -p $(SCRIPT_TESTS)
	$(OPENROAD_PYTHON) tests/scripts/make_rows_db.py $@ > $@.log 2>&1

$(SCRIPT_TESTS)/layers_%.odb: $(call content,tests/scripts/make_layers_db.py)
	@mkdir -p $(SCRIPT_TESTS)
	$(OPENROAD_PYTHON) tests/scripts/make_layers_db.py $* $@ > $@.log 2>&1

$(SCRIPT_TESTS)/grid.odb: $(call content,tests/scripts/make_grid_db.py)
	@mkdir -p $(SCRIPT_TESTS)
	$(OPENROAD_PYTHON) tests/scripts/make_grid_db.py $@ > $@.log 2>&1

script-tests: $(SCRIPT_TESTS)/chains_balanced.odb $(SCRIPT_TESTS)/chains_unbalanced.odb $(SCRIPT_TESTS)/rows.odb \
  $(SCRIPT_TESTS)/grid.odb $(PAD_CASES:%=$(SCRIPT_TESTS)/pads_%.odb) $(LAYER_CASES:%=$(SCRIPT_TESTS)/layers_%.odb)
	@rm -f $(SCRIPT_TESTS)/results
	$(call script_test,sram-good,pass,SRAM SLACK PASS,$(SRAM_SLACK) $(SRAM_NETLIST) $(SRAM_CASES)/good)
	$(call script_test,sram-tied,pass,tied in tmem: A_BM[1:0]=1 (tie cell)$(comma) A_DIN[1]=0 (tie cell$(comma) 2 stages),$(SRAM_SLACK) $(SRAM_NETLIST) $(SRAM_CASES)/good)
	$(call script_test,sram-tied-case,pass,tied in bank2: A_BM[1:0]=1 (tie cell)$(comma) A_DIN[1]=1 (case analysis),$(SRAM_SLACK) $(SRAM_NETLIST) $(SRAM_CASES)/good)
	$(call script_test,sram-low-read,fail,rdata_q[0]$$_DFF_P_/D: 0.412 ns,$(SRAM_SLACK) $(SRAM_NETLIST) $(SRAM_CASES)/low_read)
	$(call script_test,sram-untimed-input,fail,A_WEN is not timed and not tied: driven by sg13g2_sdfrbp_1,$(SRAM_SLACK) $(SRAM_NETLIST) $(SRAM_CASES)/untimed_input)
	$(call script_test,sram-missing-read,fail,tmem has 1 timed read-data registers from 1 of its 2,$(SRAM_SLACK) $(SRAM_NETLIST) $(SRAM_CASES)/missing_read)
	$(call script_test,sram-early,fail,an early run writes none,$(SRAM_SLACK) $(SRAM_NETLIST) $(SRAM_CASES)/early)
	$(call script_test,sram-cut,fail,cut short,$(SRAM_SLACK) $(SRAM_NETLIST) $(SRAM_CASES)/cut)
	$(call script_test,sram-garbled,fail,cannot read: slack,$(SRAM_SLACK) $(SRAM_NETLIST) $(SRAM_CASES)/garbled)
	$(call script_test,sram-no-run,fail,has 0 slow corners,$(SRAM_SLACK) $(SRAM_NETLIST) $(SCRIPT_TESTS)/no-such-run)
	$(call script_test,sram-tie-driven,fail,tmem_slice.u_sram.u_macro/A_DIN[1] is not timed and not tied: driven by sg13g2_sdfrbp_1,$(SRAM_SLACK) --netlist $(SRAM_CASES)/driven.v $(SRAM_CASES)/good)
	$(call script_test,sram-constant-driven,fail,g_bank[7].u_bank_slice.u_sram.u_macro/A_ADDR[1] is not timed and not tied: driven by sg13g2_nand2_1,$(SRAM_SLACK) --netlist $(SRAM_CASES)/driven.v $(SRAM_CASES)/good)
	$(call script_test,sram-assign-driven,fail,tmem_slice.u_sram.u_macro/A_DLY is not timed and not tied: driven by sg13g2_sdfrbp_1,$(SRAM_SLACK) --netlist $(SRAM_CASES)/driven.v $(SRAM_CASES)/good)
	$(call script_test,sram-undriven,fail,A_BM[1] is not timed and not tied: 0 drivers on net net15002,$(SRAM_SLACK) --netlist $(SRAM_CASES)/driven.v $(SRAM_CASES)/good)
	$(call script_test,sram-open-pin,fail,wmem_slice.u_sram.u_macro/A_DLY is not timed and not tied: not connected,$(SRAM_SLACK) --netlist $(SRAM_CASES)/driven.v $(SRAM_CASES)/good)
	$(call script_test,sram-whole-bus,fail,A_BM to one net name,$(SRAM_SLACK) --netlist $(SRAM_CASES)/driven.v $(SRAM_CASES)/good)
	$(call script_test,sram-buffer-loop,fail,A_BM[0] is not timed and not tied: more than 100 buffers,$(SRAM_SLACK) --netlist $(SRAM_CASES)/driven.v $(SRAM_CASES)/good)
	$(call script_test,sram-no-case-pin,fail,g_bank[2].u_bank_slice.u_sram.u_macro/A_DIN[1] is not timed and not tied: driven by sg13g2_sdfrbp_1,$(SRAM_SLACK) $(SRAM_NETLIST) $(SRAM_CASES)/no_case)
	$(call script_test,sram-no-case-port,fail,A_DIN[0] is not timed and not tied: 0 drivers on net tst_mode,$(SRAM_SLACK) $(SRAM_NETLIST) $(SRAM_CASES)/no_case)
	$(call script_test,sram-garbled-case,fail,cannot read: sdc,$(SRAM_SLACK) $(SRAM_NETLIST) $(SRAM_CASES)/garbled_case)
	$(call script_test,sram-no-netlist,fail,cannot read $(SCRIPT_TESTS)/none.v,$(SRAM_SLACK) --netlist $(SCRIPT_TESTS)/none.v $(SRAM_CASES)/good)
	$(call script_test,sram-no-layout,fail,cannot read $(SRAM_CASES)/good/layout/final.v,$(SRAM_SLACK) $(SRAM_CASES)/good)
	$(call script_test,sram-garbled-netlist,fail,cannot read: sg13g2_buf_4,$(SRAM_SLACK) --netlist $(SRAM_CASES)/garbled.v $(SRAM_CASES)/good)
	$(call script_test,sram-hierarchical,fail,only a flat netlist,$(SRAM_SLACK) --netlist $(SRAM_CASES)/hierarchical.v $(SRAM_CASES)/good)
	$(call script_test,sram-other-netlist,fail,has no instance,$(SRAM_SLACK) --netlist $(SRAM_CASES)/other.v $(SRAM_CASES)/good)
	$(call script_test,chains-balanced,pass,within 2%,$(OPENROAD_PYTHON) scripts/scan_chains.py $(SCRIPT_TESTS)/chains_balanced.odb)
	$(call script_test,chains-unbalanced,fail,differ by more than 2%,$(OPENROAD_PYTHON) scripts/scan_chains.py $(SCRIPT_TESTS)/chains_unbalanced.odb)
	$(call script_test,chains-no-database,fail,cannot read,$(OPENROAD_PYTHON) scripts/scan_chains.py $(SCRIPT_TESTS)/none.odb)
	$(call script_test,shift-no-netlist,fail,cannot read,scripts/scan_shift.sh $(SCRIPT_TESTS)/none.v $(SCRIPT_TESTS)/none.json $(SCRIPT_TESTS)/shift)
	$(call script_test,reset-x-no-rtl,fail,cannot read,bash scripts/reset_x_check.sh $(SCRIPT_TESTS)/no-rtl $(SCRIPT_TESTS)/reset-x)
	$(call script_test,utilization-good,pass,UTILIZATION PASS,$(OPENROAD_PYTHON) scripts/utilization.py $(SCRIPT_FIXTURES)/utilization/good_stat.txt $(SCRIPT_TESTS)/rows.odb)
	$(call script_test,utilization-high,fail,56.41% is not 52.0%,$(OPENROAD_PYTHON) scripts/utilization.py $(SCRIPT_FIXTURES)/utilization/high_stat.txt $(SCRIPT_TESTS)/rows.odb)
	$(call script_test,utilization-low,fail,44.81% is not 52.0%,$(OPENROAD_PYTHON) scripts/utilization.py $(SCRIPT_FIXTURES)/utilization/low_stat.txt $(SCRIPT_TESTS)/rows.odb)
	$(call script_test,utilization-no-area,fail,no readable total line,$(OPENROAD_PYTHON) scripts/utilization.py $(SCRIPT_FIXTURES)/utilization/no_area_stat.txt $(SCRIPT_TESTS)/rows.odb)
	$(call script_test,utilization-no-header,fail,does not start with the header,$(OPENROAD_PYTHON) scripts/utilization.py $(SCRIPT_FIXTURES)/utilization/no_header_stat.txt $(SCRIPT_TESTS)/rows.odb)
	$(call script_test,utilization-no-database,fail,cannot read,$(OPENROAD_PYTHON) scripts/utilization.py $(SCRIPT_FIXTURES)/utilization/good_stat.txt $(SCRIPT_TESTS)/none.odb)
	$(call script_test,em-good,pass,EM PASS,$(OPENROAD_PYTHON) scripts/em_check.py $(SCRIPT_FIXTURES)/em/good $(SCRIPT_TESTS)/grid.odb)
	$(call script_test,em-rail-over,fail,Metal1 carries 1.0455 mA/um,$(OPENROAD_PYTHON) scripts/em_check.py $(SCRIPT_FIXTURES)/em/rail_over $(SCRIPT_TESTS)/grid.odb)
	$(call script_test,em-via-over,fail,Via1 carries 0.4100 mA/cut,$(OPENROAD_PYTHON) scripts/em_check.py $(SCRIPT_FIXTURES)/em/via_over $(SCRIPT_TESTS)/grid.odb)
	$(call script_test,em-off-grid,fail,no Metal2 shape of VDD holds the segment,$(OPENROAD_PYTHON) scripts/em_check.py $(SCRIPT_FIXTURES)/em/off_grid $(SCRIPT_TESTS)/grid.odb)
	$(call script_test,em-garbled,fail,cannot read: Metal1,$(OPENROAD_PYTHON) scripts/em_check.py $(SCRIPT_FIXTURES)/em/garbled $(SCRIPT_TESTS)/grid.odb)
	$(call script_test,em-other-header,fail,does not start with the header,$(OPENROAD_PYTHON) scripts/em_check.py $(SCRIPT_FIXTURES)/em/other_header $(SCRIPT_TESTS)/grid.odb)
	$(call script_test,em-no-run,fail,holds no NET.current.csv,$(OPENROAD_PYTHON) scripts/em_check.py $(SCRIPT_TESTS)/no-such-run $(SCRIPT_TESTS)/grid.odb)
	$(call script_test,layers-good,pass,SIGNAL LAYERS PASS,$(OPENROAD_PYTHON) scripts/signal_layers.py $(SCRIPT_TESTS)/layers_good.odb)
	$(call script_test,layers-top-metal,fail,b (TopMetal1),$(OPENROAD_PYTHON) scripts/signal_layers.py $(SCRIPT_TESTS)/layers_top.odb)
	$(call script_test,layers-unrouted,fail,has no routed signal net,$(OPENROAD_PYTHON) scripts/signal_layers.py $(SCRIPT_TESTS)/layers_empty.odb)
	$(call script_test,layers-no-database,fail,cannot read,$(OPENROAD_PYTHON) scripts/signal_layers.py $(SCRIPT_TESTS)/none.odb)
	@cp $(SCRIPT_FIXTURES)/mbist/record.rst $(SCRIPT_TESTS)/mbist.rst
	$(call script_test,mbist-good,pass,MBIST RECORD PASS,$(PYTHON) scripts/mbist_record.py --log $(MBIST_LOGS)/good.log $(MBIST_LOGS)/good_traffic.log --record $(SCRIPT_TESTS)/mbist.rst)
	$(call script_test,mbist-missing-macro,fail,tmem has no run with an injected fault,$(PYTHON) scripts/mbist_record.py --log $(MBIST_LOGS)/missing_macro.log $(MBIST_LOGS)/good_traffic.log --record $(SCRIPT_TESTS)/mbist.rst)
	$(call script_test,mbist-wrong-macro,fail,injected into bank4 was reported as 0x020,$(PYTHON) scripts/mbist_record.py --log $(MBIST_LOGS)/wrong_macro.log $(MBIST_LOGS)/good_traffic.log --record $(SCRIPT_TESTS)/mbist.rst)
	$(call script_test,mbist-clean-fail,fail,bank2 fails in a clean run,$(PYTHON) scripts/mbist_record.py --log $(MBIST_LOGS)/clean_fail.log $(MBIST_LOGS)/good_traffic.log --record $(SCRIPT_TESTS)/mbist.rst)
	$(call script_test,mbist-long,fail,took 4012 cycles,$(PYTHON) scripts/mbist_record.py --log $(MBIST_LOGS)/long.log $(MBIST_LOGS)/good_traffic.log --record $(SCRIPT_TESTS)/mbist.rst)
	$(call script_test,mbist-bench-fail,fail,the bench failed,$(PYTHON) scripts/mbist_record.py --log $(MBIST_LOGS)/bench_fail.log $(MBIST_LOGS)/good_traffic.log --record $(SCRIPT_TESTS)/mbist.rst)
	$(call script_test,mbist-no-pass,fail,no BENCH PASS line,$(PYTHON) scripts/mbist_record.py --log $(MBIST_LOGS)/no_pass.log $(MBIST_LOGS)/good_traffic.log --record $(SCRIPT_TESTS)/mbist.rst)
	$(call script_test,mbist-garbled,fail,cannot read: MBIST READOUT,$(PYTHON) scripts/mbist_record.py --log $(MBIST_LOGS)/garbled.log $(MBIST_LOGS)/good_traffic.log --record $(SCRIPT_TESTS)/mbist.rst)
	$(call script_test,mbist-no-block,fail,needs one,$(PYTHON) scripts/mbist_record.py --log $(MBIST_LOGS)/good.log $(MBIST_LOGS)/good_traffic.log --record $(MBIST_LOGS)/no_block.rst)
	$(call script_test,mbist-traffic-record,fail,record 3 after MBIST is station 3,$(PYTHON) scripts/mbist_record.py --log $(MBIST_LOGS)/good.log $(MBIST_LOGS)/traffic_record.log --record $(SCRIPT_TESTS)/mbist.rst)
	$(call script_test,mbist-traffic-missing,fail,15 records after MBIST$(comma) the model expects 16,$(PYTHON) scripts/mbist_record.py --log $(MBIST_LOGS)/good.log $(MBIST_LOGS)/traffic_missing.log --record $(SCRIPT_TESTS)/mbist.rst)
	$(call script_test,mbist-traffic-fail,fail,mid-traffic MBIST run reads MBIST_FAIL as 0x040,$(PYTHON) scripts/mbist_record.py --log $(MBIST_LOGS)/good.log $(MBIST_LOGS)/traffic_fail.log --record $(SCRIPT_TESTS)/mbist.rst)
	$(call script_test,mbist-traffic-long,fail,mid-traffic MBIST run took 4003 cycles,$(PYTHON) scripts/mbist_record.py --log $(MBIST_LOGS)/good.log $(MBIST_LOGS)/traffic_long.log --record $(SCRIPT_TESTS)/mbist.rst)
	$(call script_test,shift-good,pass,SCAN SHIFT PASS,THREADS=1 scripts/scan_shift.sh tests/scan/chains_good.v tests/scan/chains.json $(SCRIPT_TESTS)/shift-good)
	$(call script_test,shift-broken,fail,chain 2: length 3$(comma) 3 bits compared$(comma) 2 mismatches,THREADS=1 scripts/scan_shift.sh tests/scan/chains_broken.v tests/scan/chains.json $(SCRIPT_TESTS)/shift-broken)
	$(call script_test,shift-no-spef,fail,cannot read $(SCRIPT_TESTS)/none.spef,THREADS=1 scripts/scan_shift.sh tests/scan/chains_good.v tests/scan/chains.json $(SCRIPT_TESTS)/shift-no-spef slow_1p08V_125C=$(SCRIPT_TESTS)/none.spef)
	$(call script_test,delays-unknown,fail,name no pin of tests/scan/chains_good.v,$(PYTHON) scripts/scan_delays.py tests/scan/chains_good.v tests/scan/chains_unknown.sdf $(SCRIPT_TESTS)/delays.v)
	$(call script_test,scan-record-no-block,fail,needs one,$(PYTHON) scripts/scan_record.py $(SCRIPT_TESTS)/shift-good $(MBIST_LOGS)/no_block.rst --netlist tests/scan/chains_good.v)
	$(call script_test,pad-list-good,pass,PAD LIST PASS,$(PAD_LIST) $(SCRIPT_TESTS)/pads_good.odb $(PAD_INTERFACE))
	$(call script_test,pad-list-swapped,fail,south position 6 is adc_clk,$(PAD_LIST) $(SCRIPT_TESTS)/pads_swapped_south.odb $(PAD_INTERFACE))
	$(call script_test,pad-list-cell,fail,out_stb is on a sg13g2_IOPadOut16mA,$(PAD_LIST) $(SCRIPT_TESTS)/pads_wrong_cell.odb $(PAD_INTERFACE))
	$(call script_test,pad-list-supply,fail,west: the list has 4 x VDD,$(PAD_LIST) $(SCRIPT_TESTS)/pads_moved_supply.odb $(PAD_INTERFACE))
	$(call script_test,pad-list-middle,fail,sys_clk is at 762.0 um,$(PAD_LIST) $(SCRIPT_TESTS)/pads_off_middle.odb $(PAD_INTERFACE))
	$(call script_test,pad-list-no-database,fail,cannot read,$(PAD_LIST) $(SCRIPT_TESTS)/none.odb)
	$(call script_test,spef-merge-good,pass,spef_merge: 1 nets from $(SPEF_CASES)/base.spef$(comma) 2 from $(SPEF_CASES)/overlay.spef,$(SPEF_MERGE) $(SPEF_CASES)/base.spef $(SPEF_CASES)/overlay.spef $(SPEF_CASES)/keep.txt $(SCRIPT_TESTS)/spef_merged.spef)
	$(call script_test,spef-merge-units,pass,1 u1:Y b\[0\]:1 1500,cat $(SCRIPT_TESTS)/spef_merged.spef)
	$(call script_test,spef-merge-no-unit,fail,no_unit.spef: no capacitance or resistance unit,$(SPEF_MERGE) $(SPEF_CASES)/base.spef $(SPEF_CASES)/no_unit.spef $(SPEF_CASES)/keep.txt $(SCRIPT_TESTS)/spef_bad.spef)
	$(call script_test,spef-merge-garbled,fail,garbled.spef: cannot read,$(SPEF_MERGE) $(SPEF_CASES)/base.spef $(SPEF_CASES)/garbled.spef $(SPEF_CASES)/keep.txt $(SCRIPT_TESTS)/spef_bad.spef)
	$(call script_test,spef-merge-no-base,fail,cannot read $(SCRIPT_TESTS)/none.spef,$(SPEF_MERGE) $(SCRIPT_TESTS)/none.spef $(SPEF_CASES)/overlay.spef $(SPEF_CASES)/keep.txt $(SCRIPT_TESTS)/spef_bad.spef)
	@awk '/WRONG$$/ { wrong++ } END { print NR " script tests, " wrong + 0 " not as expected"; exit wrong > 0 }' $(SCRIPT_TESTS)/results

help:
	@echo "targets: synth floorplan place picture bench early check_floorplan reset-x scan-stitch scan-check scan-sim unit views pad-list ci signoff script-tests cases"
