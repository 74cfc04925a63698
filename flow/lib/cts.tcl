# Clock tree stage
source flow/lib/common.tcl
source flow/lib/stitch.tcl
source flow/lib/clock_balance.tcl
source flow/lib/clock_slew.tcl

# Read the placement with the slow and the fast corner
flow_step "Reading the placement"
flow_read_libraries $corner_names
read_db $build_dir/3_place.odb
flow_set_dont_use
flow_read_sdc func 1
flow_set_wires

# Route trunks on M5 and M6, leaves on the signal layers below
source $clock_layer_script

# Take the clock gates in the clock tree's flavour
# Every gated register's clock passes one gate, and the RTL's RVT gate takes 23 ps more than the same gate
# in SLVT (flow/lib/kit.tcl), which has the same footprint.
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^(ICG\w+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> base flavour] || $flavour eq $clock_flavour} {
    continue
  }
  set master [[ord::get_db] findMaster ${base}_ASAP7_75t_$clock_flavour]
  if {$master eq "NULL" || ![$inst swapMaster $master]} {
    flow_fail "clock gate [$inst getName] can't be taken as ${base}_ASAP7_75t_$clock_flavour"
  }
  incr swapped
}
puts "Clock: $swapped clock gates taken as ${clock_flavour}VT"

# Buffer the clock port where the level names a cell for it
# The slice's clk_core port lies on its south edge, and the tree's root buffers stand up to 81 um inside:
# driven from the port, that wire and their inputs loaded the top's clock pin, and their inputs read 87.1 to
# 94.7 ps at SS in flat timing (make_signoff_3). A strong buffer at the port drives the wire instead, and
# the tree is built from its output. On the slice's extracted ECO result of slice_clock_entry_3 the buffer's
# input read 16.0 ps and the tree's pins at most 60 ps, against 76.2 ps at the root's input before, for
# 25.2 ps more latency to the latest register (392.4 against 367.2 ps).
if {[info exists clock_port_buffer]} {
  lassign $clock_port_buffer port_name cell_name
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    flow_fail "no clock port $port_name to buffer"
  }
  set master [[ord::get_db] findMaster $cell_name]
  if {$master eq "NULL"} {
    flow_fail "no cell $cell_name for the clock port buffer"
  }
  set port_net [$bterm getNet]
  set buffer [odb::dbInst_create $block $master clkbuf_port_$port_name]
  set buffer_net [odb::dbNet_create $block clknet_port_$port_name]
  $buffer_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $buffer_net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $buffer_net

  # Place it on the core's edge nearest the port, centred on the port
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2}]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  detailed_placement
  puts [format "Clock: %s buffered by %s at (%.1f, %.1f)" $port_name $cell_name \
    [expr {[lindex [$buffer getLocation] 0] * 1e-3}] [expr {[lindex [$buffer getLocation] 1] * 1e-3}]]
}

# Take the memory clock pins off the clock while the tree is built
# The tree builder would put the memories on a macro tree of their own, clocked well ahead of the
# flip-flops that feed them. They are hung on the register tree once it is built.
set memory_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set clock_pin [$inst findITerm clk]
    lappend memory_clock_pins [list $clock_pin [$clock_pin getNet]]
    $clock_pin disconnect
  }
}

# Move each clock gate to the middle of its registers, where its own tree will start
# The placer leaves a gate near its enable logic, up to 60 um from the centre of its registers, and the
# tree builder then reached the root of the gate's tree through two slew buffers. The gate of the L2
# request registers so ended seven buffers above its registers and set the latest sink of the slice.
if {[info exists clock_gates_to_sinks]} {
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gated_net [[$inst findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach sink [$gated_net getITerms] {
      if {[$sink isInputSignal]} {
        lassign [[$sink getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] == 0} {
      continue
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
    set y [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
    lassign [$inst getLocation] gate_x gate_y
    if {abs($x - $gate_x) + abs($y - $gate_y) > $clock_gates_to_sinks * 1000} {
      $inst setLocation $x $y
      incr moved
    }
  }
  detailed_placement
  puts "Clock: $moved clock gates moved to the middle of their registers"
}

# Build the tree from the clock pin in the middle of the spine edge
# Non-default rules are left off, since timing repair after the tree stopped on them (ODB-0445).
flow_step "Building the clock tree"
# BUFx16f at the root and BUFx8 to BUFx16f below, in the clock flavour: with BUFx4 to BUFx8 the gated registers sat 322 ps behind
# the pin at this stage against the plan's 300 ps share, and the stronger buffers took 17 ps off it.
# The clock gates form the tree builder's macro tree, which it clustered by default in fours up to 168 um
# across, and its dummy loads sat on the upper levels. Both left the leaf buffers' inputs up to 80 ps at SS,
# so the gates are clustered like the registers and the dummy loads are left out. The padding below
# balances the branches instead.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_$clock_flavour \
  -buf_list [lmap size {8 12f 16f} {string cat BUFx$size _ASAP7_75t_$clock_flavour}] \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -macro_clustering_size 10 -macro_clustering_max_diameter 40 -dont_use_dummy_load -apply_ndr none

# Hang each memory clock pin on the register tree
# The memory is fed through a short chain of buffers from the ungated register tree, starting at the
# net that feeds the leaf buffer nearest the pin, so that it is clocked like the leaf's flip-flops.
# Each further buffer that the distance needs (one for every 40 um) moves the start one level up the
# tree, to keep the buffer count, and so the latency, that of a leaf. Hung straight on the nearest leaf,
# the east bank was clocked 190 ps after the flip-flops that feed it. The tree's dummy loads, buffers
# with no output net, are passed over.
proc clock_memory_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return [$driver getInst]
}

set memory_count 0
set buffer_spacing 40000
foreach entry $memory_clock_pins {
  lassign $entry clock_pin root_net
  lassign [$clock_pin getAvgXY] found pin_x pin_y

  # Find the leaf buffer nearest the pin
  set nearest ""
  set nets [list $root_net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    set driver [$net getFirstOutput]
    foreach sink [$net getITerms] {
      set inst [$sink getInst]
      set master [$inst getMaster]
      if {![$sink isInputSignal]} {
        continue
      }
      if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]] && $driver ne "NULL"} {
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
          set nearest [$driver getInst]
          set nearest_distance $distance
        }
      } elseif {[string match BUF* [$master getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  if {$nearest eq ""} {
    flow_fail "no leaf buffer below [$root_net getName] for [[$clock_pin getInst] getName]"
  }

  # Go up one level for each buffer beyond the first
  set feed [[$nearest findITerm A] getNet]
  lassign [[clock_memory_driver $feed] getLocation] x y
  set count [expr {max(1, int(ceil((abs($x - $pin_x) + abs($y - $pin_y)) / double($buffer_spacing))))}]
  for {set level 1} {$level < $count} {incr level} {
    set upper [clock_memory_driver $feed]
    if {$upper eq "" || [$upper findITerm A] eq "NULL" || [[$upper findITerm A] getNet] eq "NULL" ||
        [clock_memory_driver [[$upper findITerm A] getNet]] eq ""} {
      break
    }
    set feed [[$upper findITerm A] getNet]
  }
  lassign [[clock_memory_driver $feed] getLocation] x y

  # Place the chain evenly from the start to the pin
  set core [$block getCoreArea]
  set master [[ord::get_db] findMaster BUFx8_ASAP7_75t_$clock_flavour]
  set net $feed
  for {set k 1} {$k <= $count} {incr k} {
    set buffer [odb::dbInst_create $block $master clkbuf_memory_${memory_count}_$k]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block clk_memory_${memory_count}_$k]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    set fraction [expr {($k - 0.5) / $count}]
    $buffer setLocation [expr {max([$core xMin], min([$core xMax] - [$master getWidth], int($x + ($pin_x - $x) * $fraction)))}] \
      [expr {max([$core yMin], min([$core yMax] - [$master getHeight], int($y + ($pin_y - $y) * $fraction)))}]
    $buffer setPlacementStatus PLACED
  }
  $clock_pin connect $net
  puts [format "Clock: %s through %d buffers from %s, %.1f um away" [[$clock_pin getInst] getName] $count \
    [$feed getName] [expr {(abs($x - $pin_x) + abs($y - $pin_y)) * 1e-3}]]
  incr memory_count
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
lassign [clock_sink_range] earliest latest
puts [format "Clock arrivals at the sinks before padding: %.1f to %.1f ps" $earliest $latest]

# Print the clock path of the latest register, from the port down
proc clock_path_lines {iterm} {
  set lines {}
  while {$iterm ne "NULL"} {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set lines [linsert $lines 0 [format "  %-14s %-52s %-24s (%6.1f, %6.1f) um" [format "%.1f ps" [clock_pin_arrival $iterm]] \
      [clock_pin_name $iterm] [[$inst getMaster] getName] [expr {$x * 1e-3}] [expr {$y * 1e-3}]]]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set driver_inst [$driver getInst]
    set iterm [$driver_inst findITerm [expr {[string match ICG* [[$driver_inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
      break
    }
  }
  return $lines
}
set latest_pin ""
foreach inst [$block getInsts] {
  if {[clock_is_sink $inst] && ![[$inst getMaster] isBlock] && [[$inst findITerm CLK] getNet] ne "NULL"} {
    set arrival [clock_pin_arrival [$inst findITerm CLK]]
    if {$latest_pin eq "" || $arrival > $latest_arrival} {
      set latest_pin [$inst findITerm CLK]
      set latest_arrival $arrival
    }
  }
}
puts "Clock path of the latest register before padding:"
puts [join [clock_path_lines $latest_pin] \n]

# Pad to the latest register, in steps of about one buffer
# Arrivals are the late ones of the slow corner, the largest that get_property reads with both corners.
flow_step "Padding the clock tree"
set clock_target 0.0
foreach inst [$block getInsts] {
  if {[clock_is_sink $inst] && ![[$inst getMaster] isBlock] && [[$inst findITerm CLK] getNet] ne "NULL"} {
    set clock_target [expr {max($clock_target, [clock_pin_arrival [$inst findITerm CLK]])}]
  }
}

# Aim half a step (14 ps) below the latest register, since a pad may overshoot its target by that much.
# Aimed at the latest register itself, the overshoots set a new latest register 17 ps later.
set clock_target [expr {$clock_target - 14}]
set pad_count [clock_pad_tree [[$block findBTerm clk_core] getNet] $clock_target 14 BUFx4_ASAP7_75t_L 20000]
puts [format "Clock padding: %d buffers, target %.1f ps" $pad_count $clock_target]
detailed_placement
estimate_parasitics -placement
lassign [clock_sink_range] earliest latest
puts [format "Clock arrivals at the sinks after padding: %.1f to %.1f ps (%.1f ps)" $earliest $latest [expr {$latest - $earliest}]]

# Hold every clock pin to the clock transition limit
clock_repair_slew 3 {estimate_parasitics -placement} 1
detailed_placement
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1
write_db $build_dir/4_cts_tree.odb

# Stitch the scan chains by location, along the leaves of the tree
flow_step "Stitching the scan chains"
stitch_chains $scan_chains 3.0
stitch_check $scan_chains
detailed_placement
check_placement
global_connect
flow_check_timing_setup

# Read the constraints again, so that the port budgets follow the built tree
flow_step "Reading the constraints with the tree built"
set ::clock_tree_built 1
flow_read_sdc func
estimate_parasitics -placement
report_checks -from [get_ports req_valid] -format full_clock -digits 1

# Repair design rules with scan_en free, so that its tree is repaired too
flow_step "Repairing design rules"
unset_case_analysis [get_ports scan_en]
flow_read_sdc func 1
estimate_parasitics -placement
repair_clock_nets
repair_design

# Repair setup with scan_en held, as sign-off times the functional mode
flow_step "Repairing setup"
flow_read_sdc func
estimate_parasitics -placement
set setup_margin 10
repair_timing -setup -setup_margin $setup_margin
report_worst_slack -max -digits 1

# Repair hold with scan_en free, so that the shift paths are covered too
# The margin covers the hold that flat timing of the top reads worse than the block alone (4 to 6 ps).
flow_step "Repairing hold"
unset_case_analysis [get_ports scan_en]
flow_read_sdc func 1
estimate_parasitics -placement
set hold_margin 8
repair_timing -hold -hold_margin $hold_margin
report_worst_slack -min -digits 1

# Legalize the repair buffers
flow_step "Legalizing"
detailed_placement
check_placement
global_connect
flow_check_supply

# Report with scan_en held
flow_step "Reporting"
flow_read_sdc func
estimate_parasitics -placement
utl::teeFileBegin $build_dir/4_cts_report.txt
flow_report_timing slow
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 1
report_checks -path_delay min -corner slow -group_path_count 5 -format end -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1
flow_report_design
utl::teeFileEnd
flow_write_stage 4_cts
flow_step "Done"
