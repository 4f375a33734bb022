# OWN CHECKS
# Targets the sign-off command does not measure; each has a self-test that
# must fail on a bad input kept in tests/cases.

FINAL_DEF ?= $(BUILD)/flow/results/asap7/biak_slu/base/6_final.def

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
