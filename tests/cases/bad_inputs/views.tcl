# Views fault: the fast timing model carries the slow corner's arcs, as one written with
# several corners loaded does, and one abstract pin sits a track off its place

source flow/common.tcl

set bad_dir build/pie/bad_inputs
if {[info exists ::env(PIE_BAD_DIR)]} {
  set bad_dir $::env(PIE_BAD_DIR)
}
set source_dir build/pie/views
if {[info exists ::env(PIE_BAD_SOURCE)]} {
  set source_dir $::env(PIE_BAD_SOURCE)
}
set view_dir $bad_dir/views
file delete -force $view_dir
file mkdir $view_dir
foreach name {pie.lef pie_slow.lib pie_typical.lib} {
  if {![file exists $source_dir/$name]} {
    fail "no view $source_dir/$name"
  }
  file copy $source_dir/$name $view_dir/$name
}

# Slow arcs under the fast library's name
set source [open $source_dir/pie_slow.lib]
set text [read $source]
close $source
if {[regsub {library \(pie_slow\)} $text {library (pie_fast)} text] != 1} {
  fail "no library pie_slow in $source_dir/pie_slow.lib"
}
set channel [open $view_dir/pie_fast.lib w]
puts -nonewline $channel $text
close $channel

# tap1_desc_valid one M4 track (0.048 um) north
set source [open $view_dir/pie.lef]
set lines [split [read $source] "\n"]
close $source
set pin ""
set moved 0
set channel [open $view_dir/pie.lef w]
foreach line $lines {
  regexp {^  PIN (\S+)$} $line -> pin
  if {$pin eq "tap1_desc_valid" && !$moved
      && [regexp {^(\s*RECT)\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> head x0 y0 x1 y1]} {
    set line [format "%s  %s %.3f %s %.3f ;" $head $x0 [expr {$y0 + 0.048}] $x1 [expr {$y1 + 0.048}]]
    set moved 1
  }
  puts $channel $line
}
close $channel
if {!$moved} {
  fail "no pin tap1_desc_valid in $source_dir/pie.lef"
}
puts "Bad views in $view_dir"
