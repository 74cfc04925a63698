# Top view settings

# Add the slice's typical view
# The top's stages read the slice at the slow and the fast corner only, and its typical view serves the
# top's own typical Liberty.
dict set macro_liberty $slice_master typical $slice_views/iac_slice_tt.lib
