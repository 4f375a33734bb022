# ECO on the frozen routed database

# LAYOUT names another routed database folder, such as an earlier run's. A database built from an older RTL is
# given with ECO_BASE_COMMIT as well, and its netlists then come from eco-base-synth (mk/eco.mk).
LAYOUT ?= $(FLOW_RESULTS)
ECO_FROZEN_ODB ?= $(LAYOUT)/6_final.odb
ECO_FROZEN_SDC ?= $(ECO_FROZEN_ODB:.odb=.sdc)
ifeq ($(ECO_BASE_COMMIT),)
ECO_FROZEN_SYNTH ?= $(dir $(ECO_FROZEN_ODB))1_2_yosys.v
ECO_FROZEN_RTLIL ?= $(dir $(ECO_FROZEN_ODB))1_1_yosys_canonicalize.rtlil
ECO_FROZEN_MATCH :=
else
ECO_FROZEN_SYNTH ?= $(ECO_BASE_RESULTS)/1_2_yosys.v
ECO_FROZEN_RTLIL ?= $(ECO_BASE_RESULTS)/1_1_yosys_canonicalize.rtlil
ECO_FROZEN_MATCH := $(ECO_BASE_MATCH)
endif
ECO_LOGS := $(BUILD)/flow/logs/asap7/biak_slu/eco
ECO_ORFS = $(ORFS) FLOW_VARIANT=eco

.PHONY: eco eco-cones eco-route eco-final eco-count eco-count-cases eco-signoff

# ECO_RESULTS and the patched netlist in it come from eco-synth (mk/eco.mk).
eco: $(ECO_RESULTS)/6_final.gds
eco-cones: $(ECO_RESULTS)/eco_patch.tcl
eco-route: $(ECO_RESULTS)/5_route.odb
eco-final: $(ECO_RESULTS)/6_final.odb

# CONES
# Registers whose next state differs between the frozen and the patched netlist, and their patched cones as a
# patch for the routed database.
ECO_LIBERTY_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBERTY := $(wildcard $(ECO_LIBERTY_DIR)/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*) \
  $(ECO_LIBERTY_DIR)/fakeregfile_128x64.lib $(ECO_LIBERTY_DIR)/fakeregfile_64x64.lib

$(ECO_RESULTS)/eco_patch.tcl: $(ECO_FROZEN_RTLIL) $(ECO_FROZEN_SYNTH) $(ECO_FROZEN_MATCH) $(ECO_RESULTS)/1_2_yosys.v \
    flow/scripts/eco_cones.py
	mkdir -p $(ECO_LOGS)
	python3 flow/scripts/eco_cones.py $(ECO_FROZEN_RTLIL) $(ECO_RESULTS)/1_1_yosys_canonicalize.rtlil \
	  $(ECO_FROZEN_SYNTH) $(ECO_RESULTS)/1_2_yosys.v $@ --liberty $(ECO_LIBERTY) \
	  > $(ECO_LOGS)/5_eco_cones.log 2>&1 || { cat $(ECO_LOGS)/5_eco_cones.log; exit 1; }
	cat $(ECO_LOGS)/5_eco_cones.log

# EDIT AND ROUTE
# The cells are added and placed and the ECO nets globally routed on the full database. Their detailed route
# runs in a copy cut down to a window around them, and the wires are then spliced into the full database.
# The router stops after round 20. On run 012's database, which carried that route's own markers, its
# stubborn-tile rounds after round 4 took over 10 GB even in the window, and the ECO stopped at round 4; on a
# layout without markers the window is expected to come clean within the first rounds.
ECO_ROUTE_END_ITERATION ?= 20

$(ECO_RESULTS)/5_1_eco.odb: $(ECO_FROZEN_ODB) $(ECO_RESULTS)/eco_patch.tcl flow/scripts/eco_edit.tcl \
    flow/scripts/eco_place.tcl flow/scripts/global_route_layers.tcl
	ln -sf $(abspath $(ECO_FROZEN_ODB)) $(ECO_RESULTS)/eco_start.odb
	ln -sf $(abspath $(ECO_FROZEN_SDC)) $(ECO_RESULTS)/eco_start.sdc
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_edit.tcl RUN_LOG_NAME_STEM=5_1_eco_edit

$(ECO_RESULTS)/eco_windows.done: $(ECO_RESULTS)/5_1_eco.odb flow/scripts/eco_route.py flow/scripts/eco_design.py \
    flow/scripts/wire_shapes.py
	$(call route_windows,$(ECO_ORFS),$(ECO_RESULTS),5_2_eco_route,,)

$(ECO_RESULTS)/5_route.odb: $(ECO_RESULTS)/eco_windows.done flow/scripts/eco_splice.py
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_splice.py RUN_LOG_NAME_STEM=5_3_eco_splice \
	  ECO_FILLER_PREFIX=ECO_FILLER_ ECO_WINDOW_CHECK=drt
	cp $(ECO_RESULTS)/5_1_eco.sdc $(ECO_RESULTS)/5_route.sdc

# FINAL
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/5_route.odb flow/finish.mk flow/scripts/final_prepare.tcl
	$(ECO_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(ECO_ORFS) do-gds

# CHANGE COUNT
ECO_COUNT = openroad -python -exit scripts/eco_count.py $(ECO_FROZEN_ODB)

eco-count:
	$(ECO_COUNT) $(ECO_RESULTS)/6_final.odb

# The ECO database with one macro moved, with a wider die and with 3% of its cells moved, and a database that does
# not exist, must each fail.
ECO_CASES := $(BUILD)/eco_cases
eco-count-cases:
	mkdir -p $(ECO_CASES)
	ECO_ODB=$(ECO_RESULTS)/6_final.odb CASE_ODB=$(ECO_CASES)/moved_macro.odb \
	  openroad -no_init -exit tests/cases/eco/moved_macro.tcl > $(ECO_CASES)/moved_macro.log 2>&1
	! $(ECO_COUNT) $(ECO_CASES)/moved_macro.odb > $(ECO_CASES)/moved_macro.txt 2>&1
	grep -q "^FAIL  macros" $(ECO_CASES)/moved_macro.txt
	ECO_ODB=$(ECO_RESULTS)/6_final.odb CASE_ODB=$(ECO_CASES)/wider_die.odb \
	  openroad -no_init -exit tests/cases/eco/wider_die.tcl > $(ECO_CASES)/wider_die.log 2>&1
	! $(ECO_COUNT) $(ECO_CASES)/wider_die.odb > $(ECO_CASES)/wider_die.txt 2>&1
	grep -q "^FAIL  outline" $(ECO_CASES)/wider_die.txt
	ECO_ODB=$(ECO_RESULTS)/6_final.odb CASE_ODB=$(ECO_CASES)/moved_cells.odb \
	  openroad -no_init -exit tests/cases/eco/moved_cells.tcl > $(ECO_CASES)/moved_cells.log 2>&1
	! $(ECO_COUNT) $(ECO_CASES)/moved_cells.odb > $(ECO_CASES)/moved_cells.txt 2>&1
	grep -q "^FAIL  touched" $(ECO_CASES)/moved_cells.txt
	! $(ECO_COUNT) $(ECO_CASES)/missing.odb > $(ECO_CASES)/missing.txt 2>&1
	grep -q "^FAIL  .* does not exist" $(ECO_CASES)/missing.txt

# SIGN-OFF
# The ECO's own run, into its own folder, with the change count beside it. SIGNOFF_FLAGS can add --release.
ECO_SIGNOFF_OUT := $(BUILD)/signoff/eco
SIGNOFF_FLAGS ?=

eco-signoff: eco
	mkdir -p $(BUILD)/signoff
	status=0; \
	signoff run signoff/biak_slu_eco.toml -D layout=$(LAYOUT) $(SIGNOFF_FLAGS) -j $(NUM_CORES) --out $(ECO_SIGNOFF_OUT) 2>&1 \
	  | tee $(ECO_SIGNOFF_OUT).log; \
	[ "$${PIPESTATUS[0]}" -eq 0 ] || status=1; \
	$(MAKE) --no-print-directory eco-count eco-count-cases || status=1; \
	exit $$status
