# Detailed routing of an ECO on a routed design

# Take the wires off every signal net, keeping its global route
# Returns the number of nets whose wires were taken off.
proc eco_clear_all {} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  return $cleared
}

# Route in detail, up to a number of attempts, and say how it ended
# Returns "clean", "N violations" (N > 0) where violations are left after the last attempt, or
# "DRT-1231 at PIN" where the router found a pin without an access point. A route that leaves violations
# has the wires of every net named in them taken off, keeping their global routes, before the next attempt.
# An ECO's detailed route on the routed slice stopped on DRT-1231 at the scan enable pin of a flip-flop that
# the ECO had not moved, and a fresh session on the same database stopped there too. Taking off the wires
# of the 260 nets around that flip-flop got past it, but left 407 shorts and spacing violations on 250 nets
# of M2 and M3, and the same 407 stayed after those nets and then every signal wire were taken off in the
# same session (slice_route_8). A fresh session that routed the database from its global routes, with every
# signal wire taken off, did not stop (eco_full_route_1). The caller therefore routes every net in a new
# session where this returns anything but "clean".
proc eco_detailed_route {report_file end_iteration attempts} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    file delete $report_file
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report_file -droute_end_iter $end_iteration -verbose 1} message]
    set messages [utl::teeStringEnd]
    if {$failed} {
      if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $messages -> pin_name]} {
        puts "ECO: attempt $attempt stopped on DRT-1231 at $pin_name"
        return "DRT-1231 at $pin_name"
      }
      flow_fail "detailed routing stopped: $message"
    }
    if {![file exists $report_file]} {
      flow_fail "the detailed router wrote no report $report_file"
    }
    set channel [open $report_file]
    set report [read $channel]
    close $channel
    set violations [regexp -all -line {^\s*violation type} $report]
    if {$violations == 0} {
      return clean
    }
    if {$attempt == $attempts} {
      return "$violations violations"
    }
    set names {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $report] {
      dict set names [string map {\\ {}} $name] 1
    }
    set cleared 0
    foreach net [$block getNets] {
      if {[dict exists $names [string map {\\ {}} [$net getName]]] && [$net getWire] ne "NULL" &&
          [$net getSigType] ni {POWER GROUND}} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    puts "ECO: attempt $attempt left $violations violations on [dict size $names] nets; wires of $cleared nets taken off"
  }
}
