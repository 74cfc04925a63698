# Floorplan and scan check

source flow/lib/common.tcl

if {$level ne "iac_slice"} {
  puts "FAIL no floorplan targets for $level"
  exit 1
}

# Count failures and print each result
set failures 0
proc check {passed message} {
  global failures
  if {$passed} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr failures
  }
}

proc um {value} {
  return [expr {$value * 1e-3}]
}

# Tell whether two boxes overlap
proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}]
}

# Read the placed slice
puts "check_floorplan: reading $build_dir/3_place.odb"
read_db $build_dir/3_place.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]

# Check the outline against the utilization and aspect ratio of the plan
# Placement adds repair buffers and removes the synthesis buffers, so allow it ten points above the
# floorplan, as taps, repair and the tree take on this kit.
puts "check_floorplan: outline"
check [expr {$slice_outline eq {100.656 204.120} && $aspect_ratio == 2.0}] \
  "flow sets the outline $slice_outline um and aspect ratio $aspect_ratio (plan 100.656 x 204.120 and 2.0)"
set property [odb::dbDoubleProperty_find $block floorplan_utilization]
if {$property eq "NULL"} {
  check 0 "floorplan utilization recorded in the database"
  set floorplan_utilization 0.60
} else {
  set floorplan_utilization [$property getValue]
  check [expr {$floorplan_utilization >= 0.59 && $floorplan_utilization <= 0.61}] \
    [format "utilization at the floorplan %.3f, after scan swap (0.59 to 0.61)" $floorplan_utilization]
}
set ratio [expr {double([$core dy]) / [$core dx]}]
check [expr {$ratio >= 1.8 && $ratio <= 2.2}] \
  [format "core %.2f by %.2f um, height to width %.2f (1.8 to 2.2)" [um [$core dx]] [um [$core dy]] $ratio]
set placed_utilization [lindex [flow_utilization] 3]
check [expr {$placed_utilization <= $floorplan_utilization + 0.10}] \
  [format "utilization after placement %.3f (at most %.3f)" $placed_utilization [expr {$floorplan_utilization + 0.10}]]

# Find the memories
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories $inst
  }
}
check [expr {[llength $memories] == 4}] "[llength $memories] memories (4)"

# Check each memory's place and orientation
# A memory's pins face the centre when they lie on the side of the memory away from its edge.
puts "check_floorplan: memories"
set bank_bottom [$core yMax]
foreach inst $memories {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  set box [$inst getBBox]
  set west [expr {([$box xMin] + [$box xMax]) / 2 < $middle}]
  set pin_x 0.0
  set pin_count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    incr pin_count
  }
  set pins_east [expr {$pin_x / $pin_count > ([$box xMin] + [$box xMax]) / 2.0}]
  set edge_x [expr {$west ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
  set edge_x [expr {$edge_x >= 0 && $edge_x < 1000 * $site_width}]
  check [expr {$pins_east == $west && $edge_x}] \
    "$name ($master_name, [$inst getOrient]) stands on the [expr {$west ? "west" : "east"}] edge with its pins toward the centre"
  if {$master_name eq "fakeram_256x128"} {
    check [expr {[$core yMax] - [$box yMax] < 2160}] "$name stands at the far end, [um [expr {[$core yMax] - [$box yMax]}]] um from it"
    set bank_bottom [expr {min($bank_bottom, [$box yMin])}]
  }
}
foreach inst $memories {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    check [expr {[[$inst getBBox] yMax] <= $bank_bottom}] "[$inst getName] lies between the data banks and the pin edge"
  }
}

# Check the keep-outs: the flow's halo against the plan, and no cell inside one
puts "check_floorplan: keep-outs"
lassign $macro_halo halo_side halo_end
check [expr {$halo_side >= 2.0 && $halo_side <= 3.0 && $halo_end >= 1.0}] \
  "memory keep-out $halo_side um on the pin side (about 2) and $halo_end um at the ends"
set side [expr {round($halo_side * 1000)}]
set end [expr {round($halo_end * 1000)}]
foreach inst $memories {
  set box [$inst getBBox]
  set keep_out [list [expr {[$box xMin] - $side}] [expr {[$box yMin] - $end}] [expr {[$box xMax] + $side}] \
    [expr {[$box yMax] + $end}]]
  set inside {}
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} {
      continue
    }
    if {[overlaps [$cell getBBox] {*}$keep_out]} {
      lappend inside [$cell getName]
    }
  }
  check [expr {[llength $inside] == 0}] "no cell in the keep-out of [$inst getName] ([llength $inside] found [lrange $inside 0 2])"
}

# Check the pins: every signal pin on the spine edge, on the pin layers, grouped by interface
puts "check_floorplan: pins"
set misplaced {}
set wrong_side {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box yMin] != [$die yMin] || $layer ni $pin_layers} {
        lappend misplaced "$name on $layer"
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$name eq "clk_core"} {
        check [expr {abs($x - $middle) <= 1000 && $layer eq "M5"}] \
          "clk_core on $layer, [um [expr {$x - $middle}]] um from the middle of the edge"
      } elseif {[string match l2_* $name]} {
        if {$x <= $middle} {
          lappend wrong_side $name
        }
      } elseif {$x >= $middle} {
        lappend wrong_side $name
      }
    }
  }
}
check [expr {[llength $misplaced] == 0}] "signal pins on the south edge on $pin_layers ([llength $misplaced] off: [lrange $misplaced 0 4])"
check [expr {[llength $wrong_side] == 0}] \
  "shader side, scan, reset and flush pins west of the clock, L2 pins east ([llength $wrong_side] off: [lrange $wrong_side 0 4])"

# Check the scan chains: count, grouping by clock and balance
puts "check_floorplan: scan"
check [expr {$scan_chains eq {clk_core {0 1 2 3}}}] "flow chains $scan_chains (four on clk_core)"
set scan_in_count [llength [flow_ports {scan_in*}]]
set scan_out_count [llength [flow_ports {scan_out*}]]
check [expr {$scan_in_count == 4 && $scan_out_count == 4}] "$scan_in_count scan inputs and $scan_out_count scan outputs (4)"
set lengths {}
set faults {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[$inst findITerm SE] eq "NULL" || [string match ICG* $master_name]} {
    continue
  }
  set property [odb::dbIntProperty_find $inst scan_chain]
  set clock [scan_clock_root [$inst findITerm CLK]]
  set enable [scan_clock_root [$inst findITerm SE]]
  if {$property eq "NULL"} {
    lappend faults "[$inst getName] in no chain"
    continue
  }
  set chain [$property getValue]
  if {$clock ne "clk_core" || $chain ni [dict get $scan_chains clk_core]} {
    lappend faults "[$inst getName] in chain $chain on '$clock'"
  }
  if {$enable ne "scan_en"} {
    lappend faults "[$inst getName] with SE from '$enable'"
  }
  dict incr lengths $chain
}
check [expr {[llength $faults] == 0}] "every scan flip-flop buffered from scan_en, in a clk_core chain ([llength $faults] faults: [lrange $faults 0 2])"
set sizes [dict values $lengths]
check [expr {[dict size $lengths] == 4 && [tcl::mathfunc::max {*}$sizes] - [tcl::mathfunc::min {*}$sizes] <= 1}] \
  "chain lengths [join [lsort -integer [dict keys $lengths]] /] = [join $sizes /], balanced"

# Check the routing layers: signals and supply up to M6, clock trunks on M5 and M6
# The grid's fill patches on the via stacks are no straps, so only stripes and rails count.
puts "check_floorplan: layers"
check [expr {$signal_layers eq {M2 M6} && $clock_layers eq {M5 M6} && $pin_layers eq {M3 M5}}] \
  "flow layers: signals [join $signal_layers -], clock [join $clock_layers -], pins [join $pin_layers {, }]"
set grid_layers {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getWireShapeType] in {STRIPE FOLLOWPIN}} {
        dict set grid_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
set grid_layers [lsort [dict keys $grid_layers]]
check [expr {$grid_layers eq {M1 M2 M5 M6}}] "grid on [join $grid_layers {, }] (M1, M2, M5, M6)"
set supply_layers {}
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    check 0 "supply port $net"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set supply_layers [[$box getTechLayer] getName] 1
    }
  }
}
check [expr {[dict keys $supply_layers] eq {M6}}] "supply pins on [join [dict keys $supply_layers] {, }] (M6)"

# Report
if {$failures > 0} {
  puts "check_floorplan: $failures checks FAILED"
  exit 1
}
puts "check_floorplan: all checks passed"
