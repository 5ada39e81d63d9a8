# The L-shaped die gives the block system-reserved obstructions over the
# notch. The flow's final step deletes every obstruction before it writes the
# DEF and stops on those (ODB-1111), so they are skipped here.
rename odb::dbObstruction_destroy ::dmap_obstruction_destroy
proc odb::dbObstruction_destroy {obstruction} {
  if {![$obstruction isSystemReserved]} {
    ::dmap_obstruction_destroy $obstruction
  }
}
