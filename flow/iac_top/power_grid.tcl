# Top power grid

set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $microns}]
set core_bottom [expr {[$core yMin] / $microns}]

# Find the slice columns and rows
set grid_slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    lappend grid_slices $inst
  }
}
set slice_width [expr {[[[lindex $grid_slices 0] getMaster] getWidth] / $microns}]
set slice_height [expr {[[[lindex $grid_slices 0] getMaster] getHeight] / $microns}]
set column_lefts {}
set row_bottoms {}
foreach inst $grid_slices {
  lappend column_lefts [expr {[[$inst getBBox] xMin] / $microns}]
  lappend row_bottoms [expr {[[$inst getBBox] yMin] / $microns}]
}
set column_lefts [lsort -real -unique $column_lefts]
set row_bottoms [lsort -real -unique $row_bottoms]
set column_step [expr {[lindex $column_lefts 1] - [lindex $column_lefts 0]}]
set channel_span [expr {$column_step - $slice_width}]
set first_centre [expr {[lindex $column_lefts 0] + $slice_width / 2}]
puts [format "Power grid: %d slices in %d columns %.3f um apart and %d rows, first centre line at %.3f um" \
  [llength $grid_slices] [llength $column_lefts] $column_step [llength $row_bottoms] $first_centre]

# Find the centre lines of a placed slice's supply pins on one layer, in um
# Only R0 and MX occur at the top, and the pins run straight across the slice.
proc slice_pin_lines {inst net_name layer_name} {
  global microns
  set bottom [[$inst getBBox] yMin]
  set height [[$inst getMaster] getHeight]
  set lines {}
  foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] ne $layer_name} {
        continue
      }
      set middle [expr {([$shape yMin] + [$shape yMax]) / 2.0}]
      switch [$inst getOrient] {
        R0 { lappend lines [expr {($bottom + $middle) / $microns}] }
        MX { lappend lines [expr {($bottom + $height - $middle) / $microns}] }
        default { flow_fail "slice [$inst getName] is placed [$inst getOrient], not R0 or MX" }
      }
    }
  }
  return [lsort -real $lines]
}

# Standard cell grid
# M5 straps repeat nine times a column, one pair on the centre line of every channel, so that the short rows of the
# channels reach the grid. M6 straps cross the spine and columns only, since the slices block M6.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set m5_pitch [expr {$column_step / 9}]
set m5_pair 0.312
set first_channel_centre [expr {[lindex $column_lefts 0] + $slice_width + $channel_span / 2}]
set m5_offset [expr {fmod($first_channel_centre - $core_left - $m5_pair / 2, $m5_pitch)}]
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513

# M7 straps of the spine
# Four pairs to a column cross the spine. M7 is also the top's highest signal layer, so they keep their
# density. pdngen adds a pair along each channel and edge column over the slice rows, to join the channel's
# M5 and M6 straps to M8.
set m7_pitch [expr {$column_step / 4}]
set m7_offset 6.0
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch $m7_pitch \
  -offset [expr {[lindex $column_lefts 0] - $core_left + $m7_offset}]

# M8 straps over the slice rows
# An M8 pair lies over each VDD and VSS pair of the slice's M6 pins, so that the M7 run from a pin up to M8 is
# 1.3 um. The upper row is placed R0 and the lower row MX, so the rows differ in phase and in which net's pin
# lies lower, and each row gets its own pairs.
set m8_width 2.0
set m8_spacing 1.0
set m8_straps 0
foreach row_bottom $row_bottoms {
  foreach inst $grid_slices {
    if {abs([[$inst getBBox] yMin] / $microns - $row_bottom) < 0.001} {
      set row_slice $inst
    }
  }
  set power_lines [slice_pin_lines $row_slice VDD M6]
  set ground_lines [slice_pin_lines $row_slice VSS M6]
  if {[llength $power_lines] != [llength $ground_lines] || [llength $power_lines] < 2} {
    flow_fail "slice [$row_slice getName] has [llength $power_lines] VDD and [llength $ground_lines] VSS pins on M6"
  }
  set pin_pitch [expr {[lindex $power_lines 1] - [lindex $power_lines 0]}]
  set pair_middle [expr {([lindex $power_lines 0] + [lindex $ground_lines 0]) / 2}]
  set lower_net [expr {[lindex $power_lines 0] < [lindex $ground_lines 0] ? "POWER" : "GROUND"}]
  set m8_offset [expr {$pair_middle - ($m8_width + $m8_spacing) / 2 - $core_bottom}]
  add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $pin_pitch \
    -offset $m8_offset -number_of_straps [llength $power_lines] -starts_with $lower_net
  incr m8_straps [llength $power_lines]
  puts [format "Power grid: row at %.3f um, %d M8 pairs %.2f um apart over its M6 pins, %s lower" \
    $row_bottom [llength $power_lines] $pin_pitch [string tolower $lower_net]]
}

# M8 straps over the spine
set spine_lower_edge [expr {[lindex $row_bottoms 0] + $slice_height}]
set spine_upper_edge [lindex $row_bottoms end]
set spine_pairs [expr {int(floor(($spine_upper_edge - $spine_lower_edge - $m8_spacing) / $pin_pitch))}]
set spine_offset [expr {($spine_lower_edge + $spine_upper_edge - ($spine_pairs - 1) * $pin_pitch \
  - $m8_width - $m8_spacing) / 2 - $core_bottom}]
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $pin_pitch \
  -offset $spine_offset -number_of_straps $spine_pairs
incr m8_straps $spine_pairs
puts [format "Power grid: spine %.3f to %.3f um, %d M8 pairs" $spine_lower_edge $spine_upper_edge $spine_pairs]

# M9 straps across the die
# The SoC's bumps stand about 150 um apart and reach the grid only on M9, so the current of a bump spreads
# mainly on M9. A pair every sixteenth of a column, the densest that pdngen allows for 2 um straps, starts
# on the line half a column west of the first slice centre and ends half a column east of the last one.
set m9_width 2.0
set m9_spacing 1.0
set m9_pairs [expr {16 * [llength $column_lefts] + 1}]
set m9_first [expr {$first_centre - $column_step / 2}]
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $m9_spacing -pitch [expr {$column_step / 16}] \
  -offset [expr {$m9_first - ($m9_width + $m9_spacing) / 2 - $core_left}] -number_of_straps $m9_pairs

# Connect the layers
# Vias between M6 and M7 and between M8 and M9 need a wider cut pitch than pdngen's default to meet the via
# spacing rules.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# M7 straps over the slices
# The sign-off analysis draws each slice's current at its centre line, one point on each of its M6 supply
# pins, so a VDD and VSS pair of M7 straps runs 0.32 um either side of that line, and every slice M6 pin joins
# every M7 strap that crosses it. pdngen cuts the top grid's M7 straps out of every area where this grid has M7
# straps, so this grid repeats them over the slices, which draw their current across their whole width.
set centre_width 0.544
set centre_spacing 0.096
define_pdn_grid -name slices -macro -cells $slice_master -voltage_domains CORE
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.544 -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid slices -layer M7 -width $centre_width -spacing $centre_spacing -pitch $slice_width \
  -offset [expr {($slice_width - $centre_width - $centre_spacing) / 2}] -number_of_straps 1
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}
pdngen

# Collect a net's straps or vias on one layer, as boxes in um
proc supply_boxes {net_name layer_name vias} {
  global block microns
  set boxes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] != $vias} {
        continue
      }
      if {!$vias} {
        set layer [[$box getTechLayer] getName]
      } elseif {[$box getBlockVia] ne "NULL"} {
        set layer [[[$box getBlockVia] getBottomLayer] getName]
      } else {
        set layer [[[$box getTechVia] getBottomLayer] getName]
      }
      if {$layer eq $layer_name} {
        lappend boxes [list [expr {[$box xMin] / $microns}] [expr {[$box yMin] / $microns}] \
          [expr {[$box xMax] / $microns}] [expr {[$box yMax] / $microns}]]
      }
    }
  }
  return $boxes
}

# Check that every strap and centre-line via exists
# pdngen leaves out a strap that it cannot fit without a message, so a missing one stops the flow.
foreach net_name {VDD VSS} {
  set found [llength [supply_boxes $net_name M9 0]]
  if {$found != $m9_pairs} {
    flow_fail "$net_name has $found M9 straps, not $m9_pairs"
  }
  set found [llength [supply_boxes $net_name M8 0]]
  if {$found != $m8_straps} {
    flow_fail "$net_name has $found M8 straps, not $m8_straps"
  }
  set straps [supply_boxes $net_name M7 0]
  set vias [supply_boxes $net_name M6 1]
  foreach inst $grid_slices {
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2 / $microns}]
    set bottom [expr {[$box yMin] / $microns}]
    set top [expr {[$box yMax] / $microns}]
    set over 0
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      if {abs(($x0 + $x1) / 2 - $centre) < $centre_width && $y0 < $top && $y1 > $bottom} {
        incr over
      }
    }
    set joined 0
    foreach via $vias {
      lassign $via x0 y0 x1 y1
      if {abs(($x0 + $x1) / 2 - $centre) < $centre_width && $y0 > $bottom && $y1 < $top} {
        incr joined
      }
    }
    set pins [llength [slice_pin_lines $inst $net_name M6]]
    if {$over != 1 || $joined != $pins} {
      flow_fail "[$inst getName] has $over $net_name M7 straps on its centre line, joined to $joined of its $pins M6 pins"
    }
  }
}
puts "Power grid: $m9_pairs M9 and $m8_straps M8 straps of each net, and an M7 pair joined to every M6 pin on each\
  slice's centre line"
