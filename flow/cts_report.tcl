source flow/common.tcl

read_corner_liberties
read_db $build_dir/cts/pie_cts.odb
set report_dir $build_dir/cts
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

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
