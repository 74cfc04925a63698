# Hold repair cells of the top

# Let the resizer take the kit's hold buffers
# The port budgets count from a register near the mean clock arrival, and the timer gives such a path no
# credit for the clock path that it shares with the capturing register, so an input path from a shader or
# an L2 port needs 50 to 100 ps of hold delay at the slow corner with aging (iac_top_cts_6). Built from
# BUFx2 cells, about 11 ps each at the fast corner, that took nine to ten cells a bit: 12,964 hold buffers,
# 7,344 of them within 50 um of the west edge, where global routing then did not converge
# (iac_top_route_3). HB4xp67 gives 28.5 ps at the fast corner for 1.4 times a BUFx2's area, and the resizer
# picks the buffer with the most delay per area, so it takes fewer than half as many cells. The kit's other
# cells below x1 drive stay out, as the flow's dont-use list keeps them for routability.
proc allow_hold_buffers {} {
  set cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
  if {![llength $cells]} {
    flow_fail "the kit's hold buffers HB*xp67_ASAP7_75t_L are not loaded"
  }
  unset_dont_use $cells
  puts "Hold: [llength $cells] hold buffer cells allowed"
}
