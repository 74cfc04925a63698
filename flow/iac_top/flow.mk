# Top stage inputs and slice views

# Slice views
# The top's floorplan and placement read the slice's LEF and Liberty, which make slice-views writes from
# the slice's routed database. SLICE_VIEWS points the top at another set of views.
export SLICE_VIEWS ?= build/iac_slice
slice_views := $(SLICE_VIEWS)/iac_slice.lef $(SLICE_VIEWS)/iac_slice_ss.lib $(SLICE_VIEWS)/iac_slice_ff.lib \
  $(SLICE_VIEWS)/iac_slice_clock.txt
iac_top_floorplan_extra := $(slice_views) flow/iac_top/power_grid.tcl
iac_top_place_extra := $(slice_views) flow/iac_top/transition.tcl

# Slice layout
# The final stage merges the slice's own GDS, which always comes from the slice's build, even when the top
# reads trial views from elsewhere.
export SLICE_GDS ?= build/iac_slice/6_final.gds

# Back-end stages
# The top builds its own clock tree around the slices, routes with its own track reserve and merges the
# slice's layout into its GDS. Global and detailed routing are stages of their own, so that a detailed
# route restarts from the saved global routes. The ECO balances the clock on the extracted wires and repairs
# what they show, and the final stage fills and streams its result. Prerequisites are listed here in full, since the level's own
# lists are set after this file is read.
iac_top_backend_inputs := flow/iac_top/setup.tcl $(flow_lib) $(wildcard constraints/iac_top_*.sdc) \
  flow/iac_top/transition.tcl flow/iac_top/clock_layers.tcl flow/iac_top/hold.tcl /opt/signoff/sdc.tcl $(slice_views)
iac_top_cts_inputs := build/iac_top/3_place.odb flow/iac_top/cts.tcl flow/iac_top/clock_lib.tcl flow/lib/stitch.tcl flow/lib/clock_slew.tcl \
  $(iac_top_backend_inputs)
iac_top_route_inputs := build/iac_top/4_cts.odb flow/iac_top/route.tcl flow/iac_top/route_guides.tcl $(iac_top_backend_inputs)
iac_top_detail_route_inputs := build/iac_top/5_route_global.odb flow/iac_top/detail_route.tcl $(iac_top_backend_inputs)
iac_top_eco_inputs := build/iac_top/5_route.odb flow/lib/eco.tcl flow/lib/eco_rounds.sh flow/lib/eco_route.tcl flow/lib/clock_slew.tcl flow/iac_top/eco_clock.tcl flow/iac_top/route_guides.tcl \
  flow/iac_top/eco_settings.tcl \
  flow/iac_top/clock_lib.tcl $(iac_top_backend_inputs)
iac_top_clock_fix_inputs := build/iac_top/5_eco.odb flow/lib/clock_fix.tcl flow/lib/clock_slew.tcl flow/lib/eco_route.tcl flow/iac_top/route_guides.tcl $(iac_top_backend_inputs)
iac_top_final_inputs := build/iac_top/5_clock_fix.odb flow/iac_top/final.tcl flow/lib/stream_gds.py $(SLICE_GDS) $(iac_top_backend_inputs)

.PHONY: top-cts top-global-route top-route top-eco top-clock-fix top-final
top-cts: build/iac_top/4_cts.odb
top-global-route: build/iac_top/5_route_global.odb
top-route: build/iac_top/5_route.odb
top-eco: build/iac_top/5_eco.odb
top-clock-fix: build/iac_top/5_clock_fix.odb
top-final: build/iac_top/6_final.gds

build/iac_top/stamps/cts.sha256: $(iac_top_cts_inputs) flow-force
	$(call flow_stamp,$@,$(iac_top_cts_inputs))
build/iac_top/stamps/route.sha256: $(iac_top_route_inputs) flow-force
	$(call flow_stamp,$@,$(iac_top_route_inputs))
build/iac_top/stamps/detail_route.sha256: $(iac_top_detail_route_inputs) flow-force
	$(call flow_stamp,$@,$(iac_top_detail_route_inputs))
build/iac_top/stamps/eco.sha256: $(iac_top_eco_inputs) flow-force
	@if [ -f build/iac_top/5_eco.running ]; then echo "flow: iac_top 5_eco was stopped before its last round, it runs again"; rm -f $@; fi
	$(call flow_stamp,$@,$(iac_top_eco_inputs))
build/iac_top/stamps/clock_fix.sha256: $(iac_top_clock_fix_inputs) flow-force
	$(call flow_stamp,$@,$(iac_top_clock_fix_inputs))
build/iac_top/stamps/final.sha256: $(iac_top_final_inputs) flow-force
	$(call flow_stamp,$@,$(iac_top_final_inputs))

build/iac_top/4_cts.odb: build/iac_top/stamps/cts.sha256
	$(call flow_run,iac_top,4_cts,$(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/iac_top/cts.tcl)
build/iac_top/5_route_global.odb: build/iac_top/stamps/route.sha256
	$(call flow_run,iac_top,5_route_global,$(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/iac_top/route.tcl)
build/iac_top/5_route.odb: build/iac_top/stamps/detail_route.sha256
	$(call flow_run,iac_top,5_route,$(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/iac_top/detail_route.tcl)
build/iac_top/5_eco.odb: build/iac_top/stamps/eco.sha256
	@mkdir -p build/iac_top && touch build/iac_top/5_eco.running
	$(call flow_run,iac_top,5_eco,env OPENROAD=$(OPENROAD) flow/lib/eco_rounds.sh)
	@rm -f build/iac_top/5_eco.running
build/iac_top/5_clock_fix.odb: build/iac_top/stamps/clock_fix.sha256
	$(call flow_run,iac_top,5_clock_fix,$(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/lib/clock_fix.tcl)
build/iac_top/6_final.odb build/iac_top/6_final.gds &: build/iac_top/stamps/final.sha256
	$(call flow_run,iac_top,6_final,$(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/iac_top/final.tcl)

# Hand-off views
# The view rules take the level's setup and constraint lists, which the level's own rules set only after
# this file is read, so they are set here first, to the same values.
iac_top_setup := flow/iac_top/setup.tcl
iac_top_sdc := $(wildcard constraints/iac_top_*.sdc flow/iac_top/transition.tcl) /opt/signoff/sdc.tcl
$(eval $(call flow_views,top,iac_top))
