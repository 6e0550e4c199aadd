# HAND-OFF VIEWS
# Written from the final routed database into $(FLOW_DIR)/views, each checked as it is written.
VIEWS_DIR := $(FLOW_DIR)/views
VIEWS_WORK := $(FLOW_DIR)/views_work
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES := func mbist scan
VIEW_FILES := icefisher.gds icefisher.lef icefisher.v icefisher_pg.v \
  $(VIEW_CORNERS:%=icefisher_%.lib) $(VIEW_CORNERS:%=icefisher_%.spef) $(VIEW_MODES:%=icefisher_%.sdc)
VIEW_ENV := env THREADS=$(THREADS) FLOW_DIR=$(FLOW_DIR) VIEWS_DIR=$(VIEWS_DIR)

.PHONY: views

views: $(VIEWS_DIR)/views.ok

$(VIEWS_DIR)/views.ok: $(call content,$(VIEW_FILES:%=$(VIEWS_DIR)/%) $(VIEWS_WORK)/gds.ok flow/views_check.tcl)
	$(call flow_run,11_views_check,$(VIEW_ENV) CORNERS="$(VIEW_CORNERS)" VIEW_FILES="$(VIEW_FILES)" \
	  $(OPENROAD) -no_init -threads $(THREADS) -exit flow/views_check.tcl)
	@grep '^VIEWS' $(FLOW_LOGS)/11_views_check.log
	@cat $^ > $@

# The GDS is the one with seal ring and fill, linked in, or copied where no link can be made. A
# link keeps the time of the original, so its check leaves a stamp of its own.
$(VIEWS_DIR)/icefisher.gds: $(call content,$(FLOW_DIR)/final.gds)
	@mkdir -p $(VIEWS_DIR)
	@rm -f $@
	@ln $(FLOW_DIR)/final.gds $@ 2>/dev/null || cp $(FLOW_DIR)/final.gds $@

$(VIEWS_WORK)/gds.ok: $(call content,$(VIEWS_DIR)/icefisher.gds $(VIEWS_DIR)/icefisher.lef flow/views_gds.py)
	@mkdir -p $(VIEWS_WORK)
	$(call flow_run,11_views_gds,$(KLAYOUT) -zz -r flow/views_gds.py -rd gds=$(VIEWS_DIR)/icefisher.gds -rd lef=$(VIEWS_DIR)/icefisher.lef)
	@grep '^VIEW' $(FLOW_LOGS)/11_views_gds.log
	@cat $^ > $@

$(VIEWS_DIR)/icefisher.lef: $(call content,$(FLOW_DIR)/final.odb flow/views_abstract.tcl)
	@mkdir -p $(VIEWS_DIR)
	$(call flow_run,11_views_lef,$(VIEW_ENV) $(OPENROAD) -no_init -threads $(THREADS) -exit flow/views_abstract.tcl)
	@grep '^VIEW' $(FLOW_LOGS)/11_views_lef.log

# NETLISTS
# The final stage writes the netlist with supply pins together with its database.
$(FLOW_DIR)/final_pg.v: $(FLOW_DIR)/final.odb ;

$(VIEWS_DIR)/icefisher.v: $(call content,$(FLOW_DIR)/final.v $(FLOW_DIR)/final.odb flow/views_netlist.tcl)
	@mkdir -p $(VIEWS_DIR)
	@cp $(FLOW_DIR)/final.v $@.part
	$(call flow_run,11_views_netlist,$(VIEW_ENV) NETLIST_VIEW=$@ SUPPLY=0 \
	  $(OPENROAD) -no_init -threads $(THREADS) -exit flow/views_netlist.tcl)
	@grep '^VIEW' $(FLOW_LOGS)/11_views_netlist.log

$(VIEWS_DIR)/icefisher_pg.v: $(call content,$(FLOW_DIR)/final_pg.v $(FLOW_DIR)/final.odb flow/views_netlist.tcl)
	@mkdir -p $(VIEWS_DIR)
	@cp $(FLOW_DIR)/final_pg.v $@.part
	$(call flow_run,11_views_netlist_pg,$(VIEW_ENV) NETLIST_VIEW=$@ SUPPLY=1 \
	  $(OPENROAD) -no_init -threads $(THREADS) -exit flow/views_netlist.tcl)
	@grep '^VIEW' $(FLOW_LOGS)/11_views_netlist_pg.log

# CONSTRAINTS
# One flat SDC per mode, from the files that the sign-off config names for it.
$(VIEW_MODES:%=$(VIEWS_DIR)/icefisher_%.sdc): $(VIEWS_DIR)/icefisher_%.sdc: $(call content,$(CONFIG) $(wildcard $(SDC_DIR)/*.sdc) $(FLOW_DIR)/final.odb flow/views_sdc.tcl flow/setup.tcl)
	@mkdir -p $(VIEWS_DIR)
	$(call flow_run,11_views_sdc_$*,$(VIEW_ENV) CONFIG=$(CONFIG) MODE=$* \
	  $(OPENROAD) -no_init -threads $(THREADS) -exit flow/views_sdc.tcl)
	@grep '^VIEW' $(FLOW_LOGS)/11_views_sdc_$*.log

# PARASITICS AND TIMING MODELS
# One session per corner writes its SPEF and its Liberty model together. The rules are written out
# per corner, since make chains no implicit rule twice and every input goes through the implicit
# rule of the stamps.
define view_corner_rule
$(VIEWS_DIR)/icefisher_$(1).spef $(VIEWS_DIR)/icefisher_$(1).lib &: $(call content,$(FLOW_DIR)/final.odb $(VIEWS_DIR)/icefisher_func.sdc flow/views_corner.tcl)
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	$$(call flow_run,11_views_$(1),$(VIEW_ENV) CORNER=$(1) FUNC_SDC=$(VIEWS_DIR)/icefisher_func.sdc WORK_DIR=$(VIEWS_WORK) \
	  $(OPENROAD) -no_init -threads $(THREADS) -exit flow/views_corner.tcl)
	@grep '^VIEW' $(FLOW_LOGS)/11_views_$(1).log
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_corner_rule,$(corner))))

# PAD LIST AND PINOUT
# The pad table and the picture in doc/ are written from the routed database, and the table is held
# to the pad list and the Ports table of the interface document.
PAD_LIST = $(OPENROAD_PYTHON) scripts/pad_list.py

.PHONY: pad-list

pad-list: $(FLOW_DIR)/final.odb scripts/pad_list.py scripts/pinout.py doc/interface.rst $(SDC_DIR)/board.sdc
	@mkdir -p $(VIEWS_DIR)
	$(PAD_LIST) $(FLOW_DIR)/final.odb --interface doc/interface.rst --board $(SDC_DIR)/board.sdc \
	  --rst doc/pads.rst --json $(VIEWS_DIR)/pads.json
	$(KLAYOUT) -zz -r scripts/pinout.py -rd pads=$(VIEWS_DIR)/pads.json -rd png=doc/img/pinout.png

# Pad rings for the script tests, each built from a placement among the fixtures and held to the
# fixtures' own copy of the interface tables.
SCRIPT_TESTS ?= build/script-tests
PAD_FIXTURES := tests/scripts/pad_list
PAD_CASES := good swapped_south wrong_cell moved_supply off_middle
PAD_INTERFACE := --interface $(PAD_FIXTURES)/interface.rst

$(SCRIPT_TESTS)/pads_%.odb: $(call content,$(PAD_FIXTURES)/%.txt $(PAD_FIXTURES)/make_pad_db.py)
	@mkdir -p $(SCRIPT_TESTS)
	$(OPENROAD_PYTHON) $(PAD_FIXTURES)/make_pad_db.py $(PAD_FIXTURES)/$*.txt $@ > $@.log 2>&1
