BUILD ?= build
PYTHON ?= python3
export PYTHONPATH := $(CURDIR)/model

.PHONY: all ci lint model-test cases tb synth pack pins pnr full model clean

all: ci

include model/model.mk
include tb/tb.mk
include syn/flow.mk
include model_check/check.mk
include tb/netlist.mk
include tb/release.mk

clean:
	rm -rf $(BUILD)/*
