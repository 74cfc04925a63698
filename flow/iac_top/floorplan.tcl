# Top level floorplan

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc to_um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc to_dbu {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

# Find the slices
set named_slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    lappend named_slices [list [$inst getName] $inst]
  }
}
if {[llength $named_slices] != 8} {
  error "found [llength $named_slices] instances of $slice_master, expected 8"
}
set slices {}
foreach entry [lsort -dictionary -index 0 $named_slices] {
  lappend slices [lindex $entry 1]
}
set master [[lindex $slices 0] getMaster]
set slice_width [to_um [$master getWidth]]
set slice_height [to_um [$master getHeight]]
puts "Floorplan: slice $slice_master is $slice_width by $slice_height um"

# Count the lane wires at a slice's pins
# Four request lanes, four response lanes and the overflow lane run along the spine, and two lanes each
# way to the L2 ports.
set request_bits 0
set response_bits 0
set l2_request_bits 0
set l2_response_bits 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] ne "SIGNAL" || [string match *_credit* $name]} {
    continue
  }
  switch -glob $name {
    req_* { incr request_bits }
    rsp_* { incr response_bits }
    l2_req_* { incr l2_request_bits }
    l2_rsp_* { incr l2_response_bits }
  }
}
set lane_wires [expr {4 * $request_bits + 5 * $response_bits + 2 * $l2_request_bits + 2 * $l2_response_bits}]
puts "Floorplan: lanes 4 x $request_bits request + 5 x $response_bits response + 2 x $l2_request_bits L2 request\
  + 2 x $l2_response_bits L2 response = $lane_wires wires"

# Size the spine from the lane wires on M4 and M6
set tracks_per_um 0.0
foreach layer_name {M4 M6} {
  set tracks_per_um [expr {$tracks_per_um + 1.0 / [to_um [[$tech findLayer $layer_name] getPitch]]}]
}
set site NULL
foreach library [[ord::get_db] getLibs] {
  if {[$library findSite $site_name] ne "NULL"} {
    set site [$library findSite $site_name]
  }
}
set row_height [to_um [$site getHeight]]
set spine_height [expr {$lane_wires / ($tracks_per_um * $lane_track_share)}]
set spine_height [expr {ceil($spine_height / $row_height) * $row_height}]
puts [format "Floorplan: spine %.2f um = %d wires / (%.2f M4 and M6 tracks per um x %.2f), in whole rows" \
  $spine_height $lane_wires $tracks_per_um $lane_track_share]

# Set the column pitch on the grid of the M3 and M5 tracks and the sites
# The slice pins then stay on the top's tracks in both orientations.
set grid_dbu [$site getWidth]
foreach layer_name {M3 M5} {
  set pitch [[$tech findLayer $layer_name] getPitch]
  set a $grid_dbu
  set b $pitch
  while {$b} {
    set remainder [expr {$a % $b}]
    set a $b
    set b $remainder
  }
  set grid_dbu [expr {$grid_dbu / $a * $pitch}]
}
set grid [to_um $grid_dbu]
set column_pitch [expr {floor(($slice_width + $channel_limit) / $grid) * $grid}]
set channel_width [expr {$column_pitch - $slice_width}]
set edge_width [expr {ceil($channel_width / $grid) * $grid}]
puts [format "Floorplan: columns %.3f um apart on a %.3f um grid, channels %.3f um (limit %.1f)" \
  $column_pitch $grid $channel_width $channel_limit]

# Outline
# Keep one row free along the north and south edges, so that the outer rails and their vias lie inside the die.
set die_width [expr {2 * $edge_width + 3 * $column_pitch + $slice_width}]
set die_height [expr {2 * $slice_height + $spine_height + 2 * $row_height}]
puts [format "Floorplan: die %.3f = 2 x %.3f edge + 3 x %.3f + %.3f um wide, %.3f = 2 x %.3f + %.3f spine + 2 rows um high" \
  $die_width $edge_width $column_pitch $slice_width $die_height $slice_height $spine_height]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]] -site [$site getName]
source $platform_dir/openRoad/make_tracks.tcl

# Place the slices
# Slices 0 to 3 form the upper row, placed R0 with their pins on the south edge. Slices 4 to 7 form the lower row,
# mirrored about the x axis so that their pins face north. Both pin edges then face the spine.
set spine_bottom [expr {$row_height + $slice_height}]
set spine_top [expr {$spine_bottom + $spine_height}]
foreach inst $slices index {0 1 2 3 4 5 6 7} {
  set column [expr {$index % 4}]
  set x [expr {$edge_width + $column * $column_pitch}]
  if {$index < 4} {
    set y $spine_top
    set orientation R0
  } else {
    set y $row_height
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "Floorplan: %s at (%.3f, %.3f) %s" [$inst getName] $x $y $orientation]
}

# Keep the placer out of the channels and edge columns beside the slices
# Soft blockages keep global placement in the spine, while the legalizer may still put repeaters and port
# buffers in a channel.
foreach row_bottom [list $row_height $spine_top] {
  set row_top [expr {$row_bottom + $slice_height}]
  set west 0.0
  foreach column {0 1 2 3 4} {
    set east [expr {$column < 4 ? $edge_width + $column * $column_pitch : $die_width}]
    set blockage [odb::dbBlockage_create $block [to_dbu $west] [to_dbu $row_bottom] [to_dbu $east] [to_dbu $row_top]]
    $blockage setSoft
    set west [expr {$east + $slice_width}]
  }
}

# Cut the rows under each slice and its halo, and insert taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $slice_halo -halo_width_y $slice_halo

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Power grid
source flow/iac_top/power_grid.tcl

# Find the supply wires at each edge
# A pin keeps two tracks clear of every strap on its layer that comes within 2 um of the die edge. Pins reach
# 0.5 um into the die, and straps that ended 0.25 um inside the edge, in the central channel, lay under five
# pass-through pins: sign-off found the pins shorted to VDD and VSS and M5 spacing and bend errors there
# (iac_top_route_8), when only straps that reached the edge itself were kept clear of. The M7 straps of the
# central channel end 1.4 um inside the north edge, at the M8 pair over the upper slices' last M6 pins, so a
# pin on their track would have less than 1 um of M7 before it had to change layer.
proc edge_obstructions {edge layer_name} {
  global block die_width die_height
  set edge_dbu [dict get [list west 0 east [to_dbu $die_width] south 0 north [to_dbu $die_height]] $edge]
  set reach [to_dbu 2.0]
  set intervals {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        if {$edge in {west east}} {
          if {[$box xMin] <= $edge_dbu + $reach && [$box xMax] >= $edge_dbu - $reach} {
            lappend intervals [list [$box yMin] [$box yMax]]
          }
        } elseif {[$box yMin] <= $edge_dbu + $reach && [$box yMax] >= $edge_dbu - $reach} {
          lappend intervals [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  return $intervals
}

# Place pins along an edge
# Every second track of each layer in the window is a slot, less those near a strap. The pins take slots spread
# evenly over the window, in the order given.
proc place_edge_pins {edge names low high layer_names} {
  global tech block die_width die_height
  set slots {}
  foreach layer_name $layer_names {
    set layer [$tech findLayer $layer_name]
    set track_grid [$block findTrackGrid $layer]
    if {$edge in {west east}} {
      set tracks [$track_grid getGridY]
    } else {
      set tracks [$track_grid getGridX]
    }
    set clearance [expr {2 * [$layer getPitch]}]
    set obstructions [edge_obstructions $edge $layer_name]
    set take 1
    foreach track $tracks {
      if {$track < [to_dbu $low] || $track > [to_dbu $high]} {
        continue
      }
      set take [expr {!$take}]
      if {!$take} {
        continue
      }
      set free 1
      foreach interval $obstructions {
        if {$track > [lindex $interval 0] - $clearance && $track < [lindex $interval 1] + $clearance} {
          set free 0
          break
        }
      }
      if {$free} {
        lappend slots [list $track $layer_name [$layer getWidth]]
      }
    }
  }
  set slots [lsort -integer -index 0 $slots]
  set count [llength $names]
  if {[llength $slots] < $count} {
    error "$edge edge: [llength $slots] pin slots from $low to $high um for $count pins"
  }
  set length 0.5
  set index 0
  foreach name $names {
    lassign [lindex $slots [expr {$index * [llength $slots] / $count}]] track layer_name width
    incr index
    set position [to_um $track]
    set width [to_um $width]
    switch $edge {
      west { place_pin -pin_name $name -layer $layer_name -location [list [expr {$length / 2}] $position] \
        -pin_size [list $length $width] -force_to_die_boundary }
      east { place_pin -pin_name $name -layer $layer_name -location [list [expr {$die_width - $length / 2}] $position] \
        -pin_size [list $length $width] -force_to_die_boundary }
      south { place_pin -pin_name $name -layer $layer_name -location [list $position [expr {$length / 2}]] \
        -pin_size [list $width $length] -force_to_die_boundary }
      north { place_pin -pin_name $name -layer $layer_name -location [list $position [expr {$die_height - $length / 2}]] \
        -pin_size [list $width $length] -force_to_die_boundary }
    }
  }
  puts [format "Floorplan: %d pins on the %s edge from %.2f to %.2f um, %d slots" $count $edge $low $high [llength $slots]]
}

# Collect ports by name pattern, in bus order
proc port_names {args} {
  global block
  set names {}
  foreach pattern $args {
    set matched {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {![llength $matched]} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# West edge pins
# Each shader request port lies beside its response port, and the core clock and reset enter in the middle of the
# spine, where the clock trunk starts. Ring, scan, ring clock and ring reset pins follow below them, next to the ring node.
set pin_spacing 0.08
set spine_centre [expr {($spine_bottom + $spine_top) / 2}]
set shader_pins [port_names shd_req3_* shd_rsp3_* shd_req2_* shd_rsp2_* clk_core rst_core_n \
  shd_req1_* shd_rsp1_* shd_req0_* shd_rsp0_*]
set shader_span [expr {max($spine_height, [llength $shader_pins] * $pin_spacing)}]
set shader_low [expr {$spine_centre - $shader_span / 2}]
place_edge_pins west $shader_pins $shader_low [expr {$spine_centre + $shader_span / 2}] $horizontal_pin_layers
set ring_pins [port_names scan_out* scan_in* scan_en ring_node_id* ring_out_* ring_in_* rst_ring_n clk_ring]
set ring_span [expr {[llength $ring_pins] * $pin_spacing}]
place_edge_pins west $ring_pins [expr {$shader_low - $ring_span - 1.0}] [expr {$shader_low - 1.0}] \
  $horizontal_pin_layers

# East edge pins
set l2_pins [port_names l2_rsp1_* l2_req1_* l2_rsp0_* l2_req0_*]
set l2_span [expr {max($spine_height, [llength $l2_pins] * $pin_spacing)}]
place_edge_pins east $l2_pins [expr {$spine_centre - $l2_span / 2}] [expr {$spine_centre + $l2_span / 2}] \
  $horizontal_pin_layers

# Pass-through pins
# The bus enters and leaves over the central channel, between slice columns 1 and 2, with each bit straight
# above its output.
set gap_low [expr {$edge_width + $column_pitch + $slice_width}]
set gap_high [expr {$gap_low + $channel_width}]
place_edge_pins north [port_names ptb_in_valid ptb_in_data*] $gap_low $gap_high $vertical_pin_layers
place_edge_pins south [port_names ptb_out_valid ptb_out_data*] $gap_low $gap_high $vertical_pin_layers

# Check that every port has its place
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    error "port [$bterm getName] has no place"
  }
}
