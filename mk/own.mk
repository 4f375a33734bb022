# OWN CHECKS
# Targets the sign-off command does not measure; each has a self-test that
# must fail on a bad input kept in tests/cases.

FINAL_DEF ?= $(BUILD)/flow/results/asap7/biak_slu/base/6_final.def

.PHONY: check-slvt selftest-slvt

check-slvt:
	python3 scripts/check_slvt.py $(FINAL_DEF)

selftest-slvt:
	! python3 scripts/check_slvt.py tests/cases/slvt/over_limit.def
