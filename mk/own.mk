# OWN CHECKS
# Targets the sign-off command does not measure; each has a self-test that
# must fail on a bad input kept in tests/cases.

FINAL_DEF ?= $(FLOW_RESULTS)/6_final.def

.PHONY: check-slvt selftest-slvt

check-slvt:
	python3 scripts/check_slvt.py $(FINAL_DEF)

selftest-slvt:
	! python3 scripts/check_slvt.py tests/cases/slvt/over_limit.def

# PLACEMENT PICTURES
# Placement density and global-route overflow of the placed database, as
# committed in runs/ for the placement record (copied from MAPS_OUT).
MAPS_ODB ?= $(BUILD)/flow/results/asap7/biak_slu/base/3_place.odb
MAPS_CONGESTION ?= $(BUILD)/flow/reports/asap7/biak_slu/base/3_place_congestion.rpt
MAPS_OUT ?= $(BUILD)/maps

.PHONY: place-maps
place-maps:
	mkdir -p $(MAPS_OUT)
	openroad -python -exit scripts/place_maps.py $(MAPS_ODB) $(MAPS_CONGESTION) $(MAPS_OUT)

# GATHER EQUIVALENCE
# The rotating gather against the frozen RTL's gather (tests/cases/gather), through every line shape and word
# base in every lane with random line data. The case builds a copy without the 64-byte rotation stage, which
# must fail. gather-reference writes the frozen gather again from its commit.
GATHER_WORK := $(BUILD)/gather
GATHER_BENCH := tests/cases/gather/slu_deinterleave_frozen.sv tests/cases/gather/gather_miter.sv \
  tests/cases/gather/gather_sim.sv
GATHER_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module gather_sim -j 4

.PHONY: check-gather check-gather-cases gather-reference

check-gather:
	mkdir -p $(GATHER_WORK)
	$(GATHER_VERILATOR) -Mdir $(GATHER_WORK)/rtl rtl/slu_pkg.sv rtl/slu_deinterleave.sv $(GATHER_BENCH) \
	  > $(GATHER_WORK)/rtl_build.log 2>&1
	$(GATHER_WORK)/rtl/Vgather_sim > $(GATHER_WORK)/rtl.log
	grep "gather check" $(GATHER_WORK)/rtl.log
	grep -q "^GATHER PASS" $(GATHER_WORK)/rtl.log

check-gather-cases:
	mkdir -p $(GATHER_WORK)/case
	sed 's/int stage = 6;/int stage = 5;/' rtl/slu_deinterleave.sv > $(GATHER_WORK)/case/slu_deinterleave.sv
	! cmp -s rtl/slu_deinterleave.sv $(GATHER_WORK)/case/slu_deinterleave.sv
	$(GATHER_VERILATOR) -Mdir $(GATHER_WORK)/case/obj rtl/slu_pkg.sv $(GATHER_WORK)/case/slu_deinterleave.sv \
	  $(GATHER_BENCH) > $(GATHER_WORK)/case/build.log 2>&1
	$(GATHER_WORK)/case/obj/Vgather_sim > $(GATHER_WORK)/case/run.log
	grep "gather check" $(GATHER_WORK)/case/run.log
	grep -q "^GATHER FAIL" $(GATHER_WORK)/case/run.log

gather-reference:
	(echo "// The gather of the frozen RTL (commit 0a3724f), renamed, as the reference of the gather check (make gather-reference)."; \
	  git show 0a3724f:rtl/slu_deinterleave.sv | tail -n +2 | sed 's/^module slu_deinterleave$$/module slu_deinterleave_frozen/') \
	  > tests/cases/gather/slu_deinterleave_frozen.sv

# GATHER PROOF
# The same two gathers as one sequential miter, from a common start of zeros with free inputs in every cycle,
# proved by property-directed reachability in Yosys's ABC (about 5 minutes). The case proves the copy without
# the 64-byte stage and must end with a counterexample.
GATHER_AIG = read_slang rtl/slu_pkg.sv $(1) tests/cases/gather/slu_deinterleave_frozen.sv \
  tests/cases/gather/gather_miter.sv --top gather_miter; hierarchy -top gather_miter; proc; setundef -zero -init; \
  flatten; opt -fast -nosdff -nodffe; dffunmap; async2sync; techmap; opt -fast -nosdff -nodffe; dffunmap; \
  abc -g AND; opt_clean; setundef -zero; aigmap; write_aiger -zinit $(2)

.PHONY: prove-gather prove-gather-cases

prove-gather:
	mkdir -p $(GATHER_WORK)
	yosys -q -l $(GATHER_WORK)/aig.log -p "$(call GATHER_AIG,rtl/slu_deinterleave.sv,$(GATHER_WORK)/miter.aig)" > /dev/null
	timeout 1800 yosys-abc -c "read_aiger $(GATHER_WORK)/miter.aig; strash; pdr" > $(GATHER_WORK)/proof.log
	grep "Property proved" $(GATHER_WORK)/proof.log

prove-gather-cases:
	mkdir -p $(GATHER_WORK)/case
	sed 's/int stage = 6;/int stage = 5;/' rtl/slu_deinterleave.sv > $(GATHER_WORK)/case/slu_deinterleave.sv
	yosys -q -l $(GATHER_WORK)/case/aig.log \
	  -p "$(call GATHER_AIG,$(GATHER_WORK)/case/slu_deinterleave.sv,$(GATHER_WORK)/case/miter.aig)" > /dev/null
	timeout 1800 yosys-abc -c "read_aiger $(GATHER_WORK)/case/miter.aig; strash; pdr" > $(GATHER_WORK)/case/proof.log
	grep "was asserted in frame" $(GATHER_WORK)/case/proof.log

# REGISTER-FILE MODEL CHECK
# The model's assertion on a read and a write of one address must not stop at the first edge, before reset has
# given an idle cycle, and must stop after one.
MODEL_CASE_DIR := $(BUILD)/macro_model_cases
.PHONY: check-macro-model-cases
check-macro-model-cases:
	rm -rf $(MODEL_CASE_DIR)
	mkdir -p $(MODEL_CASE_DIR)
	verilator --binary --assert -Wno-fatal --top-module model_check_tb -Mdir $(MODEL_CASE_DIR)/obj \
	  rtl/sim/fakeregfile_64x64.sv tests/cases/macro/model_check_tb.sv > $(MODEL_CASE_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(MODEL_CASE_DIR)/build.log; exit 1; }
	$(MODEL_CASE_DIR)/obj/Vmodel_check_tb +case=first_edge > $(MODEL_CASE_DIR)/first_edge.log 2>&1
	grep -q "^MODEL CHECK DONE first_edge" $(MODEL_CASE_DIR)/first_edge.log
	! $(MODEL_CASE_DIR)/obj/Vmodel_check_tb +case=after_idle > $(MODEL_CASE_DIR)/after_idle.log 2>&1
	grep -q "Assertion failed in model_check_tb.u_macro" $(MODEL_CASE_DIR)/after_idle.log
	! grep -q "MODEL CHECK DONE" $(MODEL_CASE_DIR)/after_idle.log
	echo "register-file model check: passes at the first edge, stops after an idle cycle, as it must"

# ROUTER MARKER MAP
# The markers of one round of detailed routing (5_route_drc.rpt-N.rpt, written after every round from 1) in 5 um bins,
# beside the placement density of the routed database's bins. The case holds a line the script cannot read, and
# must fail.
MARKER_ROUND ?= 1
MARKER_ODB ?= $(FLOW_RESULTS)/5_1_grt.odb
MARKER_REPORT ?= $(FLOW_REPORTS)/5_route_drc.rpt-$(MARKER_ROUND).rpt

.PHONY: marker-map marker-map-cases
marker-map:
	mkdir -p $(MAPS_OUT)
	openroad -python -exit scripts/marker_map.py $(MARKER_ODB) $(MARKER_REPORT) $(MAPS_OUT)/markers_round$(MARKER_ROUND).png

marker-map-cases:
	! openroad -python -exit scripts/marker_map.py $(MARKER_ODB) tests/cases/marker_map/unread_line.rpt /dev/null
