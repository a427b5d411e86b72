source flow/common.tcl

# Hand-off views of the routed block for one corner, given in PIE_VIEW_CORNER. Each
# corner has a session of its own: with several corners loaded, the fast timing model
# takes the slow clock-to-output and hides hold misses at the top.
set corner $::env(PIE_VIEW_CORNER)
set libs(slow) $slow_libs
set libs(typical) $typical_libs
set libs(fast) $fast_libs
if {![info exists libs($corner)]} {
  fail "unknown corner $corner"
}

source $platform_dir/liberty_suppressions.tcl
foreach lib [concat $libs($corner) $macro_libs] {
  read_liberty $lib
}
read_db $build_dir/route/pie_final.odb
set block [ord::get_db_block]
set view_dir $build_dir/views
file mkdir $view_dir

# Constraints
# The timing model is written from the functional constraints without the ports'
# driving cell, which the model would otherwise count into every arc.
set ::clock_tree_built 1
set source [open $func_sdc]
set text [read $source]
close $source
set view_sdc $view_dir/pie_views_$corner.sdc
set channel [open $view_sdc w]
puts $channel "# Written by flow/views.tcl from $func_sdc, without set_driving_cell"
foreach line [split $text "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $channel $line
  }
}
close $channel
read_sdc $view_sdc

# One SPEF serves every corner, since the platform's extraction rules hold one corner
read_spef $build_dir/final/pie.spef

# Timing model, finished below once the flat figures are known
set model $view_dir/pie_$corner.lib
write_timing_model -library_name pie_$corner $model.new

# Flat port timing for the views check, once under the constraints and once without
# derates and uncertainty, as write_timing_model sees the block.
proc write_port_timing {channel label} {
  puts $channel "# $label"
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set reference [lindex [array get ::clock_arrival::chosen "$name,*"] end]
    if {$reference eq ""} {
      fail "no reference pin of $name in the port budgets"
    }
    puts $channel [format "clock %s %s period %.3f mean %.3f reference %s %s" $label $name \
      [get_property $clock period] [mean_clock_arrival $name] \
      [get_property $reference arrival_max_rise] [get_property $reference arrival_min_rise]]
  }
  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports {*}[get_name [get_property $clock sources]]
  }
  set names {}
  foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_name $port] ni $clock_ports} {
      lappend names [get_name $port]
    }
  }
  foreach name [lsort $names] {
    set port [get_ports $name]
    set pin [sta::find_pin $name]
    set figures {}
    foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall slack_max slack_min} {
      lappend figures [get_property $pin $property]
    }
    set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
    if {[get_property $port direction] eq "input"} {
      set paths [llength [get_fanout -from $port -flat -endpoints_only]]
    } else {
      set paths [llength [get_fanin -to $port -flat -startpoints_only]]
    }
    puts $channel [format "port %s %s %s %s load %.3f paths %d" $label $name [get_property $port direction] \
      [join $figures " "] $load $paths]
  }
}

set channel [open $view_dir/flat_ports_$corner.rpt w]
puts $channel "# Flat port timing of pie at $corner, written by flow/views.tcl"
puts $channel "# clock LABEL NAME period PERIOD mean MEAN reference LATE EARLY, the clock arrivals at the budgets' reference pin"
puts $channel "# port LABEL NAME DIRECTION ARRIVAL_MAX_RISE ARRIVAL_MAX_FALL ARRIVAL_MIN_RISE ARRIVAL_MIN_FALL SLACK_MAX SLACK_MIN load CAPACITANCE paths ENDPOINTS_OR_STARTPOINTS (ps, fF)"
sta::find_timing
write_port_timing $channel constrained
unset_timing_derate
foreach clock [all_clocks] {
  set_clock_uncertainty -setup 0 $clock
  set_clock_uncertainty -hold 0 $clock
}
sta::find_timing
write_port_timing $channel nominal
close $channel

# Clock-to-output tables
# write_timing_model builds an output's table from its driver's delay over the load
# alone, which leaves out the wire inside the block, while the timer adds the pin's
# capacitance to the chip's load. Read so, the tables were 0.5 to 35 ps over flat timing
# at SS (run views-1), so each is moved to read the flat arrival, without derates, at
# the constraints' load plus the pin's capacitance.
set arrivals {}
foreach port [all_outputs] {
  set pin [sta::find_pin [get_name $port]]
  dict set arrivals [get_name $port] [list [get_property $pin arrival_max_rise] \
    [get_property $pin arrival_max_fall] [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]]
}
set source [open $model.new]
set lines [split [read $source] "\n"]
close $source
set port ""
set timing_type ""
set table ""
set moved 0
set text ""
foreach line $lines {
  if {[regexp {^\s*pin\("(.+)"\) \{$} $line -> port]} {
    set capacitance ""
    set timing_type ""
  } elseif {[regexp {^\s*capacitance : (\S+);$} $line -> value] && $timing_type eq ""} {
    set capacitance $value
  } elseif {[regexp {^\s*timing\(\) \{$} $line]} {
    set timing_type none
  } elseif {[regexp {^\s*timing_type : (\S+);$} $line -> timing_type]} {
  } elseif {[regexp {^\s*(\w+)\(\S*\) \{$} $line -> table]} {
  } elseif {[regexp {^\s*index_1\("(.*)"\);$} $line -> index]} {
    set index [split [string map {" " ""} $index] ,]
  } elseif {[regexp {^(\s*)values\("(.*)"\);$} $line -> indent values] && $timing_type eq "rising_edge"
      && $table in {cell_rise cell_fall} && [dict exists $arrivals $port]} {
    lassign [dict get $arrivals $port] rise fall load
    set flat [expr {$table eq "cell_rise" ? $rise : $fall}]
    set values [split $values ,]
    set load [expr {$load + $capacitance}]
    set point 0
    while {$point < [llength $index] - 2 && $load > [lindex $index [expr {$point + 1}]]} {
      incr point
    }
    lassign [lrange $index $point [expr {$point + 1}]] x0 x1
    lassign [lrange $values $point [expr {$point + 1}]] y0 y1
    set offset [expr {$flat - ($y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0))}]
    set line "${indent}values(\"[join [lmap value $values {format %.5f [expr {$value + $offset}]}] ,]\");"
    incr moved
  }
  append text $line "\n"
}
puts "Clock-to-output tables moved to the flat arrivals: $moved"

# The writer leaves the cell's area without its semicolon, which stricter readers refuse.
# The committed copy must equal the built one, so the model names its generator itself.
regsub -line {^(\s*area : \S+)\s*$} $text {\1;} text
set channel [open $model w]
puts $channel "/* Timing model of pie at $corner, written by make views (flow/views.tcl); make views-commit copies it to views/ */"
puts -nonewline $channel [string trimright $text "\n"]
puts $channel ""
close $channel
file delete $model.new

# Views without a corner, written once, from the slow session
if {$corner ne "slow"} {
  exit
}

# Abstract
# The abstract keeps obstructions on M1 to M7, which the block fills, and gives the
# M8 and M9 straps as the supply pins, so that the chip can join its grid to them.
write_abstract_lef -bloat_occupied_layers $view_dir/pie_abstract.lef
set source [open $view_dir/pie_abstract.lef]
set lines [split [read $source] "\n"]
close $source

proc strap_rects {net_name layer_name} {
  set rects {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
        lappend rects [format "        RECT  %s %s %s %s ;" [um [$box xMin]] [um [$box yMin]] \
          [um [$box xMax]] [um [$box yMax]]]
      }
    }
  }
  return [lsort $rects]
}

set routing_obstructions {M1 M2 M3 M4 M5 M6 M7}
set channel [open $view_dir/pie.lef w]
puts $channel "# Abstract of pie, written by make views (flow/views.tcl); make views-commit copies it to views/"
set supply ""
set in_obstructions 0
set keep 1
foreach line $lines {
  if {[regexp {^  PIN (VDD|VSS)$} $line -> supply]} {
    puts $channel $line
    continue
  }
  if {$supply ne "" && [string trim $line] eq "END"} {
    puts $channel "      LAYER M8 ;"
    foreach rect [strap_rects $supply M8] {
      puts $channel $rect
    }
    set supply ""
  }
  if {[string trim $line] eq "OBS"} {
    set in_obstructions 1
  } elseif {$in_obstructions && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
    set keep [expr {$layer in $routing_obstructions}]
  } elseif {$in_obstructions && [string trim $line] eq "END"} {
    set in_obstructions 0
    set keep 1
  }
  if {$keep} {
    puts $channel $line
  }
}
close $channel
file delete $view_dir/pie_abstract.lef

# Netlists, with and without the physical cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $view_dir/pie.v
write_verilog -include_pwr_gnd $view_dir/pie_physical.v

# Constraints of both modes, each with the crossing bounds in place of its source line
foreach mode {func scan} {
  set source [open constraints/pie_$mode.sdc]
  set text [read $source]
  close $source
  set source [open constraints/pie_crossings.sdc]
  set crossings [read $source]
  close $source
  set channel [open $view_dir/pie_$mode.sdc w]
  puts $channel "# Mode $mode of pie, from constraints/pie_$mode.sdc and pie_crossings.sdc, by flow/views.tcl"
  foreach line [split [string trimright $text] "\n"] {
    if {[string trim $line] eq "source constraints/pie_crossings.sdc"} {
      puts -nonewline $channel $crossings
    } else {
      puts $channel $line
    }
  }
  close $channel
}

# Layout and parasitics
write_def $view_dir/pie.def
file copy -force $build_dir/final/pie.spef $view_dir/pie.spef
file copy -force $build_dir/final/pie.gds $view_dir/pie.gds
