# The ECO round of flow/eco.tcl on stepping B0, whose free row sites hold
# decap cells placed before detailed routing. Only the plain fill cells are
# taken out and put back, so the decaps keep their places and the router
# finds them where it left them.
rename remove_fillers remove_every_filler
proc remove_fillers {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $::env(FILL_CELLS) [[$inst getMaster] getName]] >= 0} {
      odb::dbInst_destroy $inst
    }
  }
}
source [file join [file dirname [info script]] eco.tcl]
