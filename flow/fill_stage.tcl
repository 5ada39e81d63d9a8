# METAL FILL
# The routed database with the metal fill of flow/metal_fill.tcl. Without
# FILL_STAGE_IN it is the flow's fill step (5_route.odb to 6_1_fill.odb).
# With it, a filled copy of that database for the extraction rules.
source $::env(SCRIPTS_DIR)/load.tcl
if {[info exists ::env(FILL_STAGE_IN)]} {
  load_design $::env(FILL_STAGE_IN) 5_route.sdc
} else {
  load_design 5_route.odb 5_route.sdc
}
source [file join [file dirname [info script]] metal_fill.tcl]
if {[info exists ::env(FILL_STAGE_OUT)]} {
  write_db $::env(FILL_STAGE_OUT)
} else {
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
