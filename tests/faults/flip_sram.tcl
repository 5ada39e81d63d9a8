set path $::env(FAULT_DB)
read_db $path

# MIRROR THE FIRST SRAM IN R0
set flipped ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "R0"} {
    set flipped $inst
    break
  }
}
if {$flipped eq ""} {
  puts "flip_sram: no SRAM in R0 in $path"
  exit 1
}
# The macros are locked, so the placement status is lifted for the turn and set back.
set status [$flipped getPlacementStatus]
$flipped setPlacementStatus PLACED
$flipped setOrient MX
$flipped setPlacementStatus $status
puts "flip_sram: [$flipped getName] now MX"

# Written beside the original and renamed over it, because the file may be a hard link to a kept build.
write_db $path.fault
file rename -force $path.fault $path
