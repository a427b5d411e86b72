# Gray bus fault: a long hold-fix chain on one bit of a write pointer

source flow/common.tcl

set bad_dir build/pie/bad_inputs
if {[info exists ::env(PIE_BAD_DIR)]} {
  set bad_dir $::env(PIE_BAD_DIR)
}
set source_db build/pie/cts/pie_tree.odb
if {[info exists ::env(PIE_BAD_SOURCE)]} {
  set source_db $::env(PIE_BAD_SOURCE)
}
read_db $source_db
set block [ord::get_db_block]

# Bit 3 of the tap 1 write pointer, at its capturing synchronizer stage
set capture [$block findInst {tap_slice\[1\].u_buffer.write_pointer_sync.stage1\[3\]_reg}]
if {$capture eq "NULL"} {
  fail "no flop tap_slice\[1\].u_buffer.write_pointer_sync.stage1\[3\]_reg in $source_db"
}
set data_pin [$capture findITerm D]

# Buffers at the flop, legalized afterwards
set stages 24
set master [[ord::get_db] findMaster $buffer_cell]
set net [$data_pin getNet]
$data_pin disconnect
lassign [$capture getLocation] x y
for {set stage 0} {$stage < $stages} {incr stage} {
  set buffer [odb::dbInst_create $block $master pie_bad_gray_buffer_$stage]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm $buffer_in] connect $net
  set net [odb::dbNet_create $block pie_bad_gray_net_$stage]
  [$buffer findITerm $buffer_out] connect $net
}
$data_pin connect $net
global_connect
detailed_placement
puts "$stages buffers in front of [$capture getName]/D"

file mkdir $bad_dir
write_db $bad_dir/gray.odb
