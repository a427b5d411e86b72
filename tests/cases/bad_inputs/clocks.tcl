# Clock fault: a buffer chain in front of the clock pin of one tap 1 register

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

set register [$block findInst {tap_slice\[1\].u_ingress.icrc\[5\]_reg}]
if {$register eq "NULL"} {
  fail "no register tap_slice\[1\].u_ingress.icrc\[5\]_reg in $source_db"
}
set clock_pin [$register findITerm CLK]
if {[clock_root $clock_pin] ne "tap1_clk"} {
  fail "[$register getName] is not clocked from tap1_clk"
}

# Ten buffers at the register, legalized afterwards
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
set net [$clock_pin getNet]
$clock_pin disconnect
lassign [$register getLocation] x y
for {set stage 0} {$stage < 10} {incr stage} {
  set buffer [odb::dbInst_create $block $master pie_bad_clock_buffer_$stage]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block pie_bad_clock_net_$stage]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
}
$clock_pin connect $net
global_connect
detailed_placement
puts "Ten buffers in front of [$register getName]/CLK"

file mkdir $bad_dir
write_db $bad_dir/clocks.odb
