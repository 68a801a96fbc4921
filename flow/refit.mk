# Stages of the narrow and compact revisions in place of the base's
# synthesis, floorplan and global placement

BASE_BUILD := build/$(TOP)

# The floorplan check and the tree's settings pick their revision by REV
export REV

.PHONY: compare-pins compare-pins-fault

# Synthesized netlist of the base, the reference for sign-off's size and equivalence checks
$(BUILD)/1_synth.v: $(BASE_BUILD)/1_synth.v
	@mkdir -p $(@D)
	cp $< $@

# Floorplan: the base's database as it left global placement, chains
# stitched, in the revision's outline. The narrow revision places its macros
# by the base rules and copies the base's pins; the compact one has macro and
# pin places of its own, with the base's pin order on each edge.
MACRO_SCRIPT := $(if $(filter narrow,$(REV)),flow/place_macros.py,flow/compact_macros.py)
PIN_SCRIPT := $(if $(filter narrow,$(REV)),flow/narrow_pins.py,flow/compact_pins.py)
FLOORPLAN_INPUTS := $(BASE_BUILD)/2_floorplan.odb $(BASE_BUILD)/4_1_global_place.odb \
  $(PLATFORM) $(CONSTRAINTS) flow/refit_floorplan.tcl $(MACRO_SCRIPT) $(PIN_SCRIPT) \
  flow/flow_settings.py flow/settings/floorplan.tcl flow/settings/$(REV).tcl
$(BUILD)/2_floorplan.stamp: $(BUILD)/1_synth.v $(BASE_BUILD)/2_floorplan.odb $(BASE_BUILD)/4_1_global_place.odb FORCE
	$(call stamp,$(FLOORPLAN_INPUTS))
$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.stamp
	$(call run,2_1_floorplan,env IN_DB=$(BASE_BUILD)/4_1_global_place.odb OUT_DB=$(BUILD)/2_1_outline.odb $(OPENROAD) flow/refit_floorplan.tcl)
	@grep -E "^(outline|placement buffers|base layout)" $(LOGS)/2_1_floorplan.log
	$(call run,2_2_macros,env IN_DB=$(BUILD)/2_1_outline.odb OUT_DB=$(BUILD)/2_2_macros.odb $(OPENROAD_PYTHON) $(MACRO_SCRIPT))
	$(call run,2_3_pins,env IN_DB=$(BUILD)/2_2_macros.odb BASE_DB=$(BASE_BUILD)/2_floorplan.odb \
	  BASE_NETLIST_DB=$(BASE_BUILD)/4_1_global_place.odb OUT_DB=$@ $(OPENROAD_PYTHON) $(PIN_SCRIPT))
	@grep "pins copied\|pins placed" $(LOGS)/2_3_pins.log

# Global placement alone: the chains came stitched with the netlist
GLOBAL_PLACE_INPUTS := $(BUILD)/3_pdn.odb $(PLATFORM) $(CONSTRAINTS) flow/global_place.tcl flow/settings/place.tcl
$(BUILD)/4_1_global_place.stamp: $(BUILD)/3_pdn.odb FORCE
	$(call stamp,$(GLOBAL_PLACE_INPUTS))
$(BUILD)/4_1_global_place.odb: $(BUILD)/4_1_global_place.stamp
	$(call run,4_1_global_place,env IN_DB=$(BUILD)/3_pdn.odb OUT_DB=$@ $(OPENROAD) flow/global_place.tcl)

# Pin files of both revisions: north, south and west the same, east the same
# order, layer and heights on the narrow edge. The databases can be overridden
# to compare before the final stage.
PINS_BASE_DB ?= $(BASE_BUILD)/6_final.odb
PINS_DB ?= $(BUILD)/6_final.odb
compare-pins: $(PINS_DB)
	$(call run,pins_base,env IN_DB=$(PINS_BASE_DB) OUT_CSV=$(BUILD)/pins_base.csv $(OPENROAD_PYTHON) flow/write_pins.py)
	$(call run,pins,env IN_DB=$(PINS_DB) OUT_CSV=$(BUILD)/pins.csv $(OPENROAD_PYTHON) flow/write_pins.py)
	python3 flow/compare_pins.py $(BUILD)/pins_base.csv $(BUILD)/pins.csv

# The comparison must fail on a west pin moved by one track
compare-pins-fault: compare-pins
	@python3 tests/faults/move_pin.py $(BUILD)/pins.csv $(BUILD)/pins_moved.csv
	@if python3 flow/compare_pins.py $(BUILD)/pins_base.csv $(BUILD)/pins_moved.csv > $(LOGS)/compare_pins_fault.log 2>&1; then \
	  echo "compare_pins passed a moved west pin"; exit 1; fi
	@grep "^compare_pins: FAIL west" $(LOGS)/compare_pins_fault.log
