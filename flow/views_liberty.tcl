# One corner in the session, so that each view keeps its own clock to
# output. The SDC has no driving cell, because the model would count the
# clock port's driver into every arc.
set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
source $::env(VIEW_SDC)

write_timing_model -library_name dmap_$corner -cell_name dmap $::env(VIEW_OUT)
