# One corner in the session, so that each view keeps its own clock to
# output. The SDC has no driving cell, because the model would count the
# clock port's driver into every arc.
set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
if {[info exists ::env(VIEW_DB)]} {
  read_db $::env(VIEW_DB)
} else {
  read_db $::env(RESULTS_DIR)/6_final.odb
}
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
source $::env(VIEW_SDC)

# TEST VIEW
# Ports held by case analysis get no arcs. The test view is written from the
# capture SDC with scan_mode set free as well, so that both scan_en and
# scan_mode are timed.
if {[info exists ::env(VIEW_FREE_PORTS)]} {
  foreach port $::env(VIEW_FREE_PORTS) {
    unset_case_analysis [get_ports $port]
  }
}

set library dmap_$corner
if {[info exists ::env(VIEW_LIBRARY)]} {
  set library $::env(VIEW_LIBRARY)
}
write_timing_model -library_name $library -cell_name dmap $::env(VIEW_OUT)
