# CI

SIGNOFF_CI_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: ci signoff-ci

ci:
	scripts/ci_steps.sh signoff-ci model-test ci-place

signoff-ci:
	signoff run signoff/biak_slu.toml --only $(SIGNOFF_CI_CHECKS) --out $(BUILD)/signoff/ci
