# DECAP
# The free row sites take the kit's decap cells ahead of detailed routing,
# so the router sees them, and their Activ counts toward the kit's density
# rule. sg13g2_decap_4 carries more Activ for its area than sg13g2_decap_8.
# The filler placer must close every gap, so the plain fill cells narrower
# than the smallest decap take what is left.
set db [ord::get_db]
set decap_width [tcl::mathfunc::min {*}[lmap name $::env(DECAP_CELLS) {[$db findMaster $name] getWidth}]]
set narrow [lmap name $::env(FILL_CELLS) {
  expr {[[$db findMaster $name] getWidth] < $decap_width ? $name : [continue]}
}]
filler_placement [concat $::env(DECAP_CELLS) $narrow]

# Antenna repair after detailed routing and the ECO round need free sites
# for their diodes and buffers: with every site taken, legalization failed
# (DPL-0036). Every eighth decap goes again, and the fill step after routing
# fills what is left over.
set count 0
set freed 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getInsts]] {
  if {[lsearch -exact $::env(DECAP_CELLS) [[$inst getMaster] getName]] >= 0 && [incr count] % 8 == 0} {
    odb::dbInst_destroy $inst
    incr freed
  }
}
global_connect
check_placement
utl::info FLW 968 "Free row sites filled with [join $::env(DECAP_CELLS) {, }] and [join $narrow {, }], $freed of $count decaps taken out again."
