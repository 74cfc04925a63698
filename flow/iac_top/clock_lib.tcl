# Top clock procedures
# The tree stage and the ECO on the routed top share them: the slice view's insertion, the latency of clock
# pins, the register groups, and the delay buffers that balance them.

# Read the slices' register insertion from their slow view and the slice's clock file
# The view gives the earliest and the latest clock arrival inside the slice. The slice's views stage writes
# its registers' mean arrival beside it, the reference of the port budgets. The slice's tree pads every
# branch up to its latest register, so most registers lie near the latest, and the middle of the view's
# range lay 6.7 ps below the mean that flat timing took over all sinks (make_signoff_7). A view written
# before the slice's tree gives 0 ps for the earliest arrival. Returns a dict of min, max and mean in ps.
proc clock_slice_insertion {} {
  global macro_liberty slice_master slice_clock_file
  set slice_view [dict get [dict get $macro_liberty $slice_master] slow]
  set view_channel [open $slice_view]
  set view_text [read $view_channel]
  close $view_channel
  set insertion {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([^"]+)"\)} $kind]
    if {![regexp $pattern $view_text match value]} {
      flow_fail "the slice view $slice_view has no $kind clock tree path"
    }
    dict set insertion $kind $value
  }
  if {[dict get $insertion min] <= 0} {
    flow_fail "the slice view $slice_view comes from before the slice's clock tree"
  }
  if {![file exists $slice_clock_file]} {
    flow_fail "no slice clock file $slice_clock_file"
  }
  set clock_channel [open $slice_clock_file]
  set clock_text [read $clock_channel]
  close $clock_channel
  if {![regexp -line {^clk_core ([0-9.]+)$} $clock_text -> mean]} {
    flow_fail "the slice clock file $slice_clock_file gives no mean arrival of clk_core"
  }
  if {$mean < [dict get $insertion min] || $mean > [dict get $insertion max]} {
    flow_fail "the slice registers' mean arrival $mean ps lies outside the view's range"
  }
  dict set insertion mean $mean
  return $insertion
}

# Return a clock pin's latency at the slow corner, midway between its early and its late rising arrival
# That is the latency that the port budgets and the clock check through the hierarchy count. get_property
# reads the worst arrival over both corners, so the slow corner's own report is read instead.
proc clock_latency {pin_name} {
  sta::redirect_string_begin
  report_arrival -scene slow -digits 3 [get_pins $pin_name]
  set text [sta::redirect_string_end]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    flow_fail "no rising clock arrival at $pin_name: $text"
  }
  return [expr {($early + $late) / 2.0}]
}

# Return the mean latency of a list of pins
proc clock_mean_latency {pin_names} {
  set sum 0.0
  foreach name $pin_names {
    set sum [expr {$sum + [clock_latency $name]}]
  }
  return [expr {$sum / [llength $pin_names]}]
}

# Return the earliest and the latest latency of a list of pins
proc clock_latency_range {pin_names} {
  set latencies [lmap name $pin_names {clock_latency $name}]
  return [list [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
}

# Place a clock buffer between a net and a new net
# The net takes the buffer's name with _net appended, since a net named like an instance breaks the SPEF
# for flat timing.
proc clock_buffer {name master_name input_net x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set core [$block getCoreArea]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input_net
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], int($x - [$master getWidth] / 2)))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], int($y - [$master getHeight] / 2)))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

# Delay the given input pins, all on one net, by a chain of buffers
# The chain stands at the pin's cell for a single pin, and at the net's driver for several, so that its last
# buffer drives them as the tree's own leaf buffer did, or at the location given (x y in database units).
# The buffers are named delay_prefix and a count. Returns the names of the new buffers.
set delay_master BUFx4_ASAP7_75t_L
set delay_prefix clkbuf_delay_
set delay_count 0
proc clock_delay {inputs count {location {}}} {
  global delay_master delay_prefix delay_count
  set net [[lindex $inputs 0] getNet]
  set driver [$net getFirstOutput]
  if {[llength $location] == 2} {
    lassign $location x y
  } elseif {[llength $inputs] > 1 && $driver ne "NULL"} {
    lassign [[$driver getInst] getLocation] x y
  } else {
    lassign [[[lindex $inputs 0] getInst] getLocation] x y
  }
  # For several pins the last buffer takes the master of the net's own driver, where that is a buffer, so
  # that the pins keep the slew that the tree gave them: with a BUFx4 there, 20 registers saw 76 ps
  # (iac_top_route_7), over the clock limit of 60 ps.
  set last_master $delay_master
  if {[llength $inputs] > 1 && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set last_master [[[$driver getInst] getMaster] getName]
  }
  foreach iterm $inputs {
    $iterm disconnect
  }
  set names {}
  for {set k 0} {$k < $count} {incr k} {
    set master [expr {$k == $count - 1 ? $last_master : $delay_master}]
    set net [clock_buffer $delay_prefix$delay_count $master $net $x $y]
    lappend names $delay_prefix$delay_count
    incr delay_count
  }
  foreach iterm $inputs {
    $iterm connect $net
  }
  return $names
}

# Take a buffer out and join its loads to its input net
proc clock_unbuffer {inst} {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  foreach iterm $loads {
    $iterm connect $input_net
  }
}

# Group the clk_core registers by the clock gate above them, or by their clock net where none is
# A group's delay goes in front of its gate's clock pin, or between its net and its registers' clock pins,
# so that it delays no other group. Sets groups (pin names by key), group_inputs (the pins that a group's
# delay goes in front of), register_clock_pins and ring_clock_pins.
proc clock_group_registers {} {
  global groups group_inputs register_clock_pins ring_clock_pins
  set block [ord::get_db_block]
  set groups {}
  set group_inputs {}
  set register_clock_pins {}
  set ring_clock_pins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
      continue
    }
    set root [scan_clock_root $clock_pin]
    if {$root eq "clk_ring"} {
      lappend ring_clock_pins [$inst getName]/CLK
    }
    if {$root ne "clk_core"} {
      continue
    }
    lappend register_clock_pins [$inst getName]/CLK
    set key [[$clock_pin getNet] getName]
    set input $clock_pin
    set driver [[[$clock_pin getNet] getFirstOutput] getInst]
    while {$driver ne ""} {
      if {[string match ICG* [[$driver getMaster] getName]]} {
        set key [$driver getName]
        set input [$driver findITerm CLK]
        break
      }
      set upper [[[$driver findITerm A] getNet] getFirstOutput]
      set driver [expr {$upper eq "NULL" ? "" : [$upper getInst]}]
    }
    dict lappend groups $key [$inst getName]/CLK
    if {$input eq $clock_pin || ![dict exists $group_inputs $key]} {
      dict lappend group_inputs $key $input
    }
  }
}
