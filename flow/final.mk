# Final stage: fillers, the final database and its views, the filled GDS

.PHONY: final views picture

# The detailed route comes in through ROUTED_DB, which another database can stand in for
ROUTED_DB ?= $(BUILD)/6_3_eco.odb
VIEWS := $(BUILD)/views
FINAL_OUTPUTS := $(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.sdc

final: $(BUILD)/6_final.odb $(BUILD)/6_final.gds
views: $(VIEWS)/cpc_rx.lef $(VIEWS)/cpc_rx_slow.lib $(VIEWS)/cpc_rx_fast.lib $(VIEWS)/cpc_rx_slow.spef \
  $(VIEWS)/cpc_rx_fast.spef $(VIEWS)/cpc_rx.v $(VIEWS)/cpc_rx.sdc

# Filler cells, database, DEF, netlist and constraints
FINAL_INPUTS := $(ROUTED_DB) $(PLATFORM) $(CONSTRAINTS) flow/fill.tcl flow/settings/final.tcl
$(BUILD)/6_final.stamp: $(ROUTED_DB) FORCE
	$(call stamp,$(FINAL_INPUTS))
$(BUILD)/6_final.odb: $(BUILD)/6_final.stamp
	$(call run,6_3_final,env IN_DB=$(ROUTED_DB) OUT_DB=$@ OUT_DIR=$(BUILD) $(OPENROAD) flow/fill.tcl)
	@grep -E "^(filler cells|sdc:)" $(LOGS)/6_3_final.log
$(FINAL_OUTPUTS): $(BUILD)/6_final.odb ;

# Stream with the cells' and RAMs' layouts, checked against the DEF, then fill
GDS_INPUTS := $(BUILD)/6_final.def flow/stream_gds.py flow/gds_fill.py
$(BUILD)/6_final.gds.stamp: $(BUILD)/6_final.def FORCE
	$(call stamp,$(GDS_INPUTS))
$(BUILD)/6_final.gds: $(BUILD)/6_final.gds.stamp
	$(call run,6_4_stream,env IN_DEF=$(BUILD)/6_final.def OUT_GDS=$@ FILL_JOBS=8 $(PYTHON_EXE) flow/stream_gds.py)
	@grep -E "^stream: (top|Via|Top|read|build)|^fill:" $(LOGS)/6_4_stream.log

# Views, one OpenROAD session for each corner. PLACED_STAND_IN=1 in the
# environment makes them from a placed database, without SPEF.
VIEW_INPUTS := $(BUILD)/6_final.odb $(BUILD)/6_final.sdc flow/settings/platform.tcl flow/views.tcl
$(VIEWS)/views.stamp: $(BUILD)/6_final.odb FORCE
	$(call stamp,$(VIEW_INPUTS))
$(VIEWS)/cpc_rx_slow.lib $(VIEWS)/cpc_rx_slow.spef $(VIEWS)/cpc_rx.lef &: $(VIEWS)/views.stamp
	$(call run,7_views_slow,env IN_DB=$(BUILD)/6_final.odb SDC=$(BUILD)/6_final.sdc CORNER=slow OUT_DIR=$(VIEWS) \
	  ABSTRACT_LEF=$(VIEWS)/cpc_rx.lef $(OPENROAD) flow/views.tcl)
$(VIEWS)/cpc_rx_fast.lib $(VIEWS)/cpc_rx_fast.spef &: $(VIEWS)/views.stamp
	$(call run,7_views_fast,env IN_DB=$(BUILD)/6_final.odb SDC=$(BUILD)/6_final.sdc CORNER=fast OUT_DIR=$(VIEWS) \
	  $(OPENROAD) flow/views.tcl)
$(VIEWS)/cpc_rx.v: $(BUILD)/6_final.v
	@mkdir -p $(@D)
	cp $< $@
$(VIEWS)/cpc_rx.sdc: $(BUILD)/6_final.sdc
	@mkdir -p $(@D)
	cp $< $@

# Picture of the routed layout, as committed under runs/
picture: $(BUILD)/6_final.gds
	env IN_GDS=$< OUT_PNG=$(BUILD)/6_final.png $(PYTHON_EXE) flow/gds_png.py
