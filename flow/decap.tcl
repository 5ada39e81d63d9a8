# DECAP
# The free row sites take the kit's decap cells ahead of detailed routing,
# so the router sees them, and their Activ counts toward the kit's density
# rule. sg13g2_decap_4 carries more Activ for its area than sg13g2_decap_8.
# Gaps narrower than four sites keep the plain fill of the fill step after
# routing.
filler_placement $::env(DECAP_CELLS)
global_connect
check_placement
