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
if {[llength $macro_clock_pins] != 26} {
  fail "expected 26 macro clock pins (10 bank SRAMs with one, 8 tap SRAMs with two), found [llength $macro_clock_pins]"
}

# Tree
# SLVT buffers take about a tenth off the insertion delay of the core tree, which spans
# the whole block. The tree nets get no non-default rule: with double spacing on the
# roots of all 200 trees, the global router kept dropping the rule one net at a time and
# starting its overflow iterations again (run grt-2).
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none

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
set delay_buffers [balance_clock_trees BUFx2_ASAP7_75t_SL 4 24.0 12.0]
puts "Clock tree: $delay_buffers delay buffers placed for balance"
detailed_placement
check_placement -verbose
write_db $report_dir/pie_tree.odb
report_clock_skew -digits 1 > $report_dir/skew_tree.rpt
