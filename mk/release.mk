# Release 1.0 from run 012's routed database

# No layout of the frozen RTL routes (global-route overflow, run 021), so release 1.0 is made from the best routed
# database, run 012's. That database is rebuilt by the make of run 012's own commit, in a copy of that commit, at
# 8 threads and with one detailed-routing round, as run 012 was made. Its netlist is of the RTL at ba67690, so the
# ECO takes its sources from that commit. The frozen design's own chain is not touched.
RELEASE_COMMIT := ff45ef0
RELEASE_RTL_COMMIT := ba67690
RELEASE_CORES := 8
RELEASE_DIR := $(BUILD)/release/src
RELEASE_LAYOUT := $(RELEASE_DIR)/build/flow/results/asap7/biak_slu/base
RELEASE_OUT := $(BUILD)/signoff/release
RELEASE_ECO_OUT := $(BUILD)/signoff/release_eco

.PHONY: release release-layout

release-layout: $(RELEASE_LAYOUT)/6_final.gds

# The patch puts the three group clock gates in the rows that run 012 gave them. The script of that commit sorted
# them by their object handles, an order that changes from run to run.
RELEASE_PATCH := flow/release/run012.patch

$(RELEASE_DIR)/commit.txt: $(RELEASE_PATCH)
	rm -rf $(RELEASE_DIR)
	mkdir -p $(RELEASE_DIR)
	git archive $(RELEASE_COMMIT) | tar -x -C $(RELEASE_DIR)
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(RELEASE_DIR) -i $(CURDIR)/$(RELEASE_PATCH)
	git rev-parse --short $(RELEASE_COMMIT) > $@

# The copy's files carry the commit's date, so its make rebuilds only what is missing. The own checks run with
# FLOW_RESULTS set to the copy's folder, where the flow's own rule names the same file.
ifneq ($(abspath $(FLOW_RESULTS)),$(abspath $(RELEASE_LAYOUT)))
$(RELEASE_LAYOUT)/6_final.gds: $(RELEASE_DIR)/commit.txt
	$(MAKE) -C $(RELEASE_DIR) --no-print-directory NUM_CORES=$(RELEASE_CORES) DETAILED_ROUTE_END_ITERATION=0 gds
endif

# Both designs with --release, the own checks on the release layout, and the hand-off views of both. The checks
# on the RTL (four-state run, latency, arrival) run on the frozen RTL, as in the frozen design's sign-off. Every
# make below gets the base commit, because a make without it rewrites the ECO's base record and the next one with
# it builds the whole ECO again (run 027).
RELEASE_ON := LAYOUT=$(RELEASE_LAYOUT) ECO_BASE_COMMIT=$(RELEASE_RTL_COMMIT)

# The recipe calls make, so a dry run (make -n) runs it.
release: $(RELEASE_LAYOUT)/6_final.gds
	mkdir -p $(BUILD)/signoff
	status=0; \
	signoff run signoff/biak_slu.toml -D layout=$(RELEASE_LAYOUT) --release -j $(NUM_CORES) --out $(RELEASE_OUT) \
	  > $(RELEASE_OUT).log 2>&1 || status=1; \
	tail -n 1 $(RELEASE_OUT).log; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(RELEASE_ON) FLOW_RESULTS=$(RELEASE_LAYOUT) \
	    FINAL_DEF=$(RELEASE_LAYOUT)/6_final.def SIGNOFF_OUT=$(RELEASE_OUT) || status=1; \
	done; \
	$(MAKE) --no-print-directory eco-signoff $(RELEASE_ON) SIGNOFF_FLAGS=--release ECO_SIGNOFF_OUT=$(RELEASE_ECO_OUT) \
	  || status=1; \
	$(MAKE) --no-print-directory handoff handoff-cases $(RELEASE_ON) || status=1; \
	exit $$status
