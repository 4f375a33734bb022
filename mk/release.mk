# Release 1.0 from the frozen RTL's own layout

# The release is judged on the layout that make gds builds from the current files (the flow's own folder, or
# another routed database with LAYOUT=...): both designs with --release, the own checks, the ECO on that layout
# and the hand-off views of both.
RELEASE_OUT := $(BUILD)/signoff/release
RELEASE_ECO_OUT := $(BUILD)/signoff/release_eco
RELEASE_LAYOUT := $(if $(filter command line,$(origin LAYOUT)),$(LAYOUT),$(FLOW_RESULTS))

.PHONY: release

# The recipe calls make, so a dry run (make -n) runs it. Nothing may be open in a release, so the own checks read an
# empty pending list and fail on what signoff/pending would leave open.
release: $(RELEASE_LAYOUT)/6_final.gds
	mkdir -p $(BUILD)/signoff
	: > $(BUILD)/signoff/release_pending
	status=0; \
	signoff run signoff/biak_slu.toml -D layout=$(RELEASE_LAYOUT) --release -j $(NUM_CORES) --out $(RELEASE_OUT) \
	  > $(RELEASE_OUT).log 2>&1 || status=1; \
	tail -n 1 $(RELEASE_OUT).log; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check FLOW_RESULTS=$(RELEASE_LAYOUT) SIGNOFF_OUT=$(RELEASE_OUT) \
	    OWN_PENDING=$(BUILD)/signoff/release_pending || status=1; \
	done; \
	$(MAKE) --no-print-directory eco-signoff LAYOUT=$(RELEASE_LAYOUT) SIGNOFF_FLAGS=--release \
	  ECO_SIGNOFF_OUT=$(RELEASE_ECO_OUT) || status=1; \
	$(MAKE) --no-print-directory handoff handoff-cases LAYOUT=$(RELEASE_LAYOUT) || status=1; \
	exit $$status
