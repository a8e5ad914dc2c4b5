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

# Own checks of the finished layout and the RTL
SCAN_STAGE ?= final
.PHONY: scan-sim xcheck
scan-sim-%:
	bash scripts/scan_shift.sh $* DATABASE=$(or $(DATABASE),build/$*/$(SCAN_STAGE).odb)
scan-sim:
	@status=0; for level in $(FLOW_LEVELS); do \
	  bash scripts/scan_shift.sh $$level DATABASE=build/$$level/$(SCAN_STAGE).odb || status=1; done; exit $$status
xcheck:
	bash scripts/xcheck.sh

-include tb/tb.mk
-include model/model.mk
-include flow/flow.mk

clean:
	rm -rf build/*
