# Physical design flow: Yosys and OpenROAD, one script per stage
#
# Each stage writes build/<level>/<n>_<stage>.odb (synthesis a .v) and a log
# under build/<level>/logs/. A stage runs again only when the content of its
# inputs changes: its key file hashes the committed inputs and the key of
# the stage before, and is rewritten only when that hash changes. A stage
# fails on a constraint that matches nothing, and placement also on an
# unconstrained endpoint, a loose macro or an unconnected supply pin.

FLOW_LEVELS := amu_slice amu_exchange amu
FLOW_PARTITIONS := amu_slice amu_exchange
FLOW_THREADS ?= 4
CLOCK_PERIOD_PS ?= 1000

RTL_FILES ?= rtl/amu_pkg.sv $(sort $(filter-out rtl/amu_pkg.sv,$(wildcard rtl/*.sv)))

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
	LEVEL=$(2) LEVEL_DIR=$(dir $@) INPUT=$(3) OUTPUT=$@.tmp SDC=$(call flow_sdc,$(2)) $(LEVEL_ENV_$(2)) \
	  $(4) > $(dir $@)logs/$(1).log 2>&1 \
	  || { tail -20 $(dir $@)logs/$(1).log; exit 1; }
	@! grep -E 'WARNING STA-[0-9]+\] .*(not found|no valid objects)' $(dir $@)logs/$(1).log \
	  || { echo "$@: a constraint matches nothing"; exit 1; }
	@mv $@.tmp $@
endef

openroad_run = openroad -no_init -exit -threads $(FLOW_THREADS) flow/$(1).tcl

# $(1) level, $(2) blocks the level's synthesis leaves black
define flow_level

build/$(1)/keys/synth.key: FORCE
	$$(call flow_key,flow/synth.tcl $$(RTL_FILES),$(2) $$(CLOCK_PERIOD_PS))
build/$(1)/1_synth.v: build/$(1)/keys/synth.key
	$$(call flow_run,synth,$(1),,BLACK_BOXES="$(2)" RTL_FILES="$$(RTL_FILES)" \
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
	$$(call flow_key,flow/place.tcl flow/setup.tcl flow/levels/$(1).tcl $$(call flow_sdc,$(1)) $$<)
build/$(1)/7_place.odb: build/$(1)/keys/place.key | build/$(1)/6_scan_stitch.odb
	$$(call flow_run,place,$(1),build/$(1)/6_scan_stitch.odb,$$(call openroad_run,place))

build/$(1)/keys/picture.key: build/$(1)/keys/place.key FORCE
	$$(call flow_key,flow/picture.tcl $$<)
build/$(1)/placed.png: build/$(1)/keys/picture.key | build/$(1)/7_place.odb
	$$(call flow_run,picture,$(1),build/$(1)/7_place.odb,QT_QPA_PLATFORM=offscreen $$(call openroad_run,picture))

.PHONY: synth-$(1) scan_swap-$(1) floorplan-$(1) pdn-$(1) global_place-$(1) scan_stitch-$(1) place-$(1) picture-$(1)
synth-$(1): build/$(1)/1_synth.v
scan_swap-$(1): build/$(1)/2_scan_swap.odb
floorplan-$(1): build/$(1)/3_floorplan.odb
pdn-$(1): build/$(1)/4_pdn.odb
global_place-$(1): build/$(1)/5_global_place.odb
scan_stitch-$(1): build/$(1)/6_scan_stitch.odb
place-$(1): build/$(1)/7_place.odb build/$(1)/placed.png

endef

# The exchange and the top take their outline from the slice's, and the
# top reads the partitions' views.
FLOORPLAN_KEYS_amu_exchange = flow/levels/top_outline.tcl build/amu_slice/keys/floorplan.key
FLOORPLAN_NEEDS_amu_exchange = build/amu_slice/3_floorplan.odb
FLOORPLAN_KEYS_amu = flow/levels/top_outline.tcl build/amu_slice/keys/floorplan.key
FLOORPLAN_NEEDS_amu = build/amu_slice/3_floorplan.odb
VIEW_KEYS_amu = $(foreach p,$(FLOW_PARTITIONS),build/$(p)/keys/abstract.key)
VIEW_NEEDS_amu = $(foreach p,$(FLOW_PARTITIONS),build/$(p)/$(p).lef build/$(p)/$(p)_ss.lib build/$(p)/$(p)_ff.lib)
LEVEL_ENV_amu = VIEWS_AMU_SLICE=build/amu_slice/amu_slice VIEWS_AMU_EXCHANGE=build/amu_exchange/amu_exchange

# partition views, one corner per session
define flow_views

build/$(1)/keys/abstract.key: build/$(1)/keys/place.key FORCE
	$$(call flow_key,flow/abstract.tcl flow/setup.tcl $$(call flow_sdc,$(1)) $$<)
build/$(1)/$(1)_ss.lib: build/$(1)/keys/abstract.key | build/$(1)/7_place.odb
	$$(call flow_run,abstract_ss,$(1),build/$(1)/7_place.odb,CORNER=ss LEF_OUTPUT=build/$(1)/$(1).lef $$(call openroad_run,abstract))
build/$(1)/$(1).lef: build/$(1)/$(1)_ss.lib
build/$(1)/$(1)_ff.lib: build/$(1)/keys/abstract.key | build/$(1)/7_place.odb
	$$(call flow_run,abstract_ff,$(1),build/$(1)/7_place.odb,CORNER=ff $$(call openroad_run,abstract))

build/$(1)/$(1)_tt.lib: build/$(1)/keys/abstract.key | build/$(1)/7_place.odb
	$$(call flow_run,abstract_tt,$(1),build/$(1)/7_place.odb,CORNER=tt $$(call openroad_run,abstract))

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
