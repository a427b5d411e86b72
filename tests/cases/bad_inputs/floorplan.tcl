# Floorplan fault: a tap macro placed off its planned spot, into its own channel

source flow/common.tcl

set bad_dir build/pie/bad_inputs
if {[info exists ::env(PIE_BAD_DIR)]} {
  set bad_dir $::env(PIE_BAD_DIR)
}
set source_db build/pie/place/pie_place.odb
if {[info exists ::env(PIE_BAD_SOURCE)]} {
  set source_db $::env(PIE_BAD_SOURCE)
}
read_db $source_db
set block [ord::get_db_block]

# The low macro of tap 1 faces west, across the channel, to the high one
set moved [$block findInst {tap_slice\[1\].u_buffer.low_memory.memory}]
set across [$block findInst {tap_slice\[1\].u_buffer.high_memory.memory}]
if {$moved eq "NULL" || $across eq "NULL"} {
  fail "no tap 1 macros in $source_db"
}

# Leave 8 um of channel, where the floorplan keeps at least 15 um
set old_x [[$moved getBBox] xMin]
set new_x [expr {[[$across getBBox] xMax] + [dbu 8.0]}]
set status [$moved getPlacementStatus]
$moved setPlacementStatus PLACED
lassign [$moved getLocation] x y
$moved setLocation [expr {$x - $old_x + $new_x}] $y
$moved setPlacementStatus $status
puts [format "Moved %s from x %.3f um to %.3f um" [$moved getName] [um $old_x] [um [[$moved getBBox] xMin]]]

file mkdir $bad_dir
write_db $bad_dir/floorplan.odb
