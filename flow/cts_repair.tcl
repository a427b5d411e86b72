source flow/common.tcl

read_corner_liberties
read_db $build_dir/cts/pie_tree.odb
set block [ord::get_db_block]
set report_dir $build_dir/cts
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7

# Repair after the tree
# The repair runs in a session of its own, since in the session that built and balanced
# the tree it ended with signal 11 after the last legalization, three times. The constraints are read again so that port budgets follow the tree's latency. Setup
# and hold are repaired at SS and FF at once. The SI hold checks stand whatever scan_en
# is, so the shift paths are repaired as well: 18,950 hold endpoints took 21,295 buffers
# in run cts-2, because the chains are stitched by location before the tree and
# neighbours in a chain often sit under different clock gates.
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

# Reports, each corner
estimate_parasitics -placement
set channel [open $report_dir/timing.rpt w]
foreach corner {slow fast} {
  foreach clock {core_clk tap0_clk tap1_clk tap2_clk tap3_clk mgmt_clk} {
    set setup [lindex [find_timing_paths -path_group $clock -path_delay max -corner $corner] 0]
    set hold [lindex [find_timing_paths -path_group $clock -path_delay min -corner $corner] 0]
    set line [format "%-5s %-9s setup WNS %8.1f ps  hold WNS %8.1f ps" $corner $clock \
      [expr {$setup eq "" ? "nan" : [get_property $setup slack]}] \
      [expr {$hold eq "" ? "nan" : [get_property $hold slack]}]]
    puts $channel $line
    puts "Clock tree: $line"
  }
  report_checks -path_delay max -corner $corner -group_path_count 5 -fields {slew cap fanout} \
    -digits 1 > $report_dir/paths_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 5 -fields {slew cap fanout} \
    -digits 1 > $report_dir/paths_hold_$corner.rpt
}
close $channel
report_tns > $report_dir/tns.rpt
report_clock_skew -digits 1 > $report_dir/skew.rpt
tee -file $report_dir/utilization.rpt {report_design_area}
