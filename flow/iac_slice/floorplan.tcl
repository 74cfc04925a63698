# Slice floorplan

set block [ord::get_db_block]

# Find the memories
set banks {}
set tags {}
set queues {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 {
      lappend banks $inst
    }
    fakeram7_256x34 {
      lappend tags $inst
    }
    fakeram7_128x64 {
      lappend queues $inst
    }
  }
}
if {[llength $banks] != 2 || [llength $tags] != 1 || [llength $queues] != 1} {
  flow_fail "expected two data banks, one tag and one wait-queue memory, found [llength $banks], [llength $tags], [llength $queues]"
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
set tag [lindex $tags 0]
set queue [lindex $queues 0]

# Size the outline from the cell area after the scan swap
# Heights are whole multiples of 2.16 um, where the rows (0.27 um) meet the M4 tracks (0.048 um) that
# carry the memory pins, so that memories placed on that grid have every pin on a track. The core
# stands 0.54 um inside the die at the top and bottom, so that the outer rails keep their vias and
# the pins on the bottom edge clear the grid. It stands 0.216 um inside at the sides, where rails that
# reached the die edge became supply pins on M1 and M2.
set macro_area 0.0
foreach inst [concat $banks $tags $queues] {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [$master getWidth] * 1e-3 * [$master getHeight] * 1e-3}]
}
set cell_area [scan_cell_area]
set grid_y 2.16
set grid_x 0.432
set margin 0.54
set side 0.216
lassign $slice_outline die_width height
set core_height [expr {$height - 2 * $margin}]
set width [expr {$die_width - 2 * $side}]
if {abs($core_height / $grid_y - round($core_height / $grid_y)) > 1e-6 || abs($width / $grid_x - round($width / $grid_x)) > 1e-6} {
  flow_fail "slice outline $die_width x $height um is off the 0.432 by 2.16 um grid of the core"
}
puts [format "Outline: %.3f x %.3f um, cells %.0f um2 after scan swap, memories %.0f um2, utilization %.3f" \
  $die_width $height $cell_area $macro_area [expr {($cell_area + $macro_area) / ($width * $core_height)}]]

# Create the outline
initialize_floorplan -die_area [list 0 0 $die_width $height] \
  -core_area [list $side $margin [expr {$side + $width}] [expr {$height - $margin}]] -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# Place the data banks at the far end against the side edges
# Each memory has its pins on the left edge of its view, so the west memories are mirrored (MY) to
# turn their pins toward the centre, where the match window and the fill logic sit.
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] * 1e-3}]
set bank_height [expr {[$bank_master getHeight] * 1e-3}]
set east_x [expr {$side + floor(($width - $bank_width) / $site_width) * $site_width}]
set bank_y [expr {floor(($height - $margin - $bank_height) / $grid_y) * $grid_y}]
place_macro -macro_name [[lindex $banks 0] getName] -location [list $side $bank_y] -orientation MY
place_macro -macro_name [[lindex $banks 1] getName] -location [list $east_x $bank_y] -orientation R0

# Place the tag and wait-queue memories below the banks, between them and the pipeline
# The tag lookup starts at the input register, so the tag memory takes the west side by the request
# pins, and the wait queue the east side by the L2 pins that end its fills.
set halo_side [lindex $macro_halo 0]
set halo_end [lindex $macro_halo 1]
set tag_master [$tag getMaster]
set tag_y [expr {floor(($bank_y - 2 * $halo_end - [$tag_master getHeight] * 1e-3) / $grid_y) * $grid_y}]
place_macro -macro_name [$tag getName] -location [list $side $tag_y] -orientation MY
set queue_master [$queue getMaster]
set queue_width [expr {[$queue_master getWidth] * 1e-3}]
set queue_x [expr {$side + floor(($width - $queue_width) / $site_width) * $site_width}]
set queue_y [expr {floor(($bank_y - 2 * $halo_end - [$queue_master getHeight] * 1e-3) / $grid_y) * $grid_y}]
place_macro -macro_name [$queue getName] -location [list $queue_x $queue_y] -orientation R0

# Cut rows around the memories and insert taps
# The memories stand on the side edges, so the side halo lies on their pin side only. It keeps cells
# away from the pin columns, for pin access and for the hold buffers that the memory inputs need.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_side -halo_width_y $halo_end

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Build the grid: M1 and M2 rails, M5 and M6 straps, supply pins on the M6 straps
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the memories' M4 supply bars to the M5 straps that cross them
define_pdn_grid -name memories -macro -cells [list [$bank_master getName] [$tag_master getName] [$queue_master getName]] \
  -halo [list $halo_end $halo_end $halo_end $halo_end]
add_pdn_connect -grid memories -layers {M4 M5}
pdngen

# Place the pins on the spine edge, grouped by interface
# The west half carries the shader side (requests and responses) and the east half the L2 side, as the
# spine runs its lanes. Scan, reset and flush sit at the west end, by the ring node, and the clock in
# the middle of the edge.
set middle [expr {$die_width / 2}]
set west_pins [concat \
  [flow_ports {scan_en scan_in* scan_out*}] \
  [flow_ports {rst_n flush_req flush_done block_busy}] \
  [flow_ports {req_*}] \
  [flow_ports {rsp_*}]]
set east_pins [concat \
  [flow_ports {l2_req_*}] \
  [flow_ports {l2_rsp_*}]]
flow_place_pin_group $west_pins bottom $pin_layers 1.0 [expr {$middle - 1.0}]
flow_place_pin_group [flow_ports clk_core] bottom {M5} [expr {$middle - 0.5}] [expr {$middle + 0.5}]
flow_place_pin_group $east_pins bottom $pin_layers [expr {$middle + 1.0}] [expr {$die_width - 1.0}]
