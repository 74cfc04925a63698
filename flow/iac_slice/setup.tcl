# Slice settings

set design_top iac_slice

# RTL files
# Take the list of the design's JSON file. Before that file exists, read the whole RTL folder except
# the top and the units that only the top instantiates.
set design_json designs/iac_slice.json
if {[info exists ::env(DESIGN_JSON)]} {
  set design_json $::env(DESIGN_JSON)
}
if {[file exists $design_json]} {
  package require json
  set json_file [open $design_json]
  set rtl_files [dict get [json::json2dict [read $json_file]] files]
  close $json_file
} else {
  set top_units {iac_top iac_shader_port iac_ticket_tracker iac_request_xbar iac_response_xbar iac_l2_arbiter
    iac_ring_node iac_passthrough}
  set rtl_files rtl/iac_pkg.sv
  foreach file [lsort [glob rtl/*.sv]] {
    if {[file rootname [file tail $file]] ni [concat $top_units iac_pkg]} {
      lappend rtl_files $file
    }
  }
}

# Memories
set macro_names {fakeram_256x128 fakeram7_256x34 fakeram7_128x64}

# Constraints by mode
set sdc_files {func constraints/iac_slice_func.sdc shift constraints/iac_slice_shift.sdc}
set clock_period 1176

# Floorplan targets
# The outline is the one that the RTL of the first layouts gave at 0.52 utilization. Cells that were added
# for throughput since then raise the utilization inside it, which the floorplan check holds to a range.
set slice_outline {100.656 204.120}
set aspect_ratio 2.0

# Memory keep-outs in um, on the pin side and at the ends
# The pin side takes 40 sites, room for the hold buffers of the memory inputs just outside it.
set macro_halo {2.16 1.08}

# Routing layers
set signal_layers {M2 M6}
set clock_layers {M5 M6}
set clock_layer_script flow/iac_slice/clock_layers.tcl
set pin_layers {M3 M5}

# Clock port buffer: the tree stage drives clk_core from a buffer of this cell at the port (flow/lib/cts.tcl)
# The port lies on the slice's south edge and the tree's root buffers up to 81 um inside, whose inputs,
# driven from the top through the port, read 87.1 to 94.7 ps at SS in flat timing (make_signoff_3).
set clock_port_buffer [list clk_core BUFx24_ASAP7_75t_$clock_flavour]

# Clock gates: each gate further than this many um from the middle of its registers is moved there
# before the tree is built (flow/lib/cts.tcl)
set clock_gates_to_sinks 20

# Scan chains by clock, numbered as the bits of scan_in and scan_out
set scan_chains {clk_core {0 1 2 3}}

# Placement
set place_density 0.62
