source flow/common.tcl

read_corner_liberties
read_db $build_dir/cts/pie_restitch.odb
set block [ord::get_db_block]
set report_dir $build_dir/cts
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M6-M7

# Input port buffers
# The electrical check wants a buffer between every digital input and its logic. In run
# signoff-1, 13 inputs met logic directly: rec_tready, reg_req and 11 scan inputs, whose
# first loads are scan flops. Each input with any load other than a buffer gets one
# buffer at its pin, which takes every load of the port net; on the database before this
# repair that is 520 inputs, the descriptor buses among them. Clock inputs have their own
# buffers from the tree stage.
proc buffer_input_ports {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$::primary_vt]
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set port_net [$bterm getNet]
    if {$port_net eq "NULL" || [$port_net getSigType] eq "CLOCK"} {
      continue
    }
    set loads [$port_net getITerms]
    set logic 0
    foreach iterm $loads {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set logic 1
      }
    }
    if {!$logic} {
      continue
    }
    # Bus brackets are left out of the new names: the SPEF reader did not match
    # inport_tap2_desc[3] with the name that the writer gave it (run final-4).
    set name [string map {[ _ ] _} [$bterm getName]]
    set buffer [odb::dbInst_create $block $master inport_$name]
    set buffered [odb::dbNet_create $block inport_net_$name]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $buffered
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $buffered
    lassign [$bterm getFirstPinLocation] found x y
    $buffer setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [dbu 2])}] \
      [expr {min(max($y, [$core yMin]), [$core yMax] - [dbu 1])}]
    $buffer setPlacementStatus PLACED
    incr count
  }
  return $count
}
set port_buffers [buffer_input_ports]
puts "Repair: $port_buffers input port buffers"
global_connect

# Tie cells
# Synthesis leaves one tie cell for up to 28 loads spread over a bank, whose wires gave
# slews up to 444 ps at FF (run signoff-1). Each load gets a tie cell of its own.
repair_tie_fanout TIELOx1_ASAP7_75t_$primary_vt/L
repair_tie_fanout TIEHIx1_ASAP7_75t_$primary_vt/H
global_connect

# Repair after the tree
# The constraints are read again so that port budgets follow the tree's latency. Setup
# and hold are repaired at SS and FF at once. The SI hold checks stand whatever scan_en
# is, so the shift paths are repaired as well. The chains are stitched again by falling
# clock latency before this repair (flow/scan_restitch.tcl), which cut the hold buffers
# of one tree from 14,142 to 8,627.
#
# Setup keeps a margin of 20 ps and hold one of 10 ps. In run signoff-1, repaired here
# with none, the routed block missed setup by 58 ps at SS and hold by up to 25 ps at FF,
# mostly on SI pins, where the routed tree's arrivals had moved from the placement
# estimate. The margins are in the Liberty's unit, ps: up to run cts-8 they were written
# as 0.020, which is 0.02 ps, so that no margin was kept. The ECO stage repairs hold
# again on the extracted routed block.
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M6
estimate_parasitics -placement
# The port budgets count from the register nearest the mean clock arrival, picked when
# the constraints are read, so the parasitics come first (see flow/scan_hold.tcl).
read_sdc $func_sdc
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 20
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
detailed_placement
write_db $report_dir/pie_repair.odb
