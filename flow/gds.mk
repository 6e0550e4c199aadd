# GDS
# The routed DEF with the kit's cell layouts, the kit's seal ring and own fill.
.PHONY: gds

gds: $(FLOW_DIR)/final.gds

# The GDS is written under a scratch name and moved, so a failed run leaves no target behind.
$(FLOW_DIR)/final.gds: $(call content,$(FLOW_DIR)/final.def flow/gds.py)
	$(call flow_run,10_gds,$(KLAYOUT) -zz -r flow/gds.py -rd def=$(FLOW_DIR)/final.def -rd gds=$@.part \
	  -rd sealring=$(FLOW_DIR)/sealring.gds -rd klayout=$(KLAYOUT) -rd routed=1)
	@mv $@.part $@
