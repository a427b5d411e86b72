source flow/common.tcl

# Hand-off views of the routed block for one corner, given in PIE_VIEW_CORNER. Each
# corner has a session of its own: with several corners loaded, the fast timing model
# takes the slow clock-to-output and hides hold misses at the top.
set corner $::env(PIE_VIEW_CORNER)
set libs(slow) $slow_libs
set libs(fast) $fast_libs
if {![info exists libs($corner)]} {
  fail "unknown corner $corner"
}

source $platform_dir/liberty_suppressions.tcl
foreach lib [concat $libs($corner) $macro_libs] {
  read_liberty $lib
}
read_db $build_dir/route/pie_final.odb
set view_dir $build_dir/views
file mkdir $view_dir

# The timing model is written from the functional constraints without the ports'
# driving cell, which the model would otherwise count into every arc.
set ::clock_tree_built 1
set source [open $func_sdc]
set text [read $source]
close $source
set view_sdc $view_dir/pie_views.sdc
set channel [open $view_sdc w]
puts $channel "# Written by flow/views.tcl from $func_sdc, without set_driving_cell"
foreach line [split $text "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $channel $line
  }
}
close $channel
read_sdc $view_sdc

read_spef $build_dir/final/pie.spef
write_timing_model -library_name pie_$corner $view_dir/pie_$corner.lib

# Views without a corner, written once, from the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/pie.lef
  write_verilog $view_dir/pie.v
  write_verilog -include_pwr_gnd $view_dir/pie_power.v
  write_sdc $view_dir/pie.sdc
  file copy -force $build_dir/final/pie.spef $view_dir/pie.spef
  file copy -force $build_dir/final/pie.gds $view_dir/pie.gds
}
