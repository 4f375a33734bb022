# Biak-SLU block build
SHELL := /bin/bash
BUILD ?= build
NUM_CORES ?= 8

.PHONY: all model rtl-sim synth floorplan place signoff ci clean

all: place

include $(sort $(wildcard mk/*.mk))

clean:
	rm -rf $(BUILD)/*
