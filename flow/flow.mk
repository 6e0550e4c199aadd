# PHYSICAL FLOW
# Stages share build/flow; each writes its database and a log with its run time and memory.
FLOW_DIR ?= build/flow
NETLIST ?= $(FLOW_DIR)/netlist.v
SDC_DIR ?= constraints
SDC_MODES ?= func mbist scan
OPENROAD ?= openroad
KLAYOUT ?= klayout
GPL_TIMING_DRIVEN ?= 1
export FLOW_DIR NETLIST SDC_DIR GPL_TIMING_DRIVEN

FLOW_LOGS := $(FLOW_DIR)/logs

# NETLIST OF RECORD
# Synthesis does not repeat run to run: runs of one commit gave netlists with the same cell counts
# and a different structure each time (runs/route-8.rst), so no checkout could rebuild a recorded
# layout. The layout therefore starts from a committed netlist, flow/netlist/icefisher.v.gz:
# route-4's synthesized netlist, from which every recorded layout since route-4 descends. It was
# written by OpenROAD from route-4's first floorplan database (1_1_die, which holds the netlist as
# read, before any layout change) with 'make netlist-record NETLIST_SOURCE=.../1_1_die.odb'. From a
# clean checkout it rebuilt route-4's databases instance for instance (runs/route-9.rst). The
# sign-off proves the final netlist equal to the RTL. 'make netlist-record' without
# NETLIST_SOURCE takes a new synthesis run (build/synth/icefisher.v), and the layout then changes
# throughout.
NETLIST_RECORD := flow/netlist/icefisher.v.gz
NETLIST_SOURCE ?= build/synth/icefisher.v

$(FLOW_DIR)/netlist.v: $(call content,$(NETLIST_RECORD))
	@mkdir -p $(FLOW_DIR)
	gunzip -c $(NETLIST_RECORD) > $@

.PHONY: netlist-record
netlist-record: $(NETLIST_SOURCE)
	@mkdir -p flow/netlist $(FLOW_DIR)
	case $< in \
	  *.odb) env NETLIST_DB=$< NETLIST_OUT=$(FLOW_DIR)/netlist_record.v $(OPENROAD) -no_init -exit flow/write_netlist.tcl \
	           && gzip -9 -n -c $(FLOW_DIR)/netlist_record.v > $(NETLIST_RECORD) ;; \
	  *.v) gzip -9 -n -c $< > $(NETLIST_RECORD) ;; \
	  *) echo "netlist-record: $< is neither a database nor a netlist"; exit 1 ;; \
	esac

# THREAD COUNTS
# A layout stage repeats exactly only at the thread count that it ran with, so each stage runs with
# the count that built the recorded databases, whatever THREADS is: route-4 up to global routing
# with 4 and routing with 10, route-7's first ECO round with 14, route-8's second round with 6
# (repair) and 8 (routing and antennas), route-9's third round with 6 and 8, route-10's fourth
# round with 6 (repair and global routing) and 8 (routing and antennas), and the final stage
# with 8. With the netlist of record, a clean checkout rebuilt route-4's databases exactly at
# these counts (runs/route-9.rst).
PLACE_THREADS ?= 4
ROUTE_THREADS ?= 10
ECO_THREADS ?= 14
ECO2_THREADS ?= 6
ECO2_ROUTE_THREADS ?= 8
ECO3_THREADS ?= 6
ECO3_ROUTE_THREADS ?= 8
FINAL_THREADS ?= 8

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
eco: $(FLOW_DIR)/9_17_eco4.odb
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
	$(call flow_run,4_gpl,env THREADS=$(PLACE_THREADS) $(OPENROAD) -no_init -exit flow/gpl.tcl)

$(FLOW_DIR)/5_place.odb: $(call content,$(FLOW_DIR)/4_scan.odb flow/place.tcl)
	$(call flow_run,5_place,env THREADS=$(PLACE_THREADS) $(OPENROAD) -no_init -exit flow/place.tcl)

$(FLOW_DIR)/6_1_cts.odb: $(call content,$(FLOW_DIR)/5_place.odb flow/cts.tcl)
	$(call flow_run,6_1_cts,env THREADS=$(PLACE_THREADS) $(OPENROAD) -no_init -exit flow/cts.tcl)

$(FLOW_DIR)/6_2_skew.odb: $(call content,$(FLOW_DIR)/6_1_cts.odb flow/skew.tcl)
	$(call flow_run,6_2_skew,env THREADS=$(PLACE_THREADS) $(OPENROAD) -no_init -exit flow/skew.tcl)

$(FLOW_DIR)/6_3_repair.odb: $(call content,$(FLOW_DIR)/6_2_skew.odb flow/cts_repair.tcl)
	$(call flow_run,6_3_repair,env THREADS=$(PLACE_THREADS) $(OPENROAD) -no_init -exit flow/cts_repair.tcl)

$(FLOW_DIR)/6_cts.odb: $(call content,$(FLOW_DIR)/6_3_repair.odb flow/scan_hold.tcl)
	$(call flow_run,6_4_scan_hold,env THREADS=$(PLACE_THREADS) $(OPENROAD) -no_init -exit flow/scan_hold.tcl)

$(FLOW_DIR)/7_grt.odb: $(call content,$(FLOW_DIR)/6_cts.odb flow/grt.tcl)
	$(call flow_run,7_grt,env THREADS=$(PLACE_THREADS) $(OPENROAD) -no_init -exit flow/grt.tcl)

$(FLOW_DIR)/8_route.odb: $(call content,$(FLOW_DIR)/7_grt.odb flow/route.tcl)
	$(call flow_run,8_route,env THREADS=$(ROUTE_THREADS) $(OPENROAD) -no_init -exit flow/route.tcl)

# ECO on the routed database: clock tree edits and repair on extracted wires in functional and scan
# mode, then detailed routing of every signal net again on the stored global routes of the nets
# that the ECO left unchanged, then antenna repair and fill. The final stage reads the third
# round's database.
$(FLOW_DIR)/9_1_eco.odb: $(call content,$(FLOW_DIR)/8_route.odb flow/eco.tcl flow/eco_lib.tcl flow/clock_report.tcl)
	$(call flow_run,9_1_eco,env THREADS=$(ECO_THREADS) $(OPENROAD) -no_init -exit flow/eco.tcl)

$(FLOW_DIR)/9_2_eco.odb: $(call content,$(FLOW_DIR)/9_1_eco.odb flow/eco_scan.tcl flow/eco_lib.tcl flow/clock_report.tcl)
	$(call flow_run,9_2_eco_scan,env THREADS=$(ECO_THREADS) $(OPENROAD) -no_init -exit flow/eco_scan.tcl)

$(FLOW_DIR)/9_eco.odb: $(call content,$(FLOW_DIR)/9_2_eco.odb flow/eco_route.tcl)
	$(call flow_run,9_3_eco_route,env THREADS=$(ECO_THREADS) $(OPENROAD) -no_init -exit flow/eco_route.tcl)

$(FLOW_DIR)/9_4_eco.odb: $(call content,$(FLOW_DIR)/9_eco.odb flow/eco_antenna.tcl)
	$(call flow_run,9_4_eco_antenna,env THREADS=$(ECO_THREADS) $(OPENROAD) -no_init -exit flow/eco_antenna.tcl)

# Second ECO round on the first round's routed database: clock drivers sized on extracted wires and
# repair of data nets only, so that no estimate of a changed clock net stands in the timing; then
# routing and antennas as in the first round.
$(FLOW_DIR)/9_5_eco2.odb: $(call content,$(FLOW_DIR)/9_4_eco.odb flow/eco2.tcl flow/eco_lib.tcl flow/clock_report.tcl)
	$(call flow_run,9_5_eco2,env THREADS=$(ECO2_THREADS) $(OPENROAD) -no_init -exit flow/eco2.tcl)

$(FLOW_DIR)/9_6_eco2.odb: $(call content,$(FLOW_DIR)/9_5_eco2.odb flow/eco2_scan.tcl flow/eco_lib.tcl flow/clock_report.tcl)
	$(call flow_run,9_6_eco2_scan,env THREADS=$(ECO2_THREADS) $(OPENROAD) -no_init -exit flow/eco2_scan.tcl)

$(FLOW_DIR)/9_7_eco2.odb: $(call content,$(FLOW_DIR)/9_6_eco2.odb flow/eco_route.tcl)
	$(call flow_run,9_7_eco2_route,env THREADS=$(ECO2_ROUTE_THREADS) ECO_ROUND=2 $(OPENROAD) -no_init -exit flow/eco_route.tcl)

$(FLOW_DIR)/9_8_eco2.odb: $(call content,$(FLOW_DIR)/9_7_eco2.odb flow/eco_antenna.tcl)
	$(call flow_run,9_8_eco2_antenna,env THREADS=$(ECO2_ROUTE_THREADS) ECO_ROUND=2 $(OPENROAD) -no_init -exit flow/eco_antenna.tcl)

# Third ECO round on the second round's routed database, by the same scripts with ECO_ROUND=3:
# diodes left far from their nets by earlier rounds go, the nets that it changes are estimated
# with 1.3 times the wire values, a register clock pin over 0.18 ns of slew gets a buffer of its
# own, and early channel branches get delay buffers (flow/eco2.tcl).
$(FLOW_DIR)/9_9_eco3.odb: $(call content,$(FLOW_DIR)/9_8_eco2.odb flow/eco2.tcl flow/eco_lib.tcl flow/clock_report.tcl)
	$(call flow_run,9_9_eco3,env THREADS=$(ECO3_THREADS) ECO_ROUND=3 $(OPENROAD) -no_init -exit flow/eco2.tcl)

$(FLOW_DIR)/9_10_eco3.odb: $(call content,$(FLOW_DIR)/9_9_eco3.odb flow/eco2_scan.tcl flow/eco_lib.tcl flow/clock_report.tcl)
	$(call flow_run,9_10_eco3_scan,env THREADS=$(ECO3_THREADS) ECO_ROUND=3 $(OPENROAD) -no_init -exit flow/eco2_scan.tcl)

$(FLOW_DIR)/9_11_eco3.odb: $(call content,$(FLOW_DIR)/9_10_eco3.odb flow/eco_route.tcl)
	$(call flow_run,9_11_eco3_route,env THREADS=$(ECO3_ROUTE_THREADS) ECO_ROUND=3 $(OPENROAD) -no_init -exit flow/eco_route.tcl)

$(FLOW_DIR)/9_12_eco3.odb: $(call content,$(FLOW_DIR)/9_11_eco3.odb flow/eco_antenna.tcl)
	$(call flow_run,9_12_eco3_antenna,env THREADS=$(ECO3_ROUTE_THREADS) ECO_ROUND=3 $(OPENROAD) -no_init -exit flow/eco_antenna.tcl)

# Fourth ECO round on the third round's routed database, by scripts of its own: repair of data
# nets on extracted wires without pin swaps; electrical and hold repair in scan mode; global routes
# for the changed nets with the detours of the earlier rounds' routing cut, timing on those routes
# merged with the extraction of the kept nets, and repair there if it falls short; detailed routing
# on the stored guides; antennas and fill (flow/eco4*.tcl).
ECO4_THREADS ?= 6
ECO4_ROUTE_THREADS ?= 8
$(FLOW_DIR)/9_13_eco4.odb: $(call content,$(FLOW_DIR)/9_12_eco3.odb flow/eco4.tcl flow/eco_lib.tcl flow/eco4_lib.tcl flow/clock_report.tcl flow/spef_merge.py)
	$(call flow_run,9_13_eco4,env THREADS=$(ECO4_THREADS) PYTHON=$(PYTHON) $(OPENROAD) -no_init -exit flow/eco4.tcl)

$(FLOW_DIR)/9_14_eco4.odb: $(call content,$(FLOW_DIR)/9_13_eco4.odb flow/eco4_scan.tcl flow/eco_lib.tcl flow/eco4_lib.tcl flow/clock_report.tcl flow/spef_merge.py)
	$(call flow_run,9_14_eco4_scan,env THREADS=$(ECO4_THREADS) PYTHON=$(PYTHON) $(OPENROAD) -no_init -exit flow/eco4_scan.tcl)

$(FLOW_DIR)/9_15_eco4.odb: $(call content,$(FLOW_DIR)/9_14_eco4.odb flow/eco4_grt.tcl flow/eco_lib.tcl flow/spef_merge.py)
	$(call flow_run,9_15_eco4_grt,env THREADS=$(ECO4_THREADS) PYTHON=$(PYTHON) $(OPENROAD) -no_init -exit flow/eco4_grt.tcl)

$(FLOW_DIR)/9_16_eco4.odb: $(call content,$(FLOW_DIR)/9_15_eco4.odb flow/eco4_route.tcl)
	$(call flow_run,9_16_eco4_route,env THREADS=$(ECO4_ROUTE_THREADS) $(OPENROAD) -no_init -exit flow/eco4_route.tcl)

$(FLOW_DIR)/9_17_eco4.odb: $(call content,$(FLOW_DIR)/9_16_eco4.odb flow/eco4_antenna.tcl)
	$(call flow_run,9_17_eco4_antenna,env THREADS=$(ECO4_ROUTE_THREADS) $(OPENROAD) -no_init -exit flow/eco4_antenna.tcl)

$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v &: $(call content,$(FLOW_DIR)/9_17_eco4.odb flow/final.tcl)
	$(call flow_run,9_final,env THREADS=$(FINAL_THREADS) $(OPENROAD) -no_init -exit flow/final.tcl)

$(FLOW_DIR)/reports/placed.png: $(call content,$(FLOW_DIR)/5_place.odb flow/picture.py)
	$(call flow_run,6_picture,$(KLAYOUT) -zz -r flow/picture.py -rd def=$(FLOW_DIR)/5_place.def -rd png=$@)

check_floorplan: $(FLOW_DIR)/5_place.odb
	$(OPENROAD) -python -no_init -exit scripts/check_floorplan.py $(FLOW_DIR)

flow_clean:
	rm -rf $(FLOW_DIR)
