# Clock transition stage on the ECO's result
# The ECO's rounds size every clock driver over the clock transition limit and split one that is already at
# its family's largest size by a clone at its far loads, and each round's route can leave another pin over.
# In make_signoff_8 the slice's fourth and last round left two clones, which earlier rounds had put at the
# far loads of the padding buffer clkpad_3_28269, 66 um from it, at 60.5 and 60.1 ps at SS: the clones move
# the long wire up one level each time, so another round would not have mended it.
#
# This stage first takes each driver of a clock pin over the limit in the clock flavour (flow/lib/kit.tcl)
# where it is not, which needs no wire, since the cell has the same footprint and pins. Where pins stay over
# the limit, a buffer of the driver's cell goes midway between the driver and those pins and drives them, and
# the nets that changed are routed again as in an ECO round. The branch behind it gains one stage.
source flow/lib/common.tcl
source flow/lib/eco_route.tcl
source flow/lib/clock_slew.tcl

# List the clock pins over the limit, each with its transition in ps
proc clock_fix_pins {} {
  utl::redirectStringBegin
  report_check_types -max_slew -violators -digits 1
  set report [utl::redirectStringEnd]
  set pins {}
  foreach {line name slew} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+([-\d.]+)\s+[-\d.]+\s+\(VIOLATED\)} $report] {
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && $pin ne "" && [llength [get_property $pin clocks]] > 0} {
      lappend pins [list $name $slew]
    }
  }
  return $pins
}

proc clock_fix_print_pins {pins} {
  foreach entry $pins {
    puts "Clock fix: clock pin [lindex $entry 0] at [lindex $entry 1] ps"
  }
}

# Read a database with both corners on its extraction
# The constraints are read on the extracted wires, which are read again for the port loads, as in the ECO.
proc clock_fix_read_spef {spef_file} {
  global corner_names
  foreach corner $corner_names {
    read_spef -corner $corner $spef_file
  }
  flow_read_sdc func
  foreach corner $corner_names {
    read_spef -corner $corner $spef_file
  }
}

flow_step "Reading the ECO's result"
flow_read_libraries $corner_names
read_db $build_dir/5_eco.odb
flow_set_dont_use
set ::clock_tree_built 1
flow_set_wires
set spef_file $build_dir/5_eco_after.spef
if {![file exists $spef_file]} {
  flow_fail "no extraction $spef_file of the ECO's result"
}
clock_fix_read_spef $spef_file
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
set block [ord::get_db_block]

# Take the drivers of clock pins over the limit in the clock flavour
flow_step "Checking the clock pins"
set_max_transition $clock_transition_limit [current_design]
set pins_before [clock_fix_pins]
clock_fix_print_pins $pins_before
set swapped 0
foreach name [clock_slew_drivers] {
  set cell [get_cells [string map {[ \\[ ] \\]} $name]]
  set master [get_property $cell ref_name]
  if {![regexp {^(\w+)_ASAP7_75t_(\w+)$} $master -> base flavour] || $flavour eq $clock_flavour} {
    continue
  }
  set old_master [[ord::get_db] findMaster $master]
  set new_master [[ord::get_db] findMaster ${base}_ASAP7_75t_$clock_flavour]
  if {$new_master eq "NULL" || [$new_master getWidth] != [$old_master getWidth] ||
      [$new_master getHeight] != [$old_master getHeight]} {
    puts "Clock fix: $name ($master) has no cell in the clock flavour of the same footprint"
    continue
  }
  replace_cell $cell ${base}_ASAP7_75t_$clock_flavour
  puts "Clock fix: $name taken from $master to ${base}_ASAP7_75t_$clock_flavour"
  incr swapped
}

# Drive the pins still over the limit from a buffer midway to them
set pins_over [clock_fix_pins]
set repeaters 0
if {[llength $pins_over] > 0} {
  clock_fix_print_pins $pins_over
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set wires_before [dict create]
  global_route -start_incremental

  # Group the pins by net
  set far {}
  foreach entry $pins_over {
    set iterm [$block findITerm [lindex $entry 0]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} {
      flow_fail "clock pin [lindex $entry 0] over the limit is no input on a net"
    }
    dict lappend far [[$iterm getNet] getName] $iterm
  }
  dict for {net_name iterms} $far {
    set net [$block findNet $net_name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      flow_fail "the clock net $net_name over the limit has no driving cell"
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set xs [lmap iterm $iterms {lindex [$iterm getAvgXY] 1}]
    set ys [lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]
    set x [expr {([tcl::mathop::+ {*}$xs] / [llength $xs] + $driver_x) / 2.0 * 1e-3}]
    set y [expr {([tcl::mathop::+ {*}$ys] / [llength $ys] + $driver_y) / 2.0 * 1e-3}]
    set buffer_cell [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $buffer_cell]} {
      set buffer_cell BUFx16f_ASAP7_75t_$clock_flavour
    }
    set loads [lmap iterm $iterms {sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    insert_buffer -buffer_cell $buffer_cell -load_pins $loads -location [list $x $y] \
      -buffer_name clkbuf_fix_${repeaters}_ -net_name clknet_fix_${repeaters}_
    # insert_buffer appends a number to the names that it is given, so the new net is found from a load
    set new_net [[lindex $iterms 0] getNet]
    set new_driver [$new_net getFirstOutput]
    if {$new_net eq "NULL" || [$new_net getName] eq $net_name || $new_driver eq "NULL"} {
      flow_fail "no new net on [lindex $pins_over 0 0] after the buffer's insertion"
    }
    $new_net setSigType CLOCK
    puts [format "Clock fix: %d pins of %s driven from %s (%s) at (%.1f, %.1f) um, midway from %s" [llength $iterms] $net_name \
      [[$new_driver getInst] getName] $buffer_cell $x $y [[$driver getInst] getName]]
    incr repeaters
  }

  # Legalize the new buffers only, every other cell being locked
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  global_connect

  # Take the wires off every net whose pins were added, resized or moved, and route them again
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && ([lindex [dict get $before $name] 1] == [lindex $now 1] &&
        [lindex [dict get $before $name] 2] == [lindex $now 2])} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "Clock fix: $repeaters buffers added, [dict size $touched] nets to route again"
  global_route -end_incremental
  set route_guides_script flow/$level/route_guides.tcl
  if {[file exists $route_guides_script]} {
    source $route_guides_script
    puts "Clock fix: [level_eco_guides [dict values $touched]] touched nets given the level's own guides"
  }
  flow_step "Detailed routing"
  set status [eco_detailed_route $build_dir/5_clock_fix_drc.rpt 64 2]
  if {$status ne "clean"} {
    flow_fail "the detailed route of the clock transition stage ended with $status"
  }
  flow_step "Checking antennas"
  set antenna_nets [check_antennas -report_file $build_dir/5_clock_fix_antenna.rpt]
  if {$antenna_nets != 0} {
    flow_fail "$antenna_nets nets break the antenna rules after the clock transition stage"
  }
}
uplevel #0 [list source flow/$level/transition.tcl]

# Write the result, then time it on its own extraction where wires changed
# The database is written first, since the extraction reorders its wires.
flow_write_stage 5_clock_fix
if {$repeaters > 0} {
  flow_step "Extracting"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/5_clock_fix.spef
  clock_fix_read_spef $build_dir/5_clock_fix.spef
}
set_max_transition $clock_transition_limit [current_design]
set pins_after [clock_fix_pins]
clock_fix_print_pins $pins_after
uplevel #0 [list source flow/$level/transition.tcl]
puts [format "CLOCK_FIX %d drivers taken in %sVT, %d buffers added; %d clock pins over %d ps (before %d); setup %.1f ps, hold %.1f ps (before %.1f and %.1f)" \
  $swapped $clock_flavour $repeaters [llength $pins_after] $clock_transition_limit [llength $pins_before] \
  [worst_slack -max] [worst_slack -min] $setup_before $hold_before]
foreach corner $corner_names {
  puts [format "Clock fix at the %s corner: setup %.1f ps, hold %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
flow_step "Done"
