set flow_dir [file dirname [info script]]
source $flow_dir/scan_stitch.tcl
source $flow_dir/clone.tcl
source $flow_dir/tie_share.tcl
source $flow_dir/scan_control_tree.tcl

# SUPPLY PINS
# Port buffers, timing-driven buffers, clones, tie cells and the scan control
# trees join VDD and VSS.
global_connect
