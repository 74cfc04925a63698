# Top supply feed points

# Settings
set odb_file build/iac_top/2_floorplan.odb
if {[info exists ::env(ODB)]} {
  set odb_file $::env(ODB)
}
set out_file signoff/iac_top_sources.toml
if {[info exists ::env(OUT)]} {
  set out_file $::env(OUT)
}

# Bump array of the SoC, in um
# The SoC's bump map is not known, so a regular flip-chip array is assumed: bumps at a 150 um pitch in both
# directions, centred on the die, VDD and VSS alternating like a checkerboard. The package's redistribution
# layer takes each bump to the nearest M9 strap of its rail, which it meets over 16 um at the bump's height.
set bump_layer M9
set bump_pitch 150.0
set landing_length 16.0
set points_per_bump 5

proc fail {message} {
  puts "FAIL top_power_sources: $message"
  exit 1
}

# Read the floorplan with its grid
if {![file readable $odb_file]} {
  fail "cannot read $odb_file"
}
read_db $odb_file
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [expr {[$die dx] * 1e-3}]
set die_height [expr {[$die dy] * 1e-3}]
puts "top_power_sources: [file tail $odb_file], die $die_width by $die_height um"

# Find the straps of each rail on the bump layer
proc rail_straps {net_name layer_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no net $net_name"
  }
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      lappend straps [list [expr {([$box xMin] + [$box xMax]) * 0.5e-3}] [expr {[$box yMin] * 1e-3}] [expr {[$box yMax] * 1e-3}]]
    }
  }
  return [lsort -real -index 0 $straps]
}

# Place the array, centred on the die
set columns [expr {int(floor($die_width / $bump_pitch))}]
set rows [expr {int(floor($die_height / $bump_pitch))}]
if {$columns < 1 || $rows < 1} {
  fail "the die holds no bump at $bump_pitch um"
}
set first_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2.0}]
set first_y [expr {($die_height - ($rows - 1) * $bump_pitch) / 2.0}]
puts [format "top_power_sources: %d by %d bumps at %.0f um, first at (%.1f, %.1f) um" $columns $rows $bump_pitch $first_x $first_y]

# Land each bump on the nearest strap of its rail
set step [expr {$landing_length / $points_per_bump}]
set lines {}
foreach net_name {VDD VSS} parity {0 1} {
  set straps [rail_straps $net_name $bump_layer]
  if {[llength $straps] == 0} {
    fail "$net_name has no straps on $bump_layer"
  }
  set bumps 0
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      if {($row + $column) % 2 != $parity} {
        continue
      }
      set x [expr {$first_x + $column * $bump_pitch}]
      set y [expr {$first_y + $row * $bump_pitch}]
      set best {}
      foreach strap $straps {
        lassign $strap strap_x bottom top
        if {$y - $landing_length / 2 < $bottom || $y + $landing_length / 2 > $top} {
          continue
        }
        if {$best eq {} || abs($strap_x - $x) < abs([lindex $best 0] - $x)} {
          set best $strap
        }
      }
      if {$best eq {}} {
        fail [format "no %s strap on %s reaches the bump at (%.1f, %.1f) um" $net_name $bump_layer $x $y]
      }
      for {set k 0} {$k < $points_per_bump} {incr k} {
        lappend points [format {["%s", %.3f, %.3f]} $bump_layer [lindex $best 0] [expr {$y - $landing_length / 2 + ($k + 0.5) * $step}]]
      }
      puts [format "top_power_sources: %s bump at (%.1f, %.1f) um lands on the strap at x = %.3f um" $net_name $x $y [lindex $best 0]]
      incr bumps
    }
  }
  if {$bumps == 0} {
    fail "$net_name has no bump"
  }
  puts "top_power_sources: $net_name $bumps bumps, [llength $points] feed points"
  lappend lines "sources.$net_name = \[" "  [join $points ",\n  "]," "\]"
}

# Write the included configuration
set channel [open $out_file w]
puts $channel "# Top supply feed points, written by scripts/top_power_sources.tcl from [file tail $odb_file]"
puts $channel ""
puts $channel "\[power\]"
puts $channel [join $lines \n]
close $channel
puts "top_power_sources: wrote $out_file"
