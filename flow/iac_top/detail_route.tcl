# Top detailed routing stage
source flow/lib/common.tcl

# Read the global routes
# The detailed route is a stage of its own, so that a change to it starts from the saved global routes.
flow_step "Reading the global routes"
flow_read_libraries $corner_names
read_db $build_dir/5_route_global.odb
flow_set_dont_use
flow_set_wires

# Route in detail on the signal layers, with M1 left to the cells' own pins
# The router takes its layers from set_routing_layers, which flow_set_wires sets to M2 to M7.
flow_step "Detailed routing"
detailed_route -output_drc $build_dir/5_route_drc.rpt -droute_end_iter 64 -verbose 1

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
