# The ECO round of flow/eco.tcl on stepping B0, whose free row sites hold
# decap cells placed before detailed routing. The round takes out every
# filler as before, so that its new cells find room, and puts the decaps back
# (flow/decap.tcl) once the cells are legal, ahead of its detailed routing,
# so that the router sees them as in the routing step.
rename detailed_route detailed_route_plain
set ::decaps_back 0
proc detailed_route {args} {
  if {!$::decaps_back} {
    source [file join $::flow_dir decap.tcl]
    set ::decaps_back 1
  }
  detailed_route_plain {*}$args
}
set ::flow_dir [file dirname [info script]]
source [file join $::flow_dir eco.tcl]
