# Timing ECO on the routed design
source flow/lib/common.tcl
source flow/lib/eco_route.tcl
source flow/lib/clock_slew.tcl

# Extract the wires and write them as SPEF
# ASAP7 has one set of extraction rules, so both corners read the same SPEF.
proc eco_extract {spef_file} {
  global platform_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef_file
}

# Print each net's wires as segment count and length
proc eco_wire_prints {} {
  set prints {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set prints [$net getName] [list [$wire count] [$wire length]]
    }
  }
  return $prints
}

# Count the clock drivers over the clock limit that this level's repair can mend
# Where the level sizes clock drivers only (eco_clock_split 0), a driver at its largest size can't be mended,
# and no round starts for it alone.
proc eco_clock_repairable {drivers} {
  global eco_clock_split
  set count 0
  foreach name $drivers {
    set cell [get_cells [string map {[ \\[ ] \\]} $name]]
    if {$eco_clock_split || [clock_larger_cell [get_property $cell ref_name]] ne ""} {
      incr count
    }
  }
  return $count
}

# Hand the ECO over to a new session
# Writes the new session's settings, one NAME=VALUE a line, for flow/lib/eco_rounds.sh, which starts that
# session once this one has ended, so that no two sessions hold the design at once.
proc eco_hand_over {settings} {
  global build_dir
  set file [open $build_dir/5_eco_next w]
  puts $file [join $settings \n]
  close $file
}

# Go on after a detailed route that did not end clean
# Where the router stopped on DRT-1231 at a pin of a net that still had its wires, a new session takes the
# wires off that net, and those of the pins named before, and routes again from the database as it stood
# before the round's detailed route (5_eco_pre_route), up to eco_retry_limit times in a round. On the routed
# top of iac_top_route_11 a fresh session that routed only two nets again stopped on DRT-1231 at the same
# flip-flop's D pin as the ECO's round 1, whose net the ECO had not touched; with that net's wires taken off
# as well, the router went past it (guide_trial_1). Otherwise, and after the last retry, every signal wire is
# taken off and a new session routes the design from the global routes. This session ends in both cases.
# retry is the number of retries so far and retry_pins the pins that they named.
proc eco_route_failed {status touched_names wires_before before_values retry retry_pins} {
  global build_dir eco_round eco_retry_limit
  if {[regexp {^DRT-1231 at (\S+)$} $status -> pin_name] && $retry < $eco_retry_limit && $pin_name ni $retry_pins} {
    set iterm [[ord::get_db_block] findITerm $pin_name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
      puts "ECO: the detailed route ended with $status; a new session takes off the wires of [[$iterm getNet] getName] and routes again"
      set file [open $build_dir/5_eco_retry.tcl w]
      puts $file [list set eco_retry_touched $touched_names]
      puts $file [list set eco_retry_wires $wires_before]
      puts $file [list set eco_retry_pins [concat $retry_pins [list $pin_name]]]
      close $file
      eco_hand_over [list ECO_RETRY_ROUTE=1 ECO_RETRY=[expr {$retry + 1}] ECO_ROUND=$eco_round ECO_BEFORE=$before_values]
      exit 0
    }
  }
  puts "ECO: the detailed route ended with $status; every signal wire is taken off and routed in a new session"
  set cleared [eco_clear_all]
  puts "ECO: wires of $cleared nets taken off"
  write_db $build_dir/5_eco_unrouted.odb
  eco_hand_over [list ECO_FULL_ROUTE=1 ECO_ROUND=$eco_round ECO_BEFORE=$before_values]
  exit 0
}

# Finish a round once its detailed route has ended
# Counts the router's violations, checks antennas, writes 5_eco, extracts and times it, and starts the
# next round. touched_names and wires_before are empty where every net was routed again.
proc eco_finish {touched_names wires_before before_values} {
  global build_dir corner_names clock_transition_limit level eco_round eco_last_round eco_clock_split setup_floor
  lassign $before_values setup_before hold_before slew_before clock_slew_before
  set touched {}
  foreach name $touched_names {
    dict set touched $name 1
  }
  # Count the router's remaining violations, and stop on any, so that a failed ECO never becomes 5_eco
  if {![file exists $build_dir/5_eco_drc.rpt]} {
    flow_fail "the detailed router wrote no report $build_dir/5_eco_drc.rpt"
  }
  set drc_file [open $build_dir/5_eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $drc_file]]
  close $drc_file
  puts "ROUTER_VIOLATIONS $violations"
  if {$violations > 0} {
    write_db $build_dir/5_eco_failed.odb
    flow_fail "$violations detailed routing violations after the ECO, the routed design kept in 5_eco_failed.odb"
  }

  # Check antennas by the technology's rules
  flow_step "Checking antennas"
  set antenna_nets [check_antennas -report_file $build_dir/5_eco_antenna.rpt]
  puts "ANTENNA_NETS $antenna_nets"
  if {$antenna_nets != 0} {
    flow_fail "$antenna_nets nets break the antenna rules after the ECO"
  }

  # Count the nets outside the touched set whose wires the router changed
  if {[dict size $wires_before] > 0} {
    set changed 0
    dict for {name print} [eco_wire_prints] {
      if {![dict exists $touched $name] && (![dict exists $wires_before $name] || [dict get $wires_before $name] ne $print)} {
        incr changed
      }
    }
    puts "ECO: $changed nets outside the touched set were routed again"
  } else {
    puts "ECO: every net was routed again from the global routes"
  }
  flow_write_stage 5_eco

  # Time the result on freshly extracted wires
  # The database is written first, since the extraction reorders its wires.
  flow_step "Extracting"
  eco_extract $build_dir/5_eco_after.spef
  foreach corner $corner_names {
    read_spef -corner $corner $build_dir/5_eco_after.spef
  }
  flow_read_sdc func
  foreach corner $corner_names {
    read_spef -corner $corner $build_dir/5_eco_after.spef
  }
  set setup_after [worst_slack -max]
  set hold_after [worst_slack -min]
  set slew_after [sta::max_slew_violation_count]
  set_max_transition $clock_transition_limit [current_design]
  set clock_drivers_after [clock_slew_drivers]
  set clock_ports_after [clock_slew_report_ports]
  set clock_slew_after [llength $clock_drivers_after]
  set clock_repairable_after [eco_clock_repairable $clock_drivers_after]
  uplevel #0 [list source flow/$level/transition.tcl]
  puts [format "ECO round %d after: setup %.1f ps, hold %.1f ps, %d slew violations, %d clock drivers and %d port-driven clock pins over %d ps (before %.1f, %.1f, %d and %d)" \
    $eco_round $setup_after $hold_after $slew_after $clock_slew_after $clock_ports_after $clock_transition_limit $setup_before \
    $hold_before $slew_before $clock_slew_before]
  foreach corner $corner_names {
    puts [format "ECO after at the %s corner: setup %.1f ps, hold %.1f ps" $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }

  # Report with scan_en held
  flow_step "Reporting"
  utl::teeFileBegin $build_dir/5_eco_report.txt
  flow_report_timing slow
  report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 1
  report_checks -path_delay min -corner slow -group_path_count 5 -format end -digits 1
  flow_report_design
  utl::teeFileEnd

  # Start the next round on what this one wrote
  if {($setup_after < $setup_floor || $hold_after < 0 || $slew_after > 0 || $clock_repairable_after > 0) &&
      $eco_round < $eco_last_round} {
    # flow/lib/eco_rounds.sh starts the next round once this session has ended. The next round repairs
    # 5_eco, so it takes none of this session's full-route settings.
    flow_step "Handing over to round [expr {$eco_round + 1}]"
    eco_hand_over [list ECO_ROUND=[expr {$eco_round + 1}]]
  }
  flow_step "Done"
}

# Take the routed design in the first round and the last round's result after it
# A round's own detailed route moves wires next to the nets that it repairs, and on the slice the first
# round left 7 slew pins and 4 hold endpoints that it had not seen (slice_route_6). Each round that still
# finds something to repair hands over to a new session, up to three rounds.
set eco_round 1
if {[info exists ::env(ECO_ROUND)]} {
  set eco_round $::env(ECO_ROUND)
}
set eco_source [expr {$eco_round == 1 ? "5_route" : "5_eco"}]
set eco_last_round 3
set eco_retry_limit 3

# Repair only what the extracted wires show
# The margins stay small, because every repair cell moves neighbours and costs a detailed route of its nets.
set setup_margin 2
set hold_margin 3

# Start another round while setup is under this many ps
set setup_floor 0

# Split clock drivers that are already at their largest size, unless the level says not to
set eco_clock_split 1

# Let the level set its own margins and rounds
# flow/LEVEL/eco_settings.tcl may set setup_margin, setup_floor, hold_margin, eco_last_round, eco_clock_split (0 to size
# clock drivers only), and slew_repair_limit, a data transition limit in ps that holds while the cells are
# repaired, below the constraints' own.
set eco_settings_script flow/$level/eco_settings.tcl
if {[file exists $eco_settings_script]} {
  source $eco_settings_script
  puts "ECO: settings of $eco_settings_script: setup margin $setup_margin ps, setup floor $setup_floor ps, hold margin $hold_margin ps, last round $eco_last_round, clock split $eco_clock_split"
}

# Extract the routed design in a child session
# extract_parasitics reorders the wires of every net in the database and drops the router's patches.
# A detailed route in the same session then misreads the wires that it must keep, so the extraction
# before the repair runs in a session of its own on the unchanged database.
if {[info exists ::env(ECO_EXTRACT_ONLY)]} {
  flow_step "Extracting the routed design"
  read_db $build_dir/$eco_source.odb
  eco_extract $build_dir/5_eco_before.spef
  flow_step "Done"
  exit 0
}
# Route the round's nets again, with the wires of the pins that the router stopped at taken off
# The session that eco_route_failed hands over to: it reads the database as the round left it before its
# detailed route, and the round's touched nets, wire prints and the pins named so far from 5_eco_retry.tcl.
if {[info exists ::env(ECO_RETRY_ROUTE)]} {
  set eco_retry $::env(ECO_RETRY)
  flow_step "Reading the design before its detailed route, round $eco_round, retry $eco_retry"
  flow_read_libraries $corner_names
  read_db $build_dir/5_eco_pre_route.odb
  flow_set_dont_use
  set ::clock_tree_built 1
  flow_set_wires
  source flow/$level/transition.tcl
  source $build_dir/5_eco_retry.tcl
  set block [ord::get_db_block]
  set touched_names $eco_retry_touched
  foreach pin_name $eco_retry_pins {
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      flow_fail "no pin $pin_name on a net to route again"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend touched_names [$net getName]
    puts "ECO: wires of [$net getName] taken off, at whose pin $pin_name the router found no access point"
  }
  flow_step "Detailed routing, retry $eco_retry"
  set status [eco_detailed_route $build_dir/5_eco_drc.rpt 64 2]
  if {$status ne "clean"} {
    eco_route_failed $status $touched_names $eco_retry_wires $::env(ECO_BEFORE) $eco_retry $eco_retry_pins
  }
  eco_finish $touched_names $eco_retry_wires $::env(ECO_BEFORE)
  exit 0
}

# Route the whole design again in a session of its own
# Where the ECO's detailed route fails (flow/lib/eco_route.tcl), every signal wire is taken off, keeping
# the global routes, and this session routes the design from them and finishes the round.
if {[info exists ::env(ECO_FULL_ROUTE)]} {
  flow_step "Reading the design without signal wires, round $eco_round"
  flow_read_libraries $corner_names
  read_db $build_dir/5_eco_unrouted.odb
  flow_set_dont_use
  set ::clock_tree_built 1
  flow_set_wires
  source flow/$level/transition.tcl
  flow_step "Detailed routing of every net"
  set status [eco_detailed_route $build_dir/5_eco_drc.rpt 64 1]
  if {[string match DRT-1231* $status]} {
    flow_fail "the detailed route of every net stopped with $status"
  }
  eco_finish {} {} $::env(ECO_BEFORE)
  exit 0
}

flow_step "Starting the extraction session"
exec env ECO_EXTRACT_ONLY=1 ECO_ROUND=$eco_round openroad -no_init -no_splash -exit -threads $::env(THREADS) [info script] >@stdout 2>@stderr

# Read the routed design with the slow and the fast corner
flow_step "Reading the routed design, round $eco_round"
flow_read_libraries $corner_names
read_db $build_dir/$eco_source.odb
flow_set_dont_use
set ::clock_tree_built 1
flow_set_wires

# Time both corners on the extracted wires
# The constraints choose the reference pin of each port budget by its clock arrival when they are read, so
# they are read on the extracted wires, which are then read again for the port loads that they set. Read
# before the wires, they took another reference pin, and setup differed by 9 ps between two sessions.
foreach corner $corner_names {
  read_spef -corner $corner $build_dir/5_eco_before.spef
}
flow_read_sdc func
foreach corner $corner_names {
  read_spef -corner $corner $build_dir/5_eco_before.spef
}
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
set slew_before [sta::max_slew_violation_count]
uplevel #0 [list source flow/$level/transition.tcl]
set_max_transition $clock_transition_limit [current_design]
set clock_drivers_before [clock_slew_drivers]
set clock_ports_before [clock_slew_report_ports]
set clock_slew_before [llength $clock_drivers_before]
set clock_repairable_before [eco_clock_repairable $clock_drivers_before]
uplevel #0 [list source flow/$level/transition.tcl]
puts [format "ECO round $eco_round before: setup %.1f ps, hold %.1f ps, %d slew violations, %d clock drivers and %d port-driven clock pins over %d ps" \
  $setup_before $hold_before $slew_before $clock_slew_before $clock_ports_before $clock_transition_limit]

set eco_clock_script flow/$level/eco_clock.tcl
set clock_balance [expr {$eco_round == 1 && [file exists $eco_clock_script]}]
if {$setup_before >= $setup_margin && $hold_before >= $hold_margin && $slew_before == 0 && $clock_repairable_before == 0 &&
    !$clock_balance} {
  puts "ECO: nothing to repair in round $eco_round"
  if {$eco_source ne "5_eco"} {
    flow_write_stage 5_eco
  }
  flow_step "Done"
  exit 0
}

# Note each cell's master and place, and each net's wires, before the repair
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set wires_before [eco_wire_prints]

# Split the loads of data buffers over the transition limit that are already at their family's largest
# size: a clone on the buffer's input takes the farther half of its loads, from their centre. The ECO of
# make_signoff_2 left 8 pins at 91.1 to 92.7 ps on net64396, which a BUFx24 drives with 42 loads, since
# upsizing had nothing larger and repair_design, with no wire estimate in the ECO, saw one violation.
proc eco_split_data_drivers {} {
  global eco_split_count eco_split_nets
  if {![info exists eco_split_count]} {
    set eco_split_count 0
  }
  utl::redirectStringBegin
  report_check_types -max_slew -violators
  set report [utl::redirectStringEnd]
  set drivers {}
  foreach {line name} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $report] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq "" || [llength [get_property $pin clocks]] > 0} {
      continue
    }
    if {[get_property $pin direction] ne "output"} {
      set pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    }
    foreach driver $pin {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  set block [ord::get_db_block]
  set count 0
  foreach inst_name [dict keys $drivers] {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      continue
    }
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]] || [clock_larger_cell [$master getName]] ne ""} {
      continue
    }
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    if {$input eq "NULL" || [$input getNet] eq "NULL" || $output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    lassign [$output getAvgXY] found driver_x driver_y
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $iterm]
      }
    }
    if {[llength $loads] < 2 || [llength [[$output getNet] getBTerms]] > 0} {
      continue
    }
    while {[$block findInst ecobuf_split_${eco_split_count}_] ne "NULL" || [$block findNet econet_split_${eco_split_count}_] ne "NULL"} {
      incr eco_split_count
    }
    set far [lrange [lsort -real -index 0 $loads] [expr {[llength $loads] / 2}] end]
    set x [expr {int([tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / [llength $far])}]
    set y [expr {int([tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / [llength $far])}]
    set clone [odb::dbInst_create $block $master ecobuf_split_${eco_split_count}_]
    set net [odb::dbNet_create $block econet_split_${eco_split_count}_]
    if {$clone eq "NULL" || $net eq "NULL"} {
      flow_fail "could not create the split buffer ecobuf_split_${eco_split_count}_"
    }
    [$clone findITerm A] connect [$input getNet]
    [$clone findITerm Y] connect $net
    foreach load $far {
      set iterm [lindex $load 3]
      $iterm disconnect
      $iterm connect $net
    }
    set core [$block getCoreArea]
    $clone setLocation [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x))}] \
      [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y))}]
    $clone setPlacementStatus PLACED
    # The buffer keeps its cell and place, so its net, which lost the far loads, is routed again by name
    lappend eco_split_nets [[$output getNet] getName]
    puts "ECO: $inst_name split, [llength $far] of [llength $loads] loads to ecobuf_split_${eco_split_count}_"
    incr eco_split_count
    incr count
  }
  return $count
}

# Upsize the driver of each pin over the limit to the next size of its cell and flavour
# The pins are read from report_check_types, and the sizes from the cell names (AND3x1 to AND3x2).
proc eco_upsize_drivers {} {
  global dont_use_cells
  utl::redirectStringBegin
  report_check_types -max_slew -violators
  set report [utl::redirectStringEnd]
  set drivers {}
  foreach {line name} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $report] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
      continue
    }
    if {[get_property $pin direction] ne "output"} {
      set pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    }
    foreach driver $pin {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  set count 0
  foreach inst_name [dict keys $drivers] {
    set inst [get_cells [string map {[ \\[ ] \\]} $inst_name]]
    set cell_name [get_property $inst ref_name]
    if {![regexp {^(\w+?x)(\d+)[a-z]*_ASAP7_75t_(\w+)$} $cell_name -> family size flavour]} {
      continue
    }
    set best ""
    set best_size 0
    foreach other [get_lib_cells -quiet */${family}*_ASAP7_75t_$flavour] {
      set other_name [get_name $other]
      if {![regexp {^(\w+?x)(\d+)[a-z]*_ASAP7_75t_(\w+)$} $other_name -> other_family other_size]} {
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
    if {$best ne ""} {
      replace_cell $inst $best
      incr count
    }
  }
  return $count
}

# Repair slew and hold with scan_en free, so that the shift paths are covered too, then setup with it held
# Only the case analysis is changed between the two. Reading the constraints again would call for the
# SPEF again, whose nets no longer match the repaired netlist.
flow_step "Repairing"
global_route -start_incremental

# Balance the clock first, where the level asks for it, in the first round only
# A level's eco_clock.tcl defines eco_clock_balance, which moves clock pins by whole buffers on the
# extracted latencies and names in eco_clock_nets the nets whose loads changed without a new cell on them.
set eco_clock_nets {}
if {$clock_balance} {
  flow_step "Balancing the clock"
  source $eco_clock_script
  eco_clock_balance
}
unset_case_analysis [get_ports scan_en]

# Hold the clock pins to the clock limit
# A split adds nets that the SPEF lacks, which are timed without wires until the next round extracts them.
if {$clock_repairable_before > 0} {
  clock_repair_slew 3 {} $eco_clock_split
}

# Upsize drivers first, which keeps every net and its extracted wires
# repair_design plans on estimated wires, which for many of these nets come out at a third of the
# extracted capacitance, so it leaves them over the limit. A net that it buffers keeps the SPEF of the
# whole old net, which makes its driver side slow and hides hold violations there.
if {[info exists slew_repair_limit]} {
  set_max_transition $slew_repair_limit [current_design]
  puts "ECO: data transitions repaired to $slew_repair_limit ps, [sta::max_slew_violation_count] pins over it"
}
for {set pass 1} {$pass <= 3 && [sta::max_slew_violation_count] > 0} {incr pass} {
  puts "ECO: upsized [eco_upsize_drivers] drivers, pass $pass, [sta::max_slew_violation_count] slew violations left"
}
set eco_split_nets {}
for {set pass 1} {$pass <= 2 && [sta::max_slew_violation_count] > 0} {incr pass} {
  puts "ECO: split [eco_split_data_drivers] buffers at their largest size, pass $pass, [sta::max_slew_violation_count] slew violations left"
}
if {[sta::max_slew_violation_count] > 0} {
  repair_design
}
if {[info exists slew_repair_limit]} {
  source flow/$level/transition.tcl
}
if {$hold_before < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin
}
set_case_analysis 0 [get_ports scan_en]
if {$setup_before < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin
}

# Legalize the new and resized cells only
# Every other cell is locked, so that the routed wires around it stay where they are.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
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

# Take the wires off every net whose pins were added, resized or moved
set touched {}
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  }
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name [concat $eco_clock_nets $eco_split_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts [format "ECO: %d new cells, %d nets to route again" $added [dict size $touched]]

# Route the touched nets globally, the routed nets around them being blockages
global_route -end_incremental

# Let the level give its own global routes to touched nets that it routes its own way
# flow/LEVEL/route_guides.tcl, where it exists, defines level_eco_guides, which takes the touched nets and
# returns how many of them it gave guides.
set route_guides_script flow/$level/route_guides.tcl
if {[file exists $route_guides_script]} {
  source $route_guides_script
  puts "ECO: [level_eco_guides [dict values $touched]] touched nets given the level's own guides"
}

# Route the touched nets in detail
# The other nets keep their wires, which the router rips up only where a violation lies next to them.
# Where the router stops without an access point for a pin, a new session routes again with that pin's net
# taken off too (ECO_RETRY_ROUTE above), from the database as it stands before the detailed route. Where the
# router leaves violations twice, or after the last retry, every signal wire is taken off and a new session
# routes the design from the global routes (ECO_FULL_ROUTE above).
write_db $build_dir/5_eco_pre_route.odb
flow_step "Detailed routing"
set status [eco_detailed_route $build_dir/5_eco_drc.rpt 64 2]
set before_values [list $setup_before $hold_before $slew_before $clock_slew_before]
if {$status ne "clean"} {
  eco_route_failed $status [dict keys $touched] $wires_before $before_values 0 {}
}
eco_finish [dict keys $touched] $wires_before $before_values
