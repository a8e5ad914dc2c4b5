# Lamballe-AMU build
SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

.PHONY: all ci clean

all: ci

# the test command of the README: bench, slice placement, early sign-off, floorplan check
ci:
	bash scripts/ci.sh

-include tb/tb.mk
-include model/model.mk
-include flow/flow.mk

clean:
	rm -rf build/*
