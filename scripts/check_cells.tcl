# Cells as placed over all levels

proc fail {message} {
  puts "FAIL check_cells: $message"
  exit 1
}

# Read the settings
# The coalescer specification, section Size, plans the block at about 594,000 standard cells as placed
# with 32 memories, within 5% either way. The plan counts the final databases with their clock trees and
# hold buffers, so a placed database from before the clock tree stage falls about 80,000 cells short.
set slice_path build/iac_slice/6_final.odb
if {[info exists ::env(SLICE_ODB)]} {
  set slice_path $::env(SLICE_ODB)
}
set top_path build/iac_top/6_final.odb
if {[info exists ::env(TOP_ODB)]} {
  set top_path $::env(TOP_ODB)
}
set planned_cells 594000
if {[info exists ::env(CELLS_PLANNED)]} {
  set planned_cells $::env(CELLS_PLANNED)
}
set tolerance_pct 5.0
if {[info exists ::env(CELLS_TOLERANCE_PCT)]} {
  set tolerance_pct $::env(CELLS_TOLERANCE_PCT)
}
set planned_memories 32
foreach value [list $planned_cells $tolerance_pct] {
  if {![string is double -strict $value]} {
    fail "setting '$value' is not a number"
  }
}

# Read one level into a database of its own
proc read_level {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  puts "check_cells: reading $path"
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    fail "reading $path: $message"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    fail "$path holds no block"
  }
  return [$chip getBlock]
}

# Count the standard cells and the macros of one block
# Taps, fill, end caps and decaps carry no logic, so they are left out. Buffers, inverters and tie
# cells are counted.
proc count_level {block} {
  set cells 0
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
      dict incr macros [$master getName]
      continue
    }
    if {![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
        || [$master isFiller] || [$master isEndCap] || [string match -nocase DECAP* [$master getName]]} {
      continue
    }
    incr cells
  }
  puts "check_cells: [$block getName] has $cells standard cells, macros [expr {[dict size $macros] ? $macros : {none}}]"
  return [list $cells $macros]
}

# Count the slice
set slice_block [read_level $slice_path]
set slice_name [$slice_block getName]
lassign [count_level $slice_block] slice_cells slice_macros
if {$slice_cells == 0} {
  fail "no standard cells in $slice_name"
}
set slice_memories 0
foreach count [dict values $slice_macros] {
  incr slice_memories $count
}

# Count the top and its slice instances
set top_block [read_level $top_path]
lassign [count_level $top_block] top_cells top_macros
if {![dict exists $top_macros $slice_name]} {
  fail "no instance of $slice_name in [$top_block getName]"
}
set slice_count [dict get $top_macros $slice_name]
set top_memories 0
dict for {name count} $top_macros {
  if {$name ne $slice_name} {
    incr top_memories $count
  }
}

# Sum the levels
set total_cells [expr {$slice_count * $slice_cells + $top_cells}]
set total_memories [expr {$slice_count * $slice_memories + $top_memories}]
puts "check_cells: $slice_count x $slice_cells + $top_cells = $total_cells standard cells"
puts "check_cells: $slice_count x $slice_memories + $top_memories = $total_memories memory macros"

# Judge the totals
set low [expr {round($planned_cells * (1 - $tolerance_pct / 100.0))}]
set high [expr {round($planned_cells * (1 + $tolerance_pct / 100.0))}]
set cells_summary [format "%d cells as placed, %+.1f%% from %d (%d to %d)" $total_cells \
  [expr {100.0 * ($total_cells - $planned_cells) / $planned_cells}] $planned_cells $low $high]
set memories_summary "$total_memories memory macros ($planned_memories)"
set failures {}
if {$total_cells < $low || $total_cells > $high} {
  lappend failures $cells_summary
} else {
  puts "check_cells: pass $cells_summary"
}
if {$total_memories != $planned_memories} {
  lappend failures $memories_summary
} else {
  puts "check_cells: pass $memories_summary"
}
if {[llength $failures] > 0} {
  fail [join $failures ", "]
}
puts "PASS check_cells: $cells_summary, $memories_summary"
