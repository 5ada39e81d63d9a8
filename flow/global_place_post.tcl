set flow_dir [file dirname [info script]]
source $flow_dir/scan_stitch.tcl
source $flow_dir/clone.tcl

# SUPPLY PINS
# Port buffers, timing-driven buffers and clones join VDD and VSS.
global_connect
