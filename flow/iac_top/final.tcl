# Top final stage
source flow/lib/common.tcl

# Read the routed design with the slow and the fast corner
flow_step "Reading the routed design"
flow_read_libraries $corner_names
read_db $build_dir/5_clock_fix.odb
set ::clock_tree_built 1
flow_read_sdc func
flow_set_wires

# Fill the empty sites, with fillers of every threshold flavour in use
# Decap cells are left out: placed after routing, their M1 can break spacing to the wires.
flow_step "Filling"
set fillers {}
foreach flavour [concat $vt_flavours R] {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement
flow_check_supply

# Write the database, the DEF and the netlist before extraction, which drops the router's patches
flow_step "Writing"
flow_write_stage 6_final
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# Stream the GDS with the platform's layer map
# The technology file is a run-time copy whose LEF paths count from the DEF's folder, since KLayout
# finds the vias through them and streams without vias, warning only, when a path is wrong.
flow_step "Streaming the GDS"
set slice_lef [dict get $macro_lefs $slice_master]
set lefs [concat [list $tech_lef] [kit_cell_lefs $vt_flavours] [lmap macro $macro_names {string cat $lef_dir/$macro.lef}] \
  [list [file normalize $slice_lef]]]
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform_dir/KLayout/asap7.lyt \
  --output $build_dir/6_final.lyt --lef-files {*}$lefs --reference-dir $build_dir
set gds_files [lmap flavour [concat $vt_flavours R] {string cat $platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds}]

# Merge the slice's own GDS in place of its abstract
# It comes from the slice's build, or from SLICE_GDS, whatever views the top was placed with.
set slice_gds build/iac_slice/6_final.gds
if {[info exists ::env(SLICE_GDS)]} {
  set slice_gds $::env(SLICE_GDS)
}
set slice_gds [file normalize $slice_gds]
if {![file exists $slice_gds]} {
  flow_fail "the slice layout $slice_gds is missing"
}
lappend gds_files $slice_gds
# The memories are abstracts without layout, so their cells stay empty.
# flow/lib/stream_gds.py runs the flow's merge with each file's cells replacing those of the same name,
# since the slice's GDS holds the kit's cells and vias that the top uses too, and the flow's default
# added their shapes a second time.
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
if {[catch {exec klayout -zz -rd stream_top=$design_top -rd stream_def=$build_dir/6_final.def -rd stream_files=[join $gds_files] \
      -rd stream_out=$build_dir/6_final.gds -rd stream_tech=$build_dir/6_final.lyt \
      -r flow/lib/stream_gds.py >$build_dir/logs/6_final_gds.log 2>@1} message]} {
  flow_fail "GDS stream failed: $message (see $build_dir/logs/6_final_gds.log)"
}
set gds_log [open $build_dir/logs/6_final_gds.log]
set gds_text [read $gds_log]
close $gds_log
if {[regexp -line {^\[ERROR\].*$} $gds_text error_line] || [regexp -line {(?i)^.*warning.*via.*$} $gds_text error_line]} {
  flow_fail "GDS stream: $error_line"
}
puts "Wrote $build_dir/6_final.gds ([file size $build_dir/6_final.gds] bytes)"

# Extract parasitics and report each corner
# ASAP7 has one set of extraction rules, so both corners read the same SPEF.
flow_step "Extracting"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner $corner_names {
  read_spef -corner $corner $build_dir/6_final.spef
}

# Read the constraints again on the extracted tree, and the parasitics after them, since a load set
# after the SPEF is timed wrongly until the SPEF is read again
flow_read_sdc func
foreach corner $corner_names {
  read_spef -corner $corner $build_dir/6_final.spef
}

# Report with scan_en held
flow_step "Reporting"
utl::teeFileBegin $build_dir/6_final_report.txt
flow_report_timing slow
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 1
report_checks -path_delay min -corner slow -group_path_count 5 -format end -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
flow_report_design
utl::teeFileEnd
flow_step "Done"
