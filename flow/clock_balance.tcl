# Clock tree balancing after the tree builder
#
# Left to itself, the tree builder balances gated registers against free ones only
# coarsely and on its own estimates, so the two came out 100 ps or more apart. Its own
# balance is therefore off, and each register clock pin and SRAM clock pin is given to
# the clock gate above it, or else to the leaf buffer that drives it. Each such group
# gets a chain of delay buffers at its input until its latest pin is within a buffer
# delay of the domain's latest group, at SS and at FF alike. The first round takes the
# given buffer delays, later ones the largest delays of the buffers placed before. The
# delay buffers are of the tree's own Vt, so that they scale between the corners as its
# buffers do.

proc balance_arrival {pin {corner slow}} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ $corner \\^max" [$path tag]]} {
      set arrival [sta::time_sta_ui [$path arrival]]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
  }
  $paths finish
  return $latest
}

# Gate or leaf buffer above a clock pin, and the clock port at the root
proc balance_group {iterm} {
  set group ""
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list $group [$bterm getName]]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match "ICG*" $master_name]} {
      set group [$inst findITerm CLK]
      set net [$group getNet]
    } elseif {[string match "BUF*" $master_name] || [string match "INV*" $master_name]} {
      if {$group eq ""} {
        set group [$inst findITerm A]
      }
      set net [[$inst findITerm A] getNet]
    } else {
      return {}
    }
  }
  return {}
}

proc balance_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc balance_clock_trees {buffer_cell rounds step fast_step} {
  set block [ord::get_db_block]
  set inserted 0
  for {set round 1} {$round <= $rounds} {incr round} {
    if {$round == 1} {
      sta::find_timing
    }

    # Register and SRAM clock pins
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
    puts "Clock balancing round $round: [llength $sinks] clock pins"

    # Groups and their latest pins
    set latest {}
    foreach pin $sinks {
      set found [balance_group [sta::sta_to_db_pin $pin]]
      if {![llength $found]} {
        continue
      }
      lassign $found group port
      if {$group eq ""} {
        continue
      }
      set arrival [balance_arrival $pin slow]
      set fast_arrival [balance_arrival $pin fast]
      if {$arrival eq "" || $fast_arrival eq ""} {
        continue
      }
      set key [$group getId]
      if {![dict exists $latest $key]} {
        dict set latest $key [list $group $port $arrival $fast_arrival]
      } else {
        lassign [dict get $latest $key] - - slow_max fast_max
        dict set latest $key [list $group $port [expr {max($arrival, $slow_max)}] \
          [expr {max($fast_arrival, $fast_max)}]]
      }
    }

    puts "Clock balancing round $round: [dict size $latest] groups found"

    # Latest group of each domain
    # The target may fall from one round to the next but never rise. A chain's BUFx2
    # loads the net above far less than the leaf buffer that it displaces, so the upper
    # tree speeds up as chains go in, and the latest group of the first round came out
    # 50 ps earlier than its own target.
    set latest_now {}
    set fast_latest_now {}
    set latest_name {}
    dict for {key entry} $latest {
      lassign $entry group port arrival fast_arrival
      if {![dict exists $latest_now $port] || $arrival > [dict get $latest_now $port]} {
        dict set latest_now $port $arrival
        dict set latest_name $port [[$group getInst] getName]
      }
      if {![dict exists $fast_latest_now $port] || $fast_arrival > [dict get $fast_latest_now $port]} {
        dict set fast_latest_now $port $fast_arrival
      }
    }
    if {$round == 1} {
      set target $latest_now
      set fast_target $fast_latest_now
    } else {
      dict for {port arrival} $latest_now {
        dict set target $port [expr {min($arrival, [dict get $target $port])}]
        dict set fast_target $port [expr {min([dict get $fast_latest_now $port], [dict get $fast_target $port])}]
      }
    }

    # Delay chains, each buffer placed on the pin that it delays. A chain grows by no more
    # than the lag over one buffer's delay. Legalization moves the new buffers and can
    # push a group late, so a group more than half a buffer late loses the last buffer
    # of its chain.
    set count 0
    set removed 0
    set master [[ord::get_db] findMaster $buffer_cell]
    dict for {key entry} $latest {
      lassign $entry group port arrival fast_arrival
      set lag [expr {[dict get $target $port] - $arrival}]
      set fast_lag [expr {[dict get $fast_target $port] - $fast_arrival}]
      set net [$group getNet]
      if {$lag < -$step / 2 || $fast_lag < -$fast_step / 2} {
        set driver [balance_driver $net]
        if {$driver ne "" && [string match "clkdelay_*" [[$driver getInst] getName]]} {
          set buffer [$driver getInst]
          set feed [[$buffer findITerm A] getNet]
          $group disconnect
          $group connect $feed
          odb::dbInst_destroy $buffer
          odb::dbNet_destroy $net
          incr removed
        }
        continue
      }
      set buffers [expr {max(0, int(min($lag / $step, $fast_lag / $fast_step)))}]
      lassign [[$group getInst] getLocation] x y
      for {set index 0} {$index < $buffers} {incr index} {
        set net [$group getNet]
        set buffer [odb::dbInst_create $block $master clkdelay_${round}_$count]
        set delayed [odb::dbNet_create $block clkdelay_net_${round}_$count]
        $delayed setSigType CLOCK
        $group disconnect
        $group connect $delayed
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $delayed
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr count
      }
    }
    global_connect
    puts [format "Clock balancing round %d: %d groups, %d delay buffers of %.1f ps (%.1f ps at FF) placed, %d removed" \
      $round [dict size $latest] $count $step $fast_step $removed]
    dict for {port arrival} $target {
      puts [format "Clock balancing round %d: %-9s groups balanced to %.1f ps at SS, %.1f ps at FF (latest %.1f ps at SS, %s)" \
        $round $port $arrival [dict get $fast_target $port] [dict get $latest_now $port] [dict get $latest_name $port]]
    }
    incr inserted [expr {$count - $removed}]
    if {$count == 0 && $removed == 0} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
    sta::find_timing

    # Delay of the buffers just placed, for the next round
    set delays {}
    set placed {}
    foreach inst [$block getInsts] {
      if {[string match "clkdelay_${round}_*" [$inst getName]]} {
        lappend placed [$inst getName]
      }
    }
    set fast_delays {}
    foreach name [lrange $placed 0 49] {
      set input [balance_arrival [get_pins $name/A] slow]
      set output [balance_arrival [get_pins $name/Y] slow]
      set fast_input [balance_arrival [get_pins $name/A] fast]
      set fast_output [balance_arrival [get_pins $name/Y] fast]
      if {$input ne "" && $output ne "" && $fast_input ne "" && $fast_output ne ""} {
        lappend delays [expr {$output - $input}]
        lappend fast_delays [expr {$fast_output - $fast_input}]
      }
    }
    if {[llength $delays]} {
      set step [tcl::mathfunc::max {*}$delays]
      set fast_step [tcl::mathfunc::max {*}$fast_delays]
    }
  }
  return $inserted
}

# Root delay for the tap and management trees
#
# In scan mode one tester clock drives all six clock pins, and sign-off holds the
# registers on port paths within 5% of its period (250 ps) of their mean arrival. The core
# tree's insertion lies far above the tap trees' and the management tree's, so their
# registers would stand too far from that mean. Each such tree is therefore delayed at
# its root, by a chain of buffers beside its clock pin, until its latest register or SRAM
# clock pin arrives near its floor at SS: 255 ps for the tap trees, which leaves room for
# what routing adds below their insertion limit of 300 ps, and 400 ps for the management
# tree, which has no insertion limit and so can sit beside the core's. A chain stops short
# of its floor, since a whole buffer more can carry it well past. A delay at the root moves
# every pin of the domain alike, so the domain's skew, its port budgets (which count from
# the mean arrival) and its crossings (bounded without clock latency) stay as they were.

# Latest register or SRAM clock pin of a clock. The SRAM pins count, since the
# specification's insertion limit and the clock check count them too.
proc domain_latest {clock corner} {
  set pins [all_registers -clock [get_clocks $clock] -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach pin_name {clk wclk rclk} {
        set iterm [$inst findITerm $pin_name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          lappend pins [get_pins [$inst getName]/$pin_name]
        }
      }
    }
  }
  set latest 0.0
  foreach pin $pins {
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ $corner \\^max $clock \\^" [$path tag]]} {
        set latest [expr {max($latest, [sta::time_sta_ui [$path arrival]])}]
      }
    }
    $paths finish
  }
  return $latest
}

proc delay_tree_roots {floors buffer_cell step} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set added 0
  sta::find_timing
  foreach {clock floor} $floors {
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fail "no clock pin $clock for the root delay"
    }
    set start [domain_latest $clock slow]
    if {$start <= 0.0} {
      fail "no clocked register found on $clock for the root delay"
    }
    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set count 0
    set serial 0
    set latest $start
    set unit_delay $step
    for {set round 1} {$round <= 4} {incr round} {
      set lag [expr {$floor - $latest}]
      set buffers [expr {int(floor($lag / $unit_delay))}]
      if {$buffers < 1} {
        break
      }
      for {set index 0} {$index < $buffers} {incr index} {
        # The new buffer takes every load of the pin's net
        set net [$bterm getNet]
        while {[$block findNet clkroot_net_${clock}_$serial] ne "NULL"} {
          incr serial
        }
        set buffer [odb::dbInst_create $block $master clkroot_${clock}_$serial]
        set delayed [odb::dbNet_create $block clkroot_net_${clock}_$serial]
        $delayed setSigType CLOCK
        foreach iterm [$net getITerms] {
          $iterm disconnect
          $iterm connect $delayed
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $delayed
        $buffer setLocation $pin_x $pin_y
        $buffer setPlacementStatus PLACED
        incr count
      }
      global_connect
      estimate_parasitics -placement
      sta::find_timing
      set now [domain_latest $clock slow]
      set unit_delay [expr {max(5.0, ($now - $start) / $count)}]
      set latest $now
    }
    puts [format "Clock tree root delay: %-9s %2d buffers, latest pin %.1f ps -> %.1f ps at SS (floor %.1f)" \
      $clock $count $start $latest $floor]
    incr added $count
  }
  return $added
}
