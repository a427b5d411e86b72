# Scan chains stitched again after the clock tree, by falling clock latency

source flow/common.tcl
source flow/scan.tcl
source flow/clock_balance.tcl

read_corner_liberties
read_db $build_dir/cts/pie_tree.odb
set block [ord::get_db_block]
set report_dir $build_dir/cts
set start_time [clock seconds]

# SI pins and scan-out ports behind a net, through buffers
proc scan_sinks {net} {
  set sinks {}
  set buffers {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match "SDFH*" $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend sinks $iterm
      } elseif {[string match "BUF*" $master_name]} {
        set output [[$inst findITerm $::buffer_out] getNet]
        if {$output ne "NULL"} {
          lappend buffers $inst
          lappend nets $output
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match "scan_out*" [$bterm getName]]} {
        lappend sinks $bterm
      }
    }
  }
  return [list $sinks $buffers]
}

# Chains as stitched in the database, from each scan_in port to its scan_out port
proc trace_chains {} {
  set block [ord::get_db_block]
  set chain_count 0
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName]]} {
      incr chain_count
    }
  }
  if {$chain_count == 0} {
    fail "no scan_in ports"
  }
  set chains {}
  set buffers {}
  set chain_of [dict create]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
      fail "scan_in\[$chain\] is missing or unconnected"
    }
    set flops {}
    set net [$scan_in getNet]
    set from "scan_in\[$chain\]"
    while 1 {
      lassign [scan_sinks $net] sinks passed
      lappend buffers {*}$passed
      if {[llength $sinks] != 1} {
        fail "chain $chain branches or breaks after $from ([llength $sinks] scan loads)"
      }
      set sink [lindex $sinks 0]
      if {[$sink getName] eq "scan_out\[$chain\]"} {
        break
      }
      if {![string match "*ITerm*" $sink]} {
        fail "chain $chain ends on [$sink getName]"
      }
      set flop [$sink getInst]
      if {[dict exists $chain_of [$flop getName]]} {
        fail "[$flop getName] is in chain [dict get $chain_of [$flop getName]] and again in chain $chain"
      }
      dict set chain_of [$flop getName] $chain
      lappend flops $flop
      set net [[$flop findITerm QN] getNet]
      set from [$flop getName]
      if {$net eq "NULL"} {
        fail "chain $chain breaks at the open QN of $from"
      }
    }
    if {![llength $flops]} {
      fail "chain $chain has no flop"
    }
    lappend chains $flops
  }

  # Every scan flop in exactly one chain, and every chain in one domain
  foreach inst [$block getInsts] {
    if {[string match "SDFH*" [[$inst getMaster] getName]] && ![dict exists $chain_of [$inst getName]]} {
      fail "[$inst getName] is in no chain"
    }
  }
  set domains {}
  set chain 0
  foreach flops $chains {
    set domain [clock_root [[lindex $flops 0] findITerm CLK]]
    foreach flop $flops {
      set root [clock_root [$flop findITerm CLK]]
      if {$root eq "" || $root ne $domain} {
        fail "chain $chain crosses from $domain to '$root' at [$flop getName]"
      }
    }
    lappend domains $domain
    incr chain
  }
  return [list $chains $domains [lsort -unique $buffers]]
}

proc pin_xy {object} {
  if {[string match "*BTerm*" $object]} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [lrange [$object getAvgXY] 1 2]
}

proc distance {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# Manhattan length from scan_in over every QN to SI step to scan_out, in um
proc chain_length {chain flops} {
  set block [ord::get_db_block]
  set here [pin_xy [$block findBTerm "scan_in\[$chain\]"]]
  set length 0
  foreach flop $flops {
    set length [expr {$length + [distance $here [pin_xy [$flop findITerm SI]]]}]
    set here [pin_xy [$flop findITerm QN]]
  }
  set length [expr {$length + [distance $here [pin_xy [$block findBTerm "scan_out\[$chain\]"]]]}]
  return [um $length]
}

proc scan_length {chains} {
  set total 0
  set chain 0
  foreach flops $chains {
    set total [expr {$total + [chain_length $chain $flops]}]
    incr chain
  }
  return $total
}

# SI pins with negative hold slack, at zero margin
proc si_hold_failures {corner file} {
  report_checks -path_delay min -corner $corner -format end -slack_max 0 \
    -group_path_count 1000000 -endpoint_path_count 1 > $file
  set count 0
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {![string match "*VIOLATED*" $line]} {
      continue
    }
    if {![regexp {^(\S+)/(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \(VIOLATED\)} $line -> - pin slack]} {
      close $channel
      fail "unparsed line in $file: $line"
    }
    if {$pin eq "SI" && $slack < 0} {
      incr count
    }
  }
  close $channel
  return $count
}

# Chains as found
lassign [trace_chains] chains domains scan_buffers
set chain 0
foreach flops $chains domain $domains {
  puts "Restitch: chain $chain in $domain, [llength $flops] flops"
  incr chain
}

# Timing with the tree
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M6
estimate_parasitics -placement
sta::find_timing
set length_before [scan_length $chains]
set slow_before [si_hold_failures slow $report_dir/scan_hold_slow_before.rpt]
set fast_before [si_hold_failures fast $report_dir/scan_hold_fast_before.rpt]

# Clock groups and their latest arrivals
# The groups are sorted by the sum of their SS and FF arrivals. Where the corners
# disagree on two groups, that order gives the smaller rise at the worse corner.
set arrival_of [dict create]
foreach flops $chains {
  foreach flop $flops {
    set key [[[$flop findITerm CLK] getNet] getName]
    set pin [get_pins [$flop getName]/CLK]
    set slow [balance_arrival $pin slow]
    set fast [balance_arrival $pin fast]
    if {$slow eq "" || $fast eq ""} {
      fail "no clock arrival at [$flop getName]/CLK"
    }
    if {[dict exists $arrival_of $key]} {
      lassign [dict get $arrival_of $key] slow_latest fast_latest
      set slow [expr {max($slow, $slow_latest)}]
      set fast [expr {max($fast, $fast_latest)}]
    }
    dict set arrival_of $key [list $slow $fast]
  }
}

# New order
# A chain takes its groups by falling arrival, but the next group is the nearest of those
# within 4 ps (SS and FF summed) of the latest group left. A core chain holds 300 to 500
# groups, and in strict order each step crossed the chain's column: that tripled the
# scan wire and took 1,000 slew buffers in the repair for 1,200 fewer hold buffers.
set window 4.0
set new_chains {}
set group_count 0
set slow_rises 0
set fast_rises 0
set worst_slow_rise 0
set worst_fast_rise 0
set split_groups 0
set chain 0
foreach flops $chains {
  set flops_of [dict create]
  foreach flop $flops {
    dict lappend flops_of [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set groups {}
  dict for {key members} $flops_of {
    lassign [dict get $arrival_of $key] slow fast
    lappend groups [list $key [expr {$slow + $fast}] [chain_order $members]]
  }
  set groups [lsort -real -decreasing -index 1 $groups]
  incr group_count [llength $groups]

  # Each group in the location order of placement, entered from its end nearer the last flop
  set order {}
  set here [pin_xy [$block findBTerm "scan_in\[$chain\]"]]
  while {[llength $groups]} {
    set latest [lindex $groups 0 1]
    set nearest 0
    set nearest_distance ""
    for {set index 0} {$index < [llength $groups] && [lindex $groups $index 1] >= $latest - $window} {incr index} {
      set run [lindex $groups $index 2]
      set distance [expr {min([distance $here [pin_xy [[lindex $run 0] findITerm SI]]], \
        [distance $here [pin_xy [[lindex $run end] findITerm SI]]])}]
      if {$nearest_distance eq "" || $distance < $nearest_distance} {
        set nearest $index
        set nearest_distance $distance
      }
    }
    set run [lindex $groups $nearest 2]
    set groups [lreplace $groups $nearest $nearest]
    if {[distance $here [pin_xy [[lindex $run end] findITerm SI]]] < [distance $here [pin_xy [[lindex $run 0] findITerm SI]]]} {
      set run [lreverse $run]
    }
    lappend order {*}$run
    set here [pin_xy [[lindex $run end] findITerm QN]]
  }

  # No chain may end on a synchronizer's first stage, so the last other flop goes to the end.
  if {[regexp {stage1} [[lindex $order end] getName]]} {
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
      if {![regexp {stage1} [[lindex $order $index] getName]]} {
        break
      }
    }
    if {$index < 0} {
      fail "chain $chain holds only synchronizer first stages"
    }
    set moved [lindex $order $index]
    set order [concat [lreplace $order $index $index] [list $moved]]
    set before_moved [[[lindex $order end-1] findITerm CLK] getNet]
    if {$before_moved ne [[$moved findITerm CLK] getNet]} {
      incr split_groups
    }
  }

  # Steps into a later group
  for {set index 1} {$index < [llength $order]} {incr index} {
    set from [[[lindex $order $index-1] findITerm CLK] getNet]
    set to [[[lindex $order $index] findITerm CLK] getNet]
    if {$from eq $to} {
      continue
    }
    lassign [dict get $arrival_of [$from getName]] slow_from fast_from
    lassign [dict get $arrival_of [$to getName]] slow_to fast_to
    if {$slow_to > $slow_from} {
      incr slow_rises
      set worst_slow_rise [expr {max($worst_slow_rise, $slow_to - $slow_from)}]
    }
    if {$fast_to > $fast_from} {
      incr fast_rises
      set worst_fast_rise [expr {max($worst_fast_rise, $fast_to - $fast_from)}]
    }
  }
  lappend new_chains $order
  incr chain
}
puts [format "Restitch: %d clock groups, %d steps into a group later at SS (up to %.1f ps), %d later at FF (up to %.1f ps)" \
  $group_count $slow_rises $worst_slow_rise $fast_rises $worst_fast_rise]
puts "Restitch: $split_groups chains end on a flop taken from its group, to avoid a synchronizer first stage"

# Stitching
# Every SI is moved straight onto the QN net of its new predecessor, and the buffer that
# drives each scan_out port onto the QN net of the new last flop. Placement buffers
# that then drive nothing are removed.
set chain 0
foreach old $chains new $new_chains {
  set previous [[[lindex $old 0] findITerm SI] getNet]
  foreach flop $new {
    set scan_input [$flop findITerm SI]
    if {[$scan_input getNet] ne $previous} {
      $scan_input disconnect
      $scan_input connect $previous
    }
    set previous [[$flop findITerm QN] getNet]
  }
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [balance_driver $port_net]
  if {$driver eq "" || ![string match "BUF*" [[[$driver getInst] getMaster] getName]]} {
    fail "scan_out\[$chain\] is not driven by a buffer"
  }
  set buffer [$driver getInst]
  set buffer_input [$buffer findITerm $buffer_in]
  if {[$buffer_input getNet] ne $previous} {
    $buffer_input disconnect
    $buffer_input connect $previous
  }
  lassign [[lindex $new end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr chain
}

set removed 0
set found 1
while {$found} {
  set found 0
  set kept {}
  foreach buffer $scan_buffers {
    set output [[$buffer findITerm $buffer_out] getNet]
    if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      incr removed
      set found 1
    } else {
      lappend kept $buffer
    }
  }
  set scan_buffers $kept
}
puts "Restitch: $removed scan buffers of placement removed"

detailed_placement
check_placement -verbose

# The database must now hold exactly the new chains.
lassign [trace_chains] stitched stitched_domains
if {$stitched_domains ne $domains} {
  fail "chain domains changed from $domains to $stitched_domains"
}
foreach flops $stitched order $new_chains {
  foreach flop $flops expected $order {
    if {$flop ne $expected} {
      fail "[$expected getName] is not where the new order puts it"
    }
  }
}

# Figures after
estimate_parasitics -placement
set length_after [scan_length $stitched]
set slow_after [si_hold_failures slow $report_dir/scan_hold_slow.rpt]
set fast_after [si_hold_failures fast $report_dir/scan_hold_fast.rpt]
puts [format "Restitch: scan wire %.0f um before, %.0f um after" $length_before $length_after]
puts "Restitch: SI hold endpoints below 0 ps at SS $slow_before before, $slow_after after"
puts "Restitch: SI hold endpoints below 0 ps at FF $fast_before before, $fast_after after"

# Chain list
set chain_file [open $report_dir/scan_chains.txt w]
puts $chain_file "# Written by flow/scan_restitch.tcl: chain, clock, length, then the flops from scan_in to scan_out."
puts $chain_file "# Every SDFH stage inverts, so scan_out shows scan_in inverted when the length is odd."
set chain 0
foreach flops $stitched domain $domains {
  set length [llength $flops]
  puts $chain_file "chain $chain $domain $length [expr {$length % 2 ? "inverting" : "non-inverting"}]"
  foreach flop $flops {
    puts $chain_file "  [$flop getName]"
  }
  incr chain
}
close $chain_file

write_db $report_dir/pie_restitch.odb
puts "Restitch: [expr {[clock seconds] - $start_time}] s"
