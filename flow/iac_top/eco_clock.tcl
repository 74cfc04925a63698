# Top clock balance on the routed wires
# The tree stage balances the top registers and the slice columns on estimated wires. Extracted, the routed
# top of run iac_top_route_7 had its register groups spread by 14.5 ps (standard deviation) around the
# global route's latencies: each buffer of the delay chains came out about 5 ps slower, and the branches
# behind the clock gates up to 28 ps faster. The slice pins were 47 ps apart. The ECO's first round reads the
# extracted latencies and moves each slice column and each register group by whole delay buffers towards
# one target, before any timing repair. The later rounds leave the clock alone.
source flow/iac_top/clock_lib.tcl

# Return the delay buffers in front of a list of pins on one net, nearest first
# The chain ends at the first driver that is no delay buffer, or that drives anything else.
proc eco_clock_chain {inputs} {
  set chain {}
  set expected [lsort [lmap iterm $inputs {$iterm getId}]]
  set net [[lindex $inputs 0] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![string match clkbuf_*delay_* [$inst getName]]} {
      break
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getId]
      }
    }
    if {[lsort $loads] ne $expected} {
      break
    }
    lappend chain $inst
    set expected [list [[$inst findITerm A] getId]]
    set net [[$inst findITerm A] getNet]
  }
  return $chain
}

# Move a set of pins by a number of delay buffers, later if positive and earlier if negative
# Buffers come out of the pins' own chain, farthest first, since the nearest one drives the pins with the
# strength of the tree's own driver, and go in as a new chain in front of the pins.
# Returns the names of the nets whose pins changed without a new cell on them, which lose their wires in the
# ECO. A name may belong to a net that a later removal in the same chain takes out.
proc eco_clock_move {inputs count} {
  if {$count > 0} {
    clock_delay $inputs $count
    return {}
  }
  set nets {}
  set chain [eco_clock_chain $inputs]
  foreach inst [lrange $chain [expr {[llength $chain] + $count}] end] {
    lappend nets [[[$inst findITerm A] getNet] getName]
    clock_unbuffer $inst
  }
  return $nets
}

# Balance the slice columns and the top register groups on the extracted wires
# The slice pins are brought to the latest of the columns' earliest reachable latencies, and the top
# registers to that plus the slice registers' mean arrival behind their pin (flow/iac_top/clock_lib.tcl).
# Sets eco_clock_nets to the nets that lose their wires, and returns the number of buffers added and removed.
proc eco_clock_balance {} {
  global groups group_inputs register_clock_pins slice_master delay_prefix eco_clock_nets
  set block [ord::get_db_block]
  set delay_prefix clkbuf_eco_delay_
  set eco_clock_nets {}

  # Measure what one delay buffer gives on the routed wires, on up to 200 of the tree stage's chain buffers
  set gains {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_delay_* [$inst getName]] && [llength $gains] < 200} {
      set name [$inst getName]
      lappend gains [expr {[clock_latency $name/Y] - [clock_latency $name/A]}]
    }
  }
  if {[llength $gains] == 0} {
    flow_fail "no delay buffers of the tree stage to measure"
  }
  set gain [expr {[tcl::mathop::+ {*}$gains] / [llength $gains]}]

  # Columns: the slice pins on each column buffer, and the chain in front of that buffer
  set columns {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
      set column_buffer [[[$inst findITerm clk_core] getNet] getFirstOutput]
      dict lappend columns [[$column_buffer getInst] getName] [$inst getName]/clk_core
    }
  }
  set insertion [clock_slice_insertion]
  set reachable {}
  set column_means {}
  dict for {column pins} $columns {
    set mean [clock_mean_latency $pins]
    dict set column_means $column $mean
    set chain [eco_clock_chain [list [[$block findInst $column] findITerm A]]]
    lappend reachable [expr {$mean - [llength $chain] * $gain}]
  }
  set pin_target [tcl::mathfunc::max {*}$reachable]
  set register_target [expr {$pin_target + [dict get $insertion mean]}]
  puts [format "ECO clock: %.1f ps a delay buffer, slice pins %.1f to %.1f ps, target %.1f ps; top registers' target %.1f ps" \
    $gain [tcl::mathfunc::min {*}[dict values $column_means]] [tcl::mathfunc::max {*}[dict values $column_means]] \
    $pin_target $register_target]

  # Move the columns, then the register groups, each to within half a buffer of its target
  set added 0
  set removed 0
  dict for {column mean} $column_means {
    set count [expr {int(round(($pin_target - $mean) / $gain))}]
    if {$count != 0} {
      lappend eco_clock_nets {*}[eco_clock_move [list [[$block findInst $column] findITerm A]] $count]
      incr [expr {$count > 0 ? "added" : "removed"}] [expr {abs($count)}]
    }
  }
  clock_group_registers
  set moved_groups 0
  set latest 0.0
  set earliest 1e9
  dict for {key pins} $groups {
    set mean [clock_mean_latency $pins]
    set count [expr {int(round(($register_target - $mean) / $gain))}]
    if {$count < 0} {
      set count [expr {-min(-$count, [llength [eco_clock_chain [dict get $group_inputs $key]]])}]
    }
    if {$count != 0} {
      lappend eco_clock_nets {*}[eco_clock_move [dict get $group_inputs $key] $count]
      incr [expr {$count > 0 ? "added" : "removed"}] [expr {abs($count)}]
      incr moved_groups
    }
    set predicted [expr {$mean + $count * $gain}]
    set latest [expr {max($latest, $predicted)}]
    set earliest [expr {min($earliest, $predicted)}]
  }
  puts [format "ECO clock: %d of %d register groups moved, %d delay buffers added and %d taken out; groups predicted from %.1f to %.1f ps" \
    $moved_groups [dict size $groups] $added $removed $earliest $latest]
  incr added [eco_clock_gate_enables $gain]
  return [expr {$added + $removed}]
}

# Return the registers behind a clock gate, through the buffers of its branch
proc eco_clock_gate_registers {inst} {
  set registers {}
  set outputs [list [$inst findITerm GCLK]]
  while {[llength $outputs] > 0} {
    set next {}
    foreach output $outputs {
      if {[$output getNet] eq "NULL"} {
        continue
      }
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
          lappend next [[$iterm getInst] findITerm Y]
        } else {
          lappend registers [[$iterm getInst] getName]
        }
      }
    }
    set outputs $next
  }
  return [lsort -unique $registers]
}

# Clock gates whose enable misses setup
# A clock gate of the top stands at the head of its registers' branch, about 100 ps before them, while the
# port budgets count from the mean arrival at the registers. In make_signoff_7, after the first ECO round,
# the enable of shader port 0's output gate, reached from the input shd_rsp0_ready through the response
# crossbar in the channel and back, missed setup by 35.5 ps at SS with no repair of sizing left, and the
# gates of ports 1 and 2 stood at 9.9 and 8.7 ps. A gate whose enable misses the setup margin takes the same
# cell in super-low Vt, whose setup time at SS is about 36 ps against the regular cell's 58 (the same
# footprint and function; the RTL names the regular one). A gate still short takes whole delay buffers in
# front of its clock pin, for the margin and half a buffer more, since the new wires are not in the
# extraction; its registers move later by as much. That stops short of the setup slack of the paths that
# the registers launch, less the margin; at shader port 0 those are its outputs, with 329 ps or more to spare.
# Hold into the registers is repaired after this. Returns the number of delay buffers added.
proc eco_clock_gate_enables {gain} {
  global setup_margin
  set block [ord::get_db_block]
  set added 0
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates [$inst getName]
    }
  }
  foreach name $gates {
    set enable [get_pins -quiet $name/ENA]
    if {$enable eq ""} {
      flow_fail "no enable pin $name/ENA"
    }
    set before [get_property $enable slack_max]
    if {$before eq "INF" || $before >= $setup_margin} {
      continue
    }
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    if {[regsub {_R$} $master _SL faster]} {
      replace_cell $cell $faster
    }
    set swapped [get_property $enable slack_max]
    set count 0
    if {$swapped < $setup_margin} {
      set launch 1e9
      foreach register [eco_clock_gate_registers [$block findInst $name]] {
        foreach pin [get_pins -quiet -of_objects [get_cells $register] -filter "direction == output"] {
          set slack [get_property $pin slack_max]
          if {$slack ne "INF"} {
            set launch [expr {min($launch, $slack)}]
          }
        }
      }
      set count [expr {int(ceil(($setup_margin + $gain / 2.0 - $swapped) / $gain))}]
      set count [expr {max(0, min($count, int(floor(($launch - $setup_margin) / $gain))))}]
      if {$count > 0} {
        clock_delay [list [[$block findInst $name] findITerm CLK]] $count
        incr added $count
      }
    }
    puts [format "ECO clock: gate %s, enable %.1f ps, %.1f ps as %s, %d delay buffers, %.1f ps after" \
      $name $before $swapped [get_property $cell ref_name] $count [get_property $enable slack_max]]
  }
  return $added
}
