# Slice placement screens

# Keep global placement to 40% in the 20 by 20 um of the south-west corner
# The request pins enter there, and each of them later gets a chain of hold buffers in front of its input
# buffer: 1,011 hold buffers (73.7 um2) stood in that square after the clock tree of make_signoff_7. Global
# placement had already filled it to 53% with the input register and its logic, the clock tree stage
# took it to 76%, and the square was where global routing overflowed with a quarter of the tracks kept
# back (446 overflows), where the detailed route kept one M3 spacing violation from its 29th iteration to
# its 40th, and where 76 more hold buffers of the first ECO round left the router with 1,540 violations
# after 12 iterations. With this screen, global placement of the same floorplan left the square at 17%.
create_blockage -region {0 0 20 20} -max_density 40
