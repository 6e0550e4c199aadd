# UNIT BENCHES
UNIT_BENCHES := tests/unit
UNIT_DIR := build/unit
UNIT_NAMES = $(patsubst $(UNIT_BENCHES)/%_tb.sv,%,$(wildcard $(UNIT_BENCHES)/*_tb.sv))
UNIT_THREADS := 3
UNIT_BUILD_TIMEOUT := 600
UNIT_RUN_TIMEOUT := 120
UNIT_PASS := BENCH PASS

# Plusargs of each run, where a bench has more than its default run
UNIT_ARGS_out_port := none +aligned
UNIT_ARGS_steer := +test=throughput +test=stalls +test=clear +test=unit_gain +test=skywave
UNIT_ARGS_sched := none +test=boundary +test=move +test=move_write +test=move_clear

# SOURCES
# The chip and core levels are left out, so no pad models are needed. FUNCTIONAL selects the SRAM
# models' view without timing checks, and --assert turns on the immediate assertions in the RTL.
UNIT_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
UNIT_RTL := rtl/icefisher_pkg.sv $(filter-out rtl/icefisher_pkg.sv rtl/icefisher.sv rtl/icefisher_core.sv,$(wildcard rtl/*.sv))
UNIT_MODELS = $(UNIT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(UNIT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $(UNIT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(UNIT_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(UNIT_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
UNIT_FLAGS := --binary --timing --assert --timescale 1ns/1ps -j $(UNIT_THREADS) -DFUNCTIONAL -Irtl \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN

# RESULTS
unit_comma := ,

# $(call unit_note,NAME,VERDICT,DETAIL) adds one line to the summary.
unit_note = printf '%-26s %s  %s\n' $(1) $(2) "$(3)" | tee -a $(UNIT_DIR)/summary

# $(call unit_build,NAME) builds one bench. A failed build leaves no binary, so its runs fail too.
define unit_build
	@echo "unit: build $(1)"
	@mkdir -p $(UNIT_DIR)/$(1)
	@rm -f $(UNIT_DIR)/$(1)/V$(1)_tb
	@status=0; missing=; \
	  for file in $(UNIT_BENCHES)/$(1)_tb.sv $(UNIT_RTL) $(UNIT_MODELS); do [ -s $$file ] || missing=$$file; done; \
	  if [ -n "$$missing" ]; then \
	    $(call unit_note,$(1)/build,FAIL,cannot read $$missing); \
	  else \
	    timeout -k 10 $(UNIT_BUILD_TIMEOUT) verilator $(UNIT_FLAGS) --top-module $(1)_tb --Mdir $(UNIT_DIR)/$(1) \
	      $(UNIT_BENCHES)/$(1)_tb.sv $(UNIT_RTL) $(UNIT_MODELS) > $(UNIT_DIR)/$(1)/build.log 2>&1 || status=$$?; \
	    if [ $$status -eq 124 ] || [ $$status -eq 137 ]; then \
	      $(call unit_note,$(1)/build,FAIL,timed out after $(UNIT_BUILD_TIMEOUT) s); \
	    elif [ $$status -ne 0 ]; then \
	      $(call unit_note,$(1)/build,FAIL,status $$status$(unit_comma) see $(UNIT_DIR)/$(1)/build.log); \
	    fi; \
	  fi

endef

# $(call unit_run,NAME,PLUSARGS) passes only with exit status 0, the pass line and no failure line.
define unit_run
	@log=$(UNIT_DIR)/$(1)/$(if $(filter none,$(2)),run,$(subst =,-,$(2:+%=%))).log; status=0; \
	  if [ -x $(UNIT_DIR)/$(1)/V$(1)_tb ]; then \
	    timeout -k 10 $(UNIT_RUN_TIMEOUT) $(UNIT_DIR)/$(1)/V$(1)_tb $(filter-out none,$(2)) > $$log 2>&1 || status=$$?; \
	  else \
	    echo "no binary" > $$log; status=1; \
	  fi; \
	  failure=$$(grep -m 1 -e 'BENCH FAIL' -e '%Error' $$log || true); \
	  if [ $$status -eq 124 ] || [ $$status -eq 137 ]; then \
	    $(call unit_note,$(1)$(2:none=),FAIL,timed out after $(UNIT_RUN_TIMEOUT) s); \
	  elif [ $$status -ne 0 ]; then \
	    $(call unit_note,$(1)$(2:none=),FAIL,status $$status: $${failure:-$$(tail -n 1 $$log)}); \
	  elif [ -n "$$failure" ]; then \
	    $(call unit_note,$(1)$(2:none=),FAIL,$$failure); \
	  elif ! grep -qxF '$(UNIT_PASS)' $$log; then \
	    $(call unit_note,$(1)$(2:none=),FAIL,no line '$(UNIT_PASS)' in $$log); \
	  else \
	    $(call unit_note,$(1)$(2:none=),PASS,$(UNIT_PASS)); \
	  fi

endef

.PHONY: unit

unit:
	@rm -f $(UNIT_DIR)/summary
	@mkdir -p $(UNIT_DIR)
	@[ -n "$(UNIT_NAMES)" ] || $(call unit_note,$(UNIT_BENCHES),FAIL,no bench found)
	$(foreach name,$(UNIT_NAMES),$(call unit_build,$(name))$(foreach args,$(or $(UNIT_ARGS_$(name)),none),$(call unit_run,$(name),$(args))))
	@awk '$$2 != "PASS" { failed++ } END { print NR " unit runs, " failed + 0 " failed"; exit failed > 0 || NR == 0 }' \
	  $(UNIT_DIR)/summary
