source flow/common.tcl

read_corner_liberties
read_db $build_dir/cts/pie_repair.odb
set block [ord::get_db_block]
set report_dir $build_dir/cts
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M6-M7

# Hold in shift
# The functional constraints leave the scan inputs without a hold check, while in shift
# each scan input is timed against the mean arrival of the test clock. In run signoff-1
# scan_in[15] missed hold at the management chain's first flop by 83 ps at SS. Hold is
# repaired here once more under the scan constraints, alone in its session, since
# the two modes define different clocks on the same pins.
# The port budgets count from the register nearest the mean clock arrival, picked when
# the constraints are read, so the parasitics come first. Picked without them, the
# reference stood far from the routed mean: scan_in[2] read +20 ps here and -57.2 ps in
# sign-off, with no hold buffer on its path (runs scan-hold-2, signoff-3).
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M6
estimate_parasitics -placement
read_sdc constraints/pie_scan.sdc

# The scan inputs are repaired to 60 ps beyond their budget, in this session only. After
# run scan-hold-3 had repaired every shift path to at least +26.4 ps at SS on this
# estimate, sign-off read -41.6 ps at SS on the routed block from scan_in[2] to
# u_regs.dropped_count[31]_reg/SI, a first flop of its chain (run signoff-4): the routed
# tree put the capturing flops up to 52 ps after the register that the port budgets count
# from. That is 68 ps between the two readings, which the 20 ps margin below and these
# 60 ps cover. The paths are the 16 scan inputs to their chains' first flops, which
# shift at 5 ns.
if {![info exists outside]} {
  fail "the scan constraints left no port budget reference"
}
set_input_delay {*}$outside -min -60 [get_ports scan_in*]

proc hold_summary {name} {
  set channel [open $::report_dir/scan_mode_hold.rpt a]
  foreach corner {slow fast} {
    puts $channel [format "%-7s %-5s scan-mode hold WNS %8.1f ps" $name $corner \
      [sta::worst_slack -min -corner $corner]]
  }
  close $channel
}
file delete -force $report_dir/scan_mode_hold.rpt
hold_summary before
# A margin of 20 ps, in the Liberty's unit (written as 0.020 up to run scan-hold-1, which
# kept none): from this estimate to the routed block, scan_in[4] lost 96 ps (signoff-2).
repair_timing -hold -hold_margin 20 -max_buffer_percent 5
detailed_placement
estimate_parasitics -placement
hold_summary after
report_checks -path_delay min -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 1 \
  > $report_dir/scan_mode_hold_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 3 -fields {slew cap fanout} -digits 1 \
  > $report_dir/scan_mode_hold_fast.rpt
write_db $report_dir/pie_cts.odb
