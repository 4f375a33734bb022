# CI

SIGNOFF_CI_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: ci signoff-ci signoff-ci-eco gather-test

# The steps use separate build folders and run side by side.
ci:
	scripts/ci_steps.sh signoff-ci signoff-ci-eco model-test gather-test ci-place

signoff-ci:
	signoff run signoff/biak_slu.toml --only $(SIGNOFF_CI_CHECKS) --out $(BUILD)/signoff/ci

# The ECO level: its lock, design and bench on the patched copies, and its constraints on its synthesized netlist,
# which CI does not place.
signoff-ci-eco: eco-synth
	signoff run signoff/biak_slu_eco.toml --only lock,design,bench --out $(BUILD)/signoff/ci_eco
	signoff run signoff/biak_slu_eco.toml --early $(ECO_RESULTS)/1_2_yosys.v

# The gather against the frozen RTL's, and its failing case.
gather-test: check-gather check-gather-cases
