# Top clock tree stage
source flow/lib/common.tcl
source flow/lib/stitch.tcl
source flow/iac_top/hold.tcl
source flow/iac_top/clock_lib.tcl
source flow/lib/clock_slew.tcl

# Read the placement with the slow and the fast corner
flow_step "Reading the placement"
flow_read_libraries $corner_names
read_db $build_dir/3_place.odb
flow_set_dont_use
flow_read_sdc func 1
flow_set_wires

# Keep the placement's spacing in every legalization
set_placement_padding -global -left $place_padding -right $place_padding

# Read the slices' register insertion from their view
set slice_view_insertion [clock_slice_insertion]
set slice_insertion [dict get $slice_view_insertion mean]
puts [format "Clock: slice registers %.1f to %.1f ps behind the slice pin, %.1f ps on average" \
  [dict get $slice_view_insertion min] [dict get $slice_view_insertion max] $slice_insertion]

# Take the slice clock pins off the clock while the tree is built
# The tree builder would put the slices on a macro tree of their own. They get their own balanced tree
# once the register tree is built.
set block [ord::get_db_block]
set slice_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    set clock_pin [$inst findITerm clk_core]
    lappend slice_clock_pins $clock_pin
    $clock_pin disconnect
  }
}
puts "Clock: [llength $slice_clock_pins] slice clock pins taken off clk_core"

# Build the register trees of both clocks
# Non-default rules are left off, since timing repair after the tree stopped on them (ODB-0445).
# The top's trees and trunk stay LVT and its clock gates RVT, unlike the slice's (flow/lib/kit.tcl). The
# top registers are padded to the slice registers anyway, and the trunk reached the slice pins 208.1 to
# 228.9 ps after the block's pin in flat timing of make_signoff_7, within the plan's 270 ps. The ECO takes a
# clock gate whose enable misses setup in SLVT (flow/iac_top/eco_clock.tcl).
flow_step "Building the clock trees"
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 -apply_ndr none
set_propagated_clock [all_clocks]

# Remove the tree builder's latency buffers
# It balanced the clock gates against the ungated registers on its own estimates, which left the top
# registers spread over 200 ps. The branches are balanced below by their timed arrival instead.
set latency_buffers {}
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]]} {
    lappend latency_buffers $inst
  }
}
foreach inst $latency_buffers {
  clock_unbuffer $inst
}
puts "Clock: [llength $latency_buffers] latency buffers of the tree builder removed"

# Split the leaf nets whose registers lie far apart
# The tree builder gave some leaf nets of ungated registers sinks up to 180 um apart, and their clock pins
# saw up to 205 ps of slew. The registers of such a net are cut into clusters of at most 30 um each way,
# and each cluster gets a BUFx4 at its centre.
set cluster_reach 30000
set leaf_nets {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
    lassign [$clock_pin getAvgXY] found x y
    dict lappend leaf_nets [[$clock_pin getNet] getName] [list $clock_pin $x $y]
  }
}
set split_nets 0
set split_buffers 0
dict for {net_name sinks} $leaf_nets {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] < 2 || $span <= 2 * $cluster_reach} {
    continue
  }
  set clusters {}
  set column {}
  foreach sink [concat [lsort -integer -index 1 $sinks] {{}}] {
    if {$sink ne {} && ([llength $column] == 0 || [lindex $sink 1] - [lindex $column 0 1] <= $cluster_reach)} {
      lappend column $sink
      continue
    }
    set cluster {}
    foreach member [lsort -integer -index 2 $column] {
      if {[llength $cluster] > 0 && [lindex $member 2] - [lindex $cluster 0 2] > $cluster_reach} {
        lappend clusters $cluster
        set cluster {}
      }
      lappend cluster $member
    }
    lappend clusters $cluster
    set column [expr {$sink eq {} ? {} : [list $sink]}]
  }
  if {[llength $clusters] < 2} {
    continue
  }
  foreach cluster $clusters {
    set x [expr {[tcl::mathop::+ {*}[lmap member $cluster {lindex $member 1}]] / [llength $cluster] * 1e-3}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $cluster {lindex $member 2}]] / [llength $cluster] * 1e-3}]
    set loads [lmap member $cluster {sta::find_pin "[[[lindex $member 0] getInst] getName]/CLK"}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads -location [list $x $y] \
      -buffer_name clkbuf_split_${split_buffers}_ -net_name clknet_split_${split_buffers}_
    incr split_buffers
  }
  incr split_nets
}
puts "Clock: $split_nets leaf nets split into $split_buffers clusters"

# Build the clock trunk along the spine's centre line
# A BUFx24 at the clock pin starts the trunk, and as many more as there are slice columns but one stand at
# even steps from the clock pin to the last column, so that every trunk wire has the same length (about
# 100 um). Each column's pin buffers hang on the trunk wire that passes the column, which keeps each column
# as many stages from the clock pin as one trunk buffer for each column did, since each repeater adds a
# stage of about 25 ps at SS. With the resizer's repeaters and a buffer at every node, the easternmost
# slice pins were 11 stages and 350 ps from the clock pin (iac_top_route_9).
# The trunk wires had twice the width and spacing on M6 and M7, but the extraction gives a wire of that
# width the resistance of the minimum width: 701 ohm for 58.9 um of M6 (11.9 ohm/um) on the routed top of
# iac_top_route_11. With a buffer at each column, the trunk wires from column to column were 112 to 120 um
# long, and their far ends read 59.4 and 64.3 ps at SS, over the 60 ps clock limit. The far-end transition
# grows with the square of the length, so the even steps of about 100 um leave some 10 ps of margin.
flow_step "Building the clock trunk"
set port [$block findBTerm clk_core]
set port_net [$port getNet]
set port_box [$port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set columns {}
foreach pin $slice_clock_pins {
  lassign [$pin getAvgXY] found x y
  dict lappend columns $x $pin
}
set column_xs [lsort -integer [dict keys $columns]]
set pin_ys [lmap pin $slice_clock_pins {lindex [$pin getAvgXY] 2}]
set centre_y [expr {([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2}]
set root_inputs {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend root_inputs $iterm
  }
}
set buffer_master BUFx24_ASAP7_75t_L
set trunk_nets {}
set last_x [lindex $column_xs end]
set trunk_count [llength $column_xs]
set trunk_step [expr {($last_x - $port_x) / double($trunk_count)}]
set net [clock_buffer clkbuf_trunk_0 $buffer_master $port_net $port_x $centre_y]
set trunk_drivers [list clkbuf_trunk_0]
for {set k 1} {$k <= $trunk_count} {incr k} {
  set end_x [expr {$k == $trunk_count ? $last_x : int(round($port_x + $k * $trunk_step))}]
  lappend trunk_nets [list $end_x $net]
  if {$k < $trunk_count} {
    set net [clock_buffer clkbuf_trunk_$k $buffer_master $net $end_x $centre_y]
    lappend trunk_drivers clkbuf_trunk_$k
  }
}
puts [format "Clock: trunk buffers every %.1f um from the clock pin at x = %.1f um" [expr {$trunk_step / 1000.0}] \
  [expr {$port_x / 1000.0}]]

# Hang the register trees' roots and the columns on the trunk wire that passes them
# Each trunk wire runs east from its buffer, so a root or a column takes the first wire that reaches past it.
# Taken by the nearest buffer instead, a root beyond it stretched that wire by up to 56 um.
proc clock_trunk_net {x} {
  global trunk_nets
  foreach node $trunk_nets {
    if {[lindex $node 0] >= $x} {
      return [lindex $node 1]
    }
  }
  return [lindex $trunk_nets end 1]
}

# Each root hangs on a BUFx12f of its own on the spine's centre line, at the root's x, so that the trunk wire
# carries no long stub to it. The top registers are padded to the slices anyway, so the stage costs nothing.
set tap_count 0
foreach iterm $root_inputs {
  lassign [[$iterm getInst] getLocation] x y
  $iterm disconnect
  $iterm connect [clock_buffer clkbuf_trunk_tap_$tap_count BUFx12f_ASAP7_75t_L [clock_trunk_net $x] $x $centre_y]
  incr tap_count
}
puts "Clock: trunk of [llength $trunk_drivers] $buffer_master from the clock pin to x = [expr {[lindex $column_xs end] / 1000.0}] um"

# Hang each slice pin on the trunk through a BUFx24 of its own
# The column's BUFx24s stand side by side on the spine's centre line at the column, each driving one slice
# pin over 43 um, so that no stage is added. The router takes that wire as a leaf net, on the signal layers
# below the trunk's, and the global routing stage keeps it off M3 (flow/iac_top/route.tcl). One BUFx24 for
# both pins of a column drove about
# 45 fF with the pins' 14 fF, and on the routed top the slice pins read 60.5 to 63.0 ps at SS, over the
# clock limit, with no larger buffer to size to (iac_top_route_10). A buffer beside each pin cost a stage of
# about 32 ps. The branches are hung now, before any arrival is measured, since the arrivals at sinks that
# were connected just before a measurement came out stale.
set slice_pin_names {}
set column_buffers {}
foreach x $column_xs {
  set index [lsearch $column_xs $x]
  set buffers {}
  set pin_index 0
  foreach pin [dict get $columns $x] {
    set name clkbuf_slices_column_${index}_$pin_index
    set pin_net [clock_buffer $name $buffer_master [clock_trunk_net $x] $x $centre_y]
    lappend trunk_drivers $name
    lappend buffers [$block findInst $name]
    $pin connect $pin_net
    lappend slice_pin_names [[$pin getInst] getName]/clk_core
    incr pin_index
  }
  lappend column_buffers $buffers
}

# Return the nets driven by the trunk and column buffers
proc clock_trunk_wires {} {
  global trunk_drivers
  set block [ord::get_db_block]
  return [lmap name $trunk_drivers {[[$block findInst $name] findITerm Y] getNet}]
}

# Route the trunk and column wires at twice the spacing, at the minimum width
# At twice the width, the router's short steps in the other direction (M6 north and south, M7 east and
# west) broke the kit's rules M6.W.3 and M7.W.3, which forbid an even multiple of the minimum width across
# the preferred direction: 7 markers by the trunk buffers in 470 of the top's 2,350 DRC windows (top
# sign-off of iac_top_route_11, attempt b). The extraction gave the double width the minimum width's
# resistance, and the tree's estimate below already takes that resistance, which the minimum width keeps.
# The rule gives no width, so every layer keeps its minimum width (ODB-1003 names each layer).
create_ndr -name clock_trunk -spacing {M6:M7 0.08}
foreach net [clock_trunk_wires] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Estimate the trunk and column wires as M6 and M7
# The placement estimate takes every clock wire as M5, which suits the leaf nets but gives the trunk 1.6
# times its resistance. After each estimate, these nets get a line along the spine with a stub to each
# load: a pi model of the whole wire and an Elmore delay to each load, at the trunk's resistance and
# capacitance per um as extracted on the routed top of iac_top_route_11: 11.9 ohm/um whatever the width,
# and 19.4 fF on the 120 um of clkbuf_trunk_1's wire. The estimate had taken half that resistance for the
# double width.
set trunk_resistance 0.0119
set trunk_capacitance 0.16
proc clock_trunk_parasitics {} {
  global trunk_resistance trunk_capacitance
  set r $trunk_resistance
  set c $trunk_capacitance
  foreach net [clock_trunk_wires] {
    set driver [$net getFirstOutput]
    lassign [$driver getAvgXY] found driver_x driver_y
    set driver_x [expr {$driver_x * 1e-3}]
    set driver_y [expr {$driver_y * 1e-3}]
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set lib_pin [lindex [get_lib_pins */[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]] 0]
      set pin_cap [get_property $lib_pin capacitance]
      lappend loads [list $pin_name [expr {$x * 1e-3 - $driver_x}] [expr {abs($y * 1e-3 - $driver_y)}] $pin_cap]
    }
    set wire 0.0
    set far 0.0
    foreach load $loads {
      lassign $load name along stub pin_cap
      set wire [expr {$wire + $stub}]
      set far [expr {max($far, abs($along) + $stub)}]
    }
    set xs [concat 0.0 [lmap load $loads {lindex $load 1}]]
    set wire [expr {$wire + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    sta::set_pi_model [get_full_name [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]] \
      [expr {max(1e-3, $c * $wire / 6)}] [expr {max(1e-3, 12.0 / 25 * $r * $far)}] [expr {max(1e-3, 5 * $c * $wire / 6)}]
    foreach load $loads {
      lassign $load name along stub pin_cap
      set beyond [expr {$stub * $c + $pin_cap}]
      foreach other $loads {
        lassign $other other_name other_along other_stub other_cap
        if {$other_name ne $name && $other_along * $along > 0 && abs($other_along) > abs($along)} {
          set beyond [expr {$beyond + ($other_stub + abs($other_along) - abs($along)) * $c + $other_cap}]
        }
      }
      set elmore [expr {$r * abs($along) * ($c * abs($along) / 2 + $beyond) + $r * $stub * ($c * $stub / 2 + $pin_cap)}]
      sta::set_elmore "[[$driver getInst] getName]/[[$driver getMTerm] getName]" $name [expr {max(1e-3, $elmore)}]
    }
  }
}

proc clock_estimate {} {
  estimate_parasitics -placement
  clock_trunk_parasitics
}

# Take out repeaters that the clock net repair puts on the trunk and column wires
# The estimate takes every clock wire as M5, with 1.6 times the resistance of the M6 and M7 trunk.
proc clock_trunk_repeaters {before} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach net [clock_trunk_wires] {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && ![dict exists $before [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
          clock_unbuffer $inst
          incr removed
          set found 1
          break
        }
      }
    }
  }
  return $removed
}

# Buffer the other long clock wires now, so that the balance below includes those buffers
# Every 60 um at most: with the resizer's own length, the upper levels of the register trees drove their leaf
# buffers over up to 180 um, with up to 123 ps at their inputs on the tree stage's estimate (iac_top_route_7).
# The limit brought the worst to 82 ps on the same tree.
set clock_wire_length 60
set existing {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
clock_estimate
repair_clock_nets -max_wire_length $clock_wire_length
puts "Clock: [clock_trunk_repeaters $existing] repeaters taken off the trunk"

# Size up the drivers of clock pins over the clock limit before the balance
# Drivers are not split here, since the estimate takes the upper levels of the register trees as M5, which
# routes on M6 and M7. Split on that estimate, 19 drivers added a stage each and put the top registers
# 90 ps later. The ECO repairs the extracted wires.
clock_estimate
clock_repair_slew 3 clock_estimate 0
detailed_placement

# Group the clk_core registers by the clock gate above them, or by their clock net where none is
clock_group_registers

# Delay the early groups up to the late ones
# The target lies 30 ps below the latest group, or at the arrival that nine in ten registers reach if
# that is earlier, so that a few late groups, such as those behind a repeated long wire, do not set it.
# Every earlier group is brought to within the tolerance of it. The first round takes a buffer as slower
# than it is, and later rounds use each group's own measured gain, since what a buffer gave differed widely
# between groups. A group that overshoots by more than half its gain loses buffers of its own chain.
flow_step "Balancing the register groups"
set delay_estimate 30.0
set balance_tolerance 8.0
set chains {}
set gains {}
set column_chains {}
set target ""
for {set pass 0} {$pass < 2} {incr pass} {
  for {set round 0} {$round < 5} {incr round} {
    clock_estimate
    set means {}
    dict for {key pins} $groups {
      dict set means $key [clock_mean_latency $pins]
    }
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set earliest [tcl::mathfunc::min {*}[dict values $means]]
    if {$target eq ""} {
      set ranked {}
      dict for {key mean} $means {
        lappend ranked [list $mean [llength [dict get $groups $key]]]
      }
      set counted 0
      foreach entry [lsort -real -index 0 $ranked] {
        lassign $entry mean count
        incr counted $count
        if {$counted >= 0.9 * [llength $register_clock_pins]} {
          set target [expr {min($mean, $latest - 30.0)}]
          break
        }
      }
    }
    puts [format "Clock: %d register groups from %.1f to %.1f ps, target %.1f ps" [dict size $means] $earliest $latest $target]
    set added 0
    set removed 0
    set pending {}
    dict for {key mean} $means {
      set gain [expr {[dict exists $gains $key] ? [dict get $gains $key] : $delay_estimate}]
      set count [expr {int(round(($target - $mean) / $gain))}]
      if {$target - $mean > $balance_tolerance && $count > 0} {
        dict lappend chains $key {*}[clock_delay [dict get $group_inputs $key] $count]
        incr added $count
        dict set pending $key [list $mean $count]
      } elseif {$mean - $target > $balance_tolerance && [dict exists $chains $key] && [llength [dict get $chains $key]] > 0} {
        set chain [dict get $chains $key]
        set count [expr {min([llength $chain], int(round(($mean - $target) / $gain)))}]
        if {$count == 0} {
          continue
        }
        foreach name [lrange $chain end-[expr {$count - 1}] end] {
          clock_unbuffer [$block findInst $name]
        }
        dict set chains $key [lrange $chain 0 end-$count]
        incr removed $count
      }
    }
    if {$removed > 0} {
      puts "Clock: $removed delay buffers taken out of groups that overshot"
    }
    if {$added == 0 && $removed == 0} {
      break
    }
    if {$added == 0} {
      continue
    }
    detailed_placement
    clock_estimate
    set gained 0.0
    dict for {key entry} $pending {
      lassign $entry mean count
      set gain [expr {[clock_mean_latency [dict get $groups $key]] - $mean}]
      dict set gains $key [expr {max(5.0, $gain / $count)}]
      set gained [expr {$gained + $gain}]
    }
    set delay_estimate [expr {max(5.0, $gained / $added)}]
    puts [format "Clock: %d delay buffers added, %.1f ps a buffer" $added $delay_estimate]
  }
  clock_estimate
  set late_groups {}
  dict for {key pins} $groups {
    lappend late_groups [list $key [clock_mean_latency $pins] [llength $pins]]
  }
  set late_groups [lsort -real -decreasing -index 1 $late_groups]
  foreach entry [concat [lrange $late_groups 0 4] [lrange $late_groups end-2 end]] {
    lassign $entry key mean count
    puts [format "Clock: group %s, %d registers at %.1f ps" $key $count $mean]
  }
  set register_mean [clock_mean_latency $register_clock_pins]
  puts [format "Clock: %d top registers on clk_core at %.1f ps" [llength $register_clock_pins] $register_mean]

  # Delay each slice column until its slice registers meet the top registers' target
  # The first round adds only half the buffers that it finds wanting, since its arrivals at the slice pins came
  # out up to 100 ps early against a fresh session's (the later rounds agreed with one), rounded up, so that a
  # column short by less than two buffers still gets one: rounded down, the second pass of run iac_top_route_7
  # added none and left three columns 32 ps before the fourth. A column that overshoots loses buffers of its
  # own chain.
  flow_step "Balancing the slice columns"
  set slice_target [expr {$target - $slice_insertion}]
  for {set round 0} {$round < 4} {incr round} {
    detailed_placement
    clock_estimate
    set changed 0
    foreach x $column_xs buffers $column_buffers {
      set names [lmap pin [dict get $columns $x] {string cat [[$pin getInst] getName] /clk_core}]
      set mean [clock_mean_latency $names]
      puts [format "Clock: slice column at x = %.1f um clocked at %.1f ps, target %.1f ps" [expr {$x / 1000.0}] $mean $slice_target]
      if {$slice_target - $mean > $balance_tolerance} {
        set count [expr {$round == 0 ? int(ceil(0.5 * ($slice_target - $mean) / $delay_estimate)) :
          int(round(($slice_target - $mean) / $delay_estimate))}]
        if {$count > 0} {
          dict lappend column_chains $x {*}[clock_delay [lmap buffer $buffers {$buffer findITerm A}] $count \
            [[lindex $buffers 0] getLocation]]
          incr changed $count
        }
      } elseif {$mean - $slice_target > $balance_tolerance && [dict exists $column_chains $x]} {
        set chain [dict get $column_chains $x]
        set count [expr {min([llength $chain], int(round(($mean - $slice_target) / $delay_estimate)))}]
        if {$count > 0} {
          foreach name [lrange $chain end-[expr {$count - 1}] end] {
            clock_unbuffer [$block findInst $name]
          }
          dict set column_chains $x [lrange $chain 0 end-$count]
          incr changed $count
        }
      }
    }
    if {$changed == 0} {
      break
    }
  }

  # Raise the target when the latest slice column can't be brought early enough
  # The trunk reaches the east columns late, so with a slow slice the top registers wait for the slices.
  detailed_placement
  clock_estimate
  set latest_column 0.0
  foreach x $column_xs {
    set names [lmap pin [dict get $columns $x] {string cat [[$pin getInst] getName] /clk_core}]
    set latest_column [expr {max($latest_column, [clock_mean_latency $names])}]
  }
  set needed [expr {$latest_column + $slice_insertion}]
  if {$needed - $target <= $balance_tolerance} {
    break
  }
  puts [format "Clock: the latest slice column puts its registers at %.1f ps, so the top registers are padded to it" $needed]
  set target $needed
}
detailed_placement
clock_estimate
set slice_mean [clock_mean_latency $slice_pin_names]
puts [format "Clock: slice pins at %.1f ps, slice registers at %.1f ps, top registers at %.1f ps" \
  $slice_mean [expr {$slice_mean + $slice_insertion}] $register_mean]

# Estimate both domains through the hierarchy
# The slice registers lie between their pins' latencies plus the view's earliest and latest arrival. The skew of 100 ps and the
# insertion delay of 595 ps are the specification's limits for each domain over both levels.
set skew_limit 100.0
set insertion_limit 595.0
# The lines are kept in clock_report_lines as well, since the latencies can't be read inside a report file.
proc clock_hierarchy_report {} {
  global register_clock_pins ring_clock_pins slice_pin_names slice_view_insertion skew_limit insertion_limit
  global clock_report_lines
  set clock_report_lines {}
  lassign [clock_latency_range $register_clock_pins] top_first top_last
  lassign [clock_latency_range $slice_pin_names] pin_first pin_last
  set slice_first [expr {$pin_first + [dict get $slice_view_insertion min]}]
  set slice_last [expr {$pin_last + [dict get $slice_view_insertion max]}]
  set core_skew [expr {max($top_last, $slice_last) - min($top_first, $slice_first)}]
  set core_insertion [expr {max($top_last, $slice_last)}]
  lappend clock_report_lines [format "Clock: clk_core top registers %.1f to %.1f ps, slice pins %.1f to %.1f ps, slice registers %.1f to %.1f ps" \
    $top_first $top_last $pin_first $pin_last $slice_first $slice_last]
  lassign [clock_latency_range $ring_clock_pins] ring_first ring_last
  set ring_skew [expr {$ring_last - $ring_first}]
  set faults {}
  foreach clock {clk_core clk_ring} skew [list $core_skew $ring_skew] insertion [list $core_insertion $ring_last] {
    lappend clock_report_lines [format "CLOCK_TREE %s skew %.1f ps, insertion delay %.1f ps through the hierarchy" \
      $clock $skew $insertion]
    if {$skew > $skew_limit || $insertion > $insertion_limit} {
      lappend faults [format "%s skew %.1f ps, insertion %.1f ps" $clock $skew $insertion]
    }
  }
  puts [join $clock_report_lines \n]
  return $faults
}
set faults [clock_hierarchy_report]

# Report the trees and any miss of the limits
# A miss is reported, not fatal, since the estimate rests on the view's middle latency and the flat
# timing of both levels is the measure.
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1
write_db $build_dir/4_cts_tree.odb
if {[llength $faults] > 0} {
  puts "CLOCK_TREE MISS: [join $faults {, }]"
}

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
clock_estimate
report_checks -from [get_ports shd_req0_valid] -format full_clock -digits 1

# Repair design rules with scan_en free, so that its tree is repaired too
flow_step "Repairing design rules"
unset_case_analysis [get_ports scan_en]
flow_read_sdc func 1
clock_estimate
set existing {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
repair_clock_nets -max_wire_length $clock_wire_length
puts "Clock: [clock_trunk_repeaters $existing] repeaters taken off the trunk"
repair_design

# Repair setup with scan_en held, as sign-off times the functional mode
flow_step "Repairing setup"
flow_read_sdc func
clock_estimate
repair_timing -setup -setup_margin 10
report_worst_slack -max -digits 1

# Repair hold with scan_en free, so that the shift paths are covered too
flow_step "Repairing hold"
unset_case_analysis [get_ports scan_en]
flow_read_sdc func 1
clock_estimate
allow_hold_buffers
repair_timing -hold -hold_margin 8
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
clock_estimate
clock_hierarchy_report
utl::teeFileBegin $build_dir/4_cts_report.txt
flow_report_timing slow
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 1
report_checks -path_delay min -corner slow -group_path_count 5 -format end -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1
puts [join $clock_report_lines \n]
flow_report_design
utl::teeFileEnd
flow_write_stage 4_cts
flow_step "Done"
