# Line return to staging write and squash latency, measured on the RTL

.PHONY: check-latency check-latency-cases

LATENCY_DIR := $(BUILD)/latency
LATENCY_BENCH := tb/slu_latency_tb.sv
LATENCY_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json)
LATENCY_MODELS := tb/cells/ICGx2_ASAP7_75t_R.sv $(sort $(wildcard rtl/sim/*.sv))
LATENCY_CASES := $(basename $(notdir $(wildcard tests/cases/latency/*.sed)))

# SOURCES
$(LATENCY_DIR)/design/files: $(LATENCY_RTL) design.json
	mkdir -p $(@D)
	echo $(LATENCY_RTL) > $@

# A case is a sed script applied to a copy of every RTL file, and it must change one.
$(LATENCY_DIR)/case_%/files: tests/cases/latency/%.sed $(LATENCY_RTL) design.json
	rm -rf $(@D)
	mkdir -p $(@D)/rtl
	for file in $(LATENCY_RTL); do sed -f $< $$file > $(@D)/rtl/$$(basename $$file); done
	diff -rq rtl $(@D)/rtl | grep -q differ || { echo "$< changes no RTL file"; exit 1; }
	echo $(addprefix $(@D)/rtl/,$(notdir $(LATENCY_RTL))) > $@

.PRECIOUS: $(LATENCY_DIR)/case_%/files

# BUILD AND RUN
# The run's exit code is kept in the log, so a crash or a time-out is seen by the verdict.
$(LATENCY_DIR)/%/latency.log: $(LATENCY_DIR)/%/files $(LATENCY_MODELS) $(LATENCY_BENCH)
	verilator --binary --timing --timescale 1ns/1ps -j $(NUM_CORES) \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  --Mdir $(@D)/obj --top-module slu_latency_tb -o latency \
	  $(LATENCY_MODELS) $$(cat $<) $(LATENCY_BENCH) > $(@D)/build.log 2>&1 \
	  || { grep '%Error' $(@D)/build.log | head -20; exit 1; }
	timeout 300 $(@D)/obj/latency < /dev/null > $@.run 2>&1; echo "exit $$?" >> $@.run
	mv $@.run $@

# VERDICTS
# The verdict is the last line that is not a report line starting with "- ".
latency_verdict = grep -v '^- \|^exit \|^$$' $(1) | tail -1

check-latency: $(LATENCY_DIR)/design/latency.log
	@grep '^- \|^ERROR' $< || true
	@last=$$($(call latency_verdict,$<)); \
	  echo "$$last"; \
	  grep -qx 'exit 0' $< && [[ "$$last" == "LATENCY PASS:"* ]]

check-latency-cases: $(foreach name,$(LATENCY_CASES),$(LATENCY_DIR)/case_$(name)/latency.log)
	@test -n "$(LATENCY_CASES)" || { echo "no case in tests/cases/latency"; exit 1; }
	@status=0; \
	for name in $(LATENCY_CASES); do \
	  log=$(LATENCY_DIR)/case_$$name/latency.log; \
	  last=$$($(call latency_verdict,$$log)); \
	  if [[ "$$last" == "LATENCY FAIL:"* ]]; then \
	    echo "$$name fails as it must: $$last"; \
	    grep -m 2 '^ERROR' $$log | sed 's/^/  /'; \
	  else \
	    echo "$$name was not failed by the check: $$last"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
