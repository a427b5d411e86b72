# Clock leaf nets split for the clock-pin slew at TT
# Sign-off reads each register clock pin's slew at TT against 60 ps. On final-10 and
# final-11, 14 of the 15 pins over it hung on two gate clones of bank 4, ICGx5 SLVT with
# 19 registers each, whose edge was 48 to 49 ps at the clone and up to 71.21 ps at the
# farthest register (signoff-8, signoff-9); the 15th hung on a BUFx24 leaf buffer of tap 1
# whose own edge was 25.6 ps. The wire is the cause, and the tree stage, which groups the
# registers on the placement estimate, saw none of them over 54 ps. Routing those nets
# again with wide wires made them slower (trial close-ndr-1), so here the leaf nets are
# split: a leaf driver with a register clock pin over the threshold below, on the
# extraction of the routed block at TT, gets a twin beside the half of its registers that
# lies away from it, fed from the same clock and enable nets, so that each of the two
# drives half the registers over about half the wire. Both stay one stage below the same
# clock net, so the registers keep their depth in the tree.
#
# Two uses:
#  pick   (PIE_CLOCK_SPLIT_PHASE=pick, a session of its own, between the ECO's two
#         sessions) reads the routed block with the extraction that the ECO's first
#         session wrote, at TT alone, and writes the list of splits.
#  apply  (the proc apply_clock_splits, sourced by the ECO's second session before its
#         repair) makes the splits of the list. The new drivers are placed at their
#         registers' centre and legalized with the repair's cells, and the block is then
#         routed again, so the new and changed nets get their wires with the rest.

# Slew at TT, in ps, above which a leaf net is split: 10 ps under sign-off's 60 ps, for
# the step from this route to the ECO's, which lays every wire again from the same
# guides.
set clock_split_threshold 50.0
# A net with fewer loads is left alone: its wire is short, or its one far load stays far.
set clock_split_min_loads 4

proc clock_split_log {path line} {
  set channel [open $path a]
  puts $channel $line
  close $channel
  puts $line
}

# Location of an iterm, in database units
proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc centre_of {points} {
  set sx 0.0
  set sy 0.0
  foreach point $points {
    set sx [expr {$sx + [lindex $point 1]}]
    set sy [expr {$sy + [lindex $point 2]}]
  }
  set n [llength $points]
  return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

proc squared_distance {ax ay bx by} {
  return [expr {($ax - $bx) * ($ax - $bx) + ($ay - $by) * ($ay - $by)}]
}

# Two groups of points {name x y} by two-means, started from the two points farthest
# apart; returns {near far}, near being the group whose centre lies nearer x0 y0.
proc two_groups {points x0 y0} {
  set best -1
  foreach a $points {
    foreach b $points {
      set d [squared_distance [lindex $a 1] [lindex $a 2] [lindex $b 1] [lindex $b 2]]
      if {$d > $best} {
        set best $d
        set ca [lrange $a 1 2]
        set cb [lrange $b 1 2]
      }
    }
  }
  for {set pass 0} {$pass < 20} {incr pass} {
    set ga {}
    set gb {}
    foreach point $points {
      lassign $point name x y
      if {[squared_distance $x $y {*}$ca] <= [squared_distance $x $y {*}$cb]} {
        lappend ga $point
      } else {
        lappend gb $point
      }
    }
    if {[llength $ga] == 0 || [llength $gb] == 0} {
      break
    }
    set na [centre_of $ga]
    set nb [centre_of $gb]
    if {$na eq $ca && $nb eq $cb} {
      break
    }
    set ca $na
    set cb $nb
  }
  if {[squared_distance $x0 $y0 {*}$ca] <= [squared_distance $x0 $y0 {*}$cb]} {
    return [list $ga $gb]
  }
  return [list $gb $ga]
}

# The one output iterm of an instance
proc output_iterm {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found $iterm
    }
  }
  if {[llength $found] != 1} {
    fail "[$inst getName] has [llength $found] outputs, a leaf driver has one"
  }
  return [lindex $found 0]
}

# The clock input of a new twin, connected to the same net as its driver's: if a buffer
# drives that net and the driver was its only load (the last delay buffer of a balance
# chain, or any other buffer of one load), the twin moves to a copy of that buffer
# beside it, fed from the buffer's input net. Returns the copy's name, or an empty string
# when nothing changed.
proc split_delay_buffer {block clock_input twin_name} {
  set net [$clock_input getNet]
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$driver eq "" || ![string match "BUF*" [[$driver getMaster] getName]] || $loads != 2
      || [llength [$net getBTerms]]} {
    return ""
  }
  set feed [[$driver findITerm A] getNet]
  set copy_name [$driver getName]_split
  if {[$block findInst $copy_name] ne "NULL" || [$block findNet ${copy_name}_net] ne "NULL"} {
    fail "clock split: $copy_name or ${copy_name}_net exists already"
  }
  set copy [odb::dbInst_create $block [$driver getMaster] $copy_name]
  set copy_net [odb::dbNet_create $block ${copy_name}_net]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect $feed
  [$copy findITerm Y] connect $copy_net
  $clock_input disconnect
  $clock_input connect $copy_net
  lassign [$driver getLocation] x y
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  dict set ::clock_split_touched [$feed getName] 1
  dict set ::clock_split_touched ${copy_name}_net 1
  return $copy_name
}

# Apply: each line of the list is a driver, its output net and the input pins that move
# to the twin. Every name is checked against the database before anything changes.
proc apply_clock_splits {list_path log_path} {
  set block [ord::get_db_block]
  if {![file exists $list_path]} {
    fail "no clock split list $list_path"
  }
  set splits {}
  set channel [open $list_path]
  while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 3 || [llength [lindex $line 2]] == 0} {
      fail "unparsed line in $list_path: $line"
    }
    lappend splits $line
  }
  close $channel
  foreach split $splits {
    lassign $split driver_name net_name moving
    set driver [$block findInst $driver_name]
    set net [$block findNet $net_name]
    if {$driver eq "NULL" || $net eq "NULL"} {
      fail "clock split list: no driver $driver_name or no net $net_name"
    }
    if {[[output_iterm $driver] getNet] ne $net} {
      fail "clock split list: $driver_name does not drive $net_name"
    }
    foreach pin $moving {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
        fail "clock split list: $pin is not a load of $net_name"
      }
    }
  }
  set count 0
  if {![info exists ::clock_split_touched]} {
    set ::clock_split_touched {}
  }
  foreach split $splits {
    lassign $split driver_name net_name moving
    set driver [$block findInst $driver_name]
    set net [$block findNet $net_name]
    set master [$driver getMaster]
    set twin_name ${driver_name}_split
    set twin_net_name ${net_name}_split
    if {[$block findInst $twin_name] ne "NULL" || [$block findNet $twin_net_name] ne "NULL"} {
      fail "clock split: $twin_name or $twin_net_name exists already"
    }
    set twin [odb::dbInst_create $block $master $twin_name]
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$twin findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        dict set ::clock_split_touched [[$iterm getNet] getName] 1
      }
    }
    # A driver whose clock input hangs alone on a buffer would share that buffer with its
    # twin: on final-16 the balance's BUFx2 clkdelay_6_43 with two ICGx5 clock pins went
    # from 27.3 to 46.1 ps and set the core insertion. The twin then gets a copy of that
    # buffer of its own, fed from the same net, so that each such buffer keeps one load.
    set clock_input [$twin findITerm [expr {[string match "ICG*" [$master getName]] ? "CLK" : "A"}]]
    set delay_twin [split_delay_buffer $block $clock_input $twin_name]
    if {$delay_twin ne ""} {
      clock_split_log $log_path "split $net_name: the delay buffer above gets the copy $delay_twin for $twin_name"
    }
    dict set ::clock_split_touched $net_name 1
    dict set ::clock_split_touched $twin_net_name 1
    set twin_net [odb::dbNet_create $block $twin_net_name]
    $twin_net setSigType CLOCK
    [output_iterm $twin] connect $twin_net
    set points {}
    foreach pin $moving {
      set iterm [$block findITerm $pin]
      $iterm disconnect
      $iterm connect $twin_net
      lappend points [list $pin {*}[iterm_xy $iterm]]
    }
    lassign [centre_of $points] x y
    $twin setLocation [expr {round($x - [$master getWidth] / 2.0)}] \
      [expr {round($y - [$master getHeight] / 2.0)}]
    $twin setPlacementStatus PLACED
    incr count
    clock_split_log $log_path [format "split %s: %d of %d loads to %s at (%.2f, %.2f) um" \
      $net_name [llength $moving] [expr {[llength $moving] + [llength [$net getITerms]] - 1}] \
      $twin_name [um $x] [um $y]]
  }
  clock_split_log $log_path "clock split: $count leaf nets split"
  return $count
}

# Parasitics of the nets that the splits changed: the leaf nets, the twins' nets and the
# drivers' clock and enable nets, each estimated from its placement. This does not clear
# the marks that the database changes leave on those nets (repair_design stopped on them
# with EST-0104 in trial est-net-1), so the caller estimates the whole block first.
proc reestimate_clock_split_nets {log_path} {
  set count 0
  foreach name [dict keys $::clock_split_touched] {
    set net [get_nets -quiet $name]
    if {[llength $net] != 1} {
      fail "clock split: no timing net for $name"
    }
    est::estimate_parasitic_net $net
    incr count
  }
  clock_split_log $log_path "clock split: $count nets estimated again from their placement"
}

# Delay chains trimmed on the routed block
# The tree stage balances every group (the clock gate or leaf buffer above a set of
# register or SRAM clock pins) to its domain's latest on the placement estimate, and
# routing then adds to each group what its own wires add. On route-16 the stage from a
# level-4 buffer to its far leaf buffer read 52.0 ps routed against 36.3 ps on the
# estimate, and the balance's BUFx2 clkdelay_6_43 below it 27.3 ps against 21.7 ps: the
# latest core pin came 28 ps later than the estimate's latest group. Here, on the
# extraction of the routed block at SS (the ECO's functional session, before its
# repair), a group whose latest pin lies over its domain's insertion limit less
# clock_trim_margin loses delay buffers from the foot of its chain, each taking off its
# own delay as read there, until the group would lie under that figure or its chain
# ends. The chains are read before any is changed, and no buffer of one chain drives
# another group, so each group's trim stands on its own. A group over the figure with
# no chain left is named in the log; the own clock check reads the result.
set clock_trim_limits {core_clk 350.0 tap0_clk 300.0 tap1_clk 300.0 tap2_clk 300.0 tap3_clk 300.0}
# The ECO routes the whole block again after the trim: 5 ps for the step between two
# routes of the same clock nets, which keep their guides.
set clock_trim_margin 5.0

proc trim_clock_delays {log_path} {
  set block [ord::get_db_block]
  if {![info exists ::clock_split_touched]} {
    set ::clock_split_touched {}
  }
  sta::find_timing
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    if {![string match "ICG*" [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend sinks $pin
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach pin_name {clk wclk rclk} {
        set iterm [$inst findITerm $pin_name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          lappend sinks [get_pins [$inst getName]/$pin_name]
        }
      }
    }
  }
  if {![llength $sinks]} {
    fail "clock trim: no register or SRAM clock pin found"
  }
  # Latest pin of each group at SS
  set groups {}
  set unread 0
  foreach pin $sinks {
    set found [balance_group [sta::sta_to_db_pin $pin]]
    if {![llength $found] || [lindex $found 0] eq ""} {
      continue
    }
    lassign $found group port
    if {![dict exists $::clock_trim_limits $port]} {
      continue
    }
    set arrival [balance_arrival $pin slow]
    if {$arrival eq ""} {
      incr unread
      continue
    }
    set key [$group getId]
    if {![dict exists $groups $key] || $arrival > [lindex [dict get $groups $key] 2]} {
      dict set groups $key [list $group $port $arrival [get_full_name $pin]]
    }
  }
  if {$unread > 0} {
    fail "clock trim: $unread clock pins with no arrival at SS"
  }
  # Chains read before any change: each group's buffers from the foot up, with their delays
  set trims {}
  set untrimmed 0
  dict for {key entry} $groups {
    lassign $entry group port arrival pin_name
    set target [expr {[dict get $::clock_trim_limits $port] - $::clock_trim_margin}]
    if {$arrival <= $target} {
      continue
    }
    set chain {}
    set taken 0.0
    set net [$group getNet]
    while {$arrival - $taken > $target} {
      set driver [balance_driver $net]
      if {$driver eq "" || ![string match "clkdelay_*" [[$driver getInst] getName]]} {
        break
      }
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads != 1} {
        break
      }
      set buffer [$driver getInst]
      set name [$buffer getName]
      set input [balance_arrival [get_pins $name/A] slow]
      set output [balance_arrival [get_pins $name/Y] slow]
      if {$input eq "" || $output eq ""} {
        fail "clock trim: no arrival at SS on $name"
      }
      lappend chain $name
      set taken [expr {$taken + $output - $input}]
      set net [[$buffer findITerm A] getNet]
    }
    set group_name "[[$group getInst] getName]/[[$group getMTerm] getName]"
    if {![llength $chain]} {
      incr untrimmed
      clock_split_log $log_path [format "trim %s: latest pin %s at %.1f ps at SS, over %.1f ps, no delay buffer above it" \
        $group_name $pin_name $arrival $target]
      continue
    }
    lappend trims [list $group $chain]
    clock_split_log $log_path [format "trim %s: latest pin %s at %.1f ps at SS, over %.1f ps; %d delay buffers out (%s), %.1f ps as read" \
      $group_name $pin_name $arrival $target [llength $chain] [join $chain " "] $taken]
  }
  set removed 0
  foreach trim $trims {
    lassign $trim group chain
    foreach name $chain {
      set buffer [$block findInst $name]
      set output [[$buffer findITerm Y] getNet]
      set feed [[$buffer findITerm A] getNet]
      if {[$group getNet] ne $output} {
        fail "clock trim: $name no longer drives [[$group getInst] getName]"
      }
      $group disconnect
      $group connect $feed
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      incr removed
    }
    dict set ::clock_split_touched [[$group getNet] getName] 1
  }
  clock_split_log $log_path [format "clock trim: %d groups read, %d over their figure, %d delay buffers out of %d chains, %d groups over it with no chain" \
    [dict size $groups] [expr {[llength $trims] + $untrimmed}] $removed [llength $trims] $untrimmed]
  return $removed
}

if {![info exists ::env(PIE_CLOCK_SPLIT_PHASE)]} {
  return
}
if {$::env(PIE_CLOCK_SPLIT_PHASE) ne "pick"} {
  fail "unknown clock split phase $::env(PIE_CLOCK_SPLIT_PHASE)"
}

# Pick, at TT alone: a session with one corner loaded reads each pin as sign-off does
source flow/common.tcl
set report_dir $build_dir/eco
set list_path $report_dir/clock_splits.txt
set log_path $report_dir/clock_split.rpt
set spef $report_dir/round1.spef
file delete -force $list_path $log_path
if {![file exists $spef]} {
  fail "no extraction $spef from the ECO's first session"
}
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat $typical_libs $macro_libs] {
  read_liberty $lib
}
read_db $build_dir/route/pie_routed.odb
set block [ord::get_db_block]
read_spef $spef
set ::clock_tree_built 1
read_sdc $func_sdc

set pins [all_registers -clock_pins]
if {[llength $pins] == 0} {
  fail "no register clock pin found"
}
set worst 0.0
set over {}
set counted 0
foreach pin $pins {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  incr counted
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $clock_split_threshold} {
    lappend over [list $pin $slew]
  }
}
clock_split_log $log_path [format "TT: %d register clock pins, worst %.2f ps at %s, %d over %.0f ps" \
  $counted $worst $worst_pin [llength $over] $clock_split_threshold]

# Leaf nets of the pins over the threshold
set nets [dict create]
foreach entry $over {
  lassign $entry pin slew
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "" || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "no database pin or net for [get_full_name $pin]"
  }
  set net [$iterm getNet]
  set key [$net getName]
  if {![dict exists $nets $key] || $slew > [dict get $nets $key]} {
    dict set nets $key $slew
  }
}

set channel [open $list_path w]
puts $channel "# Clock leaf nets to split, picked by flow/clock_split.tcl (pick) at TT on the routed block's extraction: driver, net, pins that move to the twin"
dict for {net_name slew} $nets {
  set net [$block findNet $net_name]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength [$net getBTerms]] > 0} {
    clock_split_log $log_path [format "not split %s (%.2f ps): no cell drives it" $net_name $slew]
    continue
  }
  set master_name [[$driver getMaster] getName]
  if {![regexp {^(ICG|BUF)} $master_name]} {
    clock_split_log $log_path [format "not split %s (%.2f ps): driven by %s" $net_name $slew $master_name]
    continue
  }
  if {[llength $loads] < $clock_split_min_loads} {
    clock_split_log $log_path [format "not split %s (%.2f ps): %d loads" $net_name $slew [llength $loads]]
    continue
  }
  set points {}
  foreach iterm $loads {
    lappend points [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" {*}[iterm_xy $iterm]]
  }
  lassign [iterm_xy [output_iterm $driver]] x0 y0
  lassign [two_groups $points $x0 $y0] near far
  set moving {}
  foreach point $far {
    lappend moving [lindex $point 0]
  }
  puts $channel [list [$driver getName] $net_name $moving]
  clock_split_log $log_path [format "pick %s (%s, %d loads, worst %.2f ps): %d loads to the twin" \
    $net_name $master_name [llength $loads] $slew [llength $moving]]
}
close $channel
exit
