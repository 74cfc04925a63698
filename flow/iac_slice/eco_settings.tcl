# Slice ECO rounds

# Repair in up to four rounds
# A clock driver over the clock transition limit that is already at its family's largest size is split, and
# the round then repairs hold on the new clock nets without their wires. In make_signoff_7 each of the first
# three rounds split one or two such drivers, and each left hold misses on the scan inputs of the L2
# request registers that its own extraction found after the route: -15.9, -8.6 and -12.6 ps at FF, with
# no clock driver left over the limit after the third. A fourth round repairs on extracted wires alone.
set eco_last_round 4
