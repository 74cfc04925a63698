# Slice global routing settings

# Keep 15% of each routing layer's tracks back for the detailed router
# With the platform's quarter, global routing of make_signoff_7's slice ended with 446 overflows, all within
# 20 um of the south-west corner, where the request pins enter and the cells stood at 55% density after
# global placement, while no layer was more than 59% used over the whole slice. With 15% the same clock tree
# routed with no overflow. The top keeps 15% for the same reason.
set routing_layer_adjustment 0.15

# End the detailed route after 40 iterations
# In make_signoff_7 the router was down to one M3 spacing violation by its 29th iteration, which then stayed
# to the 53rd, whose stubborn-tile pass ran for more than 35 minutes without finishing. The ECO stage routes
# again with the wires of every net named in a violation taken off, so it takes over what is left.
set route_end_iteration 40
