set path $::env(FAULT_DB)
read_db $path

# REMOVE EVERY ROW
set rows [[ord::get_db_block] getRows]
foreach row $rows {
  odb::dbRow_destroy $row
}
puts "drop_rows: [llength $rows] rows removed"

# Written beside the original and renamed over it, because the file may be a hard link to a kept build.
write_db $path.fault
file rename -force $path.fault $path
