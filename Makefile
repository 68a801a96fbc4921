# cpc_rx implementation flow. Each stage writes into build/cpc_rx/ and runs
# again only when the content of one of its inputs has changed.

TOP := cpc_rx
BUILD := build/$(TOP)
POWER_TOML := signoff/$(TOP).power.toml

# Revision: base; narrow (REV=narrow), the outline less a strip on the east
# side; or compact (REV=compact), a smaller outline with its own floorplan.
# The last two are built in their own folders from the base's stitched netlist.
REV ?= base
REFITS := narrow compact
ifneq ($(filter-out base $(REFITS),$(REV)),)
$(error REV must be base, narrow or compact)
endif
ifneq ($(filter $(REFITS),$(REV)),)
BUILD := build/$(TOP)_$(REV)
POWER_TOML := signoff/$(TOP)_$(REV).power.toml
endif
LOGS := $(BUILD)/logs
RTL_FILES ?= rtl/cpc_pkg.sv $(filter-out rtl/cpc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
# Threads of every OpenROAD stage; a run repeats exactly only at the same count
THREADS ?= 8
export THREADS
OPENROAD := openroad -exit -no_init -threads $(THREADS)
OPENROAD_PYTHON := openroad -python -exit -threads $(THREADS)
CONSTRAINTS := $(wildcard constraints/*.sdc)
PLATFORM := flow/settings/platform.tcl flow/open.tcl flow/set_rc.tcl flow/settings/layer_rc.tcl

.PHONY: synth floorplan pdn place cts clock-report clock-report-cts layer-rc grt route eco signoff power-sources check-power-sources power-breakdown power-compare power-estimate ci-flow ci place-report congestion-map cases check-floorplan-fault spare-check spare-check-fault buffer-faults FORCE
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb
cts: $(BUILD)/5_cts.odb
grt: $(BUILD)/6_grt.odb
route: $(BUILD)/6_2_route.odb
eco: $(BUILD)/6_3_eco.odb

# A stage's stamp holds the digest of its inputs and is rewritten only when
# that digest changes, so stage outputs follow content, not dates.
define stamp
	@mkdir -p $(@D) $(LOGS)
	@{ echo "$(RTL_FILES)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Timed stage command: $(call run,LOG,COMMAND)
define run
	@echo "$(1): started"
	@start=$$(date +%s); $(2) > $(LOGS)/$(1).log 2>&1 || { tail -20 $(LOGS)/$(1).log; exit 1; }; \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"
endef

ifneq ($(filter $(REFITS),$(REV)),)
include flow/refit.mk
else
# Synthesis
SYNTH_INPUTS := $(RTL_FILES) flow/synth.tcl flow/synth.abc flow/synth_units.py \
  flow/settings/platform.tcl flow/settings/synth.tcl
$(BUILD)/1_synth.stamp: FORCE
	$(call stamp,$(SYNTH_INPUTS))
$(BUILD)/1_synth.v: $(BUILD)/1_synth.stamp
	$(call run,1_synth,env OUT_DIR=$(BUILD) RTL_FILES="$(RTL_FILES)" yosys -c flow/synth.tcl)
	@cat $(BUILD)/reports/1_synth_units.txt

# Floorplan: outline, scan flip-flops, macros and pins
FLOORPLAN_INPUTS := $(BUILD)/1_synth.v $(PLATFORM) $(CONSTRAINTS) flow/floorplan.tcl flow/scan_replace.tcl \
  flow/place_macros.py flow/place_pins.py flow/flow_settings.py flow/settings/floorplan.tcl flow/settings/scan.tcl
$(BUILD)/2_floorplan.stamp: $(BUILD)/1_synth.v FORCE
	$(call stamp,$(FLOORPLAN_INPUTS))
$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.stamp
	$(call run,2_1_floorplan,env NETLIST=$(BUILD)/1_synth.v OUT_DB=$(BUILD)/2_1_outline.odb $(OPENROAD) flow/floorplan.tcl)
	$(call run,2_2_macros,env IN_DB=$(BUILD)/2_1_outline.odb OUT_DB=$(BUILD)/2_2_macros.odb $(OPENROAD_PYTHON) flow/place_macros.py)
	$(call run,2_3_pins,env IN_DB=$(BUILD)/2_2_macros.odb OUT_DB=$@ $(OPENROAD_PYTHON) flow/place_pins.py)
endif

# Power grid
PDN_INPUTS := $(BUILD)/2_floorplan.odb $(PLATFORM) flow/pdn.tcl flow/settings/pdn.tcl
$(BUILD)/3_pdn.stamp: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$(PDN_INPUTS))
$(BUILD)/3_pdn.odb: $(BUILD)/3_pdn.stamp
	$(call run,3_pdn,env IN_DB=$(BUILD)/2_floorplan.odb OUT_DB=$@ $(OPENROAD) flow/pdn.tcl)

ifeq ($(REV),base)
# Global placement, then the scan chains by location
GLOBAL_PLACE_INPUTS := $(BUILD)/3_pdn.odb $(PLATFORM) $(CONSTRAINTS) flow/global_place.tcl flow/scan_stitch.py \
  flow/flow_settings.py flow/settings/place.tcl flow/settings/scan.tcl
$(BUILD)/4_1_global_place.stamp: $(BUILD)/3_pdn.odb FORCE
	$(call stamp,$(GLOBAL_PLACE_INPUTS))
$(BUILD)/4_1_global_place.odb: $(BUILD)/4_1_global_place.stamp
	$(call run,4_1_global_place,env IN_DB=$(BUILD)/3_pdn.odb OUT_DB=$(BUILD)/4_1_unstitched.odb $(OPENROAD) flow/global_place.tcl)
	$(call run,4_2_scan_stitch,env IN_DB=$(BUILD)/4_1_unstitched.odb OUT_DB=$@ $(OPENROAD_PYTHON) flow/scan_stitch.py)
endif

# Spare-cell islands, legalized with the logic in the next stage. A refit
# revision lays at most as many as the base.
SPARES_BASE := $(if $(filter $(REFITS),$(REV)),build/$(TOP)/4_2_spares.odb)
SPARES_INPUTS := $(BUILD)/4_1_global_place.odb $(PLATFORM) flow/spares.py flow/spare_check.py flow/flow_settings.py flow/netlist_query.py \
  flow/settings/floorplan.tcl flow/settings/place.tcl flow/settings/spares.tcl $(SPARES_BASE)
$(BUILD)/4_2_spares.stamp: $(BUILD)/4_1_global_place.odb $(SPARES_BASE) FORCE
	$(call stamp,$(SPARES_INPUTS))
$(BUILD)/4_2_spares.odb: $(BUILD)/4_2_spares.stamp
	$(call run,4_2_spares,env IN_DB=$(BUILD)/4_1_global_place.odb OUT_DB=$@ $(if $(SPARES_BASE),BASE_SPARES_DB=$(SPARES_BASE)) \
	  $(OPENROAD_PYTHON) flow/spares.py)
	@grep -E "^spares: ([0-9]+ islands|farthest)" $(LOGS)/4_2_spares.log

# Mirroring in a session of its own: $(call mirror,LOG,IN_DB)
define mirror
	$(call run,$(1),env IN_DB=$(2) OUT_DB=$@ $(OPENROAD) flow/mirror.tcl)
	@grep -E "DPL-002[0-3]" $(LOGS)/$(1).log
endef

# Repair and detailed placement
PLACE_INPUTS := $(BUILD)/4_2_spares.odb $(PLATFORM) $(CONSTRAINTS) flow/detail_place.tcl flow/mirror.tcl flow/sram_buffers.tcl flow/settings/place.tcl
$(BUILD)/4_place.stamp: $(BUILD)/4_2_spares.odb FORCE
	$(call stamp,$(PLACE_INPUTS))
$(BUILD)/4_place.odb: $(BUILD)/4_place.stamp
	$(call run,4_3_detail_place,env IN_DB=$(BUILD)/4_2_spares.odb OUT_DB=$(BUILD)/4_3_unmirrored.odb $(OPENROAD) flow/detail_place.tcl)
	@grep -E "^(worst slack|tns|Design area)" $(LOGS)/4_3_detail_place.log
	$(call mirror,4_4_mirror,$(BUILD)/4_3_unmirrored.odb)

# Clock tree, SRAM clock pins on it, setup and hold repair
CTS_INPUTS := $(BUILD)/4_place.odb $(PLATFORM) $(CONSTRAINTS) flow/cts.tcl flow/mirror.tcl flow/gate_clock.tcl flow/gate_place.tcl flow/tree_place.tcl flow/clock_procs.tcl flow/sram_clock.tcl flow/clock_leaves.tcl \
  flow/settings/cts.tcl flow/settings/place.tcl
$(BUILD)/5_cts.stamp: $(BUILD)/4_place.odb FORCE
	$(call stamp,$(CTS_INPUTS))
$(BUILD)/5_cts.odb: $(BUILD)/5_cts.stamp
	$(call run,5_cts,env IN_DB=$(BUILD)/4_place.odb OUT_DB=$(BUILD)/5_1_cts_unmirrored.odb $(OPENROAD) flow/cts.tcl)
	@grep -E "^(after|worst slack|tns|hold buffers)" $(LOGS)/5_cts.log
	$(call mirror,5_2_mirror,$(BUILD)/5_1_cts_unmirrored.odb)

# Layer RC of the estimates, fitted to the extraction of the routed database
# and committed as flow/settings/layer_rc.tcl
layer-rc: $(BUILD)/6_3_eco.odb
	$(call run,6_6_layer_rc,env IN_DB=$< SPEF_PREFIX=$(BUILD)/6_3_eco OUT_CSV=$(BUILD)/reports/layer_rc.csv \
	  $(OPENROAD) flow/layer_rc_table.tcl)
	python3 flow/fit_layer_rc.py $(BUILD)/reports/layer_rc.csv flow/settings/layer_rc.tcl

# The same on placement estimates, right after the tree
clock-report-cts: $(BUILD)/5_cts.odb
	$(call run,5_clock_report,env IN_DB=$< $(OPENROAD) flow/clock_report.tcl)
	@grep "^clock" $(LOGS)/5_clock_report.log

# Global route, antenna repair and routed timing
GRT_INPUTS := $(BUILD)/5_cts.odb $(PLATFORM) $(CONSTRAINTS) flow/grt.tcl flow/settings/grt.tcl flow/settings/place.tcl
$(BUILD)/6_grt.stamp: $(BUILD)/5_cts.odb FORCE
	$(call stamp,$(GRT_INPUTS))
$(BUILD)/6_grt.odb: $(BUILD)/6_grt.stamp
	$(call run,6_grt,env IN_DB=$(BUILD)/5_cts.odb OUT_DB=$@ REPORT_DIR=$(BUILD)/reports $(OPENROAD) flow/grt.tcl)
	@grep -E "^(worst slack|tns)|Total|overflow" $(LOGS)/6_grt.log

# Detailed route and antenna repair on the routed wires
ROUTE_INPUTS := $(BUILD)/6_grt.odb $(PLATFORM) $(CONSTRAINTS) flow/drt.tcl flow/settings/grt.tcl flow/settings/drt.tcl
$(BUILD)/6_2_route.stamp: $(BUILD)/6_grt.odb FORCE
	$(call stamp,$(ROUTE_INPUTS))
$(BUILD)/6_2_route.odb: $(BUILD)/6_2_route.stamp
	$(call run,6_2_route,env IN_DB=$(BUILD)/6_grt.odb OUT_DB=$@ REPORT_DIR=$(BUILD)/reports $(OPENROAD) flow/drt.tcl)
	@grep -E "Number of violations|ANT-0002" $(LOGS)/6_2_route.log | tail -4

# Repair on the routed database and a second pass of the router
ECO_INPUTS := $(BUILD)/6_2_route.odb $(PLATFORM) $(CONSTRAINTS) flow/eco.tcl flow/clock_balance.tcl flow/clock_floor.tcl flow/clock_slew.tcl flow/clock_skew.tcl flow/clock_procs.tcl flow/settings/cts.tcl flow/hold_cells.tcl flow/slew_buffers.tcl flow/cap_buffers.tcl flow/check_report.tcl flow/extract.tcl flow/report_route.tcl flow/settings/eco.tcl \
  flow/settings/grt.tcl flow/settings/drt.tcl flow/settings/place.tcl
$(BUILD)/6_3_eco.stamp: $(BUILD)/6_2_route.odb FORCE
	$(call stamp,$(ECO_INPUTS))
$(BUILD)/6_3_eco.odb: $(BUILD)/6_3_eco.stamp
	$(call run,6_3_extract,env IN_DB=$(BUILD)/6_2_route.odb SPEF_PREFIX=$(BUILD)/6_2_route $(OPENROAD) flow/extract.tcl)
	$(call run,6_3_route_report,env IN_DB=$(BUILD)/6_2_route.odb SPEF_PREFIX=$(BUILD)/6_2_route $(OPENROAD) flow/report_route.tcl)
	@grep -E "^(worst slack|tns)" $(LOGS)/6_3_route_report.log
	$(call run,6_3_eco,env IN_DB=$(BUILD)/6_2_route.odb SPEF_PREFIX=$(BUILD)/6_2_route OUT_DB=$@ REPORT_DIR=$(BUILD)/reports $(OPENROAD) flow/eco.tcl)
	@grep -E "^eco:|Number of violations" $(LOGS)/6_3_eco.log | tail -3
	$(call run,6_3_eco_extract,env IN_DB=$@ SPEF_PREFIX=$(BUILD)/6_3_eco $(OPENROAD) flow/extract.tcl)
	$(call run,6_3_eco_report,env IN_DB=$@ SPEF_PREFIX=$(BUILD)/6_3_eco $(OPENROAD) flow/report_route.tcl)
	@grep -E "^(worst slack|tns)" $(LOGS)/6_3_eco_report.log

# Insertion and skew over every sink at the slow corner; the limits can be
# lowered with CLOCK_INSERTION_LIMIT and CLOCK_SKEW_LIMIT
clock-report: $(BUILD)/6_3_eco.odb
	$(call run,6_5_clock_report,env IN_DB=$< SPEF_PREFIX=$(BUILD)/6_3_eco $(OPENROAD) flow/clock_report.tcl)
	@grep "^clock" $(LOGS)/6_5_clock_report.log

# CI: synthesis through global placement, held to the constraints, macros,
# supplies, floorplan and scan targets
ci-flow: $(BUILD)/4_2_spares.odb
	$(call run,ci_checks,env IN_DB=$< $(OPENROAD) flow/ci_checks.tcl)
	@cat $(LOGS)/ci_checks.log | grep "^ci:"
	$(call run,check_floorplan,env IN_DB=$< $(OPENROAD_PYTHON) flow/check_floorplan.py)
	@grep "^check_floorplan:" $(LOGS)/check_floorplan.log

# Placed timing in mode func, region densities and the layout picture
place-report: $(BUILD)/4_place.odb
	$(call run,4_4_report,env IN_DB=$< $(OPENROAD) flow/report_place.tcl)
	@grep -E "^(worst slack|tns|region)" $(LOGS)/4_4_report.log
	$(call run,4_5_picture,env IN_DB=$< OUT_PNG=$(BUILD)/4_place.png $(OPENROAD_PYTHON) flow/layout_png.py)

# Congestion map at global route: guide demand over the tracks left after
# the layer adjustments and the macros
congestion-map: $(BUILD)/6_grt.odb
	$(call run,6_congestion_map,env IN_DB=$< GUIDES=$(BUILD)/reports/6_grt.guide OUT_PNG=$(BUILD)/6_grt_congestion.png \
	  $(OPENROAD_PYTHON) flow/congestion_png.py)
	@grep "^congestion:" $(LOGS)/6_congestion_map.log

# Static drop feed points from the power grid, committed in signoff/
power-sources: $(BUILD)/3_pdn.odb
	env IN_DB=$< OUT_TOML=$(POWER_TOML) $(OPENROAD_PYTHON) flow/power_sources.py

check-power-sources: $(BUILD)/3_pdn.odb
	@env IN_DB=$< OUT_TOML=$(BUILD)/power_sources.toml $(OPENROAD_PYTHON) flow/power_sources.py > $(LOGS)/power_sources.log 2>&1
	@cmp $(BUILD)/power_sources.toml $(POWER_TOML) || { echo "$(POWER_TOML) is not the grid's: make power-sources"; exit 1; }

# Own power estimate on the workload, on the database of POWER_STAGE: a gate
# simulation of its netlist annotates every net for OpenROAD's power report.
# The routed repair's database reads its own parasitics, others the placement estimate.
POWER_STAGE ?= 5_cts
power-estimate: $(BUILD)/$(POWER_STAGE).odb
	flow/power_estimate.sh $< $(BUILD)/power_$(POWER_STAGE) $(if $(filter 6_3_eco,$(POWER_STAGE)),$(BUILD)/6_3_eco)

# Power of the sign-off run by group, unit and macro, from its instance table
SIGNOFF_OUT ?= build/signoff/$(notdir $(BUILD))
power-breakdown:
	@mkdir -p $(BUILD)/reports
	python3 flow/power_breakdown.py $(SIGNOFF_OUT) $(BUILD)/6_final.v --csv $(BUILD)/reports/power_breakdown.csv \
	  > $(BUILD)/reports/power_breakdown.rst
	@grep -A12 "^Power groups" $(BUILD)/reports/power_breakdown.rst | tail -9

# Against release 1.2's breakdown of run 020 (runs/power_020_*.csv); the
# compact against the base of release 1.3 (run 022)
POWER_BEFORE := $(if $(filter compact,$(REV)),runs/power_022_base.csv,runs/power_020_$(REV).csv)
POWER_NAMES := $(if $(filter compact,$(REV)),base compact,1.2 1.3)
power-compare:
	python3 flow/power_compare.py $(POWER_BEFORE) $(BUILD)/reports/power_breakdown.csv --names $(POWER_NAMES) \
	  > $(BUILD)/reports/power_compare.rst
	@tail -1 $(BUILD)/reports/power_compare.rst

# The whole sign-off from a clean build, and the project's own checks
signoff:
	flow/signoff.sh

# Test cases from the reference model
cases:
	python3 model/gen_cases.py

# Continuous integration, the test command of the project
ci:
	flow/ci.sh

# The floorplan check must fail on a database with one window RAM mirrored,
# and on one with a spare island removed
check-floorplan-fault: $(BUILD)/4_2_spares.odb
	@env IN_DB=$< OUT_DB=$(BUILD)/fault_rotated.odb $(OPENROAD_PYTHON) tests/faults/rotate_window_ram.py > $(LOGS)/fault_rotated.log 2>&1
	@if env IN_DB=$(BUILD)/fault_rotated.odb $(OPENROAD_PYTHON) flow/check_floorplan.py > $(LOGS)/check_floorplan_fault.log 2>&1; then \
	  echo "check_floorplan passed a mirrored window RAM"; exit 1; fi
	@grep "^check_floorplan: FAIL" $(LOGS)/check_floorplan_fault.log
	@env IN_DB=$< OUT_DB=$(BUILD)/fault_island.odb $(OPENROAD_PYTHON) tests/faults/remove_island.py > $(LOGS)/fault_island.log 2>&1 \
	  || { tail -5 $(LOGS)/fault_island.log; exit 1; }
	@grep "^removed island" $(LOGS)/fault_island.log
	@if env IN_DB=$(BUILD)/fault_island.odb $(OPENROAD_PYTHON) flow/check_floorplan.py > $(LOGS)/check_floorplan_island.log 2>&1; then \
	  echo "check_floorplan passed a missing spare island"; exit 1; fi
	@grep "^check_floorplan: FAIL" $(LOGS)/check_floorplan_island.log

# The routed repair's slew and capacitance buffers must stop on every planted
# fault in their reports
buffer-faults: $(BUILD)/6_2_route.odb
	$(call run,slew_faults,env IN_DB=$< SPEF_PREFIX=$(BUILD)/6_2_route CHECK=slew $(OPENROAD) tests/faults/slew_report.tcl)
	@grep "^slew fault" $(LOGS)/slew_faults.log
	$(call run,capacitance_faults,env IN_DB=$< SPEF_PREFIX=$(BUILD)/6_2_route CHECK=capacitance $(OPENROAD) tests/faults/slew_report.tcl)
	@grep "^capacitance fault" $(LOGS)/capacitance_faults.log

# Spare islands on the final database: contents, ties, fixed places, reach.
# The check must fail once an island is removed.
spare-check: $(BUILD)/6_final.odb
	@mkdir -p $(BUILD)/reports
	$(call run,spare_check,env IN_DB=$< OUT_CSV=$(BUILD)/reports/spare_islands.csv $(OPENROAD_PYTHON) flow/spare_check.py)
	@grep "^spare_check:" $(LOGS)/spare_check.log

spare-check-fault: $(BUILD)/6_final.odb
	@env IN_DB=$< OUT_DB=$(BUILD)/fault_island_final.odb $(OPENROAD_PYTHON) tests/faults/remove_island.py > $(LOGS)/fault_island_final.log 2>&1 \
	  || { tail -5 $(LOGS)/fault_island_final.log; exit 1; }
	@grep "^removed island" $(LOGS)/fault_island_final.log
	@if env IN_DB=$(BUILD)/fault_island_final.odb $(OPENROAD_PYTHON) flow/spare_check.py > $(LOGS)/spare_check_fault.log 2>&1; then \
	  echo "spare_check passed a missing spare island"; exit 1; fi
	@grep "^spare_check: FAIL" $(LOGS)/spare_check_fault.log

# Fill, GDS and hand-off views; own checks
-include flow/final.mk
-include verify/verify.mk
