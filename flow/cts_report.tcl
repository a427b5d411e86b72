source flow/common.tcl

read_corner_liberties
read_db $build_dir/cts/pie_cts.odb
set report_dir $build_dir/cts
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M6
estimate_parasitics -placement
read_sdc $func_sdc

# Reports, each corner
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
report_clock_skew -digits 1 > $report_dir/skew.rpt
tee -file $report_dir/utilization.rpt {report_design_area}
