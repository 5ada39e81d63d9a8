set flow_dir [file dirname [info script]]
source $flow_dir/scan_stitch.tcl
source $flow_dir/clone.tcl
source $flow_dir/tie_share.tcl
source $flow_dir/scan_control_tree.tcl
source $flow_dir/spares.tcl

# PORT BUFFERS
# The flow buffered its ports before the chains were stitched, so the scan
# inputs now reach a flop's SCD and the scan outputs come from a flop that
# also feeds logic. Those ports get their buffer here.
source $flow_dir/port_buffers.tcl
set buffered [buffer_ports_meeting_logic sg13g2_buf_2]
utl::info FLW 971 "Ports buffered after stitching: [llength $buffered] ([join $buffered { }])."

# SUPPLY PINS
# Port buffers, timing-driven buffers, clones, tie cells, the scan control
# trees and the spare cells join VDD and VSS.
global_connect
foreach object $::spare_untouchables {
  $object setDoNotTouch 1
}
