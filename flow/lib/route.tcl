# Routing stage
source flow/lib/common.tcl

# Read the clock tree with the slow and the fast corner
flow_step "Reading the clock tree"
flow_read_libraries $corner_names
read_db $build_dir/4_cts.odb
flow_set_dont_use
set ::clock_tree_built 1
flow_read_sdc func
flow_set_wires

# Repair design rules with a margin before global routing
# The routed wires are longer than their estimates: the slice, repaired without a margin, left 133 pins
# over 90 ps once extracted (slice_route_4). The margin is taken on the placement's estimates with scan_en
# free, since on the global routes each new repeater reroutes its nets at once, which at the top ran for
# 40 minutes without ending (iac_top_route_4).
flow_step "Repairing design rules with a margin"
unset_case_analysis [get_ports scan_en]
flow_read_sdc func 1
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10
detailed_placement
check_placement
global_connect

# Route globally, supplies aside
# Every routing layer keeps a quarter of its tracks back for the detailed router, as the platform does, and
# the detailed router runs up to 64 iterations, unless flow/LEVEL/route_settings.tcl sets
# routing_layer_adjustment or route_end_iteration.
flow_step "Global routing"
flow_read_sdc func
set routing_layer_adjustment 0.25
set route_end_iteration 64
if {[file exists flow/$level/route_settings.tcl]} {
  source flow/$level/route_settings.tcl
}
set_global_routing_layer_adjustment [join $signal_layers -] $routing_layer_adjustment
global_route -congestion_iterations 100 -congestion_report_file $build_dir/5_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair on the global routes: design rules and hold with scan_en free, setup with it held
flow_step "Repairing after global routing"
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
flow_read_sdc func 1
estimate_parasitics -global_routing
repair_design
flow_read_sdc func
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0
unset_case_analysis [get_ports scan_en]
flow_read_sdc func 1
estimate_parasitics -global_routing
set hold_margin 8
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect
global_route -end_incremental -congestion_report_file $build_dir/5_route_congestion_repair.rpt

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

# Route in detail on the layers that set_routing_layers gave
flow_step "Detailed routing"
detailed_route -output_drc $build_dir/5_route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1

# Check antennas by the technology's rules
flow_step "Checking antennas"
check_antennas -report_file $build_dir/5_route_antenna.rpt

# Count the router's remaining violations
set violations 0
if {[file exists $build_dir/5_route_drc.rpt]} {
  set drc_file [open $build_dir/5_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $drc_file]]
  close $drc_file
}
puts "ROUTER_VIOLATIONS $violations"
flow_write_stage 5_route
flow_step "Done"
