source flow/common.tcl

read_db $build_dir/grt/pie_grt.odb
set block [ord::get_db_block]
set report_dir $build_dir/route
file mkdir $report_dir

set_routing_layers -signal M2-M7 -clock M6-M7

# Routing
# The router runs at 8 threads whatever PIE_THREADS says, since 14 routed no faster and
# took more memory. Even at a fixed count two routes of one database can differ.
set_thread_count 8
detailed_route -output_drc $report_dir/route_drc.rpt -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $report_dir/antenna.rpt

write_db $report_dir/pie_routed.odb

# Router markers left at the end
set markers 0
if {[file exists $report_dir/route_drc.rpt]} {
  set markers [regexp -all {violation type} [read [open $report_dir/route_drc.rpt]]]
}
set channel [open $report_dir/drc_count.rpt w]
puts $channel "router violations: $markers"
close $channel
puts "Detailed route: $markers router violations"
