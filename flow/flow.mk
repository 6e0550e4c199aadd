# PHYSICAL FLOW
# Stages share build/flow; each writes its database and a log with its run time and memory.
FLOW_DIR ?= build/flow
SDC_DIR ?= constraints
SDC_MODES ?= func mbist scan
OPENROAD ?= openroad
KLAYOUT ?= klayout
GPL_TIMING_DRIVEN ?= 1
export FLOW_DIR NETLIST SDC_DIR GPL_TIMING_DRIVEN
# CORNERS is set per step: a layout stage always loads both corners (flow/setup.tcl).
unexport CORNERS

FLOW_LOGS := $(FLOW_DIR)/logs

# NETLIST
# The layout starts from synthesis, which gives one netlist for one commit (flow/synth.tcl, ORDER).
NETLIST := $(SYNTH_DIR)/icefisher.v

# THREAD COUNT
# Placement, the clock tree, repair, global and detailed routing give another layout at another
# thread count, and the same layout at the same count. Every layout stage therefore runs with
# LAYOUT_THREADS, whatever THREADS is. Eight threads take detailed routing, the longest stage, to
# about an hour, and leave the rest of the machine's 15 cores for a second run beside it.
LAYOUT_THREADS := 8

# $(call flow_run,NAME,COMMAND) runs one step with its log and resource record.
define flow_run
	@mkdir -p $(FLOW_LOGS)
	@echo "flow: $(1)"
	@/usr/bin/time -f '$(1) %e s %M kB' -o $(FLOW_LOGS)/$(1).time $(2) > $(FLOW_LOGS)/$(1).log 2>&1 \
	  || { tail -n 40 $(FLOW_LOGS)/$(1).log; cat $(FLOW_LOGS)/$(1).time; exit 1; }
	@cat $(FLOW_LOGS)/$(1).time
endef

.PHONY: floorplan scan pdn gpl place cts grt route eco final picture check_floorplan flow_clean

floorplan: $(FLOW_DIR)/1_floorplan.odb
scan: $(FLOW_DIR)/2_scan.odb
pdn: $(FLOW_DIR)/3_pdn.odb
gpl: $(FLOW_DIR)/4_gpl.odb
place: $(FLOW_DIR)/5_place.odb
cts: $(FLOW_DIR)/6_cts.odb
grt: $(FLOW_DIR)/7_grt.odb
route: $(FLOW_DIR)/8_route.odb
eco: $(FLOW_DIR)/9_eco.odb
final: $(FLOW_DIR)/final.odb
picture: $(FLOW_DIR)/reports/placed.png

# Each mode's SDC is read on the netlist with the checks of read_constraints.
# A static pattern rule: make chains no implicit rule twice, and every input goes through the
# implicit rule of the stamps.
$(SDC_MODES:%=$(FLOW_DIR)/0_sdc_%.ok): $(FLOW_DIR)/0_sdc_%.ok: $(call content,$(SDC_DIR)/%.sdc $(NETLIST) flow/setup.tcl flow/check_sdc.tcl)
	$(call flow_run,0_sdc_$*,env MODE=$* $(OPENROAD) -no_init -exit flow/check_sdc.tcl)
	@cat $^ > $@

$(FLOW_DIR)/1_floorplan.odb: $(call content,$(SDC_MODES:%=$(FLOW_DIR)/0_sdc_%.ok) flow/floorplan.tcl flow/pads.py flow/macros.py)
	$(call flow_run,1_1_die,$(OPENROAD) -no_init -exit flow/floorplan.tcl)
	$(call flow_run,1_2_pads,$(OPENROAD) -python -no_init -exit flow/pads.py $(FLOW_DIR)/1_1_die.odb $(FLOW_DIR)/1_2_pads.odb)
	$(call flow_run,1_3_macros,$(OPENROAD) -python -no_init -exit flow/macros.py $(FLOW_DIR)/1_2_pads.odb $@)

$(FLOW_DIR)/2_scan.odb: $(call content,$(FLOW_DIR)/1_floorplan.odb flow/scan.tcl)
	$(call flow_run,2_scan,$(OPENROAD) -no_init -exit flow/scan.tcl)

$(FLOW_DIR)/3_pdn.odb: $(call content,$(FLOW_DIR)/2_scan.odb flow/pdn.tcl)
	$(call flow_run,3_pdn,$(OPENROAD) -no_init -exit flow/pdn.tcl)

$(FLOW_DIR)/3_fences.odb: $(call content,$(FLOW_DIR)/3_pdn.odb flow/fences.py)
	$(call flow_run,3_fences,$(OPENROAD) -python -no_init -exit flow/fences.py $(call source_of,$<) $@)

$(FLOW_DIR)/4_gpl.odb: $(call content,$(FLOW_DIR)/3_fences.odb flow/gpl.tcl)
	$(call flow_run,4_gpl,env THREADS=$(LAYOUT_THREADS) $(OPENROAD) -no_init -exit flow/gpl.tcl)

$(FLOW_DIR)/5_place.odb: $(call content,$(FLOW_DIR)/4_scan.odb flow/place.tcl)
	$(call flow_run,5_place,env THREADS=$(LAYOUT_THREADS) $(OPENROAD) -no_init -exit flow/place.tcl)

$(FLOW_DIR)/6_1_cts.odb: $(call content,$(FLOW_DIR)/5_place.odb flow/cts.tcl)
	$(call flow_run,6_1_cts,env THREADS=$(LAYOUT_THREADS) $(OPENROAD) -no_init -exit flow/cts.tcl)

$(FLOW_DIR)/6_2_skew.odb: $(call content,$(FLOW_DIR)/6_1_cts.odb flow/skew.tcl flow/clock_lib.tcl)
	$(call flow_run,6_2_skew,env THREADS=$(LAYOUT_THREADS) $(OPENROAD) -no_init -exit flow/skew.tcl)

$(FLOW_DIR)/6_3_clock.odb: $(call content,$(FLOW_DIR)/6_2_skew.odb flow/cts_clock.tcl flow/clock_lib.tcl)
	$(call flow_run,6_3_clock,env THREADS=$(LAYOUT_THREADS) $(OPENROAD) -no_init -exit flow/cts_clock.tcl)

$(FLOW_DIR)/6_4_repair.odb: $(call content,$(FLOW_DIR)/6_3_clock.odb flow/cts_repair.tcl)
	$(call flow_run,6_4_repair,env THREADS=$(LAYOUT_THREADS) $(OPENROAD) -no_init -exit flow/cts_repair.tcl)

$(FLOW_DIR)/6_5_hold_fast.odb: $(call content,$(FLOW_DIR)/6_4_repair.odb flow/corner_hold.tcl)
	$(call flow_run,6_5_hold_fast,env THREADS=$(LAYOUT_THREADS) CORNERS=fast STAGE_IN=6_4_repair STAGE_OUT=6_5_hold_fast $(OPENROAD) -no_init -exit flow/corner_hold.tcl)

$(FLOW_DIR)/6_6_hold_slow.odb: $(call content,$(FLOW_DIR)/6_5_hold_fast.odb flow/corner_hold.tcl)
	$(call flow_run,6_6_hold_slow,env THREADS=$(LAYOUT_THREADS) CORNERS=slow STAGE_IN=6_5_hold_fast STAGE_OUT=6_6_hold_slow $(OPENROAD) -no_init -exit flow/corner_hold.tcl)

$(FLOW_DIR)/6_cts.odb: $(call content,$(FLOW_DIR)/6_6_hold_slow.odb flow/scan_hold.tcl)
	$(call flow_run,6_7_scan_hold,env THREADS=$(LAYOUT_THREADS) $(OPENROAD) -no_init -exit flow/scan_hold.tcl)

$(FLOW_DIR)/7_1_grt.odb: $(call content,$(FLOW_DIR)/6_cts.odb flow/grt.tcl flow/grt_layers.tcl)
	$(call flow_run,7_1_grt,env THREADS=$(LAYOUT_THREADS) CORNERS=slow $(OPENROAD) -no_init -exit flow/grt.tcl)

$(FLOW_DIR)/7_grt.odb: $(call content,$(FLOW_DIR)/7_1_grt.odb flow/grt_hold.tcl flow/grt_layers.tcl)
	$(call flow_run,7_2_grt_hold,env THREADS=$(LAYOUT_THREADS) $(OPENROAD) -no_init -exit flow/grt_hold.tcl)

$(FLOW_DIR)/8_route.odb: $(call content,$(FLOW_DIR)/7_grt.odb flow/route.tcl)
	$(call flow_run,8_route,env THREADS=$(LAYOUT_THREADS) $(OPENROAD) -no_init -exit flow/route.tcl)

# ECO
# One ECO stage on the routed database, for the last violations on extracted wires: repair in
# functional and in scan mode, global routes for the changed nets timed before detailed routing,
# detailed routing on the stored guides, antennas and fill (flow/eco*.tcl). A routed database with
# nothing to repair goes through unchanged.
ECO_SCRIPTS := flow/eco_lib.tcl flow/electrical.tcl flow/spef_merge.py flow/extract.tcl
$(FLOW_DIR)/9_1_eco.odb: $(call content,$(FLOW_DIR)/8_route.odb flow/eco.tcl $(ECO_SCRIPTS))
	$(call flow_run,9_1_eco,env THREADS=$(LAYOUT_THREADS) PYTHON=$(PYTHON) $(OPENROAD) -no_init -exit flow/eco.tcl)

$(FLOW_DIR)/9_2_eco.odb: $(call content,$(FLOW_DIR)/9_1_eco.odb flow/eco_scan.tcl $(ECO_SCRIPTS))
	$(call flow_run,9_2_eco_scan,env THREADS=$(LAYOUT_THREADS) PYTHON=$(PYTHON) $(OPENROAD) -no_init -exit flow/eco_scan.tcl)

$(FLOW_DIR)/9_3_eco.odb: $(call content,$(FLOW_DIR)/9_2_eco.odb flow/eco_grt.tcl flow/grt_layers.tcl $(ECO_SCRIPTS))
	$(call flow_run,9_3_eco_grt,env THREADS=$(LAYOUT_THREADS) PYTHON=$(PYTHON) $(OPENROAD) -no_init -exit flow/eco_grt.tcl)

$(FLOW_DIR)/9_4_eco.odb: $(call content,$(FLOW_DIR)/9_3_eco.odb flow/eco_route.tcl flow/eco_lib.tcl)
	$(call flow_run,9_4_eco_route,env THREADS=$(LAYOUT_THREADS) $(OPENROAD) -no_init -exit flow/eco_route.tcl)

$(FLOW_DIR)/9_eco.odb: $(call content,$(FLOW_DIR)/9_4_eco.odb flow/eco_antenna.tcl flow/eco_lib.tcl)
	$(call flow_run,9_5_eco_antenna,env THREADS=$(LAYOUT_THREADS) $(OPENROAD) -no_init -exit flow/eco_antenna.tcl)

$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v &: $(call content,$(FLOW_DIR)/9_eco.odb flow/final.tcl flow/clock_lib.tcl)
	$(call flow_run,9_final,env THREADS=$(LAYOUT_THREADS) $(OPENROAD) -no_init -exit flow/final.tcl)

# STAGE TIMING
# Each corner alone, in functional and scan mode: after placement and the clock tree on placement
# estimates, after global routing on its routes (flow/stage_timing.tcl). With both corners in one
# session the generated output clocks read wrong (flow/setup.tcl, LIBERTY). The estimates of the
# same three stages are then held against the extraction of the routed stage (flow/correlate.tcl).
TIMING_STAGES := 5_place:placement 6_cts:placement 7_grt:global_routing
TIMING_REPORTS :=
define timing_rule
$(FLOW_DIR)/reports/timing_$(1)_$(3)_$(4).summary: $(call content,$(FLOW_DIR)/$(1).odb flow/stage_timing.tcl flow/electrical.tcl)
	$$(call flow_run,timing_$(1)_$(3)_$(4),env STAGE=$(1) ESTIMATE=$(2) MODE=$(3) CORNERS=$(4) THREADS=2 $(OPENROAD) -no_init -exit flow/stage_timing.tcl)
TIMING_REPORTS += $(FLOW_DIR)/reports/timing_$(1)_$(3)_$(4).summary
endef
$(foreach run,$(TIMING_STAGES),$(foreach mode,func scan,$(foreach corner,slow fast,\
  $(eval $(call timing_rule,$(word 1,$(subst :, ,$(run))),$(word 2,$(subst :, ,$(run))),$(mode),$(corner))))))

CORRELATION_REPORTS := $(foreach stage,5_place 6_cts 7_grt,$(FLOW_DIR)/reports/correlation_$(stage).rpt)
$(FLOW_DIR)/reports/correlation_%.rpt: $(call content,$(FLOW_DIR)/%.odb $(FLOW_DIR)/8_route.odb flow/correlate.tcl flow/output_clock_paths.sdc)
	$(call flow_run,correlation_$*,env STAGE=$* ROUTED=8_route CORR_OUT=$@ THREADS=4 $(OPENROAD) -no_init -exit flow/correlate.tcl)

$(FLOW_DIR)/reports/stage_timing.txt: $(TIMING_REPORTS) $(CORRELATION_REPORTS)
	cat $(TIMING_REPORTS) > $@
	for report in $(CORRELATION_REPORTS); do echo "== $$report"; grep -E '^(setup (worst|gap|data)|hold (worst|gap|data)|nets with unchanged)' $$report; done >> $@
	cat $@

.PHONY: timing-record
timing-record: $(FLOW_DIR)/reports/stage_timing.txt

$(FLOW_DIR)/reports/placed.png: $(call content,$(FLOW_DIR)/5_place.odb flow/picture.py)
	$(call flow_run,6_picture,$(KLAYOUT) -zz -r flow/picture.py -rd def=$(FLOW_DIR)/5_place.def -rd png=$@)

check_floorplan: $(FLOW_DIR)/5_place.odb
	$(OPENROAD) -python -no_init -exit scripts/check_floorplan.py $(FLOW_DIR)

flow_clean:
	rm -rf $(FLOW_DIR)
