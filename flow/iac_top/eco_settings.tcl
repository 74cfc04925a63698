# Top ECO margins and rounds
# Each round repairs on the wires that it extracted, then routes the repaired nets again, which moves them.
# In run iac_top_route_8 the third round repaired scan_out[15] to +3.0 ps, and its own extraction after the
# new route read -6.6 ps; the one pin over the transition limit, place63828/A, came back at 91.1 ps after a
# repair to the limit. The top therefore repairs data transitions to 85 ps, in up to four rounds.
#
# Setup is repaired to 20 ps, and a round starts while setup is under 8 ps. The port budgets count from the
# mean clock arrival at the registers, which the top's own timing takes over its registers and flat timing
# over the slice registers too. In make_signoff_7 the two lay 6.7 ps apart, and the ECO, which ended at
# +0.4 ps, left flat timing at -6.5 ps. The top's tree now balances its registers to the slice registers'
# mean (flow/iac_top/clock_lib.tcl); the floor covers what the balance leaves between the two, within its
# tolerance of 8 ps for a register group. Each round's route took 10 to 12 ps off what its repair reached.
set setup_margin 20
set setup_floor 8
set eco_last_round 4
set slew_repair_limit 85

# Size clock drivers only, as the tree stage does
# The drivers over 60 ps at the top are BUFx24 trunk and column buffers, already at the largest size. A clone
# hangs on the driver's input net, the trunk, and stands at the far loads, so it adds a second long wire to
# the trunk that the round's extraction has not seen. In iac_top_route_10 the first round cloned four column
# buffers and the second three more drivers; after the second round the trunk buffers' inputs read 185 to
# 285 ps and hold -38.4 ps at FF.
set eco_clock_split 0
