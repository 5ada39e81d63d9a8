set path $::env(FAULT_DB)
read_db $path

# REMOVE EVERY TENTH STANDARD CELL
set count 0
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {[incr count] % 10 == 0} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "drop_cells: $removed of $count cells removed"

# Written beside the original and renamed over it, because the file may be a hard link to a kept build.
write_db $path.fault
file rename -force $path.fault $path
