# Physical design flow: Yosys and OpenROAD, one script per stage
#
# Each stage writes build/<level>/<n>_<stage>.odb (synthesis a .v) and a log
# under build/<level>/logs/. A stage runs again only when the content of its
# inputs changes: its key file hashes the committed inputs and the key of
# the stage before, and is rewritten only when that hash changes. A stage
# fails on a constraint that matches nothing, and placement also on an
# unconstrained endpoint, a loose macro or an unconnected supply pin.

FLOW_LEVELS := amu_slice amu_exchange amu
PYTHON_EXE ?= python3
FLOW_PARTITIONS := amu_slice amu_exchange
# Thread counts are pinned per level, so that runs repeat exactly.
FLOW_THREADS ?= 4
FLOW_THREADS_amu_slice := 8
FLOW_THREADS_amu_exchange := 8
FLOW_THREADS_amu := 8
# How the ECO stage routes what it changed (flow/eco.tcl): incremental
# unless named here. The slice's route along kept guides after a repair
# that changed 7,685 nets took 18 minutes on one hot region in its 19th
# iteration, with 974 violations left (E12), so it routes fresh too. The
# stage's fanout limit is 32 unless named here (0: none).
ECO_MAX_FANOUT_amu_exchange := 0
ECO_REROUTE_amu_exchange := fresh
ECO_REROUTE_amu_slice := fresh
# The top's first round added about 2,000 cells in its column, and its
# route along the kept guides of 12,325 changed nets stood at 11,058
# violations after eight iterations of 8 to 15 minutes each (E32,
# stopped), where its fresh detailed route had ended clean in 16 minutes
# (D17).
ECO_REROUTE_amu := fresh
# The partitions take a third ECO round on their second round's routes
# (flow/eco.tcl): it splits or reroutes slow clock leaves, bounds signal
# wires at 80 um, and repairs the inputs that the top feeds from its own
# ports against a minimum delay 40 ps under the constraints' 0 ps. It
# routes along the kept guides, as the second round does: routing only
# the changed nets left the slice at 422 violations in its 19th iteration
# (373 shorts on M4), and the exchange's route stopped twice on pins
# without access (DRT-1231) and stood at 14,660 violations in its second
# iteration (X5, X6). The exchange's round keeps its unchanged cells
# where they stand (X7, flow/eco.tcl). It has neither the edge margin,
# which cost the torus inputs' setup (E25: -52.4 ps, TNS -9.2 ns, on the
# rx pin_flit registers, against -27.2 ps after its second round), nor the
# leaf split, whose split skid registers then missed hold by 40.1 ps at FF
# (X13). Ahead of it, the exchange's delay cells on paths that miss setup
# are made faster where hold allows (flow/eco_trim.tcl). A fourth round on the slice, which
# changed only its slow clock leaves and slow pins and routed only those
# nets, stopped on pins without access (DRT-1231) four times and ended at
# 3,374 violations (X8), so the slice ends with its third round, which now
# also gives a slow leaf whose sinks stand together more than 10 um from
# their driver a buffer at their centre (ECO_CLOCK_REACH, X8's change in a
# round that routes along the kept guides). The top ends with its first
# round: a second one routes every signal net along the kept guides, which
# in the top's column stood at 11,058 violations after eight iterations
# (E32), while its fresh first round routed to a handful (E36).
# The slice ends with a round that clocks the SRAMs whose inputs miss
# setup later and pads the endpoints still short of hold, routing only the
# nets that it touched (flow/eco_skew.tcl): after its third round W26 read
# -29.8 ps at SS on 15 SRAM address and write-enable pins behind the
# port's read request, and -1.4 ps at FF on one scan input.
ECO_LAST_amu_slice := eco_skew
ECO_SKEW_amu_slice := ECO_SKEW_SETUP_MARGIN=15 ECO_SKEW_OUTPUT_MARGIN=100 ECO_SKEW_HOLD_MARGIN=12 \
  ECO_SKEW_SHIFT_HOLD_MARGIN=10 ECO_SKEW_DATA_HOLD_MARGIN=3 ECO_SKEW_DATA_SETUP_MARGIN=60 ECO_SKEW_MAX_BUFFERS=3
# The exchange's third round on the repaired RTL's layout had 811
# violations left after eleven iterations of its route along the kept
# guides, 4 to 7 minutes each, falling 15 to 20% an iteration (E42,
# stopped). The exchange ends with the SRAM clock and hold-pad stage on its
# second round instead, which routes only what it touched and the one net
# that the second round left with a violation.
ECO_LAST_amu_exchange := eco_skew
ECO_SKEW_FROM_amu_exchange := eco_round2
ECO_SKEW_amu_exchange := ECO_SKEW_SETUP_MARGIN=15 ECO_SKEW_OUTPUT_MARGIN=100 ECO_SKEW_HOLD_MARGIN=12 \
  ECO_SKEW_SHIFT_HOLD_MARGIN=10 ECO_SKEW_DATA_HOLD_MARGIN=3 ECO_SKEW_DATA_SETUP_MARGIN=60 ECO_SKEW_MAX_BUFFERS=3 \
  ECO_PREVIOUS_DRC=build/amu_exchange/reports/eco_round2_route_drc.rpt
ECO_LAST_amu := eco
ECO_ROUND3_COMMON := ECO_CLOCK_SLEW=70 ECO_CLOCK_SPAN=50 ECO_MAX_WIRE_LENGTH=80 ECO_EDGE_HOLD_MARGIN=40
ECO_ROUND3_amu_slice := $(ECO_ROUND3_COMMON) ECO_CLOCK_REACH=10 ECO_EDGE_INPUTS="sc_req_valid sc_req_op* sc_req_addr* sc_req_data* sc_rsp_ready"
ECO_ROUND3_amu_exchange := ECO_MAX_WIRE_LENGTH=80 ECO_LOCK_UNCHANGED=1
# A third round starts from the second unless a level names a stage between.
ECO_ROUND3_FROM_amu_exchange := eco_trim
ECO_TRIM_HOLD_MARGIN_amu_exchange := 20
CLOCK_PERIOD_PS ?= 1000

RTL_FILES ?= rtl/amu_pkg.sv $(sort $(filter-out rtl/amu_pkg.sv,$(wildcard rtl/*.sv)))
# Each partition reads only its own sources, so that a change to the top's
# RTL leaves the partitions' databases standing. The top reads everything,
# the partitions' modules as black boxes.
RTL_FILES_amu_slice = $(filter rtl/amu_pkg.sv rtl/slice_%.sv rtl/amu_slice.sv rtl/sram_256x%.sv rtl/clock_gate.sv,$(RTL_FILES))
RTL_FILES_amu_exchange = $(filter rtl/amu_pkg.sv rtl/xchg_%.sv rtl/amu_exchange.sv rtl/sram_64x256.sv rtl/clock_gate.sv,$(RTL_FILES))
RTL_FILES_amu = $(RTL_FILES)

export FLOW_THREADS PLATFORM_DIR
export FLOW_DIR := flow

flow_sdc = constraints/$(1)_func.sdc

.PHONY: FORCE place abstract
FORCE:

# key update: hash of the named files, written only when it changes
define flow_key
	@mkdir -p $(dir $@)
	@set -o pipefail; { for f in $(1); do echo "$$f"; cat "$$f" || exit 1; done; echo '$(2)'; } \
	  | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "key changed: $@"; fi
endef

# tool run into a temporary file, kept only on success
define flow_run
	@mkdir -p $(dir $@)logs
	@echo "$(1): $@"
	@rm -f $@.tmp
	FLOW_THREADS=$(or $(FLOW_THREADS_$(2)),$(FLOW_THREADS)) LEVEL=$(2) LEVEL_DIR=$(dir $@) INPUT=$(3) OUTPUT=$@.tmp SDC=$(call flow_sdc,$(2)) $(LEVEL_ENV_$(2)) \
	  $(4) > $(dir $@)logs/$(1).log 2>&1 \
	  || { tail -20 $(dir $@)logs/$(1).log; exit 1; }
	@! grep -E 'WARNING STA-[0-9]+\] .*(not found|no valid objects)' $(dir $@)logs/$(1).log \
	  || { echo "$@: a constraint matches nothing"; exit 1; }
	@mv $@.tmp $@
endef

openroad_run = openroad -no_init -exit flow/$(1).tcl

# $(1) level, $(2) blocks the level's synthesis leaves black
define flow_level

build/$(1)/keys/synth.key: FORCE
	$$(call flow_key,flow/synth.tcl $$(RTL_FILES_$(1)),$(2) $$(CLOCK_PERIOD_PS))
build/$(1)/1_synth.v: build/$(1)/keys/synth.key
	$$(call flow_run,synth,$(1),,BLACK_BOXES="$(2)" RTL_FILES="$$(RTL_FILES_$(1))" \
	  CLOCK_PERIOD_PS=$$(CLOCK_PERIOD_PS) yosys -c flow/synth.tcl)

build/$(1)/keys/scan_swap.key: build/$(1)/keys/synth.key $$(VIEW_KEYS_$(1)) FORCE
	$$(call flow_key,flow/scan_swap.tcl flow/setup.tcl $$< $$(VIEW_KEYS_$(1)))
build/$(1)/2_scan_swap.odb: build/$(1)/keys/scan_swap.key | build/$(1)/1_synth.v $$(VIEW_NEEDS_$(1))
	$$(call flow_run,scan_swap,$(1),build/$(1)/1_synth.v,$$(call openroad_run,scan_swap))

build/$(1)/keys/floorplan.key: build/$(1)/keys/scan_swap.key $$(FLOORPLAN_KEYS_$(1)) FORCE
	$$(call flow_key,flow/floorplan.tcl flow/setup.tcl flow/levels/$(1).tcl $$< $$(FLOORPLAN_KEYS_$(1)))
build/$(1)/3_floorplan.odb: build/$(1)/keys/floorplan.key | build/$(1)/2_scan_swap.odb $$(FLOORPLAN_NEEDS_$(1))
	$$(call flow_run,floorplan,$(1),build/$(1)/2_scan_swap.odb,$$(call openroad_run,floorplan))

build/$(1)/keys/pdn.key: build/$(1)/keys/floorplan.key FORCE
	$$(call flow_key,flow/pdn.tcl flow/setup.tcl flow/levels/$(1).tcl $$<)
build/$(1)/4_pdn.odb: build/$(1)/keys/pdn.key | build/$(1)/3_floorplan.odb
	$$(call flow_run,pdn,$(1),build/$(1)/3_floorplan.odb,$$(call openroad_run,pdn))

build/$(1)/keys/global_place.key: build/$(1)/keys/pdn.key FORCE
	$$(call flow_key,flow/global_place.tcl flow/setup.tcl flow/levels/$(1).tcl $$(call flow_sdc,$(1)) $$<)
build/$(1)/5_global_place.odb: build/$(1)/keys/global_place.key | build/$(1)/4_pdn.odb
	$$(call flow_run,global_place,$(1),build/$(1)/4_pdn.odb,$$(call openroad_run,global_place))

build/$(1)/keys/scan_stitch.key: build/$(1)/keys/global_place.key FORCE
	$$(call flow_key,flow/scan_stitch.tcl flow/setup.tcl flow/levels/$(1).tcl $$<)
build/$(1)/6_scan_stitch.odb: build/$(1)/keys/scan_stitch.key | build/$(1)/5_global_place.odb
	$$(call flow_run,scan_stitch,$(1),build/$(1)/5_global_place.odb,$$(call openroad_run,scan_stitch))

build/$(1)/keys/place.key: build/$(1)/keys/scan_stitch.key FORCE
	$$(call flow_key,flow/place.tcl flow/repair.tcl flow/setup.tcl flow/levels/$(1).tcl $$(call flow_sdc,$(1)) $$<)
build/$(1)/7_place.odb: build/$(1)/keys/place.key | build/$(1)/6_scan_stitch.odb
	$$(call flow_run,place,$(1),build/$(1)/6_scan_stitch.odb,$$(call openroad_run,place))

build/$(1)/keys/cts.key: build/$(1)/keys/$(or $(CTS_AFTER_$(1)),place).key FORCE
	$$(call flow_key,flow/cts.tcl flow/clock_gates.tcl flow/repair.tcl flow/setup.tcl flow/levels/$(1).tcl $$(call flow_sdc,$(1)) $$<)
build/$(1)/8_cts.odb: build/$(1)/keys/cts.key | build/$(1)/$(or $(CTS_INPUT_$(1)),7_place.odb)
	$$(call flow_run,cts,$(1),build/$(1)/$(or $(CTS_INPUT_$(1)),7_place.odb),$$(call openroad_run,cts))

build/$(1)/keys/global_route.key: build/$(1)/keys/$(or $(ROUTE_AFTER_$(1)),cts).key FORCE
	$$(call flow_key,flow/global_route.tcl flow/repair.tcl flow/setup.tcl flow/levels/$(1).tcl $$(call flow_sdc,$(1)) $$<)
build/$(1)/9_global_route.odb: build/$(1)/keys/global_route.key | build/$(1)/$(or $(ROUTE_INPUT_$(1)),8_cts.odb)
	$$(call flow_run,global_route,$(1),build/$(1)/$(or $(ROUTE_INPUT_$(1)),8_cts.odb),$$(call openroad_run,global_route))

build/$(1)/keys/detail_route.key: build/$(1)/keys/global_route.key FORCE
	$$(call flow_key,flow/detail_route.tcl flow/route_check.tcl flow/setup.tcl flow/levels/$(1).tcl $$<)
build/$(1)/10_detail_route.odb: build/$(1)/keys/detail_route.key | build/$(1)/9_global_route.odb
	$$(call flow_run,detail_route,$(1),build/$(1)/9_global_route.odb,$$(call openroad_run,detail_route))

build/$(1)/keys/eco.key: build/$(1)/keys/detail_route.key FORCE
	$$(call flow_key,flow/eco.tcl flow/extract.tcl flow/route_check.tcl flow/repair.tcl flow/setup.tcl flow/levels/$(1).tcl $$(call flow_sdc,$(1)) $$<,$(ECO_REROUTE_$(1))$(ECO_MAX_FANOUT_$(1)))
build/$(1)/10_eco.odb: build/$(1)/keys/eco.key | build/$(1)/10_detail_route.odb
	$$(call flow_run,eco,$(1),build/$(1)/10_detail_route.odb,ECO_STAGE=eco ECO_REROUTE=$(or $(ECO_REROUTE_$(1)),incremental) ECO_MAX_FANOUT=$(ECO_MAX_FANOUT_$(1)) $$(call openroad_run,eco))

build/$(1)/keys/eco_round2.key: build/$(1)/keys/eco.key FORCE
	$$(call flow_key,flow/eco.tcl flow/extract.tcl flow/route_check.tcl flow/repair.tcl flow/setup.tcl flow/levels/$(1).tcl $$(call flow_sdc,$(1)) $$<,incremental$(ECO_MAX_FANOUT_$(1)))
build/$(1)/10_eco_round2.odb: build/$(1)/keys/eco_round2.key | build/$(1)/10_eco.odb
	$$(call flow_run,eco_round2,$(1),build/$(1)/10_eco.odb,ECO_STAGE=eco_round2 ECO_PREVIOUS_DRC=build/$(1)/reports/eco_route_drc.rpt ECO_REROUTE=incremental ECO_MAX_FANOUT=$(ECO_MAX_FANOUT_$(1)) $$(call openroad_run,eco))

build/$(1)/keys/eco_trim.key: build/$(1)/keys/eco_round2.key FORCE
	$$(call flow_key,flow/eco_trim.tcl flow/repair.tcl flow/setup.tcl $$(call flow_sdc,$(1)) $$<,$(ECO_TRIM_HOLD_MARGIN_$(1)))
build/$(1)/10_eco_trim.odb: build/$(1)/keys/eco_trim.key | build/$(1)/10_eco_round2.odb
	$$(call flow_run,eco_trim,$(1),build/$(1)/10_eco_round2.odb,SPEF_INPUT=build/$(1)/eco_round2_after.spef ECO_TRIM_HOLD_MARGIN=$(ECO_TRIM_HOLD_MARGIN_$(1)) $$(call openroad_run,eco_trim))

build/$(1)/keys/eco_round3.key: build/$(1)/keys/$(or $(ECO_ROUND3_FROM_$(1)),eco_round2).key FORCE
	$$(call flow_key,flow/eco.tcl flow/extract.tcl flow/route_check.tcl flow/repair.tcl flow/setup.tcl flow/levels/$(1).tcl $$(call flow_sdc,$(1)) $$<,incremental$(ECO_MAX_FANOUT_$(1))$(ECO_ROUND3_$(1)))
build/$(1)/10_eco_round3.odb: build/$(1)/keys/eco_round3.key | build/$(1)/10_$(or $(ECO_ROUND3_FROM_$(1)),eco_round2).odb
	$$(call flow_run,eco_round3,$(1),build/$(1)/10_$(or $(ECO_ROUND3_FROM_$(1)),eco_round2).odb,ECO_STAGE=eco_round3 ECO_PREVIOUS_DRC=build/$(1)/reports/eco_round2_route_drc.rpt ECO_REROUTE=incremental ECO_MAX_FANOUT=$(ECO_MAX_FANOUT_$(1)) $(ECO_ROUND3_$(1)) $$(call openroad_run,eco))

build/$(1)/keys/eco_skew.key: build/$(1)/keys/$(or $(ECO_SKEW_FROM_$(1)),eco_round3).key FORCE
	$$(call flow_key,flow/eco_skew.tcl flow/route_retry.tcl flow/extract.tcl flow/route_check.tcl flow/repair.tcl flow/setup.tcl flow/levels/$(1).tcl $$(call flow_sdc,$(1)) $$<,$(ECO_SKEW_$(1)))
build/$(1)/10_eco_skew.odb: build/$(1)/keys/eco_skew.key | build/$(1)/10_$(or $(ECO_SKEW_FROM_$(1)),eco_round3).odb
	$$(call flow_run,eco_skew,$(1),build/$(1)/10_$(or $(ECO_SKEW_FROM_$(1)),eco_round3).odb,ECO_STAGE=eco_skew $(ECO_SKEW_$(1)) $$(call openroad_run,eco_skew))

build/$(1)/keys/finish.key: build/$(1)/keys/$(ECO_LAST_$(1)).key FORCE
	$$(call flow_key,flow/finish.tcl flow/repair.tcl flow/setup.tcl $$(call flow_sdc,$(1)) $$<)
build/$(1)/11_finish.txt: build/$(1)/keys/finish.key | build/$(1)/10_$(ECO_LAST_$(1)).odb
	$$(call flow_run,finish,$(1),build/$(1)/10_$(ECO_LAST_$(1)).odb,$$(call openroad_run,finish))

build/$(1)/keys/gds.key: build/$(1)/keys/finish.key $$(GDS_KEYS_$(1)) FORCE
	$$(call flow_key,flow/gds.py $$< $$(GDS_KEYS_$(1)))
build/$(1)/final.gds: build/$(1)/keys/gds.key | build/$(1)/11_finish.txt $$(GDS_NEEDS_$(1))
	$$(call flow_run,gds,$(1),build/$(1)/final.def,$$(GDS_ENV_$(1)) $$(PYTHON_EXE) flow/gds.py)

build/$(1)/keys/routed_picture.key: build/$(1)/keys/finish.key FORCE
	$$(call flow_key,flow/picture.tcl $$<)
build/$(1)/routed.png: build/$(1)/keys/routed_picture.key | build/$(1)/11_finish.txt
	$$(call flow_run,routed_picture,$(1),build/$(1)/final.odb,SHOW_WIRES=1 QT_QPA_PLATFORM=offscreen $$(call openroad_run,picture))

build/$(1)/keys/picture.key: build/$(1)/keys/place.key FORCE
	$$(call flow_key,flow/picture.tcl $$<)
build/$(1)/placed.png: build/$(1)/keys/picture.key | build/$(1)/7_place.odb
	$$(call flow_run,picture,$(1),build/$(1)/7_place.odb,QT_QPA_PLATFORM=offscreen $$(call openroad_run,picture))

.PHONY: synth-$(1) scan_swap-$(1) floorplan-$(1) pdn-$(1) global_place-$(1) scan_stitch-$(1) place-$(1) picture-$(1) \
  cts-$(1) global_route-$(1) detail_route-$(1) eco-$(1) eco_round2-$(1) eco_trim-$(1) eco_round3-$(1) eco_skew-$(1) route-$(1) gds-$(1)
synth-$(1): build/$(1)/1_synth.v
scan_swap-$(1): build/$(1)/2_scan_swap.odb
floorplan-$(1): build/$(1)/3_floorplan.odb
pdn-$(1): build/$(1)/4_pdn.odb
global_place-$(1): build/$(1)/5_global_place.odb
scan_stitch-$(1): build/$(1)/6_scan_stitch.odb
place-$(1): build/$(1)/7_place.odb build/$(1)/placed.png
picture-$(1): build/$(1)/placed.png
cts-$(1): build/$(1)/8_cts.odb
global_route-$(1): build/$(1)/9_global_route.odb
detail_route-$(1): build/$(1)/10_detail_route.odb
eco-$(1): build/$(1)/10_eco.odb
eco_round2-$(1): build/$(1)/10_eco_round2.odb
eco_trim-$(1): build/$(1)/10_eco_trim.odb
eco_round3-$(1): build/$(1)/10_eco_round3.odb
eco_skew-$(1): build/$(1)/10_eco_skew.odb
route-$(1): build/$(1)/11_finish.txt
gds-$(1): build/$(1)/final.gds build/$(1)/routed.png

endef

# The exchange and the top take their outline from the slice's, and the
# top reads the partitions' views.
# They hash the slice's outline itself, so a slice change that keeps its
# outline leaves them standing.
FLOORPLAN_KEYS_amu_exchange = flow/levels/top_outline.tcl build/amu_slice/outline.tcl
FLOORPLAN_KEYS_amu = flow/levels/top_outline.tcl build/amu_slice/outline.tcl
build/amu_slice/outline.tcl: build/amu_slice/3_floorplan.odb
VIEW_KEYS_amu = $(foreach p,$(FLOW_PARTITIONS),build/$(p)/keys/abstract.key)
VIEW_NEEDS_amu = $(foreach p,$(FLOW_PARTITIONS),build/$(p)/$(p).lef build/$(p)/$(p)_ss.lib build/$(p)/$(p)_ff.lib)
GDS_KEYS_amu = $(foreach p,$(FLOW_PARTITIONS),build/$(p)/keys/gds.key)
GDS_NEEDS_amu = $(foreach p,$(FLOW_PARTITIONS),build/$(p)/final.gds)
GDS_ENV_amu = PARTITION_GDS="$(GDS_NEEDS_amu)" PARTITION_LEF="$(foreach p,$(FLOW_PARTITIONS),build/$(p)/$(p).lef)"
LEVEL_ENV_amu = VIEWS_AMU_SLICE=build/amu_slice/amu_slice VIEWS_AMU_EXCHANGE=build/amu_exchange/amu_exchange

# The top's clock trunk: the partitions' clock pins leave the port's net
# before the tree (clock_split) and get a trunk of their own after it
# (clock_trunk), which reads each partition's mean clock arrival from its
# slow view's clock file.
CTS_AFTER_amu := clock_split
CTS_INPUT_amu := 7_clock_split.odb
ROUTE_AFTER_amu := clock_trunk
ROUTE_INPUT_amu := 8_clock_trunk.odb

build/amu/keys/clock_split.key: build/amu/keys/place.key FORCE
	$(call flow_key,flow/clock_split.tcl flow/setup.tcl flow/levels/amu.tcl $<)
build/amu/7_clock_split.odb: build/amu/keys/clock_split.key | build/amu/7_place.odb
	$(call flow_run,clock_split,amu,build/amu/7_place.odb,$(call openroad_run,clock_split))

build/amu/keys/clock_trunk.key: build/amu/keys/cts.key $(foreach p,$(FLOW_PARTITIONS),build/$(p)/$(p)_ss_clock.txt) FORCE
	$(call flow_key,flow/clock_trunk.tcl flow/clock_gates.tcl flow/repair.tcl flow/setup.tcl flow/levels/amu.tcl $(call flow_sdc,amu) \
	  $(foreach p,$(FLOW_PARTITIONS),build/$(p)/$(p)_ss_clock.txt) $<)
build/amu/8_clock_trunk.odb: build/amu/keys/clock_trunk.key | build/amu/8_cts.odb
	$(call flow_run,clock_trunk,amu,build/amu/8_cts.odb,$(call openroad_run,clock_trunk))

# partition views, one corner per session
# From each partition's finished database and SPEF. Views written from the
# clock-tree databases let the top start before the partitions were routed,
# but their blockage ended where the cells did, 1.057 um inside the slice's
# north and south edges, and the top routed into the slices' own wires
# there (7 shorts in the top's LVS, W8). A routed database's blockage
# covers every shape that it holds.

define flow_views

build/$(1)/keys/abstract.key: build/$(1)/keys/finish.key FORCE
	$$(call flow_key,flow/abstract.tcl flow/setup.tcl $$(call flow_sdc,$(1)) $$<)
build/$(1)/$(1)_ss.lib: build/$(1)/keys/abstract.key | build/$(1)/11_finish.txt
	$$(call flow_run,abstract_ss,$(1),build/$(1)/final.odb,CORNER=ss VIEW_SPEF=build/$(1)/final.spef LEF_OUTPUT=build/$(1)/$(1).lef $$(call openroad_run,abstract))
build/$(1)/$(1).lef: build/$(1)/$(1)_ss.lib
build/$(1)/$(1)_ss_clock.txt: build/$(1)/$(1)_ss.lib
build/$(1)/$(1)_ff.lib: build/$(1)/keys/abstract.key | build/$(1)/11_finish.txt
	$$(call flow_run,abstract_ff,$(1),build/$(1)/final.odb,CORNER=ff VIEW_SPEF=build/$(1)/final.spef $$(call openroad_run,abstract))

build/$(1)/$(1)_tt.lib: build/$(1)/keys/abstract.key | build/$(1)/11_finish.txt
	$$(call flow_run,abstract_tt,$(1),build/$(1)/final.odb,CORNER=tt VIEW_SPEF=build/$(1)/final.spef $$(call openroad_run,abstract))

.PHONY: abstract-$(1)
abstract-$(1): build/$(1)/$(1)_ss.lib build/$(1)/$(1)_tt.lib build/$(1)/$(1)_ff.lib

endef

$(foreach p,$(FLOW_PARTITIONS),$(eval $(call flow_views,$(p))))

$(eval $(call flow_level,amu_slice,))
$(eval $(call flow_level,amu_exchange,))
$(eval $(call flow_level,amu,amu_slice amu_exchange))

synth: $(addprefix synth-,$(FLOW_LEVELS))
abstract: $(addprefix abstract-,$(FLOW_PARTITIONS))
place: $(addprefix place-,$(FLOW_LEVELS))
route: $(addprefix route-,$(FLOW_LEVELS))
gds: $(addprefix gds-,$(FLOW_LEVELS))

# Revision B: a script on revision A's routed top (flow/eco_b), one
# stage a step: channel 3's pins to the north edge, the route of their
# nets, then the final database and GDS as for any level
LEVEL_ENV_amu_b = $(LEVEL_ENV_amu)

build/amu_b/keys/pins.key: build/amu/keys/finish.key FORCE
	$(call flow_key,flow/eco_b/pins.tcl flow/setup.tcl flow/levels/amu.tcl flow/levels/amu_b.tcl $<)
build/amu_b/1_pins.odb: build/amu_b/keys/pins.key | build/amu/11_finish.txt
	$(call flow_run,eco_b_pins,amu_b,build/amu/final.odb,openroad -no_init -exit flow/eco_b/pins.tcl)

build/amu_b/keys/route.key: build/amu_b/keys/pins.key FORCE
	$(call flow_key,flow/eco_b/route.tcl flow/route_check.tcl flow/setup.tcl $<)
build/amu_b/2_route.odb: build/amu_b/keys/route.key | build/amu_b/1_pins.odb
	$(call flow_run,eco_b_route,amu_b,build/amu_b/1_pins.odb,openroad -no_init -exit flow/eco_b/route.tcl)

build/amu_b/keys/finish.key: build/amu_b/keys/route.key FORCE
	$(call flow_key,flow/finish.tcl flow/repair.tcl flow/setup.tcl constraints/amu_b_func.sdc constraints/amu_func.sdc $<)
build/amu_b/11_finish.txt: build/amu_b/keys/finish.key | build/amu_b/2_route.odb
	$(call flow_run,finish,amu_b,build/amu_b/2_route.odb,openroad -no_init -exit flow/finish.tcl)

build/amu_b/keys/gds.key: build/amu_b/keys/finish.key $(GDS_KEYS_amu) FORCE
	$(call flow_key,flow/gds.py $< $(GDS_KEYS_amu))
build/amu_b/final.gds: build/amu_b/keys/gds.key | build/amu_b/11_finish.txt $(GDS_NEEDS_amu)
	$(call flow_run,gds,amu_b,build/amu_b/final.def,DESIGN=amu $(GDS_ENV_amu) $(PYTHON_EXE) flow/gds.py)

build/amu_b/keys/routed_picture.key: build/amu_b/keys/finish.key FORCE
	$(call flow_key,flow/picture.tcl $<)
build/amu_b/routed.png: build/amu_b/keys/routed_picture.key | build/amu_b/11_finish.txt
	$(call flow_run,routed_picture,amu_b,build/amu_b/final.odb,SHOW_WIRES=1 QT_QPA_PLATFORM=offscreen $(call openroad_run,picture))

.PHONY: eco-b
eco-b: build/amu_b/final.gds build/amu_b/routed.png
