# Top level settings

set design_top iac_top

# RTL files
# Take the list of the design's JSON file. Before that file exists, read the whole RTL folder.
set design_json design.json
if {[info exists ::env(DESIGN_JSON)]} {
  set design_json $::env(DESIGN_JSON)
}
package require json
if {[file exists $design_json]} {
  set json_file [open $design_json]
  set rtl_files [dict get [json::json2dict [read $json_file]] files]
  close $json_file
} else {
  set rtl_files rtl/iac_pkg.sv
  foreach file [lsort [glob rtl/*.sv]] {
    if {$file ne "rtl/iac_pkg.sv"} {
      lappend rtl_files $file
    }
  }
}

# Hardened slice
# Synthesis keeps the slice as one black box, and placement takes it as a macro from its own build.
set slice_master iac_slice
set synth_blackboxes $slice_master

# Read the SRAMs as black boxes
# Slang elaborates the slice's body even though synthesis keeps it as a black box, so the SRAM cells
# must be known. Nothing at the top instantiates them.
set macro_names {fakeram_256x128 fakeram7_256x34 fakeram7_128x64}

# Slice views
# The abstract script writes them from the slice's placed database. SLICE_VIEWS points the top at another set.
set slice_views build/iac_slice
if {[info exists ::env(SLICE_VIEWS)]} {
  set slice_views $::env(SLICE_VIEWS)
}
set macro_lefs [list $slice_master $slice_views/iac_slice.lef]
set macro_liberty [list $slice_master [list \
  slow $slice_views/iac_slice_ss.lib \
  fast $slice_views/iac_slice_ff.lib]]
set slice_clock_file $slice_views/iac_slice_clock.txt

# Early derate of the slices' output arcs in the flow's sessions
# The top's constraints apply it, so that hold repair allows for the views' late clock-to-output. At 0.88
# the view's 375 ps arc from u_slice_2's clock pin to l2_req_data[85] at the slow corner comes to 330 ps,
# 9.5 ps under flat timing's 339.5 ps, which covers the 4.6 ps that the view's clock pin also came late
# (run iac_top_route_8).
set ::slice_view_early_derate 0.88

# Constraints by mode
set sdc_files {func constraints/iac_top_func.sdc shift constraints/iac_top_shift.sdc}
set clock_period 1176

# Floorplan
# Channels between slices are the specification's 12 um at most. Lanes take 64% of the M4 and M6
# tracks in the spine, which leaves the rest for local wiring, the grid and the clock. At 60%, the
# overflow lane would take the die past the specification's 230,000 um2.
set channel_limit 12.0
set lane_track_share 0.64
set slice_halo 1.08

# Routing layers
set signal_layers {M2 M7}
set clock_layers {M6 M7}
set clock_layer_script flow/iac_top/clock_layers.tcl
set horizontal_pin_layers {M4 M6}
set vertical_pin_layers {M3 M5 M7}

# Scan chains by clock, numbered as the bits of scan_in and scan_out
set scan_chains {clk_core {32 33 34 35 36 37 38} clk_ring {39}}

# Placement
# The spine is about 30% cells, so a low density and one free site beside every cell spread the response
# crossbar's selects, which had packed 18.5 signal pins per um2 at a density of 0.55 (iac_top_place_8).
set place_density 0.40
set place_padding 1
set place_options [list -pad_left $place_padding -pad_right $place_padding]
