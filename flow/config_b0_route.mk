# CLOCK TREE
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 100 -sink_clustering_size 8
export PRE_CTS_TCL  = flow/clock_branches.tcl
export POST_CTS_TCL = flow/cts_post_b0.tcl

# Each channel gets a branch of its own at its mouth, and the corridor
# CLOCK_CORRIDOR_BRANCHES of them from north to south. The trunk runs down
# the corridor from the north pin, a buffer every CLOCK_TRUNK_STEP um.
export CLOCK_BRANCH_BUFFER     = sg13g2_buf_16
export CLOCK_CORRIDOR_BRANCHES = 3
export CLOCK_TRUNK_BUFFER  = sg13g2_buf_16
export CLOCK_TRUNK_STEP    = 500

# Leaves take the smallest size that holds this slew (ns, slow corner) at
# their clock pins.
export CLOCK_LEAF_SIZES = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CLOCK_LEAF_SLEW  = 0.15

# A clock gate further than CLOCK_GATE_REACH (um) from the first buffer of
# its tree moves next to it. That buffer takes the size with the earliest
# clock at its output. Every other clk buffer but the trunk and the
# branch buffers then takes the smallest of CLOCK_UPPER_SIZES that holds
# CLOCK_UPPER_SLEW (ns, slow corner) at its loads. The tree of release 1.0,
# all sg13g2_buf_16, drew a quarter of the block's power.
export CLOCK_GATE_REACH  = 50
export CLOCK_GATE_SIZES  = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CLOCK_UPPER_SIZES = sg13g2_buf_8 sg13g2_buf_16
export CLOCK_UPPER_SLEW  = 0.25

# Mean clk insertion of release 1.0 at the slow corner (ns). Branches are
# brought up to it, or to within CLOCK_BRANCH_SPREAD of the latest branch.
export CLOCK_INSERTION     = 2.178
export CLOCK_BRANCH_SPREAD = 0.10
export CLOCK_PAD_BUFFER    = sg13g2_buf_2

# GLOBAL ROUTE
# The repairs of release 1.0, then the drive rule in a stage of its own
# (flow/drive_stage.tcl).
export POST_GLOBAL_ROUTE_TCL = flow/global_route_post.tcl
export DRIVE_RULE_SLEW       = 1.10
export DRIVE_RULE_SLACK_SLEW = 0.6
export DRIVE_RULE_SLACK      = 0.2
export DRIVE_RULE_BUFFER     = sg13g2_buf_4

# DETAILED ROUTE
export PRE_DETAIL_ROUTE_TCL = flow/decap.tcl
export DECAP_CELLS          = sg13g2_decap_4

# METAL FILL
# Metal1 to Metal5 and TopMetal1 in tiles after routing (flow/metal_fill.tcl), clear of the SRAMs and their
# halos and FILL_CLOCK_GAP (um) from every clock wire. The flow's own fill step stays off.
export USE_FILL        = 0
export FILL_RULES      = flow/fill_rules.json
export FILL_CLOCK_GAP  = 1.0
export FILL_MACRO_HALO = 5.0
