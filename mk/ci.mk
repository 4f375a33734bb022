# CI

SIGNOFF_CI_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: ci signoff-ci signoff-ci-eco gather-test signoff-steps-cases

# The steps use separate build folders and run side by side.
ci:
	scripts/ci_steps.sh signoff-ci signoff-ci-eco model-test gather-test signoff-steps-cases ci-place

signoff-ci:
	signoff run signoff/biak_slu.toml --only $(SIGNOFF_CI_CHECKS) --out $(BUILD)/signoff/ci

# The ECO level: its lock, design and bench on the patched copies, and its constraints on its synthesized netlist,
# which CI does not place.
signoff-ci-eco: eco-synth
	signoff run signoff/biak_slu_eco.toml --only lock,design,bench --out $(BUILD)/signoff/ci_eco
	signoff run signoff/biak_slu_eco.toml --early $(ECO_RESULTS)/1_2_yosys.v

# The gather against the frozen RTL's, and its failing case.
gather-test: check-gather check-gather-cases

# The step runner of make signoff on stand-in steps: all passing ends PASS, a step left open on the pending list
# ends OPEN with exit 0, and a failed step ends FAIL with exit 1, with each miss's lines in the summary; a failed
# step whose log names no miss shows its last lines.
STEPS_CASES := $(abspath $(BUILD))/signoff_steps_cases
signoff-steps-cases:
	rm -rf $(STEPS_CASES) && mkdir -p $(STEPS_CASES)
	cd tests/cases/signoff_steps && BUILD=$(STEPS_CASES)/pass ../../../scripts/signoff_steps.sh passes \
	  > $(STEPS_CASES)/pass.txt 2>&1
	tail -n 1 $(STEPS_CASES)/pass.txt | grep -qx "make signoff: PASS"
	cd tests/cases/signoff_steps && BUILD=$(STEPS_CASES)/open ../../../scripts/signoff_steps.sh passes opens signoff-opens \
	  > $(STEPS_CASES)/open.txt 2>&1
	tail -n 1 $(STEPS_CASES)/open.txt | grep -q "^make signoff: OPEN (open: opens signoff-opens)"
	grep -q "^            open setup: -10.4 ps at SS" $(STEPS_CASES)/open.txt
	! grep -q "a note under a passed check" $(STEPS_CASES)/open.txt
	! (cd tests/cases/signoff_steps && BUILD=$(STEPS_CASES)/fail ../../../scripts/signoff_steps.sh passes signoff-fails \
	  opens fails silent > $(STEPS_CASES)/fail.txt 2>&1)
	tail -n 1 $(STEPS_CASES)/fail.txt | grep -q "^make signoff: FAIL (failed: signoff-fails fails silent; open: opens)"
	grep -q "^    FAIL  func slow: 1 of 1938 port registers" $(STEPS_CASES)/fail.txt
	grep -q "^    the last line of a step that names no miss" $(STEPS_CASES)/fail.txt
	echo "signoff steps: PASS, OPEN and FAIL as they must"
