source flow/common.tcl

read_corner_liberties
read_db $build_dir/cts/pie_restitch.odb
set block [ord::get_db_block]
set report_dir $build_dir/cts
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7

# Repair after the tree
# The constraints are read again so that port budgets follow the tree's latency. Setup
# and hold are repaired at SS and FF at once. The SI hold checks stand whatever scan_en
# is, so the shift paths are repaired as well. The chains are stitched again by falling
# clock latency before this repair (flow/scan_restitch.tcl), which cut the hold buffers
# of one tree from 14,142 to 8,627.
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 0
repair_timing -hold -hold_margin 0 -max_buffer_percent 30
detailed_placement
write_db $report_dir/pie_cts.odb
