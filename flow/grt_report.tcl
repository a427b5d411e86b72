source flow/common.tcl

read_corner_liberties
read_db $build_dir/grt/pie_grt.odb
set report_dir $build_dir/grt
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Reports, each corner, on the global routes kept in the database
estimate_parasitics -global_routing
set channel [open $report_dir/timing.rpt w]
foreach corner {slow fast} {
  foreach clock {core_clk tap0_clk tap1_clk tap2_clk tap3_clk mgmt_clk} {
    set setup [lindex [find_timing_paths -path_group $clock -path_delay max -corner $corner] 0]
    set hold [lindex [find_timing_paths -path_group $clock -path_delay min -corner $corner] 0]
    set line [format "%-5s %-9s setup WNS %8.1f ps  hold WNS %8.1f ps" $corner $clock \
      [expr {$setup eq "" ? "nan" : [get_property $setup slack]}] \
      [expr {$hold eq "" ? "nan" : [get_property $hold slack]}]]
    puts $channel $line
    puts "Global route: $line"
  }
  report_checks -path_delay max -corner $corner -group_path_count 5 -fields {slew cap fanout} \
    -digits 1 > $report_dir/paths_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 5 -fields {slew cap fanout} \
    -digits 1 > $report_dir/paths_hold_$corner.rpt
}
close $channel
report_tns > $report_dir/tns.rpt
report_check_types -max_slew -max_capacitance -violators > $report_dir/drv.rpt

