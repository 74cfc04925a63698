# Placement stage
source flow/lib/common.tcl

# Read the floorplan and the constraints
flow_step "Reading the floorplan"
flow_read_libraries slow
read_db $build_dir/2_floorplan.odb
flow_set_dont_use

# Leave scan_en free while placing and repairing
# Held by case analysis, the scan enable tree got no repair and broke the slew limit 12,000 times.
flow_read_sdc func 1
flow_set_wires
flow_check_timing_setup

# Check the floorplan's memories and supplies before the long steps
flow_check_macros
flow_check_supply

# Remove the buffers that ABC inserted without knowing the placement
flow_step "Removing synthesis buffers"
remove_buffers

# Buffer the scan enable, which the scan swap gave a pin on every flip-flop
flow_step "Buffering the scan enable"
scan_buffer_enable scan_en BUFx4_ASAP7_75t_L 24
global_connect

# Place globally, driven by timing, with the level's own options
# A level's setup may add options in place_options and a spacing in place_padding. The top takes both,
# since its response crossbar packed 13,000 signal pins into 40 by 20 um and left its detailed route with
# thousands of markers there (iac_top_route_6).
flow_step "Global placement"
if {![info exists place_options]} {
  set place_options {}
}

# Screen crowded areas for global placement only
# A level's place_screens.tcl may create partial blockages (create_blockage -max_density), which global
# placement counts as partly filled. They are taken off before legalization, whose checks read such a
# blockage as a hard one: with a screen left in, detailed placement failed with 73 cells out of rows.
if {[file exists flow/$level/place_screens.tcl]} {
  source flow/$level/place_screens.tcl
}
global_placement -timing_driven {*}$place_options -density $place_density
set screens 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    incr screens
  }
}
if {$screens > 0} {
  puts "Placement: $screens placement screens taken off after global placement"
}

# Buffer the ports and repair slew, capacitance and fanout
flow_step "Repairing design rules"
estimate_parasitics -placement
buffer_ports
repair_design

# Legalize, keeping the level's spacing between cells
flow_step "Legalizing"
if {[info exists place_padding]} {
  set_placement_padding -global -left $place_padding -right $place_padding
}
detailed_placement
optimize_mirroring
check_placement

# Check again after repair
flow_check_macros
global_connect
flow_check_supply

# Report with scan_en held, as sign-off times the functional mode
flow_step "Reporting"
flow_read_sdc func
estimate_parasitics -placement
utl::teeFileBegin $build_dir/3_place_report.txt
flow_report_timing slow
flow_report_design
utl::teeFileEnd
flow_write_stage 3_place
flow_step "Done"
