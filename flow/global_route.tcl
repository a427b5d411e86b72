source flow/common.tcl

read_corner_liberties
read_db $build_dir/cts/pie_cts.odb
set block [ord::get_db_block]
set report_dir $build_dir/grt
file mkdir $report_dir
file delete -force {*}[glob -nocomplain $report_dir/congestion*.rpt]

set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25

# All the overflow of run grt-4 was horizontal, on M2, M4 and M6 at the bank channel
# mouths, with spare tracks around it; M4 and M6 keep 10% back instead (run grt-5).
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M6 0.10

# Routing
# The router holds to the clock layers only the clock nets that the timer finds, so the
# constraints are read before routing; without them it found no clock net (GRT-0019 in
# run grt-19) and laid the tree's nets on M4 and M5. They are read again below, once the
# parasitics are known.
# Overflow is allowed here so that the stage always leaves its congestion report; the
# stage fails below on any overflow that is left after repair.
read_sdc $func_sdc
pin_access
tee -variable route_log -file $report_dir/global_route.log [list global_route \
  -congestion_iterations 100 -allow_congestion -verbose \
  -congestion_report_file $report_dir/congestion.rpt]
if {![regexp {GRT-0019\] Found ([0-9]+) clock nets} $route_log -> clock_nets] || $clock_nets == 0} {
  fail "the global router found no clock net, so the clock layers were not applied"
}
estimate_parasitics -global_routing
# The port budgets count from the register nearest the mean clock arrival, picked when
# the constraints are read, so the parasitics come first (see flow/scan_hold.tcl).
read_sdc $func_sdc

# Repair on the routed estimate, in functional mode as at the clock-tree stage
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_design.rpt

# Setup only. Hold repair on the global route's parasitics reroutes each changed net, and
# in run grt-6 it made no progress in 45 minutes at 5,889 endpoints, so hold is repaired
# after the tree and the misses left here go to the routed database's ECO.
# A margin of 20 ps, as at the tree stage, for the step from this estimate to extraction.
# The margin is in the Liberty's unit, ps (written as 0.020 up to run grt-9, which kept
# none).
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -setup_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_timing.rpt

estimate_parasitics -global_routing
file delete -force $report_dir/timing.rpt
foreach corner {slow fast} {
  foreach delay {max min} {
    report_checks -path_delay $delay -corner $corner -group_path_count 1 -format end -digits 1 \
      >> $report_dir/timing.rpt
  }
}
report_tns > $report_dir/tns.rpt

# Antennas
# The ASAP7 technology LEF carries no antenna rules and the kit has no diode cell, so
# this check has nothing to find. It still runs, and any violation stops the stage.
set antenna_violations [check_antennas -report_file $report_dir/antenna.rpt]

write_guides $report_dir/route.guide
write_db $report_dir/pie_grt.odb
tee -file $report_dir/utilization.rpt {report_design_area}
if {$antenna_violations > 0} {
  fail "$antenna_violations antenna violations, see $report_dir/antenna.rpt"
}

# Overflow left after repair
# The router writes its congestion report only where tiles overflow.
set final_report $report_dir/congestion_repair_timing.rpt
set markers 0
if {[file exists $final_report]} {
  set markers [llength [regexp -all -inline -line {^.*\S.*$} [read [open $final_report]]]]
}
set channel [open $report_dir/overflow.rpt w]
puts $channel "congestion report lines after repair: $markers"
close $channel
if {$markers > 0} {
  fail "global route overflows after repair, see $final_report"
}
