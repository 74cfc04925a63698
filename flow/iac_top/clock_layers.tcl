# Clock layers

# Route trunks on M6 and M7
# Leaf nets, those that drive registers or macro clock pins, keep the signal layers below.
set_routing_layers -clock M6-M7

# Estimate clock wires with M5's resistance and capacitance
# The placement estimate balances the top registers against the slices before any clock wire is routed.
# With the trunk layers M6 and M7 it put the top registers 37.6 ps (mean) earlier than global routing did
# in run iac_top_route_7, since the leaf wires run on the layers below. With M5 the difference was 5.6 ps
# (standard deviation 4.8 ps) on the same tree, and the slice pins agreed within 10 ps.
set_wire_rc -clock -layer M5
