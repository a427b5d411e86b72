# Clock insertion delay and skew of every domain at SS and FF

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

# Clock tree
# Once the tree is built, a clock port drives only buffers or inverters.
set clock_ports {core_clk tap0_clk tap1_clk tap2_clk tap3_clk mgmt_clk}
set untreed {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no clock port $port"
  }
  set direct 0
  foreach iterm [[$bterm getNet] getITerms] {
    if {![regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      incr direct
    }
  }
  if {$direct > 0} {
    lappend untreed "$port drives $direct clock gate, register or macro pins directly"
  }
}
if {[llength $untreed] > 0} {
  foreach line $untreed {
    puts "  $line"
  }
  fail "no clock tree in $database"
}
puts "Clocks: propagated through the clock tree"

# Routing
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
set ::clock_tree_built 1
read_sdc $func_sdc
if {$wired > 0} {
  set spef_dir $build_dir/checks
  file mkdir $spef_dir
  set spef $spef_dir/[file rootname [file tail $database]]_clocks.spef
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

# The path iterators below read arrivals, so they are found for the whole design first
sta::find_timing

# Latest rising arrival at a pin from the rising edge of each clock, by corner.
# Every clock rises at time 0 at its port, so the arrival is the insertion delay,
# with the port drive of the constraints included.
proc clock_arrivals {pin} {
  set latest {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \^max (\S+) \^} [$path tag] -> scene clock]} {
      set arrival [sta::time_sta_ui [$path arrival]]
      if {![dict exists $latest $scene $clock] || $arrival > [dict get $latest $scene $clock]} {
        dict set latest $scene $clock $arrival
      }
    }
  }
  $paths finish
  return $latest
}

foreach port $clock_ports {
  set clock [get_clocks -quiet $port]
  if {[llength $clock] != 1 || [lindex [$clock waveform] 0] != 0} {
    fail "clock $port is not defined with its rising edge at 0"
  }
}

# Clock sinks: register clock pins and the SRAM clock pins
set sinks {}
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
set macro_pins {fakeram_256x128 {clk} fakeregfile_64x64 {wclk rclk}}
set macro_count 0
set is_macro_pin {}
dict for {master pin_names} $macro_pins {
  set macros [get_cells -quiet * -filter "ref_name == $master"]
  if {[llength $macros] == 0} {
    fail "no $master macro in the netlist"
  }
  foreach macro $macros {
    foreach pin_name $pin_names {
      set pin [sta::find_pin "[get_full_name $macro]/$pin_name"]
      if {$pin eq "NULL"} {
        fail "macro [get_full_name $macro] has no pin $pin_name"
      }
      dict set sinks [get_full_name $pin] $pin
      dict set is_macro_pin [get_full_name $pin] 1
      incr macro_count
    }
  }
}
puts "Clock sinks: [dict size $sinks] pins, $macro_count of them on SRAM macros"

set errors {}
set unclocked 0
dict for {name pin} $sinks {
  set arrivals [clock_arrivals $pin]
  if {[dict size $arrivals] == 0} {
    incr unclocked
    if {$unclocked <= 10} {
      puts "  no clock reaches $name"
    }
    continue
  }
  dict for {scene clocks} $arrivals {
    if {[dict size $clocks] > 1} {
      lappend errors "$name is reached by [join [dict keys $clocks] {, }] at $scene"
    }
    dict for {clock arrival} $clocks {
      lappend figures($scene,$clock) [list $arrival $name]
    }
  }
}
if {$unclocked > 0} {
  lappend errors "$unclocked clock pins are reached by no clock"
}

# The specification's limits
set insertion_limit {core_clk 350.0 tap0_clk 300.0 tap1_clk 300.0 tap2_clk 300.0 tap3_clk 300.0}
set skew_limit 80.0
set extremes {}

puts ""
puts [format "%-6s %-9s %6s %6s %9s %9s %9s %8s %9s %8s  %s" \
  Corner Clock Pins Macros "Ins min" "Ins mean" "Ins max" Skew "Ins limit" "Skew lim" Result]
foreach scene {slow fast} {
  foreach clock $clock_ports {
    if {![info exists figures($scene,$clock)]} {
      lappend errors "no clock pin of $clock at $scene"
      continue
    }
    set pins [lsort -real -index 0 $figures($scene,$clock)]
    lassign [lindex $pins 0] earliest earliest_pin
    lassign [lindex $pins end] latest latest_pin
    set skew [expr {$latest - $earliest}]
    set macros 0
    set total 0.0
    foreach entry $pins {
      set total [expr {$total + [lindex $entry 0]}]
      if {[dict exists $is_macro_pin [lindex $entry 1]]} {
        incr macros
        lappend macro_arrivals($scene,$clock) [lindex $entry 0]
      }
    }
    set mean [expr {$total / [llength $pins]}]
    set result {}
    set limit "-"
    if {[dict exists $insertion_limit $clock]} {
      set limit [dict get $insertion_limit $clock]
      if {$latest > $limit} {
        lappend result "insertion over limit"
        lappend errors [format "%s at %s: insertion %.1f ps at %s, over %.0f ps" \
          $clock $scene $latest $latest_pin $limit]
      }
      set limit [format %.0f $limit]
    }
    if {$skew > $skew_limit} {
      lappend result "skew over limit"
      lappend errors [format "%s at %s: skew %.1f ps, from %s to %s, over %.0f ps" \
        $clock $scene $skew $earliest_pin $latest_pin $skew_limit]
    }
    if {[llength $result] == 0} {
      set result ok
    }
    puts [format "%-6s %-9s %6d %6d %9.1f %9.1f %9.1f %8.1f %9s %8.0f  %s" \
      $scene $clock [llength $pins] $macros $earliest $mean $latest $skew $limit $skew_limit [join $result {, }]]
    lappend extremes [format "  %-6s %-9s earliest %7.1f %s" $scene $clock $earliest $earliest_pin]
    lappend extremes [format "  %-6s %-9s latest   %7.1f %s" $scene $clock $latest $latest_pin]
  }
}
# SRAM clock pins, which the top sees inside the models' clock-to-output
puts ""
puts "SRAM clock pins (ps from the clock port)"
puts [format "%-6s %-9s %6s %9s %9s %9s" Corner Clock Pins "Ins min" "Ins mean" "Ins max"]
foreach scene {slow fast} {
  foreach clock $clock_ports {
    if {![info exists macro_arrivals($scene,$clock)]} {
      continue
    }
    set arrivals $macro_arrivals($scene,$clock)
    puts [format "%-6s %-9s %6d %9.1f %9.1f %9.1f" $scene $clock [llength $arrivals] \
      [tcl::mathfunc::min {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
      [tcl::mathfunc::max {*}$arrivals]]
  }
}

puts ""
puts "Earliest and latest clock pins (ps from the clock port, late arrivals with the derates of the constraints)"
foreach line $extremes {
  puts $line
}

puts ""
foreach error $errors {
  puts "  $error"
}
if {[llength $errors] > 0} {
  fail "[llength $errors] clock tree faults"
}
puts "PASS"
