# Slice global routing settings

# Keep 15% of each routing layer's tracks back for the detailed router
# With the platform's quarter, global routing of make_signoff_7's slice ended with 446 overflows, all within
# 20 um of the south-west corner, where the request pins enter and the cells stood at 55% density after
# global placement, while no layer was more than 59% used over the whole slice. With 15% the same clock tree
# routed with no overflow. The top keeps 15% for the same reason.
set routing_layer_adjustment 0.15
