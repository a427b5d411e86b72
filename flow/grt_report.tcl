source flow/common.tcl

read_corner_liberties
read_db $build_dir/grt/pie_grt.odb
set report_dir $build_dir/grt
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M6-M7
estimate_parasitics -global_routing
read_sdc $func_sdc

# Reports, each corner, on the global routes kept in the database
file delete -force $report_dir/timing.rpt
foreach corner {slow fast} {
  foreach delay {max min} {
    report_checks -path_delay $delay -corner $corner -group_path_count 1 -format end -digits 1 \
      >> $report_dir/timing.rpt
  }
  report_checks -path_delay max -corner $corner -group_path_count 5 -fields {slew cap fanout} \
    -digits 1 > $report_dir/paths_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 5 -fields {slew cap fanout} \
    -digits 1 > $report_dir/paths_hold_$corner.rpt
}
report_tns > $report_dir/tns.rpt
report_check_types -max_slew -max_capacitance -violators > $report_dir/drv.rpt

