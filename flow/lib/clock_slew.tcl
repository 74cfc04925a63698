# Clock transition repair

# List the drivers of clock pins over the design limit
# A clock pin over the limit that a port drives has no driving cell to repair. Such pins are listed in
# clock_slew_port_pins and printed, since a count of drivers alone passed over them: the slice's clock
# port drove its two root buffers at 83.5 ps on estimates while its ECO counted no clock driver over the
# limit (slice_clock_entry_1).
proc clock_slew_drivers {} {
  global clock_slew_port_pins
  set clock_slew_port_pins {}
  utl::redirectStringBegin
  report_check_types -max_slew -violators
  set report [utl::redirectStringEnd]
  set drivers {}
  foreach {line name} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $report] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq "" || [llength [get_property $pin clocks]] == 0} {
      continue
    }
    if {[get_property $pin direction] ne "output"} {
      set net [get_nets -quiet -of_objects $pin]
      set pin [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $pin] == 0 && [llength [get_ports -quiet -of_objects $net]] > 0} {
        lappend clock_slew_port_pins $name
      }
    }
    foreach driver $pin {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  return [dict keys $drivers]
}

# Print the clock pins over the limit that a port drives, as the last clock_slew_drivers found them
proc clock_slew_report_ports {} {
  global clock_slew_port_pins clock_transition_limit
  foreach name $clock_slew_port_pins {
    puts "Clock slew: $name, driven by a port, is over $clock_transition_limit ps and has no cell to repair"
  }
  return [llength $clock_slew_port_pins]
}

# Find the next larger cell of the same family and flavour, such as BUFx16f to BUFx24
proc clock_larger_cell {cell_name} {
  global dont_use_cells
  if {![regexp {^(\w+?x)(\d+)[a-z]*_ASAP7_75t_(\w+)$} $cell_name -> family size flavour]} {
    return ""
  }
  set best ""
  set best_size 0
  foreach other [get_lib_cells -quiet */${family}*_ASAP7_75t_$flavour] {
    set other_name [get_name $other]
    if {![regexp {^(\w+?x)(\d+)[a-z]*_ASAP7_75t_\w+$} $other_name -> other_family other_size]} {
      continue
    }
    if {$other_family ne $family || $other_size <= $size || ($best ne "" && $other_size >= $best_size)} {
      continue
    }
    set excluded 0
    foreach pattern $dont_use_cells {
      if {[string match $pattern $other_name]} {
        set excluded 1
      }
    }
    if {!$excluded} {
      set best $other_name
      set best_size $other_size
    }
  }
  return $best
}

# Hand the loads farther from a driver than its nearest half to a new buffer at their centre
# A buffer is cloned on its own input. A clock gate gets a buffer behind it, and a single load a buffer
# midway between it and the driver.
proc clock_split_driver {cell buffer_cell index} {
  set inst [sta::sta_to_db_inst $cell]
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output $iterm
    }
  }
  if {$output eq ""} {
    return 0
  }
  lassign [$output getAvgXY] found driver_x driver_y
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $iterm]
    }
  }
  if {[llength $loads] == 0} {
    return 0
  }

  # Place the buffer midway to a single load
  if {[llength $loads] == 1} {
    set far $loads
    set x [expr {([lindex $loads 0 1] + $driver_x) / 2 * 1e-3}]
    set y [expr {([lindex $loads 0 2] + $driver_y) / 2 * 1e-3}]
  } else {
    set far [lrange [lsort -real -index 0 $loads] [expr {[llength $loads] / 2}] end]
    set x [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / [llength $far] * 1e-3}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / [llength $far] * 1e-3}]
  }

  # Clone a buffer that drives several loads, which adds no stage
  # The clone takes the driver's input and drives the far loads from their centre.
  set input [$inst findITerm A]
  if {[llength $loads] > 1 && $input ne "NULL" && [$input getNet] ne "NULL"} {
    set block [ord::get_db_block]
    set master [$inst getMaster]
    set clone [odb::dbInst_create $block $master clkbuf_clone_${index}_]
    if {$clone eq "NULL"} {
      flow_fail "could not create the clock buffer clone clkbuf_clone_${index}_"
    }
    [$clone findITerm A] connect [$input getNet]
    set net [odb::dbNet_create $block clknet_clone_${index}_]
    $net setSigType CLOCK
    [$clone findITerm Y] connect $net
    foreach load $far {
      set iterm [lindex $load 3]
      $iterm disconnect
      $iterm connect $net
    }
    set core [$block getCoreArea]
    $clone setLocation [expr {max([$core xMin], min([$core xMax] - [$master getWidth], int($x * 1e3)))}] \
      [expr {max([$core yMin], min([$core yMax] - [$master getHeight], int($y * 1e3)))}]
    $clone setPlacementStatus PLACED
    return 1
  }

  # Insert a buffer in front of the far loads otherwise
  set pins [lmap load $far {
    set iterm [lindex $load 3]
    sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }]
  insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location [list $x $y] \
    -buffer_name clkbuf_slew_${index}_ -net_name clknet_slew_${index}_
  return 1
}

# Size up or split the drivers of clock pins over the clock limit
# The timer holds propagated clock pins only to the design limit, so that limit is lowered to the clock
# limit while the drivers are repaired, and the level's transition script restores it. A driver is replaced
# by the next size of its family. One that is already the largest keeps its nearer loads and hands the
# others to a clone or a new buffer, where split_drivers is 1. parasitics_command then estimates the
# changed wires.
proc clock_repair_slew {passes parasitics_command split_drivers} {
  global clock_transition_limit clock_split_count
  if {![info exists clock_split_count]} {
    set clock_split_count 0
  }
  uplevel #0 [list source flow/$::env(LEVEL)/transition.tcl]
  set_max_transition $clock_transition_limit [current_design]
  set sized 0
  set split 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set drivers [clock_slew_drivers]
    if {[llength $drivers] == 0} {
      break
    }
    set changed 0
    foreach name $drivers {
      set cell [get_cells [string map {[ \\[ ] \\]} $name]]
      set master [get_property $cell ref_name]
      set larger [clock_larger_cell $master]
      if {$larger ne ""} {
        replace_cell $cell $larger
        incr sized
        incr changed
        continue
      }
      if {!$split_drivers} {
        continue
      }
      set buffer_cell [expr {[string match BUF* $master] ? $master : "BUFx16f_ASAP7_75t_$::clock_flavour"}]
      # Skip the numbers that an earlier session gave, since a name taken makes dbInst_create return NULL
      # (the slice's second ECO round, slice_route_9).
      set block [ord::get_db_block]
      while {[$block findInst clkbuf_clone_${clock_split_count}_] ne "NULL" ||
             [$block findInst clkbuf_slew_${clock_split_count}_] ne "NULL" ||
             [$block findNet clknet_clone_${clock_split_count}_] ne "NULL" ||
             [$block findNet clknet_slew_${clock_split_count}_] ne "NULL"} {
        incr clock_split_count
      }
      if {[clock_split_driver $cell $buffer_cell $clock_split_count]} {
        incr clock_split_count
        incr split
        incr changed
      }
    }
    if {$changed > 0} {
      eval $parasitics_command
    }
    puts "Clock slew: pass $pass, [llength $drivers] drivers over $clock_transition_limit ps"
  }
  set left [llength [clock_slew_drivers]]
  clock_slew_report_ports
  uplevel #0 [list source flow/$::env(LEVEL)/transition.tcl]
  puts "Clock slew: $sized drivers sized up, $split split, $left drivers still over $clock_transition_limit ps"
  return $left
}
