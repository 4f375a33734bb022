# RTL simulation: every testbench run, and the four-state check after reset

.PHONY: rtl-sim xcheck

DESIGN_JSON := design.json
SIM_DIR := $(BUILD)/rtl-sim
SIM_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
SIM_BENCH := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN_JSON))
SIM_PERIOD := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(DESIGN_JSON))
SIM_MODELS := tb/cells/ICGx2_ASAP7_75t_R.sv $(sort $(wildcard rtl/sim/*.sv))

# BENCH BUILD
# $(1) is the build folder, $(2) the top module and $(3) the bench files.
define verilate_bench
	mkdir -p $(1)
	verilator --binary --timing --timescale 1ns/1ps -j $(NUM_CORES) \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  --x-initial unique --x-assign unique \
	  --Mdir $(1)/obj --top-module $(2) -o bench \
	  $(SIM_MODELS) $(SIM_RTL) $(3) > $(1)/build.log 2>&1 \
	  || { grep '%Error' $(1)/build.log | head -20; exit 1; }
endef

$(SIM_DIR)/obj/bench: $(SIM_RTL) $(SIM_MODELS) $(wildcard tb/*.sv) $(DESIGN_JSON)
	$(call verilate_bench,$(SIM_DIR),biak_slu_tb,$(SIM_BENCH))

# The probe bench and its runs are the extra bench of the sign-off configuration.
SIGNOFF_CONFIG := signoff/biak_slu.toml
PROBE_DIR := $(BUILD)/probe-sim
PROBE_BENCH := $(shell python3 -c 'import tomllib, sys; print(" ".join(tomllib.load(open(sys.argv[1], "rb"))["extra_bench"][0]["files"]))' $(SIGNOFF_CONFIG))

$(PROBE_DIR)/obj/bench: $(SIM_RTL) $(SIM_MODELS) $(wildcard tb/*.sv) $(SIGNOFF_CONFIG)
	$(call verilate_bench,$(PROBE_DIR),biak_slu_probe_tb,$(PROBE_BENCH))

# RUNS
# The runs are the bench's plusargs in design.json and the probe bench's in
# the sign-off configuration, each with the clock period added last. A run
# passes only when its last line is BENCH PASS.
rtl-sim: $(SIM_DIR)/obj/bench $(PROBE_DIR)/obj/bench
	{ python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	    $(DESIGN_JSON) | sed 's|^|$(SIM_DIR) |'; \
	  python3 -c 'import tomllib, sys; print("\n".join(tomllib.load(open(sys.argv[1], "rb"))["extra_bench"][0]["plusargs"]))' \
	    $(SIGNOFF_CONFIG) | sed 's|^|$(PROBE_DIR) |'; } > $(SIM_DIR)/runs.txt
	@status=0; \
	while read -r dir args; do \
	  name=$$dir/$$(echo "$$args" | tr -d '+' | tr ' =/,' '_.._'); \
	  timeout 120 $$dir/obj/bench $$args +period_ns=$(SIM_PERIOD) < /dev/null > $$name.log 2>&1; \
	  code=$$?; \
	  last=$$(grep -v '^- \|^FIGURE ' $$name.log | grep -v '^$$' | tail -1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $$name.log; then \
	    echo "PASS $$(basename $$dir) $$args $$(grep '^FIGURE' $$name.log | tr '\n' ' ')"; \
	  else \
	    echo "FAIL $$(basename $$dir) $$args (exit $$code): $$(grep -m 3 'ERROR\|BENCH FAIL\|%Error' $$name.log | tr '\n' ' ')"; \
	    status=1; \
	  fi; \
	done < $(SIM_DIR)/runs.txt; \
	exit $$status

# FOUR-STATE CHECK
# Icarus cannot elaborate the functions of slu_pkg, so Yosys writes the
# design out as plain Verilog first, without the macro models' assertions.
# The run without reset must fail, which shows that unknown values are seen.
XCHECK_DIR := $(BUILD)/xcheck

xcheck: $(SIM_RTL) $(SIM_MODELS) tb/slu_xcheck_tb.sv
	mkdir -p $(XCHECK_DIR)
	yosys -q -l $(XCHECK_DIR)/yosys.log \
	  -p "read_slang $(SIM_MODELS) $(SIM_RTL) --top biak_slu; proc; chformal -remove; bwmuxmap; demuxmap; write_verilog -noattr $(XCHECK_DIR)/biak_slu.v"
	iverilog -g2012 -o $(XCHECK_DIR)/xcheck.vvp -s slu_xcheck_tb $(XCHECK_DIR)/biak_slu.v tb/slu_xcheck_tb.sv
	timeout 300 vvp -n $(XCHECK_DIR)/xcheck.vvp > $(XCHECK_DIR)/xcheck.log 2>&1 \
	  || { tail -12 $(XCHECK_DIR)/xcheck.log; exit 1; }
	grep -q '^XCHECK PASS' $(XCHECK_DIR)/xcheck.log || { tail -12 $(XCHECK_DIR)/xcheck.log; exit 1; }
	grep '^xcheck:' $(XCHECK_DIR)/xcheck.log
	! timeout 300 vvp -n $(XCHECK_DIR)/xcheck.vvp +no_reset > $(XCHECK_DIR)/no_reset.log 2>&1
	grep -q 'xcheck: [1-9][0-9]* unknown control outputs' $(XCHECK_DIR)/no_reset.log
	grep '^xcheck:' $(XCHECK_DIR)/no_reset.log | sed 's/^/without reset, as it must fail: /'

# ARRIVAL LOOK-AHEAD
# A checker bound into the line table compares the reader's arrival flag with the arrived bit of the head's entry
# at every edge of every bench run. The case takes the release terms out of a run-time copy of the line table and
# must fail.
ARRIVAL_DIR ?= $(BUILD)/arrival-check
ARRIVAL_CASE := $(BUILD)/arrival-check-case

.PHONY: check-arrival check-arrival-cases arrival-run

check-arrival:
	$(MAKE) --no-print-directory arrival-run

arrival-run:
	$(call verilate_bench,$(ARRIVAL_DIR),biak_slu_tb,$(SIM_BENCH) tb/slu_arrival_check.sv)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	  $(DESIGN_JSON) > $(ARRIVAL_DIR)/runs.txt
	@status=0; index=0; \
	while read -r args; do \
	  index=$$((index + 1)); \
	  timeout 300 $(ARRIVAL_DIR)/obj/bench $$args +period_ns=$(SIM_PERIOD) < /dev/null > $(ARRIVAL_DIR)/run$$index.log 2>&1; \
	  code=$$?; \
	  checks=$$(sed -n 's/^ARRIVAL CHECKS //p' $(ARRIVAL_DIR)/run$$index.log); \
	  if [ $$code -eq 0 ] && [ "$${checks:-0}" -gt 0 ] && grep -q '^BENCH PASS' $(ARRIVAL_DIR)/run$$index.log \
	      && ! grep -q 'ARRIVAL MISMATCH\|%Error' $(ARRIVAL_DIR)/run$$index.log; then \
	    echo "PASS $$args: $$checks cycles compared"; \
	  else \
	    echo "FAIL $$args (exit $$code): $$(grep -m 1 'ARRIVAL MISMATCH\|%Error' $(ARRIVAL_DIR)/run$$index.log)"; \
	    status=1; \
	  fi; \
	done < $(ARRIVAL_DIR)/runs.txt; \
	exit $$status

check-arrival-cases:
	mkdir -p $(ARRIVAL_CASE)
	sed 's/ && !release_\(hold\|next\|push\);/;/' rtl/slu_line_table.sv > $(ARRIVAL_CASE)/slu_line_table.sv
	test $$(grep -c '&& !release_' rtl/slu_line_table.sv) -eq 3
	! grep -q '&& !release_' $(ARRIVAL_CASE)/slu_line_table.sv
	! $(MAKE) --no-print-directory arrival-run ARRIVAL_DIR=$(ARRIVAL_CASE)/run \
	  SIM_RTL="$(subst rtl/slu_line_table.sv,$(ARRIVAL_CASE)/slu_line_table.sv,$(SIM_RTL))" > $(ARRIVAL_CASE)/run.log 2>&1
	grep -q '^FAIL .*ARRIVAL MISMATCH' $(ARRIVAL_CASE)/run.log
	grep '^FAIL' $(ARRIVAL_CASE)/run.log | sed 's/^/without the release terms, as it must fail: /'
