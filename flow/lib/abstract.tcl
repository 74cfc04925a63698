# Abstract views of a level
source flow/lib/common.tcl

# Add the typical corner
# The flow's stages time only the slow and the fast corner, but sign-off of the level above also times
# the typical one, so the views come in all three.
if {![dict exists $kit_corner typical]} {
  dict set kit_corner typical TT
}

# Read the level's own view settings
if {[file exists flow/$level/views.tcl]} {
  source flow/$level/views.tcl
}

set corner $::env(CORNER)
set stage 3_place
if {[info exists ::env(ABSTRACT_SOURCE)]} {
  set stage $::env(ABSTRACT_SOURCE)
}
set views_dir $build_dir
if {[info exists ::env(VIEWS)]} {
  set views_dir $::env(VIEWS)
}
file mkdir $views_dir

# Read the database with this corner's Liberty only
# With several corners loaded, every view took the slow corner's clock-to-output, which hides hold at the
# next level up.
flow_step "Reading $build_dir/$stage.odb at the $corner corner"
flow_read_libraries $corner
read_db $build_dir/$stage.odb
flow_set_dont_use

# Read the constraints without driving cells
# write_timing_model counts the clock port's driving cell into every arc, so the view is written from
# the level's constraints with timing_model_view set, which leaves the drivers out.
set timing_model_view 1
flow_read_sdc func

# Propagate the clock once the tree is built
# Before that, the view's clock latency is zero and the next level must allow for the planned insertion.
# The clock is propagated before the wires are estimated, since the estimate leaves the nets of an ideal
# clock without parasitics, and the clock-tree view then read 70 to 95 ps early.
regexp {^(\d+)_} $stage -> stage_number
if {$stage_number >= 4} {
  set_propagated_clock [all_clocks]
  puts "Abstract: clock propagated through the built tree"
} else {
  puts "Abstract: ideal clock, the tree is not built at $stage"
}

# Take the wires from the extracted parasitics of a routed stage, else estimate them once the cells are placed
set spef_file $build_dir/$stage.spef
set placed 0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  incr cells
  if {[$inst isPlaced]} {
    incr placed
  }
}
if {[file exists $spef_file]} {
  read_spef $spef_file
  puts "Abstract: wires from $spef_file"
} elseif {[string match 6_* $stage]} {
  flow_fail "no extracted parasitics $spef_file for the routed stage $stage"
} elseif {$placed > 0.9 * $cells} {
  flow_set_wires
  estimate_parasitics -placement
  puts "Abstract: wires estimated from the placement of $placed cells"
} else {
  puts "Abstract: $placed of $cells cells placed, so the view has no wire delay"
}

# Write the registers' mean clock arrival of each clock from the slow session
# It is the reference of the port budgets (the mean over the registers, as the constraints take it), which
# a view can't carry. The level above balances its own registers to its blocks' mean, so that the reference
# over its own registers, with the blocks as views, is the one that flat timing takes over all of them.
if {$corner eq "slow" && $stage_number >= 4} {
  set clock_file $views_dir/${design_top}_clock.txt
  set clock_channel [open $clock_file w]
  puts $clock_channel "# Mean clock arrival at the registers at the slow corner in ps, from $stage"
  foreach clock [get_clocks *] {
    set clock_name [get_name $clock]
    set mean [mean_clock_arrival $clock_name]
    puts $clock_channel [format "%s %.1f" $clock_name $mean]
    puts [format "Abstract: %s reaches the registers at %.1f ps on average" $clock_name $mean]
  }
  close $clock_channel
  puts "Wrote $clock_file"
}

# Write the LEF from the slow session
if {$corner eq "slow"} {
  flow_step "Writing the LEF"
  set lef_file $views_dir/$design_top.lef
  write_abstract_lef -bloat_occupied_layers $lef_file
  if {![file exists $lef_file]} {
    flow_fail "no LEF written"
  }
  puts "Wrote $lef_file"
}

# Write the timing model of this corner
flow_step "Writing the timing model"
set library_name ${design_top}_[string tolower [dict get $kit_corner $corner]]
set liberty_file $views_dir/$library_name.lib
write_timing_model -library_name $library_name -cell_name $design_top $liberty_file
if {![file exists $liberty_file]} {
  flow_fail "no timing model written"
}
puts "Wrote $liberty_file"
flow_step "Done"
