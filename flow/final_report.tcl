source flow/common.tcl

read_corner_liberties
read_db $build_dir/route/pie_final.odb
set report_dir $build_dir/final
file mkdir $report_dir

# Extraction
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $report_dir/pie.spef
foreach corner {slow fast} {
  read_spef -corner $corner $report_dir/pie.spef
}
set ::clock_tree_built 1
# The port budgets count from the register nearest the mean clock arrival, picked when
# the constraints are read, so the parasitics come first (see flow/scan_hold.tcl).
read_sdc $func_sdc

# Timing, each corner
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
report_checks -path_delay max -corner slow -group_path_count 400 -endpoint_path_count 1 \
  -slack_max 0 -format full_clock_expanded -digits 1 > $report_dir/paths_setup_clock_slow.rpt
report_tns > $report_dir/tns.rpt
report_check_types -max_slew -max_capacitance -violators > $report_dir/drv.rpt
report_clock_skew -digits 1 > $report_dir/skew.rpt
tee -file $report_dir/utilization.rpt {report_design_area}
