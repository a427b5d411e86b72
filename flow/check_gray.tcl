# Gray-coded crossings, bit arrival and delay at SS and FF

source flow/common.tcl

set database $build_dir/route/pie_final.odb
if {[info exists ::env(PIE_CHECK_ODB)]} {
  set database $::env(PIE_CHECK_ODB)
}
if {![file exists $database]} {
  fail "no database $database"
}

# Corners
# The macros have a typical view only, read into both corners, so the second read
# warns that the library exists already.
define_corners slow fast
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $macro_libs] {
  read_liberty -corner fast $lib
}
read_db $database
set block [ord::get_db_block]
puts "Checking $database"

# Stage of the database
set clock_ports {core_clk tap0_clk tap1_clk tap2_clk tap3_clk mgmt_clk}
set ::clock_tree_built 1
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no clock port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {![regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set ::clock_tree_built 0
    }
  }
}
set wired 0
set unwired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    incr wired
  } else {
    incr unwired
  }
}
if {$wired > 0 && $unwired > 0} {
  fail "partly routed database, $unwired of [expr {$wired + $unwired}] signal nets without wires"
}

# Constraints and parasitics
read_sdc $func_sdc
if {$wired > 0} {
  set spef_dir $build_dir/checks
  file mkdir $spef_dir
  set spef $spef_dir/[file rootname [file tail $database]]_gray.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  puts "Parasitics: extracted from the routing with rcx_patterns.rules, $spef"
} else {
  # Clock nets above the leaves are routed on M6 and M7, so their estimate takes M6 as the
  # clock tree stage does
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M6
  estimate_parasitics -placement
  puts "Parasitics: estimated from placement, the database has no routing"
}
if {$::clock_tree_built} {
  puts "Clocks: propagated through the clock tree"
} else {
  puts "Clocks: ideal, the database has no clock tree"
}

# The path iterators below read arrivals, so they are found for the whole design first
sta::find_timing

# Latest rising clock arrival at a pin in one corner, from the rising clock edge
proc clock_arrival {pin scene} {
  set latest ""
  if {[llength $pin] != 1} {
    return $latest
  }
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \^max \S+ \^} [$path tag] -> path_scene] && $path_scene eq $scene} {
      set arrival [sta::time_sta_ui [$path arrival]]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
  }
  $paths finish
  return $latest
}

# Gray buses: capturing synchronizer stage, launching domain, width
set buses {
  write_pointer {tap_slice[%d].u_buffer.write_pointer_sync.stage1} tap 7
  read_pointer {tap_slice[%d].u_buffer.read_pointer_sync.stage1} core 7
  drop_count {tap_slice[%d].u_buffer.drop_count_sync.stage1} tap 8
  time_of_day {tap_slice[%d].u_ingress.time_sync.stage1} core 40
}

# The specification's limits, one launching period and the spread
set period(core) 888.0
set period(tap) 1505.0
set spread_limit 400.0
set errors {}
set summary {}

puts ""
puts [format "%-6s %-3s %-13s %3s  %-48s %8s %8s %7s" Corner Tap Bus Bit "Launching flop" Arrival Delay Period]
foreach scene {slow fast} {
  foreach tap {0 1 2 3} {
    foreach {bus stage launch_domain width} $buses {
      set launch_clock [expr {$launch_domain eq "core" ? "core_clk" : "tap${tap}_clk"}]
      set capture_clock [expr {$launch_domain eq "core" ? "tap${tap}_clk" : "core_clk"}]
      set capture [format $stage $tap]
      set arrivals {}
      set delays {}
      for {set bit 0} {$bit < $width} {incr bit} {
        set d_pin [sta::find_pin "$capture\[$bit\]_reg/D"]
        if {$d_pin eq "NULL"} {
          lappend errors "tap $tap $bus bit $bit: no capturing flop $capture\[$bit\]_reg"
          continue
        }

        # Each bit must come from one register of the launching domain
        set starts [get_fanin -to $d_pin -startpoints_only -flat -only_cells]
        if {[llength $starts] != 1} {
          lappend errors "tap $tap $bus bit $bit: [llength $starts] startpoints reach $capture\[$bit\]_reg"
          continue
        }
        set path_end [lindex [find_timing_paths -from $starts -to $d_pin -path_delay max -scenes $scene] 0]
        if {$path_end eq ""} {
          lappend errors "tap $tap $bus bit $bit: no timing path into $capture\[$bit\]_reg at $scene"
          continue
        }
        set from_clock [get_name [get_property $path_end startpoint_clock]]
        set to_clock [get_name [get_property $path_end endpoint_clock]]
        if {$from_clock ne $launch_clock || $to_clock ne $capture_clock} {
          lappend errors "tap $tap $bus bit $bit: path from $from_clock to $to_clock, not $launch_clock to $capture_clock"
          continue
        }

        # Arrival counts from the launching clock edge, the delay from the launching clock pin
        set launch [get_full_name $starts]
        set latency 0.0
        if {$::clock_tree_built} {
          set latency [clock_arrival [get_pins -of_objects $starts -filter "is_register_clock == 1"] $scene]
        }
        if {$latency eq ""} {
          lappend errors "tap $tap $bus bit $bit: no clock arrival at $launch at $scene"
          continue
        }
        set arrival [sta::time_sta_ui [[$path_end path] arrival]]
        set delay [expr {$arrival - $latency}]
        lappend arrivals $arrival
        lappend delays $delay
        puts [format "%-6s %-3d %-13s %3d  %-48s %8.1f %8.1f %7.0f" \
          $scene $tap $bus $bit $launch $arrival $delay $period($launch_domain)]
      }
      if {[llength $arrivals] != $width} {
        lappend errors "tap $tap $bus at $scene: [llength $arrivals] of $width bits measured"
        continue
      }
      dict set summary $scene $tap $bus [list \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
        [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays] $period($launch_domain)]
    }
  }
}

# Spread and delay of each bus
puts ""
puts [format "%-6s %-3s %-13s %8s %8s %8s %8s %8s %7s  %s" \
  Corner Tap Bus "Arr min" "Arr max" Spread "Dly min" "Dly max" Period Result]
dict for {scene taps} $summary {
  dict for {tap tap_buses} $taps {
    dict for {bus figures} $tap_buses {
      lassign $figures arrival_min arrival_max delay_min delay_max bus_period
      set spread [expr {$arrival_max - $arrival_min}]
      set result {}
      if {$spread > $spread_limit} {
        lappend result "spread over [format %.0f $spread_limit] ps"
        lappend errors [format "tap %d %s at %s: arrival spread %.1f ps over %.0f ps" \
          $tap $bus $scene $spread $spread_limit]
      }
      if {$delay_max > $bus_period} {
        lappend result "delay over the period"
        lappend errors [format "tap %d %s at %s: delay %.1f ps over the %.0f ps period" \
          $tap $bus $scene $delay_max $bus_period]
      }
      if {[llength $result] == 0} {
        set result ok
      }
      puts [format "%-6s %-3d %-13s %8.1f %8.1f %8.1f %8.1f %8.1f %7.0f  %s" \
        $scene $tap $bus $arrival_min $arrival_max $spread $delay_min $delay_max $bus_period [join $result {, }]]
    }
  }
}

puts ""
foreach error $errors {
  puts "  $error"
}
if {[llength $errors] > 0} {
  fail "[llength $errors] Gray bus faults"
}
puts "PASS"
