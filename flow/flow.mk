# Physical design flow

# Keep the including Makefile's default goal
flow_saved_goal := $(.DEFAULT_GOAL)

THREADS ?= 6
OPENROAD ?= openroad
YOSYS ?= yosys
PYTHON ?= python3

.DELETE_ON_ERROR:
.PHONY: flow flow-force early early-slice early-top check-floorplan slice-image

# Tool versions, part of every stage's inputs
flow_tools := $(shell $(OPENROAD) -version 2>&1 | head -1) $(shell $(YOSYS) -V 2>&1 | head -1)

# Library files of the openroad stages
flow_lib := flow/lib/common.tcl flow/lib/kit.tcl flow/lib/scan.tcl

# Write a stage's input digest, and touch it only when the content of an input changed
# The top's digests name the slice's views and layout by SLICE_VIEWS and SLICE_GDS, so that a copy of them
# in another folder counts as the same input.
# $(1) stamp file, $(2) input files
flow_stamp_names = $(if $(findstring iac_top,$(1)),| sed -e 's|  $(SLICE_VIEWS)/|  $$SLICE_VIEWS/|' -e 's|  $(SLICE_GDS)$$|  $$SLICE_GDS|')
define flow_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) $(call flow_stamp_names,$(1)) && echo "tools $(flow_tools)"; } >$(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; \
	else echo "flow: inputs of $(notdir $(basename $(1))) changed"; mv $(1).new $(1); fi
endef

# Run a stage, log it and record its run time
# Stages of one level take a lock, so that two make runs on one build folder never write at once.
# $(1) level, $(2) stage name, $(3) command
define flow_run
	@mkdir -p build/$(1)/logs
	@echo "flow: $(1) $(2)"
	@set -o pipefail; start=$$(date +%s); \
	LEVEL=$(1) BUILD=build/$(1) THREADS=$(THREADS) flock build/$(1)/flow.lock $(3) 2>&1 | tee build/$(1)/logs/$(2).log; \
	status=$$?; seconds=$$(( $$(date +%s) - start )); \
	echo "$(2) $$seconds s status $$status" >>build/$(1)/logs/times.txt; \
	echo "flow: $(1) $(2) took $$seconds s"; exit $$status
endef

# Rules of one level
# $(1) make prefix, $(2) level, $(3) design description
define flow_level
$(2)_dir := build/$(2)
$(2)_rtl := $$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(3))
$(2)_setup := flow/$(2)/setup.tcl
$(2)_sdc := $$(wildcard constraints/$(2)_*.sdc flow/$(2)/transition.tcl) /opt/signoff/sdc.tcl

$(2)_synth_inputs := $(3) $$($(2)_rtl) $$($(2)_setup) flow/lib/synth.tcl flow/lib/kit.tcl flow/lib/merge_liberty.py
$(2)_floorplan_inputs := build/$(2)/1_synth.v $$($(2)_setup) flow/$(2)/floorplan.tcl flow/lib/floorplan.tcl \
  $(flow_lib) $$($(2)_sdc) $$($(2)_floorplan_extra)
$(2)_place_inputs := build/$(2)/2_floorplan.odb $$($(2)_setup) flow/lib/place.tcl $(flow_lib) $$($(2)_sdc) \
  $$(wildcard flow/$(2)/clock_layers.tcl flow/$(2)/place_screens.tcl) $$($(2)_place_extra)

.PHONY: $(1)-synth $(1)-floorplan $(1)-place

$(1)-synth: build/$(2)/1_synth.v
$(1)-floorplan: build/$(2)/2_floorplan.odb
$(1)-place: build/$(2)/3_place.odb

build/$(2)/stamps/synth.sha256: $$($(2)_synth_inputs) flow-force
	$$(call flow_stamp,$$@,$$($(2)_synth_inputs))

build/$(2)/stamps/floorplan.sha256: $$($(2)_floorplan_inputs) flow-force
	$$(call flow_stamp,$$@,$$($(2)_floorplan_inputs))

build/$(2)/stamps/place.sha256: $$($(2)_place_inputs) flow-force
	$$(call flow_stamp,$$@,$$($(2)_place_inputs))

build/$(2)/1_synth.v: build/$(2)/stamps/synth.sha256
	$$(call flow_run,$(2),1_synth,$(YOSYS) -q -l build/$(2)/logs/1_synth_yosys.log -c flow/lib/synth.tcl)

build/$(2)/2_floorplan.odb: build/$(2)/stamps/floorplan.sha256
	$$(call flow_run,$(2),2_floorplan,$(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/lib/floorplan.tcl)

build/$(2)/3_place.odb: build/$(2)/stamps/place.sha256
	$$(call flow_run,$(2),3_place,$(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/lib/place.tcl)
endef

# Back-end stages of one level: clock tree with scan stitching, routing, the timing ECO, the clock
# transition stage, fill and GDS
# $(1) make prefix, $(2) level
define flow_backend
$(2)_cts_inputs := build/$(2)/3_place.odb $$($(2)_setup) flow/lib/cts.tcl flow/lib/stitch.tcl flow/lib/clock_balance.tcl flow/lib/clock_slew.tcl $(flow_lib) \
  $$($(2)_sdc) $$(wildcard flow/$(2)/clock_layers.tcl)
$(2)_route_inputs := build/$(2)/4_cts.odb $$($(2)_setup) flow/lib/route.tcl $(flow_lib) $$($(2)_sdc) \
  $$(wildcard flow/$(2)/clock_layers.tcl flow/$(2)/route_settings.tcl)
$(2)_eco_inputs := build/$(2)/5_route.odb $$($(2)_setup) flow/lib/eco.tcl flow/lib/eco_rounds.sh flow/lib/eco_route.tcl flow/lib/clock_slew.tcl $(flow_lib) $$($(2)_sdc) \
  $$(wildcard flow/$(2)/eco_settings.tcl flow/$(2)/eco_clock.tcl)
$(2)_clock_fix_inputs := build/$(2)/5_eco.odb $$($(2)_setup) flow/lib/clock_fix.tcl flow/lib/clock_slew.tcl flow/lib/eco_route.tcl $(flow_lib) $$($(2)_sdc)
$(2)_final_inputs := build/$(2)/5_clock_fix.odb $$($(2)_setup) flow/lib/final.tcl $(flow_lib) $$($(2)_sdc)

.PHONY: $(1)-cts $(1)-route $(1)-eco $(1)-clock-fix $(1)-final
$(1)-cts: build/$(2)/4_cts.odb
$(1)-route: build/$(2)/5_route.odb
$(1)-eco: build/$(2)/5_eco.odb
$(1)-clock-fix: build/$(2)/5_clock_fix.odb
$(1)-final: build/$(2)/6_final.gds

build/$(2)/stamps/cts.sha256: $$($(2)_cts_inputs) flow-force
	$$(call flow_stamp,$$@,$$($(2)_cts_inputs))
build/$(2)/stamps/route.sha256: $$($(2)_route_inputs) flow-force
	$$(call flow_stamp,$$@,$$($(2)_route_inputs))
build/$(2)/stamps/eco.sha256: $$($(2)_eco_inputs) flow-force
	@if [ -f build/$(2)/5_eco.running ]; then echo "flow: $(2) 5_eco was stopped before its last round, it runs again"; rm -f $$@; fi
	$$(call flow_stamp,$$@,$$($(2)_eco_inputs))
build/$(2)/stamps/clock_fix.sha256: $$($(2)_clock_fix_inputs) flow-force
	$$(call flow_stamp,$$@,$$($(2)_clock_fix_inputs))
build/$(2)/stamps/final.sha256: $$($(2)_final_inputs) flow-force
	$$(call flow_stamp,$$@,$$($(2)_final_inputs))

build/$(2)/4_cts.odb: build/$(2)/stamps/cts.sha256
	$$(call flow_run,$(2),4_cts,$(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/lib/cts.tcl)
build/$(2)/5_route.odb: build/$(2)/stamps/route.sha256
	$$(call flow_run,$(2),5_route,$(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/lib/route.tcl)
# Each ECO round writes 5_eco.odb, so a marker stands while the rounds run: a make run stopped in a later
# round leaves it, and the next one starts the ECO again instead of taking an earlier round's database.
# The top's own rules do the same.
build/$(2)/5_eco.odb: build/$(2)/stamps/eco.sha256
	@mkdir -p build/$(2) && touch build/$(2)/5_eco.running
	$$(call flow_run,$(2),5_eco,env OPENROAD=$(OPENROAD) flow/lib/eco_rounds.sh)
	@rm -f build/$(2)/5_eco.running
build/$(2)/5_clock_fix.odb: build/$(2)/stamps/clock_fix.sha256
	$$(call flow_run,$(2),5_clock_fix,$(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/lib/clock_fix.tcl)
build/$(2)/6_final.odb build/$(2)/6_final.gds &: build/$(2)/stamps/final.sha256
	$$(call flow_run,$(2),6_final,$(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/lib/final.tcl)
endef

# Hand-off views of a routed level
# The LEF, the slow Liberty and the registers' mean clock arrival come from one session, and the fast and the typical Liberty from one each,
# since with several corners loaded the fast view took the slow clock-to-output. Each mode's constraints
# are written from a session of their own too.
define flow_views
$(2)_views_inputs := build/$(2)/6_final.odb build/$(2)/6_final.spef $$($(2)_setup) flow/lib/abstract.tcl \
  flow/lib/sdc_view.tcl $(flow_lib) $$($(2)_sdc) $$(wildcard flow/$(2)/views.tcl)
$(2)_views := build/$(2)/$(2).lef build/$(2)/$(2)_ss.lib build/$(2)/$(2)_clock.txt build/$(2)/$(2)_ff.lib build/$(2)/$(2)_tt.lib \
  build/$(2)/$(2)_func.sdc build/$(2)/$(2)_shift.sdc

.PHONY: $(1)-views
$(1)-views: $$($(2)_views) build/$(2)/6_final.gds

build/$(2)/6_final.spef: build/$(2)/6_final.odb

build/$(2)/stamps/views.sha256: $$($(2)_views_inputs) flow-force
	$$(call flow_stamp,$$@,$$($(2)_views_inputs))

build/$(2)/$(2).lef build/$(2)/$(2)_ss.lib build/$(2)/$(2)_clock.txt &: build/$(2)/stamps/views.sha256
	$$(call flow_run,$(2),views_slow,env CORNER=slow ABSTRACT_SOURCE=6_final $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/lib/abstract.tcl)
build/$(2)/$(2)_ff.lib: build/$(2)/stamps/views.sha256
	$$(call flow_run,$(2),views_fast,env CORNER=fast ABSTRACT_SOURCE=6_final $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/lib/abstract.tcl)
build/$(2)/$(2)_tt.lib: build/$(2)/stamps/views.sha256
	$$(call flow_run,$(2),views_typical,env CORNER=typical ABSTRACT_SOURCE=6_final $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/lib/abstract.tcl)
build/$(2)/$(2)_func.sdc: build/$(2)/stamps/views.sha256
	$$(call flow_run,$(2),views_func_sdc,env MODE=func $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/lib/sdc_view.tcl)
build/$(2)/$(2)_shift.sdc: build/$(2)/stamps/views.sha256
	$$(call flow_run,$(2),views_shift_sdc,env MODE=shift $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/lib/sdc_view.tcl)
endef

# Levels
# A level's own flow.mk may add stage inputs (LEVEL_floorplan_extra, LEVEL_place_extra), such as the
# top's slice views.
-include $(wildcard flow/*/flow.mk)
$(eval $(call flow_level,slice,iac_slice,designs/iac_slice.json))
$(eval $(call flow_level,top,iac_top,design.json))

# The top's back-end stages stand in its own flow.mk, since its clock tree and GDS merge differ.
$(eval $(call flow_backend,slice,iac_slice))
$(eval $(call flow_views,slice,iac_slice))

flow-force:

flow: slice-place top-synth

# Early sign-off of the constraints
# The top is judged on its synthesized netlist until CI places it.
TOP_EARLY ?= build/iac_top/1_synth.v

early: early-slice early-top

early-slice: build/iac_slice/3_place.odb
	signoff run -j $(THREADS) signoff/iac_slice.toml --early $< --out build/signoff/early_slice

early-top: $(TOP_EARLY)
	signoff run -j $(THREADS) signoff/iac_top.toml --early $< --out build/signoff/early_top

# Floorplan and scan targets of the placed slice
check-floorplan: build/iac_slice/3_place.odb
	LEVEL=iac_slice BUILD=build/iac_slice THREADS=$(THREADS) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) scripts/check_floorplan.tcl

# Placed layout picture
slice-image: build/iac_slice/3_place.odb
	LEVEL=iac_slice BUILD=build/iac_slice STAGE=3_place QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -gui -exit flow/lib/image.tcl
	cp build/iac_slice/3_place.png runs/iac_slice_place.png

# Routed layout pictures
.PHONY: slice-route-image top-route-image
slice-route-image: build/iac_slice/6_final.odb
	LEVEL=iac_slice BUILD=build/iac_slice STAGE=6_final QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -gui -exit flow/lib/image.tcl
	cp build/iac_slice/6_final.png runs/iac_slice_route.png

top-route-image: build/iac_top/6_final.odb
	LEVEL=iac_top BUILD=build/iac_top STAGE=6_final QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -gui -exit flow/lib/image.tcl
	cp build/iac_top/6_final.png runs/iac_top_route.png

.DEFAULT_GOAL := $(flow_saved_goal)
