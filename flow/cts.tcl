source flow/common.tcl
source flow/clock_balance.tcl

read_corner_liberties
read_db $build_dir/place/pie_place.odb
set block [ord::get_db_block]
set report_dir $build_dir/cts
file mkdir $report_dir

set ::clock_tree_built 0
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M4-M7

# The platform's clock wire estimate is 51 ohm/um, while the tree is routed on M4 to M7
# and M5 has 19. The tree builder sizes its buffers against this estimate.
set_wire_rc -clock -layer M5

# Macro clock pins
# The tree builder would put every SRAM clock pin on a macro tree of its own, clocked
# well before the registers that talk to it (R9). The pins are taken off their nets
# here and hung on a leaf net of their own unit once the tree is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin_name {clk wclk rclk} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend macro_clock_pins [list [$inst getName] $pin_name [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "Clock tree: [llength $macro_clock_pins] macro clock pins taken off their nets"
set expected [expr {[llength [macros_of $bank_master]] + 2 * [llength [macros_of $tap_master]]}]
if {[llength $macro_clock_pins] != $expected} {
  fail "expected $expected macro clock pins (one on each bank SRAM, two on each tap SRAM), found [llength $macro_clock_pins]"
}

# Clock gates
# Each gate goes to the centroid of the registers that it clocks, which is where its own
# tree starts. Left beside their enable logic, gates sat up to 90 um from that point.
foreach inst [$block getInsts] {
  if {![string match "ICG*" [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count > 0} {
    set master [$inst getMaster]
    $inst setLocation [expr {$sum_x / $count - [$master getWidth] / 2}] \
      [expr {$sum_y / $count - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
}
detailed_placement

# Tree
# SLVT buffers take about a tenth off the insertion delay of the core tree, which spans
# the whole block. The tree nets get no non-default rule: with double spacing on the
# roots of all 200 trees, the global router kept dropping the rule one net at a time and
# starting its overflow iterations again (run grt-2). The builder's own latency balance
# is off (-no_insertion_delay), because it padded whole branches by up to 120 ps on its
# estimates, and the balance below works on timed arrivals. Leaf clusters are at most 20
# sinks across 40 um: with 30 across 60, leaves of 31 flops gave clock-pin slews up to
# 106 ps at TT against 60 (run signoff-1).
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL \
  -buf_list {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -no_insertion_delay -repair_clock_nets -apply_ndr none

# Port buffers
# The constraints drive every input with a BUFx2, which took 80 to 100 ps to drive the
# wire from the core clock pin to the roots in the middle of the block.
set core [$block getCoreArea]
foreach clock [all_clocks] {
  set bterm [$block findBTerm [get_full_name [get_property $clock sources]]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set port_net [$bterm getNet]
  set loads [$port_net getITerms]
  if {![llength $loads]} {
    continue
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL] \
    clkport_[$bterm getName]]
  set buffered [odb::dbNet_create $block clkport_net_[$bterm getName]]
  $buffered setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $buffered
  lassign [$bterm getFirstPinLocation] found x y
  $buffer setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [dbu 2])}] \
    [expr {min(max($y, [$core yMin]), [$core yMax] - [dbu 1])}]
  $buffer setPlacementStatus PLACED
}

# Loads below a net through buffers, with the buffers passed
proc tree_below {net} {
  set sinks {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[string match "BUF*" $name] || [string match "INV*" $name]} {
      lappend buffers $inst
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lassign [tree_below [$output getNet]] below_sinks below_buffers
        lappend sinks {*}$below_sinks
        lappend buffers {*}$below_buffers
      }
    } else {
      lappend sinks $iterm
    }
  }
  return [list $sinks $buffers]
}

# Gate trees
# The builder gave each gate three levels of buffers over a strip that is often 80 um
# tall. Each gate gets a root buffer beside it instead, and one leaf buffer for every
# group of about 24 registers, grouped by location. The root is put on top of the gate
# for the legalizer to part them, because a gate against a macro edge has no room on
# one side, and a root put there went 38 um away.
set leaf_size 24
set gate_count 0
foreach inst [$block getInsts] {
  if {![string match "ICG*" [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  lassign [tree_below $gated] sinks buffers
  foreach iterm $sinks {
    $iterm disconnect
  }
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
  }
  if {![llength $sinks]} {
    continue
  }

  set points {}
  set x_min 1e12
  set x_max -1e12
  set y_min 1e12
  set y_max -1e12
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm $x $y]
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set y_max [expr {max($y_max, $y)}]
  }
  set groups [expr {max(1, int(ceil([llength $points] / double($leaf_size))))}]

  # Groups by k-means, seeded evenly along the longer side
  set axis [expr {($x_max - $x_min) > ($y_max - $y_min) ? 1 : 2}]
  set ordered [lsort -real -index $axis $points]
  set centres {}
  for {set k 0} {$k < $groups} {incr k} {
    set seed [lindex $ordered [expr {int(($k + 0.5) * [llength $ordered] / $groups)}]]
    lappend centres [lrange $seed 1 2]
  }
  for {set pass 0} {$pass < 10} {incr pass} {
    set members [lrepeat $groups {}]
    foreach point $points {
      lassign $point iterm x y
      set best 0
      set best_distance 1e18
      for {set k 0} {$k < $groups} {incr k} {
        lassign [lindex $centres $k] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
      }
      lset members $best [concat [lindex $members $best] [list $point]]
    }
    set centres {}
    for {set k 0} {$k < $groups} {incr k} {
      set sum_x 0.0
      set sum_y 0.0
      set group [lindex $members $k]
      foreach point $group {
        set sum_x [expr {$sum_x + [lindex $point 1]}]
        set sum_y [expr {$sum_y + [lindex $point 2]}]
      }
      set size [expr {max(1, [llength $group])}]
      lappend centres [list [expr {$sum_x / $size}] [expr {$sum_y / $size}]]
    }
  }

  set root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL] \
    clkgate_root_$gate_count]
  set root_net [odb::dbNet_create $block clkgate_net_$gate_count]
  $root_net setSigType CLOCK
  [$root findITerm A] connect $gated
  [$root findITerm Y] connect $root_net
  lassign [$inst getLocation] x y
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  for {set k 0} {$k < $groups} {incr k} {
    set group [lindex $members $k]
    if {![llength $group]} {
      continue
    }
    set leaf [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] \
      clkgate_leaf_${gate_count}_$k]
    set leaf_net [odb::dbNet_create $block clkgate_net_${gate_count}_$k]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $root_net
    [$leaf findITerm Y] connect $leaf_net
    lassign [lindex $centres $k] x y
    $leaf setLocation [expr {int($x)}] [expr {int($y)}]
    $leaf setPlacementStatus PLACED
    foreach point $group {
      [lindex $point 0] connect $leaf_net
    }
  }
  incr gate_count
}
puts "Clock tree: $gate_count gate trees rebuilt"

# Gate feeds
# A gate, its root and its leaf buffers come after the level where the registers' leaf
# buffers sit, so the gated registers are the latest pins of the tree. The gates are
# taken off the builder's leaf buffers and fed by buffers of their own from three levels
# further up, one feed for the gates below each branch of the level above the leaves.
set feed_levels 3
set feeds {}
foreach inst [$block getInsts] {
  if {![string match "ICG*" [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set below $net
  for {set level 0} {$level < $feed_levels} {incr level} {
    set driver [balance_driver $net]
    if {$driver eq "" || ![string match "clkbuf*" [[$driver getInst] getName]]} {
      break
    }
    set above [[[$driver getInst] findITerm A] getNet]
    set above_driver [balance_driver $above]
    if {$above_driver eq "" || ![string match "clkbuf*" [[$above_driver getInst] getName]]} {
      break
    }
    if {$level == 0} {
      set below $above
    }
    set net $above
  }
  dict lappend feeds [list [$net getName] [$below getName]] $inst
}
set feed_count 0
dict for {key gates} $feeds {
  set net_name [lindex $key 0]
  set sum_x 0
  set sum_y 0
  foreach inst $gates {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set feed [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL] \
    clkgate_feed_$feed_count]
  set feed_net [odb::dbNet_create $block clkgate_feed_net_$feed_count]
  $feed_net setSigType CLOCK
  [$feed findITerm A] connect [$block findNet $net_name]
  [$feed findITerm Y] connect $feed_net
  $feed setLocation [expr {$sum_x / [llength $gates]}] [expr {$sum_y / [llength $gates]}]
  $feed setPlacementStatus PLACED
  foreach inst $gates {
    set clock_pin [$inst findITerm CLK]
    set old [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $feed_net

    # Builder leaf buffers left without loads
    while {$old ne "NULL" && [$old getName] ne $net_name} {
      set loads 0
      foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      set driver [balance_driver $old]
      if {$loads > 0 || $driver eq ""} {
        break
      }
      set buffer [$driver getInst]
      set next [[$buffer findITerm A] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $old
      set old $next
    }
  }
  incr feed_count
}
puts "Clock tree: [llength [dict keys $feeds]] gate feed buffers"
global_connect
detailed_placement

# Clock gates back onto their root buffers
# The legalizer parts each gate from the root buffer put on top of it, and where a gate
# has no room it can go several um away: in run cts-8 the gate of bank 6 slot 2 drove
# 8.6 um of wire with an ICGx1, and the balance aimed the whole core tree at its
# registers (441.1 ps at SS). Each gate more than 2 um from its single root goes onto it
# and is legalised again.
set moved_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  lassign [$inst getLocation] x y
  lassign [[lindex $loads 0] getLocation] rx ry
  if {abs($x - $rx) + abs($y - $ry) > [dbu 2]} {
    $inst setLocation $rx $ry
    $inst setPlacementStatus PLACED
    incr moved_gates
  }
}
puts "Clock tree: $moved_gates clock gates moved back onto their root buffers"
detailed_placement

# Net that a register's clock pin reaches through tree buffers alone
proc buffered_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 24 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return $net
    }
    set master [[$driver getInst] getMaster]
    if {![string match "BUF*" [$master getName]] && ![string match "CLKBUF*" [$master getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# Ungated register clock pins, with the net at the top of their buffers
set leaf_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp {^(SDFH|DFFH)} [$master getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {[$clock_pin getNet] eq "NULL"} {
    continue
  }
  lappend leaf_pins [list [$inst getName] [[buffered_root $clock_pin] getName] $clock_pin]
}

# Each macro clock pin joins the leaf net of the nearest register of its own slice (tap
# or bank) that the same clock net drives through buffers alone.
set report [open $report_dir/macro_clock_pins.rpt w]
foreach entry $macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set unit [lindex [split $inst_name .] 0]
  lassign [[$inst findITerm $pin_name] getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf $leaf_pins {
    lassign $leaf register root clock_pin
    if {$root ne $net_name || [string first "$unit." $register] != 0} {
      continue
    }
    lassign [$clock_pin getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $clock_pin
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    fail "no register of $unit on $net_name for the clock pin $pin_name of $inst_name"
  }
  set leaf_net [$best getNet]
  [$inst findITerm $pin_name] connect $leaf_net
  puts $report [format "%-50s %-5s %-28s %7.1f um from [[$best getInst] getName]" \
    $inst_name $pin_name [$leaf_net getName] [um $best_distance]]
}
close $report

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set delay_buffers [balance_clock_trees BUFx2_ASAP7_75t_SL 6 24.0 12.0]
puts "Clock tree: $delay_buffers delay buffers placed for balance"
set root_buffers [delay_tree_roots {tap0_clk 270.0 tap1_clk 270.0 tap2_clk 270.0 tap3_clk 270.0 \
  mgmt_clk 400.0} BUFx2_ASAP7_75t_SL 15.0]
puts "Clock tree: $root_buffers root delay buffers on the tap and management trees"
detailed_placement
check_placement -verbose
write_db $report_dir/pie_tree.odb
report_clock_skew -digits 1 > $report_dir/skew_tree.rpt
