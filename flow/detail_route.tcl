source flow/common.tcl

read_db $build_dir/grt/pie_grt.odb
set block [ord::get_db_block]
set report_dir $build_dir/route
file mkdir $report_dir

set_routing_layers -signal M2-M7 -clock M4-M7

# Routing
# Detailed routing is most of the flow's time, so it takes 14 of the machine's 15 cores,
# pinned like every other stage's count so that its result repeats.
set_thread_count 14
detailed_route -output_drc $report_dir/route_drc.rpt -output_maze $report_dir/maze.log \
  -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $report_dir/antenna.rpt

# Fill
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect

# The database and the DEF are written before any extraction, which would drop the
# router's patches.
write_db $report_dir/pie_final.odb
write_def $report_dir/pie_final.def

# Router markers left at the end
set markers 0
if {[file exists $report_dir/route_drc.rpt]} {
  set markers [regexp -all {violation type} [read [open $report_dir/route_drc.rpt]]]
}
set channel [open $report_dir/drc_count.rpt w]
puts $channel "router violations: $markers"
close $channel
puts "Detailed route: $markers router violations"
tee -file $report_dir/utilization.rpt {report_design_area}

# Picture
exec $::env(PYTHON_EXE) flow/layout_image.py --routed $report_dir/pie_final.def $report_dir/pie_final.png \
  $tech_lef {*}$cell_lefs {*}$macro_lefs
