# Global routes that the top sets itself

# Give each slice clock wire a straight global route on M5
# Each slice's clk_core pin (M5, on the slice's south or north edge) is driven by a BUFx24 on the spine's
# centre line, about 43 um away in y. Global routing with M3 kept off a strip along each wire (route.tcl)
# still sent column 2's two wires round their strips on M3 in iac_top_route_11 (attempt b), where the nets
# pushed off M3 crowd M5: 13 M5 nets cross column 2's pin line, 5 or 6 at the other columns. Those wires
# read 72.1 to 75.8 ps at SS on M3 (36.3 ohm/um), over the 60 ps clock limit, and those on M5 (19.3 ohm/um)
# 47.6 to 58.4 ps. The detailed router keeps to the guides, so each wire is given the guides that global
# routing gave the M5 wires of the other columns: one M5 column in the pin's gcell from the pin's row to the
# driver's, and at the driver's row an M4 step to the driver's gcell and the via stack down to its M1 pin.
# On a copy of that routed top, column 2's two wires so guided and routed again ran on M5 (43.2 and 42.9 um)
# with no violation, and read 62.9 and 60.9 ps at SS, the other six 50.6 to 54.4 ps (guide_trial_1). Their
# M5 wires carry 8.1 to 8.2 fF against 5.0 to 6.6 fF at the other columns. Guides on M7 left one of the two
# on M3, and twice the M4 and M5 spacing did not lower the two readings.
# Takes a list of dbNet; every net must drive a slice's clk_core pin. Returns the number of nets given guides.
proc level_route_guides {nets} {
  global slice_master
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    flow_fail "the block has no gcell grid for the slice clock guides"
  }
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set die [$block getDieArea]
  foreach name {M1 M2 M3 M4 M5} {
    set layer($name) [$tech findLayer $name]
    if {$layer($name) eq "NULL"} {
      flow_fail "no layer $name for the slice clock guides"
    }
  }
  set count 0
  foreach net $nets {
    set pin ""
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq $slice_master && [[$iterm getMTerm] getName] eq "clk_core"} {
        set pin $iterm
      }
    }
    set driver [$net getFirstOutput]
    if {$pin eq "" || $driver eq "NULL" || $driver eq "" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
      flow_fail "net [$net getName] is not a slice clock wire from one driver to one slice pin"
    }
    lassign [$pin getAvgXY] found pin_x pin_y
    lassign [$driver getAvgXY] found driver_x driver_y
    lassign [route_guides_span $grid_x $pin_x [$die xMax]] pin_x0 pin_x1
    lassign [route_guides_span $grid_y $pin_y [$die yMax]] pin_y0 pin_y1
    lassign [route_guides_span $grid_x $driver_x [$die xMax]] driver_x0 driver_x1
    lassign [route_guides_span $grid_y $driver_y [$die yMax]] driver_y0 driver_y1
    $net clearGuides
    # The M5 column, from the pin's row to the driver's
    set column [odb::new_Rect $pin_x0 [expr {min($pin_y0, $driver_y0)}] $pin_x1 [expr {max($pin_y1, $driver_y1)}]]
    set guide [odb::dbGuide_create $net $layer(M5) $layer(M5) $column 0]
    $guide setIsConnectedToTerm 1
    # Down to M4 at the driver's row, along M4 to the driver's gcell, and down to its pin
    odb::dbGuide_create $net $layer(M4) $layer(M5) [odb::new_Rect $pin_x0 $driver_y0 $pin_x1 $driver_y1] 0
    set step [odb::new_Rect [expr {min($pin_x0, $driver_x0)}] $driver_y0 [expr {max($pin_x1, $driver_x1)}] $driver_y1]
    odb::dbGuide_create $net $layer(M4) $layer(M4) $step 0
    set cell [odb::new_Rect $driver_x0 $driver_y0 $driver_x1 $driver_y1]
    odb::dbGuide_create $net $layer(M3) $layer(M4) $cell 0
    odb::dbGuide_create $net $layer(M2) $layer(M3) $cell 0
    set guide [odb::dbGuide_create $net $layer(M1) $layer(M2) $cell 0]
    $guide setIsConnectedToTerm 1
    incr count
  }
  return $count
}

# The gcell that holds a coordinate, as its low and high edge
# Takes the gcell grid lines (ascending, the first at the die's low edge), the coordinate and the die's
# high edge, which closes the last gcell.
proc route_guides_span {lines value die_high} {
  set low ""
  set high $die_high
  foreach line $lines {
    if {$line <= $value} {
      set low $line
    } else {
      set high $line
      break
    }
  }
  if {$low eq ""} {
    flow_fail "coordinate $value lies before the gcell grid"
  }
  return [list $low $high]
}

# The nets that drive the slices' clk_core pins
proc route_guides_slice_clock_nets {} {
  global slice_master
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
      lappend nets [[$inst findITerm clk_core] getNet]
    }
  }
  return $nets
}

# Print each net's guides, by layer, with their length along the net
proc route_guides_report {nets} {
  foreach net $nets {
    set parts {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend parts [format "%s/%s %.2f x %.2f" [[$guide getLayer] getName] [[$guide getViaLayer] getName] \
        [expr {[$box dx] / 1000.0}] [expr {[$box dy] / 1000.0}]]
    }
    puts "Guides of [$net getName]: [join $parts {, }]"
  }
}

# Give the slice clock wires among an ECO's rerouted nets their M5 guides again
# The ECO routes the nets that it touched globally once more, which would put them back where global
# routing takes them. Takes a list of dbNet and returns the number of nets given guides.
proc level_eco_guides {nets} {
  set slice_nets {}
  foreach net [route_guides_slice_clock_nets] {
    dict set slice_nets [$net getName] 1
  }
  set mine {}
  foreach net $nets {
    if {[dict exists $slice_nets [$net getName]]} {
      lappend mine $net
    }
  }
  set count [level_route_guides $mine]
  route_guides_report $mine
  return $count
}
