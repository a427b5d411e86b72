# Scan netlist of a database (the placed one unless PIE_SCAN_DB names another), and the flops
# that capture from another domain

source flow/common.tcl

set database $build_dir/place/pie_place.odb
if {[info exists ::env(PIE_SCAN_DB)]} {
  set database $::env(PIE_SCAN_DB)
}
if {![file exists $database]} {
  fail "no database $database"
}
set sim_dir $build_dir/scan_sim
if {[info exists ::env(PIE_SCAN_SIM)]} {
  set sim_dir $::env(PIE_SCAN_SIM)
}
file mkdir $sim_dir

read_liberties
read_db $database

# Crossings of the scan constraints
read_sdc constraints/pie_scan.sdc

# Traced from the capturing side, pie_crossing returns the whole capturing domain, so
# the capturing flops are traced again forward from the launching registers.
set clock_ports [dict keys $pie_crossing_bound]
set launch_ports [dict create]
set capture_port [dict create]
set master_of [dict create]
foreach from $clock_ports {
  foreach to $clock_ports {
    if {$from eq $to} {
      continue
    }
    set launch [lindex [pie_crossing $pie_registers($from) $pie_registers($to)] 0]
    if {![llength $launch]} {
      continue
    }
    set outputs [get_pins -of_objects $launch -filter "direction == output"]
    set ends [get_fanout -from $outputs -flat -endpoints_only -only_cells]
    set capture [pie_common $pie_registers($to) $ends]
    if {[llength $capture]} {
      puts "Crossing $from to $to: [llength $capture] capturing flops"
    }
    foreach cell $capture {
      set name [get_full_name $cell]
      dict lappend launch_ports $name $from
      dict set capture_port $name $to
      dict set master_of $name [get_property [get_lib_cells -of_objects $cell] name]
    }
  }
}
if {![dict size $launch_ports]} {
  fail "no flop captures from another clock domain"
}

set channel [open $sim_dir/crossing_flops.txt w]
puts $channel "# Written by flow/scan_sim_netlist.tcl: capturing flop, its cell, its clock, the clocks it captures from."
foreach name [lsort [dict keys $launch_ports]] {
  puts $channel "$name [dict get $master_of $name] [dict get $capture_port $name] [join [lsort -unique [dict get $launch_ports $name]] ,]"
}
close $channel
puts "Scan netlist: [dict size $launch_ports] crossing flops"

# Netlist last, so that make sees it newer than the crossing list
# Tap and filler cells have no function and no simulation model.
write_verilog -remove_cells [list $tap_cell FILLER*] $sim_dir/pie_scan.v
