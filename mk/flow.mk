# Physical flow through detailed placement

FLOW_RESULTS := $(BUILD)/flow/results/asap7/biak_slu/base
FLOW_LOGS := $(BUILD)/flow/logs/asap7/biak_slu/base
FLOW_REPORTS := $(BUILD)/flow/reports/asap7/biak_slu/base

# The platform overwrites DONT_USE_CELLS, so the list goes on the command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(abspath $(BUILD))/flow NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'

# Each stage restarts only when its own inputs change.
FLOW_COMMON := flow/config.mk $(wildcard design.json)
FLOW_RTL := $(wildcard rtl/*.sv)
FLOW_GEOMETRY := flow/floorplan.mk flow/scripts/geometry.tcl

.PHONY: flow-checks flow-check-cases check-floorplan check-floorplan-cases ci-place place-report

synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb

# SYNTHESIS
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_COMMON) $(FLOW_RTL) flow/synth.mk flow/scripts/synth.tcl flow/constraints/func.sdc
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

# FLOORPLAN
$(FLOW_RESULTS)/2_1_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOW_GEOMETRY) \
    flow/scripts/outline.tcl flow/scripts/pins.tcl flow/scripts/scan_flops.tcl
	$(ORFS) do-2_1_floorplan

$(FLOW_RESULTS)/2_2_floorplan_macro.odb: $(FLOW_RESULTS)/2_1_floorplan.odb $(FLOW_GEOMETRY) flow/scripts/macros.tcl
	$(ORFS) do-2_2_floorplan_macro

$(FLOW_RESULTS)/2_3_floorplan_tapcell.odb: $(FLOW_RESULTS)/2_2_floorplan_macro.odb $(FLOW_GEOMETRY) flow/scripts/tapcell.tcl flow/scripts/clock_root.tcl
	$(ORFS) do-2_3_floorplan_tapcell

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/2_3_floorplan_tapcell.odb $(FLOW_GEOMETRY) \
    flow/scripts/pdn.tcl flow/scripts/check_layout.tcl
	$(ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# PLACEMENT
$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb flow/place.mk flow/scripts/spare_cells.tcl
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(FLOW_RESULTS)/3_4_place_resized.odb: $(FLOW_RESULTS)/3_3_place_gp.odb flow/scripts/repair_setup.tcl
	$(ORFS) do-3_4_place_resized

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_4_place_resized.odb
	$(ORFS) do-3_5_place_dp do-3_place do-3_place.sdc

# Timing, thresholds and a global-route estimate of congestion on the placed database.
place-report: $(FLOW_RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=3_place_report

# FLOW CHECKS
# Constraints in both modes, macro placement and supply pins, on the database named by CHECK_ODB.
# CHECK_LEGAL asks every cell, not only the fixed ones, to reach the grid.
CHECK_ODB ?= $(FLOW_RESULTS)/3_place.odb
CHECK_LEGAL ?= 1
flow-checks:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_constraints.tcl RUN_LOG_NAME_STEM=check_func \
	  CHECK_ODB=$(abspath $(CHECK_ODB)) CHECK_SDC=$(CURDIR)/flow/constraints/func.sdc
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_constraints.tcl RUN_LOG_NAME_STEM=check_shift \
	  CHECK_ODB=$(abspath $(CHECK_ODB)) CHECK_SDC=$(CURDIR)/flow/constraints/shift.sdc
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_layout.tcl RUN_LOG_NAME_STEM=check_layout \
	  CHECK_ODB=$(abspath $(CHECK_ODB)) CHECK_LEGAL=$(CHECK_LEGAL)

FLOW_SETTINGS := flow/config.mk flow/synth.mk flow/floorplan.mk flow/place.mk
CHECK_FLOORPLAN = openroad -python -exit scripts/check_floorplan.py

# Each constraint case under tests/cases/flow must fail the constraint check with the finding that it plants.
CHECK_CONSTRAINTS = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_constraints.tcl CHECK_ODB=$(abspath $(CHECK_ODB))
flow-check-cases:
	! $(CHECK_CONSTRAINTS) RUN_LOG_NAME_STEM=case_unmatched_query CHECK_SDC=$(CURDIR)/tests/cases/flow/unmatched_query.sdc
	grep -q "FLW-0921.*cmp_status" $(FLOW_LOGS)/case_unmatched_query.log
	! $(CHECK_CONSTRAINTS) RUN_LOG_NAME_STEM=case_missing_output_delay CHECK_SDC=$(CURDIR)/tests/cases/flow/missing_output_delay.sdc
	grep -q "FLW-0924.*cmp_valid" $(FLOW_LOGS)/case_missing_output_delay.log
	! $(CHECK_CONSTRAINTS) RUN_LOG_NAME_STEM=case_scan_en_held CHECK_SDC=$(CURDIR)/tests/cases/flow/scan_en_held.sdc
	grep -q "FLW-0925" $(FLOW_LOGS)/case_scan_en_held.log
	grep -q "^u_line_buffer.response_data" $(FLOW_REPORTS)/unclocked_scan_en_held.txt
	grep -q "u_macro/" $(FLOW_REPORTS)/unclocked_scan_en_held.txt

check-floorplan:
	$(CHECK_FLOORPLAN) $(CHECK_ODB) --synth $(FLOW_RESULTS)/1_synth.odb $(if $(filter 1,$(CHECK_LEGAL)),--legal)

# Each case under tests/cases/floorplan must fail the floorplan check on the item that it breaks.
FLOW_CASES := $(BUILD)/flow/cases
check-floorplan-cases:
	mkdir -p $(FLOW_CASES)
	! $(CHECK_FLOORPLAN) $(CHECK_ODB) --synth $(FLOW_RESULTS)/1_synth.odb --settings $(FLOW_SETTINGS) tests/cases/floorplan/top_layer_m8.mk \
	  > $(FLOW_CASES)/top_layer_m8.txt 2>&1
	grep -q "^FAIL  routing layers" $(FLOW_CASES)/top_layer_m8.txt
	CHECK_ODB=$(CHECK_ODB) CASE_ODB=$(FLOW_CASES)/clock_on_north.odb \
	  openroad -no_init -exit tests/cases/floorplan/clock_on_north.tcl > $(FLOW_CASES)/clock_on_north.log 2>&1
	! $(CHECK_FLOORPLAN) $(FLOW_CASES)/clock_on_north.odb --synth $(FLOW_RESULTS)/1_synth.odb > $(FLOW_CASES)/clock_on_north.txt 2>&1
	grep -q "^FAIL  west pins" $(FLOW_CASES)/clock_on_north.txt

# CI
ci-place: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(MAKE) flow-checks CHECK_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb CHECK_LEGAL=0
	signoff run signoff/biak_slu.toml --early $(FLOW_RESULTS)/3_3_place_gp.odb
	$(MAKE) check-floorplan check-floorplan-cases flow-check-cases CHECK_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb CHECK_LEGAL=0
