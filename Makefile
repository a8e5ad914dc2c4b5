# Lamballe-AMU build
SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

.PHONY: all ci signoff clean

all: ci

# the test command of the README: bench, slice placement, early sign-off, floorplan check
ci:
	bash scripts/ci.sh

# every level to GDS, sign-off at every level and the own checks: hours
signoff:
	bash scripts/signoff.sh

# Floorplan and scan targets on every level's final database of both revisions
# (FLOORPLAN_STAGE=7_place for the placed ones, DATABASE for one level's file), then
# the check's own cases, each of which must fail on its own faults
FLOORPLAN_STAGE ?= final
FLOORPLAN_LEVELS = $(FLOW_LEVELS) amu_b
FLOORPLAN_CASE_SLICE ?= build/amu_slice/final.odb
FLOORPLAN_CASE_TOP ?= build/amu_b/final.odb
.PHONY: floorplan-check floorplan-check-cases
floorplan-check:
	@status=0; for level in $(FLOORPLAN_LEVELS); do \
	  $(MAKE) --no-print-directory floorplan-check-$$level DATABASE= || status=1; done; exit $$status
floorplan-check-%:
	@mkdir -p build/floorplan-check
	@echo "floorplan check: $* on $(or $(DATABASE),build/$*/$(FLOORPLAN_STAGE).odb)"
	@LEVEL=$* DATABASE=$(or $(DATABASE),build/$*/$(FLOORPLAN_STAGE).odb) openroad -no_init -exit -no_splash \
	  scripts/check_floorplan.tcl > build/floorplan-check/$*.log 2>&1; s=$$?; \
	  grep -E '^(FAIL|FLOORPLAN)' build/floorplan-check/$*.log || tail -n 5 build/floorplan-check/$*.log; \
	  test $$s -eq 0 && grep -q '^FLOORPLAN PASS' build/floorplan-check/$*.log \
	  || { echo "log: build/floorplan-check/$*.log"; exit 1; }
floorplan-check-cases:
	rm -rf build/floorplan-check-cases && mkdir -p build/floorplan-check-cases
	INPUT=$(FLOORPLAN_CASE_SLICE) OUTPUT=build/floorplan-check-cases/misplaced.odb \
	  openroad -no_init -exit tests/cases/floorplan_misplaced.tcl > build/floorplan-check-cases/misplaced.log 2>&1
	! LEVEL=amu_slice DATABASE=build/floorplan-check-cases/misplaced.odb openroad -no_init -exit \
	  scripts/check_floorplan.tcl > build/floorplan-check-cases/misplaced.txt
	grep 'FAIL pins/sides: 1 pins on the wrong edge sc_req_valid (east, not west)' build/floorplan-check-cases/misplaced.txt
	grep 'FAIL macros/pin_edges: .* facing the core edge' build/floorplan-check-cases/misplaced.txt
	grep '^FLOORPLAN FAIL amu_slice: 2 items failed$$' build/floorplan-check-cases/misplaced.txt
	INPUT=$(FLOORPLAN_CASE_SLICE) OUTPUT=build/floorplan-check-cases/layers_high.odb \
	  openroad -no_init -exit tests/cases/floorplan_layers_high.tcl > build/floorplan-check-cases/layers_high.log 2>&1
	! LEVEL=amu_slice DATABASE=build/floorplan-check-cases/layers_high.odb openroad -no_init -exit \
	  scripts/check_floorplan.tcl > build/floorplan-check-cases/layers_high.txt
	grep 'FAIL supply/layers: .* 1 supply nets with wires or pins above M5 VDD (M8)$$' build/floorplan-check-cases/layers_high.txt
	grep 'FAIL wires/layers: .* 1 with wires above M5 sc_req_valid (M6)$$' build/floorplan-check-cases/layers_high.txt
	grep '^FLOORPLAN FAIL amu_slice: 2 items failed$$' build/floorplan-check-cases/layers_high.txt
	INPUT=$(FLOORPLAN_CASE_TOP) OUTPUT=build/floorplan-check-cases/channel_west.odb \
	  openroad -no_init -exit tests/cases/floorplan_channel_west.tcl > build/floorplan-check-cases/channel_west.log 2>&1
	! LEVEL=amu_b DATABASE=build/floorplan-check-cases/channel_west.odb openroad -no_init -exit \
	  scripts/check_floorplan.tcl > build/floorplan-check-cases/channel_west.txt
	grep 'FAIL pins/sides: 1 pins on the wrong edge sc3_req_valid (west, not north)' build/floorplan-check-cases/channel_west.txt
	grep 'FAIL keepout/wires: 1 nets with wires inside the keep-out sc3_req_valid' build/floorplan-check-cases/channel_west.txt
	grep '^FLOORPLAN FAIL amu_b' build/floorplan-check-cases/channel_west.txt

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

# Scan capture proof behind the functional SDCs' setup cuts on the scan ports, on every
# level's final netlist, then its two bad cases, each of which must fail on its own fault
SCAN_CAPTURE_NETLISTS ?= $(foreach l,$(FLOW_LEVELS),build/$(l)/final.v)
SCAN_CAPTURE_WORK ?= build/scan-capture
.PHONY: scan-capture
scan-capture:
	bash scripts/proofs/scan_capture.sh WORK=$(SCAN_CAPTURE_WORK)/levels $(SCAN_CAPTURE_NETLISTS)
	! bash scripts/proofs/scan_capture.sh WORK=$(SCAN_CAPTURE_WORK)/flipped CELL_EDIT=tests/cases/scan_enable_flipped.sed \
	  $(firstword $(SCAN_CAPTURE_NETLISTS)) > /dev/null
	grep "SI reaches the state with SE at 0" $(SCAN_CAPTURE_WORK)/flipped/report.txt
	! bash scripts/proofs/scan_capture.sh WORK=$(SCAN_CAPTURE_WORK)/logic NETLIST_EDIT=tests/cases/scan_enable_logic.tcl \
	  $(firstword $(SCAN_CAPTURE_NETLISTS)) > /dev/null
	grep "SE tied to 1" $(SCAN_CAPTURE_WORK)/logic/report.txt
	grep "SE from OR2x2_ASAP7_75t_L scan_case_or" $(SCAN_CAPTURE_WORK)/logic/report.txt

# Flat timing and clock read the final netlists and parasitics of the
# levels' whole sign-off runs; FLAT_INPUTS=placed reads netlists and
# estimated parasitics written from FLAT_STAGE databases instead.
FLAT_INPUTS ?= routed
FLAT_STAGE ?= 8_cts
OWN_STAGE ?= final
OWN_CORNERS := SS FF TT
SHIFT_CORNERS := SS FF
.PHONY: own-checks flat-inputs flat-timing flat-timing-shift utilization vt-share
own-checks: flat-timing flat-timing-shift utilization vt-share
flat-inputs: $(foreach l,$(FLOW_LEVELS),build/own-checks/placed/$(l).spef)
build/own-checks/placed/%.spef: build/%/$(FLAT_STAGE).odb
	$(LEVEL_ENV_$*) LEVEL=$* DATABASE=$< NETLIST=build/own-checks/placed/$*.v SPEF=$@ \
	  openroad -no_init -exit -threads $(FLOW_THREADS) scripts/flat_inputs.tcl
flat-timing: $(addprefix flat-timing-,$(OWN_CORNERS))
flat-timing-%:
	@mkdir -p build/own-checks/logs
	CORNER=$* INPUTS=$(FLAT_INPUTS) sta -no_init -exit -threads $(FLOW_THREADS) scripts/flat_timing.tcl \
	  > build/own-checks/logs/flat_$*.log 2>&1; s=$$?; grep -E '^(FAIL|FLAT)' build/own-checks/logs/flat_$*.log; exit $$s
# shift mode, setup and hold at SS and FF
flat-timing-shift: $(addprefix flat-timing-shift-,$(SHIFT_CORNERS))
flat-timing-shift-%:
	@mkdir -p build/own-checks/logs
	MODE=shift CORNER=$* INPUTS=$(FLAT_INPUTS) sta -no_init -exit -threads $(FLOW_THREADS) scripts/flat_timing.tcl \
	  > build/own-checks/logs/flat_shift_$*.log 2>&1; s=$$?; grep -E '^(FAIL|FLAT)' build/own-checks/logs/flat_shift_$*.log; exit $$s
# The shift run's own cases: a case value on a port that does not exist must stop it, and
# hold cut through the 38 partition scan inputs must fail the crossing item
.PHONY: flat-timing-cases
flat-timing-cases:
	rm -rf build/own-checks/cases && mkdir -p build/own-checks/cases
	! MODE=shift CORNER=SS SDC=tests/cases/flat_shift_unmatched.sdc INPUTS=$(FLAT_INPUTS) REPORT_DIR=build/own-checks/cases \
	  sta -no_init -exit -threads $(FLOW_THREADS) scripts/flat_timing.tcl > build/own-checks/cases/shift_unmatched.txt 2>&1
	grep "FAIL setup: tests/cases/flat_shift_unmatched.sdc: 1 constraints match nothing (.*'scan_enable' not found" \
	  build/own-checks/cases/shift_unmatched.txt
	! MODE=shift CORNER=SS SDC=tests/cases/flat_shift_crossing_cut.sdc INPUTS=$(FLAT_INPUTS) REPORT_DIR=build/own-checks/cases \
	  sta -no_init -exit -threads $(FLOW_THREADS) scripts/flat_timing.tcl > build/own-checks/cases/shift_crossing_cut.txt 2>&1
	grep 'FAIL shift/crossing/hold/SS: .* over 76 partition scan pins, 38 without a timed path' build/own-checks/cases/shift_crossing_cut.txt
	grep '^FLAT TIMING FAIL at SS in shift mode$$' build/own-checks/cases/shift_crossing_cut.txt

utilization:
	STAGE=$(OWN_STAGE) openroad -no_init -exit scripts/utilization.tcl
vt-share:
	STAGE=$(OWN_STAGE) openroad -no_init -exit scripts/vt_share.tcl

# The top's M4.W.3 markers on the kit's SRAMs inside the partitions, from a sign-off run's
# drc/violations.txt, and the check's own case, which must fail on a marker off every SRAM
.PHONY: drc-macro-pads drc-macro-pads-cases
drc-macro-pads:
	VIOLATIONS=$(or $(VIOLATIONS),build/signoff/amu/drc/violations.txt) openroad -no_init -exit scripts/drc_macro_pads.tcl
drc-macro-pads-cases:
	mkdir -p build/drc-macro-pads-cases
	! VIOLATIONS=tests/cases/drc_macro_pads_outside.txt openroad -no_init -exit scripts/drc_macro_pads.tcl \
	  > build/drc-macro-pads-cases/outside.txt
	grep 'marker at (140.0, 200.0) um lies on no SRAM inside a partition' build/drc-macro-pads-cases/outside.txt
	grep '^DRC MACRO PADS FAIL$$' build/drc-macro-pads-cases/outside.txt

# Revision B's disturbance against revision A at each level, and the script's own cases:
# an unchanged copy must pass and 7 of 200 cells touched must fail the 3% limit
.PHONY: disturbance disturbance-cases
# Revision B builds only the top again; the partitions are revision A's databases.
disturbance:
	@echo "DISTURBANCE amu_slice, amu_exchange: revision B places revision A's databases"
	@LEVEL=amu BASE=build/amu/final.odb REVISED=build/amu_b/final.odb \
	  openroad -no_init -exit scripts/disturbance.tcl 2>&1 | grep '^DISTURBANCE'; test $${PIPESTATUS[0]} -eq 0
disturbance-cases:
	rm -rf build/disturbance-cases && mkdir -p build/disturbance-cases
	WORK=build/disturbance-cases openroad -no_init -exit tests/cases/disturbance_base.tcl > build/disturbance-cases/base.log 2>&1
	WORK=build/disturbance-cases openroad -no_init -exit tests/cases/disturbance_moved.tcl > build/disturbance-cases/moved.log 2>&1
	LEVEL=amu_slice BASE=build/disturbance-cases/base.odb REVISED=build/disturbance-cases/same.odb \
	  openroad -no_init -exit scripts/disturbance.tcl | grep '^DISTURBANCE PASS'
	! LEVEL=amu_slice BASE=build/disturbance-cases/base.odb REVISED=build/disturbance-cases/moved.odb \
	  openroad -no_init -exit scripts/disturbance.tcl > build/disturbance-cases/moved.txt
	grep 'touched 7 of 200 standard cells, 3.50% against 3.0%' build/disturbance-cases/moved.txt
	grep '^DISTURBANCE FAIL$$' build/disturbance-cases/moved.txt

# Hand-off views of revisions A and B (build/handoff/A, build/handoff/B)
.PHONY: handoff
handoff: gds abstract eco-b
	bash scripts/handoff.sh

-include tb/tb.mk
-include model/model.mk
-include flow/flow.mk

clean:
	rm -rf build/*
