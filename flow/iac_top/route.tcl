# Top global routing stage
source flow/lib/common.tcl
source flow/iac_top/hold.tcl

# Read the clock tree with the slow and the fast corner
flow_step "Reading the clock tree"
flow_read_libraries $corner_names
read_db $build_dir/4_cts.odb
flow_set_dont_use
set ::clock_tree_built 1
flow_read_sdc func
flow_set_wires

# Keep the placement's spacing in every legalization
set_placement_padding -global -left $place_padding -right $place_padding

# Repair design rules with a margin before global routing
# The routed wires are longer than their estimates, and the slice, repaired without a margin, left 133
# pins over 90 ps once extracted (slice_route_4). The top's repair works on the placement's estimates with
# scan_en free, since on the global routes each new repeater reroutes its nets at once and the same repair
# ran for 40 minutes without ending (iac_top_route_4).
# Wires are buffered every 50 um at most. Extracted, the routed top of run iac_top_route_7 had 568 pins
# over the 90 ps limit at SS, most of them port buffers at the ends of straight wires of about 80 um, whose
# slew doubled from the global routes' estimate (output85066/A: 58 to 118 ps, on 82 um of M3 beside the
# other bus wires, with 41% more capacitance than estimated). The resizer's own length limit, set from the
# estimated wire, had let such wires run unbuffered.
flow_step "Repairing design rules with a margin"
set max_wire_length 50
unset_case_analysis [get_ports scan_en]
flow_read_sdc func 1
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10 -max_wire_length $max_wire_length -verbose
detailed_placement
check_placement
global_connect

# Route globally, supplies aside
# Every routing layer keeps 15% of its tracks back for the detailed router. With the platform's quarter,
# the shader pins and port buffers at the west edge of the spine kept global routing from converging
# (1,184 overflows after three extra passes, all within 20 um of the edge), while the rest of the spine
# used at most 38% of any layer.
flow_step "Global routing"
flow_read_sdc func
set_global_routing_layer_adjustment [join $signal_layers -] 0.15

# Keep the slice clock pins' wires off M3
# Each slice pin's BUFx24 stands on the spine's centre line, about 43 um from the pin, and the router takes
# that wire as a leaf net on the signal layers. On the routed top of iac_top_route_11, three of the eight
# wires ran on M3 (36.3 ohm/um) and their pins read 72.1 to 75.8 ps at SS, over the 60 ps clock limit, and
# those on M5 (19.3 ohm/um) 47.6 to 58.4 ps. Global routing gets no M3 capacity on a strip along each wire,
# 8 um wide and 2 um short of either end, so that the wire goes up to M5. M3 runs north and south, so the
# strip takes no track from wires that cross it. On the tree stage of iac_top_route_11, global routing put
# all eight wires on M3; with strips 1.2 um wide it still did, with 4 um two wires stepped round the strip on
# M2, and with 8 um all eight ran on M5, at 54.4 to 57.6 ps on the global routes' estimate. Taking M5 away as
# well sent them back to M3 beside the strip (93.6 to 101.1 ps).
set slice_wire_strips 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} {
    continue
  }
  set pin [$inst findITerm clk_core]
  set driver [[$pin getNet] getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} {
    flow_fail "[$inst getName]/clk_core has no driver"
  }
  lassign [$pin getAvgXY] found pin_x pin_y
  lassign [$driver getAvgXY] found driver_x driver_y
  set low_y [expr {(min($pin_y, $driver_y) + 2000) / 1000.0}]
  set high_y [expr {(max($pin_y, $driver_y) - 2000) / 1000.0}]
  if {$high_y <= $low_y} {
    continue
  }
  set_global_routing_region_adjustment [list [expr {$pin_x / 1000.0 - 4.0}] $low_y [expr {$pin_x / 1000.0 + 4.0}] $high_y] \
    -layer M3 -adjustment 1.0
  incr slice_wire_strips
}
puts "Global routing: M3 kept off $slice_wire_strips slice clock wires"
global_route -congestion_iterations 100 -congestion_report_file $build_dir/5_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_wire_length -net [lmap inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} continue
  [[$inst findITerm clk_core] getNet] getName
}] -global_route -verbose

# Repair on the global routes: design rules and hold with scan_en free, setup with it held
# Setup repair keeps the repeaters of the wire bound. Removing them first took the worst path from -89.7
# to -580.2 ps, and in that churn the incremental global router stopped with GRT-0228 (an edge's usage
# read 65,535) on 4_cts of run iac_top_route_9.
flow_step "Repairing after global routing"
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
flow_read_sdc func 1
estimate_parasitics -global_routing
repair_design -max_wire_length $max_wire_length -verbose
flow_read_sdc func
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -skip_buffer_removal -verbose
unset_case_analysis [get_ports scan_en]
flow_read_sdc func 1
estimate_parasitics -global_routing
set hold_margin 8
allow_hold_buffers
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
check_placement
global_connect
global_route -end_incremental -congestion_report_file $build_dir/5_route_congestion_repair.rpt

# Give the slice clock wires straight M5 guides (flow/iac_top/route_guides.tcl)
# The M3 strips above keep six of the eight wires on M5; column 2's two went round them on M3.
flow_step "Setting the slice clock wires' guides"
source flow/iac_top/route_guides.tcl
set slice_clock_nets [route_guides_slice_clock_nets]
puts "Global routing: [level_route_guides $slice_clock_nets] slice clock wires given M5 guides"
route_guides_report $slice_clock_nets

# Report the global routes with scan_en held
flow_step "Reporting global routing"
flow_read_sdc func
estimate_parasitics -global_routing
utl::teeFileBegin $build_dir/5_route_global_report.txt
flow_report_timing slow
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 1
report_checks -path_delay min -corner slow -group_path_count 5 -format end -digits 1
flow_report_design
utl::teeFileEnd

flow_write_stage 5_route_global
flow_step "Done"
