source flow/common.tcl
source flow/geometry.tcl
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
set_routing_layers -signal M2-M7 -clock M6-M7

# The clock layers and the estimate count for the nets above the leaves alone: the global
# router and the parasitic estimate treat a clock net that drives no register or SRAM
# clock pin as a tree net, and every other clock net as a signal net. On the routed block
# of the fifteenth pass, with the tree nets on M4 to M7, the router laid them on M4 and
# M5 (19 to 20 ohm/um). On the path to the latest core pin (389.9 ps), the trunk's
# stage took 57 ps over 148 um and the stage above the leaf buffer 77 ps over 146 um
# (final-14). M6 and M7 have 12 and 13 ohm/um, so the tree nets are held to them. The
# platform's clock wire estimate is 51 ohm/um; the tree builder sizes its buffers
# against the estimate of M6.
set_wire_rc -clock -layer M6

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

# Leaf drivers
# Most registers sit behind a clock gate of about 114 registers. With one gate each, the
# gated registers came two stages below the free ones (feed, gate, root and leaf buffer
# against one leaf buffer), and the balance padded every other group up to them (run
# cts-9). Every register now hangs on a leaf driver of at most 20 registers, grouped by
# location: a clone of its gate, or for a free register a buffer. The tree builder sees
# only the clones' clock pins. The free leaf buffers join the builder's leaf nets after
# the tree, beside the clones, so that every register of a domain sits at the same depth.
# The clones are ICGx5 in SLVT, like the tree's buffers, and the gate's first clone is
# the gate itself. With ICGx4 clones, sign-off read clock-pin slews up to 136 ps at TT
# (run signoff-4, limit 60), and the tree of trial tree-split-k2 read 42 register clock
# pins over 50 ps at TT on its placement estimate (worst 54.1 ps); with its clones
# swapped to ICGx5, none (trial tree-split-k2x5), and its latest group came 2.0 ps
# earlier. A group also spans at most 30 um: without that bound, six bank 6 groups
# spread over 57 x 60 um, and their registers lay 31 ps apart under one driver at SS,
# where no balance reaches (trial tree-clones-2); with it, the balanced core pins lay
# 319.5 to 347.9 ps apart instead of 306.5 to 348.9 (trial tree-split-h).
set leaf_size 20
set leaf_diameter [dbu 30]
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
set gate_nets {}
set clone_count 0
set gates {}
foreach inst [$block getInsts] {
  if {[string match "ICG*" [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
foreach inst $gates {
  set gated [[$inst findITerm GCLK] getNet]
  set clock [[$inst findITerm CLK] getNet]
  if {$gated eq "NULL" || $clock eq "NULL"} {
    continue
  }
  dict set gate_nets [$clock getName] 1
  set points {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend points [list $iterm $x $y]
    }
  }
  $inst swapMaster $gate_master
  set index 0
  foreach group [split_points $points $leaf_size $leaf_diameter] {
    if {$index == 0} {
      set clone $inst
    } else {
      set clone [odb::dbInst_create $block $gate_master [$inst getName]_clone$index]
      foreach pin_name {CLK ENA SE} {
        set input [[$inst findITerm $pin_name] getNet]
        if {$input ne "NULL"} {
          [$clone findITerm $pin_name] connect $input
        }
      }
      set net [odb::dbNet_create $block [$gated getName]_clone$index]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach point $group {
        [lindex $point 0] disconnect
        [lindex $point 0] connect $net
      }
      incr clone_count
    }
    place_at_centre $clone $group
    incr index
  }
}
puts "Clock tree: [llength $gates] clock gates, $clone_count clones added"

set leaf_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set free_leaves {}
dict for {clock_name -} $gate_nets {
  set clock [$block findNet $clock_name]
  set points {}
  foreach iterm [$clock getITerms] {
    if {[$iterm isInputSignal] && ![string match "ICG*" [[[$iterm getInst] getMaster] getName]]} {
      lassign [$iterm getAvgXY] found x y
      lappend points [list $iterm $x $y]
    }
  }
  foreach group [split_points $points $leaf_size $leaf_diameter] {
    if {![llength $group]} {
      continue
    }
    set index [llength $free_leaves]
    set leaf [odb::dbInst_create $block $leaf_master clkleaf_$index]
    set net [odb::dbNet_create $block clkleaf_net_$index]
    $net setSigType CLOCK
    [$leaf findITerm Y] connect $net
    foreach point $group {
      [lindex $point 0] disconnect
      [lindex $point 0] connect $net
    }
    place_at_centre $leaf $group
    lappend free_leaves [list $leaf $clock_name]
  }
}
puts "Clock tree: [llength $free_leaves] leaf buffers for free registers"
global_connect
detailed_placement

# Tree
# SLVT buffers take about a tenth off the insertion delay of the core tree, which spans
# the whole block. The tree nets get no non-default rule: with double spacing on the
# roots of all 200 trees, the global router kept dropping the rule one net at a time and
# starting its overflow iterations again (run grt-2). The builder's own latency balance
# is off (-no_insertion_delay), because it padded whole branches by up to 120 ps on its
# estimates, and the balance below works on timed arrivals. Only the clock pins' nets are
# listed, so the builder leaves the clones' and leaf buffers' nets alone. A leaf buffer
# takes 10 sinks across 40 um. In the core tree each sink is a clone that drives 20
# registers, and with 20 clones a leaf net reached 70 ps at SS (trial tree-clones-1).
# In the tap trees the sinks are registers, and leaves of 31 registers across 60 um gave
# clock-pin slews up to 106 ps at TT against 60 (run signoff-1).
set root_nets {}
foreach clock [all_clocks] {
  set bterm [$block findBTerm [get_full_name [get_property $clock sources]]]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    lappend root_nets [[$bterm getNet] getName]
  }
}
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL \
  -buf_list {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -sink_clustering_enable -sink_clustering_size 10 -sink_clustering_max_diameter 40 \
  -no_insertion_delay -repair_clock_nets -apply_ndr none -clk_nets $root_nets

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

# Single-load buffers of the core tree
# Above its leaves the builder puts buffers in series, each driving one other buffer of
# the tree: a repeater on the trunk from the port buffer to the root (-repair_clock_nets),
# and a second buffer under each level-2 buffer. On place-n10-14 they took 25 to 45 ps
# on the way to every core pin, and the balance padded every core group to the latest,
# 361.7 ps on the estimate (trial tree-p14-0, as the stage was then). Each such buffer is
# taken out and its load hung on its input net: the latest core group came to 338.6 ps,
# none over 350 ps (trial tree-p14-4). Upsizing the level-1 buffers to BUFx24 as well
# made it 342.2 ps (trial tree-p14-5). The tap trees meet their 300 ps and keep theirs.
proc clock_root_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [set input [$driver findITerm A]] eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}
set collapsed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(clkbuf_[0-9]+_[0-9_]+_core_clk|wire[0-9]+)$} $name]
      || ![string match "BUF*" [[$inst getMaster] getName]]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL" || [$output getSigType] ne "CLOCK"
      || [llength [$output getBTerms]]} {
    continue
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || ![regexp {^clkbuf_[0-9]+_} [[[lindex $loads 0] getInst] getName]]
      || [clock_root_port $input] ne "core_clk"} {
    continue
  }
  lappend collapsed [list $inst [lindex $loads 0] $output]
}
# The input net is read again here, since a buffer above may have gone already.
foreach entry $collapsed {
  lassign $entry inst load output
  set input [[$inst findITerm A] getNet]
  $load disconnect
  $load connect $input
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
puts "Core tree: [llength $collapsed] single-load buffers taken out"
if {![llength $collapsed]} {
  error "core tree: no single-load buffer found above the leaves"
}

# Core trunk
# The core clock pin lies on the north edge beside its centre, and the trunk from its port
# buffer to the root of the core tree in the middle of the block ran 148 um (final-14).
# The builder's repeater on it is taken out above. A BUFx24 halfway along it made the
# root 17 ps later on the placement estimate (trial tree-split-e). It is routed at five times the minimum
# width, the next step of the layers' width tables. The extraction of the routed block
# still read 3.19 kohm over the 148 um of M4 and M5 (final-14), the resistance of the
# minimum width, so the rule gains its spacing there and not a lower resistance.
create_ndr -name clock_trunk -spacing {M4:M7 0.072} -width {M4:M5 0.12 M6:M7 0.16}
assign_ndr -ndr clock_trunk -net clkport_net_core_clk

# Free leaf buffers onto the tree
# Each joins the leaf net of a clone of its own clock, the nearest one counting each load
# already on that net as 4 um more. By distance alone, one leaf net in the south-west
# corner took 18 free leaf buffers beside its 10 clones, and its clones' registers were
# the latest of the domain at 351.8 ps (trial tree-clones-2).
set clones_by_clock {}
foreach inst [$block getInsts] {
  if {[string match "ICG*" [[$inst getMaster] getName]]} {
    set clock_pin [$inst findITerm CLK]
    if {[$clock_pin getNet] ne "NULL"} {
      lassign [$clock_pin getAvgXY] found x y
      dict lappend clones_by_clock [clock_root $clock_pin] [list [$clock_pin getNet] $x $y]
    }
  }
}
foreach entry $free_leaves {
  lassign $entry leaf clock_name
  set bterms [[$block findNet $clock_name] getBTerms]
  if {![llength $bterms]} {
    fail "leaf buffer [$leaf getName] has no clock port on $clock_name"
  }
  set port [[lindex $bterms 0] getName]
  lassign [$leaf getLocation] leaf_x leaf_y
  set best ""
  set best_distance 0
  foreach clone [dict get $clones_by_clock $port] {
    lassign $clone net x y
    set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y) + [dbu 4] * [$net getITermCount]}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  [$leaf findITerm A] connect $best
}
global_connect
detailed_placement

# Crowded and wide tree nets
# A leaf net of the core tree with more than 12 loads, or loads more than 30 um apart, is
# split by location among drivers of the same depth: copies of its leaf buffer, fed from
# the same net, each at the centre of its loads. The nets above the leaf buffers then
# carry up to 20 of them across 54 x 73 um, and took 79 ps at SS to the latest (trial
# tree-split-h), so each of those with more than 10 is split among copies of its driver
# placed beside it: the net above gains a load but no wire. Copies placed at the centres
# of their loads instead lengthened the nets above and made the root's branches later
# (trial tree-split-e).
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  return $loads
}
proc split_tree_net {net max_loads max_span beside} {
  set block [ord::get_db_block]
  set groups [split_points [net_loads $net] $max_loads $max_span]
  if {[llength $groups] < 2} {
    return 0
  }
  set driver [[balance_driver $net] getInst]
  set input [[$driver findITerm A] getNet]
  lassign [$driver getLocation] driver_x driver_y
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set inst $driver
    } else {
      set inst [odb::dbInst_create $block [$driver getMaster] [$driver getName]_split$index]
      set split [odb::dbNet_create $block [$net getName]_split$index]
      $split setSigType CLOCK
      [$inst findITerm A] connect $input
      [$inst findITerm Y] connect $split
      foreach load $group {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $split
      }
    }
    if {$beside} {
      $inst setLocation $driver_x $driver_y
      $inst setPlacementStatus PLACED
    } else {
      place_at_centre $inst $group
    }
    incr index
  }
  return [expr {$index - 1}]
}
set split_count 0
set upper_nets {}
set leaf_nets {}
foreach net [$block getNets] {
  if {[string match "clknet_leaf_*_core_clk" [$net getName]]} {
    lappend leaf_nets $net
  } elseif {[regexp {^clknet_[0-9]+_[0-9]+_[0-9]+_core_clk$} [$net getName]]} {
    set to_leaves 1
    foreach load [net_loads $net] {
      if {![string match "clkbuf_leaf_*" [[[lindex $load 0] getInst] getName]]} {
        set to_leaves 0
      }
    }
    if {$to_leaves} {
      lappend upper_nets $net
    }
  }
}
foreach net $leaf_nets {
  incr split_count [split_tree_net $net 12 [dbu 30] 0]
}
set upper_count 0
foreach net $upper_nets {
  incr upper_count [split_tree_net $net 10 0 1]
}
puts "Clock tree: $split_count leaf buffers and $upper_count buffers above them added to split crowded or wide core nets"
global_connect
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

# Each macro clock pin gets a leaf buffer of its own beside the leaf buffer of the
# nearest register of its own slice (tap or bank) that the same clock net drives through
# buffers alone, fed from the same net. Hung on that register's leaf net, a pin of 25 fF
# slowed the leaf's edges to 60 ps and more at TT (run signoff-2).
# The buffer stands beside the macro's clock pin, so that the wire from the net above
# carries the distance and the buffer drives only the pin. Beside the leaf buffer, bank
# 4's buffer stood 43.4 um from its SRAM's pin, which then read 87.0 ps at TT on the
# routed block (final-8) and 92.5 ps on the tree's estimate (cts-15); beside the pins,
# every SRAM clock pin read 15 to 17 ps on the same estimate, and the core groups were
# balanced to 344.7 ps at SS against 344.1 (trial tree-macro-1).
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
  set leaf [[balance_driver [$best getNet]] getInst]
  set name [string map {[ _ ] _ \\ {} . _} $inst_name]_$pin_name
  set buffer [odb::dbInst_create $block [$leaf getMaster] clkmacro_$name]
  set net [odb::dbNet_create $block clkmacro_net_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  [$inst findITerm $pin_name] connect $net
  $buffer setLocation [expr {$pin_x - [[$buffer getMaster] getWidth] - [dbu 1]}] $pin_y
  $buffer setPlacementStatus PLACED
  puts $report [format "%-50s %-5s %-28s %7.1f um from [[$best getInst] getName]" \
    $inst_name $pin_name [[[$leaf findITerm A] getNet] getName] [um $best_distance]]
}
close $report
global_connect
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set delay_buffers [balance_clock_trees BUFx2_ASAP7_75t_SL 6 24.0 12.0]
puts "Clock tree: $delay_buffers delay buffers placed for balance"
set root_buffers [delay_tree_roots {tap0_clk 255.0 tap1_clk 255.0 tap2_clk 255.0 tap3_clk 255.0 \
  mgmt_clk 400.0} BUFx2_ASAP7_75t_SL 15.0]
puts "Clock tree: $root_buffers root delay buffers on the tap and management trees"
detailed_placement
check_placement -verbose
write_db $report_dir/pie_tree.odb
report_clock_skew -digits 1 > $report_dir/skew_tree.rpt
