source flow/common.tcl
source flow/geometry.tcl

set start_time [clock seconds]
read_corner_liberties
# A trial (PIE_ECO_REPAIR_ONLY=1) stops after the repair and keeps its reports apart.
# A resumed run (PIE_ECO_RESUME=1) starts from the database that a run of this script
# left when markers stood after its route, with that run's router report, and goes on
# with the clean-up passes alone.
set trial [expr {[info exists ::env(PIE_ECO_REPAIR_ONLY)] && $::env(PIE_ECO_REPAIR_ONLY)}]
set resume [expr {[info exists ::env(PIE_ECO_RESUME)] && $::env(PIE_ECO_RESUME)}]
# Three sessions, given in PIE_ECO_PHASE. The first (scan) extracts the routed block and
# repairs hold under the scan constraints. The second (func, the default) repairs setup,
# hold and slew under the functional constraints on the same extraction, legalizes the
# new and resized cells, and routes the block again. The third (slew) extracts that route
# and mends the slew that it shows. The two modes define different clocks on the same
# pins, and a session cannot unload its constraints, so each mode has a session of its
# own, as in flow/scan_hold.tcl. Nets that the repair makes or changes read a placement
# estimate (read_extraction below).
set phase func
if {[info exists ::env(PIE_ECO_PHASE)]} {
  set phase $::env(PIE_ECO_PHASE)
}
if {$phase ni {scan func slew}} {
  fail "unknown ECO phase $phase"
}
if {$phase eq "slew" && ($trial || $resume)} {
  fail "the slew session has no trial and no resumed run"
}
set round 1
set report_dir $build_dir/[expr {$trial ? "eco_trial" : "eco"}]
file mkdir $report_dir
if {$resume} {
  read_db $report_dir/pie_eco_failed.odb
} elseif {$phase eq "scan"} {
  read_db $build_dir/route/pie_routed.odb
  file delete -force {*}[glob -nocomplain $report_dir/*.rpt]
} elseif {$phase eq "slew"} {
  read_db $report_dir/pie_eco_func.odb
} else {
  read_db $report_dir/pie_eco_scan.odb
}
set block [ord::get_db_block]

set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal M2-M7 -clock M6-M7
# The router's iterations in each attempt, and the reach of the rip-up around markers.
# In run eco-7 the count of markers stood still from the fifth iteration to the
# sixty-fifth, and the whole route of route-11 ended clean in its eighth, so more than 30
# serve nothing; a clean-up pass follows.
set route_end_iter 30
set marker_halo [dbu 1.0]

# Extraction
define_process_corner -ext_model_index 0 nominal

proc extract {name} {
  # Extraction reorders every wire and drops the router's patches on the way, so the
  # wires are copied first and put back afterwards, without the RC network.
  set block [ord::get_db_block]
  set copies {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set copy [odb::dbWire_create $block]
      $copy append $wire
      lappend copies $net $copy
    }
  }
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::report_dir/$name.spef
  foreach {net copy} $copies {
    odb::dbWire_destroy [$net getWire]
    $copy attach $net
    $net destroyParasitics
  }

  read_extraction $::report_dir/$name.spef
}

# Parasitics for the repair: the extraction, over a placement estimate
# The placement estimate is made first and the extraction read over it, so that every
# net that the extraction holds reads its routed wires, and the estimate becomes the
# source from which the repair rebuilds the parasitics of each net that it makes or
# changes. With the extraction alone, a net that the repair splits keeps the extracted
# network of its old loads, its new loads read no wire, and a new net reads none at
# all (EST-0027). On final-8, one buffer put in front of the worst setup endpoint
# (bank 6's entry_gate.gate_clone8/ENA, behind the ECO's own load_slew34550 and
# wire34549) read -5.7 ps that way and -28.2 ps over the estimate: the 21.4 ps between
# them is the wire from wire34549 to the new load, which the extraction alone drops.
# That is how eco-10's setup repair read +30 ps where final-8 read -9.5 ps. The file is
# read once for each corner; a single read left the fast corner's hold 6 ps away from
# the sign-off figure.
proc read_extraction {spef} {
  set_wire_rc -clock -layer M6
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Timing and electrical checks
proc report_state {name} {
  set timing $::report_dir/timing_$name.rpt
  file delete -force $timing
  foreach corner {slow fast} {
    foreach delay {max min} {
      report_checks -path_delay $delay -corner $corner -group_path_count 1 -format end -digits 1 \
        >> $timing
    }
  }
  report_check_types -max_slew -max_capacitance -violators > $::report_dir/drv_$name.rpt

  set channel [open $::report_dir/summary.rpt a]
  foreach corner {slow fast} {
    puts $channel [format "%-7s %-5s setup %8.1f ps   hold %8.1f ps" $name $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
  puts $channel [format "%-7s max slew violators %d, max capacitance violators %d" $name \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  close $channel
}

# Pins, masters and positions on a net, to find the nets that the repair touched
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc destroy_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# A buffer from one net to another, placed at x y
proc split_buffer {name master input output x y} {
  set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Loads left over the slew limit
# repair_design judges each net that it makes on its placement estimate, and the route
# can lay it longer. So after the repair every signal net with a cell pin over 256 ps and
# more than 12 loads, or over the Liberty limit of 320 ps, is split. The lower limit
# allows for two routes of one net, which differed by up to 23% at the farthest load.
# Smaller nets are split only over 320 ps, since a group of one or two loads puts its
# buffer beside them and leaves the driver the whole distance. The slew session judges
# every net again on the extraction of its route.
set split_slew_limit 256.0
set split_min_loads 13
set liberty_slew_limit 320.0

# Signal nets with a cell pin over limit, the ports over it counted apart, and the cell
# pins over it with their slew
proc slow_nets {limit min_loads file} {
  set_max_transition $limit [current_design]
  report_check_types -max_slew -violators > $file
  set_max_transition $::liberty_slew_limit [current_design]
  set nets {}
  set ports 0
  set pins {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      set pin [get_pins -quiet $pin_name]
      if {[llength $pin] == 0 && [llength [get_ports -quiet $pin_name]] == 1} {
        # A port has no Liberty limit, only the lower one set for this report, and its
        # slew is that of the constraints' external load; its driver's pin is listed
        # on its own line when that is over.
        incr ports
        continue
      }
      if {[llength $pin] == 0} {
        fail "slew report names $pin_name, which is neither pin nor port"
      }
      regexp {^\S+\s+[0-9.]+\s+([0-9.]+)} $line -> slew
      lappend pins [list $pin_name $slew]
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net ne "NULL" && [$net getSigType] ne "CLOCK" && ($slew > $::liberty_slew_limit
          || [$net getITermCount] - 1 >= $min_loads)} {
        dict set nets [$net getName] $net
      }
    } elseif {[regexp {VIOLATED} $line]} {
      fail "slew report line not read: $line"
    }
  }
  close $channel
  return [list $nets $ports $pins]
}

# The loads of each net split by location into groups of at most 12 within 20 um, each
# with a buffer at its centre. A net with one load or one port gets a buffer halfway
# along it, and with halfway set, so does a net whose loads form one group.
proc split_nets {nets round {halfway 0}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
  set buffers 0
  set unsplit {}
  dict for {name net} $nets {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
      }
    }
    if {$driver eq ""} {
      lappend unsplit $name
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    if {[llength $loads] == 0 && [$net getBTermCount] == 1} {
      # One port: a buffer halfway to it takes the port
      lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found port_x port_y
      set feed [odb::dbNet_create $block eco_split_net_${round}_$buffers]
      $driver disconnect
      $driver connect $feed
      split_buffer eco_split_${round}_$buffers $master $feed $net \
        [expr {($driver_x + $port_x) / 2}] [expr {($driver_y + $port_y) / 2}]
      incr buffers
      continue
    }
    if {[llength $loads] == 1 && [$net getBTermCount] == 0} {
      set groups [list $loads]
    } else {
      set groups [split_points $loads 12 [dbu 20]]
      if {[llength $groups] < 2 && !($halfway && [llength $loads] > 0
          && [$net getBTermCount] == 0)} {
        lappend unsplit $name
        continue
      }
    }
    foreach group $groups {
      set branch [odb::dbNet_create $block eco_split_net_${round}_$buffers]
      foreach load $group {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $branch
      }
      set buffer [split_buffer eco_split_${round}_$buffers $master $net $branch 0 0]
      if {[llength $groups] == 1} {
        # One far group: the buffer halfway to its centre
        set sum_x 0
        set sum_y 0
        foreach load $group {
          set sum_x [expr {$sum_x + [lindex $load 1]}]
          set sum_y [expr {$sum_y + [lindex $load 2]}]
        }
        set centre_x [expr {$sum_x / [llength $group]}]
        set centre_y [expr {$sum_y / [llength $group]}]
        $buffer setLocation [expr {($driver_x + $centre_x) / 2}] [expr {($driver_y + $centre_y) / 2}]
      } else {
        place_at_centre $buffer $group
      }
      incr buffers
    }
  }
  global_connect
  return [list $buffers $unsplit]
}

proc split_slow_nets {round} {
  lassign [slow_nets $::split_slew_limit $::split_min_loads \
    $::report_dir/drv_split_round$round.rpt] nets ports
  lassign [split_nets $nets $round] buffers unsplit
  puts "ECO round $round: [dict size $nets] nets over $::split_slew_limit ps after the repair, $buffers buffers added to split them; $ports ports over it left alone"
  set channel [open $::report_dir/summary.rpt a]
  puts $channel "round $round: [dict size $nets] nets over $::split_slew_limit ps after repair_design, $buffers split buffers, [llength $unsplit] left whole; $ports ports over it left alone"
  close $channel
}

# Neighbourhoods of markers
# Markers that stand after a route lie between nets that the router treats as finished.
# The wires of every signal net with a pin on a cell within `halo` of a marker, and of
# every signal net with a wire or via on M1 to M3 over such an area, are removed, and the
# router lays them again from their guides (flow/eco.tcl, route_clean).
proc box_keys {xl yl xh yh bin} {
  set keys {}
  for {set i [expr {max(0, $xl) / $bin}]} {$i <= max(0, $xh) / $bin} {incr i} {
    for {set j [expr {max(0, $yl) / $bin}]} {$j <= max(0, $yh) / $bin} {incr j} {
      lappend keys $i,$j
    }
  }
  return $keys
}

proc box_hits {index bin xl yl xh yh} {
  foreach key [box_keys $xl $yl $xh $yh $bin] {
    if {![dict exists $index $key]} {
      continue
    }
    foreach box [dict get $index $key] {
      lassign $box bxl byl bxh byh
      if {$xl <= $bxh && $xh >= $bxl && $yl <= $byh && $yh >= $byl} {
        return 1
      }
    }
  }
  return 0
}

# Signal nets near the boxes (database units), without their wires afterwards
proc ripup_near {boxes halo} {
  set block [ord::get_db_block]
  set bin [dbu 2]
  set index [dict create]
  foreach box $boxes {
    lassign $box xl yl xh yh
    set grown [list [expr {$xl - $halo}] [expr {$yl - $halo}] [expr {$xh + $halo}] \
      [expr {$yh + $halo}]]
    foreach key [box_keys {*}$grown $bin] {
      dict lappend index $key $grown
    }
  }
  set nets [dict create]
  set cells 0
  foreach inst [$block getInsts] {
    set bbox [$inst getBBox]
    if {![box_hits $index $bin [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]} {
      continue
    }
    incr cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  set near_pins [dict size $nets]
  set low_layers {M1 M2 M3 V1 V2}
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [dict exists $nets [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set paths [odb::new_dbWirePathItr]
    $paths begin $wire
    set hit 0
    while {!$hit && [$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set layer ""
            set via [$shape getVia]
            if {$via ne "NULL"} {
              set layer [[$via getBottomLayer] getName]
            }
          } else {
            set layer [[$via getBottomLayer] getName]
          }
          if {$layer ni {M1 M2}} {
            continue
          }
        } elseif {[[$shape getTechLayer] getName] ni $low_layers} {
          continue
        }
        if {[box_hits $index $bin [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
          set hit 1
          break
        }
      }
    }
    odb::delete_dbWirePathItr $paths
    if {$hit} {
      dict set nets [$net getName] $net
    }
  }
  set removed 0
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      destroy_wire $net
      incr removed
    }
  }
  puts "ECO: [llength $boxes] areas, $cells cells within [expr {$halo / double([dbu 1])}] um, $near_pins nets on their pins, [expr {[dict size $nets] - $near_pins}] nets by wires, $removed wires removed"
  return $removed
}

# Detailed route
# A pin whose access was computed with the old neighbours can be left without an
# access point (DRT-1231). The wire of its net is removed and the router runs again.
proc route_detailed {drc_report log_prefix} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    set route_log ${log_prefix}_$attempt.log
    set command [list detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1 \
      -droute_end_iter $::route_end_iter]
    if {![catch {tee -file $route_log $command} message]} {
      break
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have} [read [open $route_log]]]
    if {$pins eq "" || $attempt == 4} {
      fail "detailed route stopped: $message, see $route_log"
    }
    foreach {match pin} $pins {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "no net for pin $pin from DRT-1231"
      }
      puts "DRT-1231 on $pin, routing [[$iterm getNet] getName] again"
      destroy_wire [$iterm getNet]
    }
  }
  set markers 0
  if {[file exists $drc_report]} {
    set markers [regexp -all {violation type} [read [open $drc_report]]]
  }
  return $markers
}

# Markers that the router's own iterations leave standing lie between nets that it
# treats as finished. In run eco-3, after a DRT-1231 restart, 742 markers (355 shorts)
# stood unchanged from the third iteration to the last. Each signal net named in the
# report loses its wire and the router runs again, at most twice.
proc route_clean {round {resumed 0}} {
  set block [ord::get_db_block]
  set drc_report $::report_dir/route_drc_round$round.rpt
  if {$resumed} {
    if {![file exists $drc_report]} {
      fail "no router report $drc_report to resume from"
    }
    set markers [regexp -all {violation type} [read [open $drc_report]]]
  } else {
    set markers [route_detailed $drc_report $::report_dir/detailed_route_round$round]
  }
  for {set pass 1} {$markers > 0 && $pass <= 2} {incr pass} {
    set names {}
    foreach {match list} [regexp -all -inline {srcs:([^\n]*)} [read [open $drc_report]]] {
      foreach {all name} [regexp -all -inline {net:(\S+)} $list] {
        dict set names $name 1
      }
    }
    set boxes {}
    foreach {match x1 y1 x2 y2} [regexp -all -inline \
      {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} \
      [read [open $drc_report]]] {
      lappend boxes [list [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
    }
    if {[llength $boxes] != $markers} {
      fail "router report $drc_report: $markers markers but [llength $boxes] boxes read"
    }
    set cleared [ripup_near $boxes $::marker_halo]
    foreach name [dict keys $names] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        fail "no net $name from the router's report $drc_report"
      }
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
      }
      destroy_wire $net
      incr cleared
    }
    puts "ECO round $round, clean-up $pass: $markers markers, $cleared nets routed again"
    set channel [open $::report_dir/summary.rpt a]
    puts $channel "round $round: clean-up $pass after $markers router violations, $cleared nets routed again"
    close $channel
    file rename -force $drc_report $::report_dir/route_drc_round${round}_before_cleanup$pass.rpt
    set markers [route_detailed $drc_report $::report_dir/detailed_route_round${round}_cleanup$pass]
  }
  return $markers
}

set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Hold under the scan constraints
# Sign-off read the scan inputs' hold at -44.7 ps at SS, -41.9 ps at TT and -46.1 ps at
# FF on the routed block (signoff-5, first flops of their chains), after the shift-hold
# stage had repaired them 60 ps beyond their budget on the placement estimate: the routed
# tree clocks those flops up to 52 ps later than the register that the port budgets count
# from. Here the same constraints are read on the extraction of the routed block, so the
# repair sees the routed clock arrivals. New cells stay PLACED and every other cell is
# LOCKED, so that legalization in the second session moves only the new and resized ones.
if {$phase eq "scan" && !$resume} {
  extract round1
  # The port budgets count from the register nearest the mean clock arrival, picked when
  # the constraints are read, so the parasitics come first (see flow/scan_hold.tcl).
  read_sdc constraints/pie_scan.sdc

  # Clock gates in shift
  # The constraints hold scan_en at 1, which holds every clock gate's SE at 1 as well, and
  # OpenSTA then passes no rising edge through the gate: the gated registers are left
  # without a clock in this session, while sign-off times them. The shift-hold stage read
  # scan_in[4] to u_regs.late_count[91]_reg/SI as unconstrained, where sign-off read -44.7
  # ps at SS (signoff-5). So the case is moved from the port to the scan flops' SE pins,
  # the gates' SE is left free, and the gates' enables, which SE overrides in shift, get no
  # hold check. The port budgets' reference was picked before that, among the free
  # registers only, 9 ps earlier than sign-off's at SS, which makes the scan inputs' hold
  # here that much more pessimistic.
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] \
    -filter "lib_pin_name == SE"]
  set_false_path -hold -to [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] \
    -filter "lib_pin_name == ENA"]
  report_state scan_before
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental
  # A margin of 10 ps, in the Liberty's unit: the ECO's repair read hold at +5.1 ps at FF
  # and sign-off -4.7 ps on the same pin after its route (eco-4, signoff-4), 9.8 ps apart,
  # and the block is routed again after this repair.
  repair_timing -hold -hold_margin 10
  global_route -end_incremental -congestion_report_file $report_dir/congestion_scan.rpt
  report_state scan_repaired
  report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
    -digits 1 > $report_dir/paths_scan_hold_repaired.rpt
  set added 0
  foreach inst [$block getInsts] {
    if {![dict exists $masters_before [$inst getName]]} {
      incr added
    }
  }
  set channel [open $report_dir/summary.rpt a]
  puts $channel "scan: $added hold buffers under the scan constraints"
  close $channel
  write_db $report_dir/pie_eco_scan.odb
  exit
}

# Slew on the extraction of the ECO's route
# The functional session reads the nets that its repair makes or changes on their
# placement estimate. Here the routed block is extracted, every signal net with a cell pin
# over 304 ps (5% below the Liberty limit) at either corner is split as in that session,
# the changed nets are routed again around the standing wires, and the block is extracted
# and judged once more. The session fails on any cell pin left over 320 ps.
if {$phase eq "slew"} {
  set round 2
  set slew_pick_limit 304.0
  extract round$round
  read_sdc $func_sdc
  report_state slew_before
  lassign [slow_nets $slew_pick_limit 0 $report_dir/drv_slew_round$round.rpt] nets ports
  set buffers 0
  set unsplit {}
  set changed 0
  # The bad-input run (make bad-input-eco-slew) slows one net from its case file and
  # mends nothing, so that the judge below must fail
  if {[info exists ::env(PIE_ECO_SLEW_CASE)]} {
    source $::env(PIE_ECO_SLEW_CASE)
    set nets {}
  }
  if {[dict size $nets] > 0} {
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    }
    set signatures [dict create]
    foreach net [$block getNets] {
      if {![$net isSpecial]} {
        dict set signatures [$net getName] [net_signature $net]
      }
    }
    global_route -start_incremental
    lassign [split_nets $nets $round 1] buffers unsplit
    detailed_placement
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
      }
    }
    check_placement -verbose
    foreach net [$block getNets] {
      if {[$net isSpecial]} {
        continue
      }
      set name [$net getName]
      if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
        destroy_wire $net
        incr changed
      }
    }
    global_route -end_incremental -congestion_report_file $report_dir/congestion_round$round.rpt
    set markers [route_clean $round]
    if {$markers > 0} {
      write_db $report_dir/pie_eco_failed.odb
      fail "$markers router violations after the slew route, see $report_dir/route_drc_round$round*.rpt"
    }
    extract round[expr {$round + 1}]
    report_state slew_after
  }
  set channel [open $report_dir/summary.rpt a]
  puts $channel [format "round %d: %d nets over %.0f ps on the extraction, %d split buffers, %d nets routed again; %d left whole (%s); %d ports over it left alone" \
    $round [dict size $nets] $slew_pick_limit $buffers $changed [llength $unsplit] [join $unsplit " "] $ports]
  close $channel

  lassign [slow_nets $liberty_slew_limit 0 $report_dir/drv_slew_judged.rpt] over over_ports over_pins
  set channel [open $report_dir/summary.rpt a]
  puts $channel [format "round %d: %d cell pins over %.0f ps on the extraction" $round \
    [llength $over_pins] $liberty_slew_limit]
  close $channel
  if {[llength $over_pins] > 0} {
    fail "[llength $over_pins] cell pins over $liberty_slew_limit ps on the extraction of the ECO's route, worst [lindex [lsort -real -decreasing -index 1 $over_pins] 0], see $report_dir/drv_slew_judged.rpt"
  }
  check_antennas -report_file $report_dir/antenna.rpt
  write_db $build_dir/route/pie_eco.odb
  exit
}

set markers 0
if {$resume} {
  set markers [route_clean $round 1]
} else {
  read_extraction $report_dir/round1.spef
  # The port budgets count from the register nearest the mean clock arrival, picked when
  # the constraints are read, so the parasitics come first (see flow/scan_hold.tcl).
  read_sdc $func_sdc
  report_state before

  # The routed placement stays frozen: the first session LOCKED every cell that was
  # placed, and its hold buffers are PLACED.
  set round_masters [dict create]
  set locked {}
  foreach inst [$block getInsts] {
    dict set round_masters [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      lappend locked [$inst getName]
    }
  }
  set signatures [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set signatures [$net getName] [net_signature $net]
    }
  }

  # Repair on the extracted parasitics
  # Nets that the repair makes or changes read the placement estimate (read_extraction
  # above), the others their extraction. The SI hold checks
  # stand whatever scan_en is, so the shift paths are repaired as well.
  global_route -start_incremental
  # Clock leaf nets with a register clock pin over the threshold at TT on the routed
  # block's extraction, as the pick session of flow/clock_split.tcl listed them; the
  # twins are legalized with the repair's cells and the whole block is routed again
  # below. Before them, the groups over their domain's insertion limit less a margin at
  # SS lose delay buffers of the balance (trim_clock_delays in flow/clock_split.tcl).
  source flow/clock_balance.tcl
  source flow/clock_split.tcl
  set trim_count [trim_clock_delays $report_dir/clock_split.rpt]
  set split_count [apply_clock_splits $report_dir/clock_splits.txt $report_dir/clock_split.rpt]
  # The splits and trims change the database outside the repair, which leaves their nets'
  # parasitics marked as stale, and repair_design stops on that (EST-0104, run eco-13's
  # first start). A whole estimate clears the marks, the extraction is read over it
  # again, and the nets that they changed, whose extracted networks no longer match
  # their pins, are estimated from their placement.
  if {$split_count + $trim_count > 0} {
    read_extraction $report_dir/round1.spef
    reestimate_clock_split_nets $report_dir/clock_split.rpt
  }
  set channel [open $report_dir/summary.rpt a]
  puts $channel "round $round: $trim_count delay buffers trimmed, $split_count clock leaf nets split"
  close $channel
  report_state split
  unset_case_analysis [get_ports scan_en]
  # Slew keeps 20% below the Liberty limit, since the route after the ECO lays every net
  # again and the slew at a net's farthest load moved by up to 23% between two routes of
  # the same pins (net17448, route-11 to final-8); the nets of more than 12 loads are
  # split after it as well (split_slow_nets). Capacitance keeps 5%: in run eco-2,
  # repaired to the limit, four pins came out of the ECO's route 0.35 ps over 320 ps at
  # SS. Up to eco-11 the slew margin was 5%.
  repair_design -slew_margin 20 -cap_margin 5
  split_slow_nets $round
  # Setup keeps 30 ps. Up to eco-10 the repair read the nets that it made without wires,
  # and their route took that back: run eco-4 read +0.1 ps after its repair and sign-off -27.1 ps
  # on the same block (signoff-4), and the first round of run eco-5 read +0.1 ps after its
  # repair and -25.8 ps on the extraction of its route. The block is then routed again,
  # and two routes of one global route read the same endpoint 9.5 ps apart (route-10,
  # route-11), so 25 ps, the margin up to eco-8, is raised to 30. The estimate on the new
  # nets should take most of that difference away; the margin stays until a run has
  # measured what is left. The margin is in the Liberty's unit, ps.
  repair_timing -setup -repair_tns 100 -setup_margin 30
  # Hold keeps 10 ps for the step from this extraction to sign-off's own: the repair read
  # +5.1 ps at FF and sign-off -4.7 ps on the same pin after the ECO's route (eco-4,
  # signoff-4), 9.8 ps apart. The margin is in the Liberty's unit, ps (written as 0.005
  # up to run eco-2, which kept none; 5 ps up to eco-8).
  repair_timing -hold -hold_margin 10
  set_case_analysis 0 [get_ports scan_en]

  # Worst setup paths with their clock trees, as the repair reads them
  # In runs eco-2 and eco-3 the repair read -2.0 and -6.7 ps, and the extraction after
  # the route -40.5 and -48.6 ps on the same endpoint. The final stage writes the same
  # report on the routed block for the comparison.
  report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
    -digits 1 > $report_dir/paths_setup_repaired_round$round.rpt

  # A trial stops here, with the new nets still unrouted and read on their estimate
  if {$trial} {
    report_state repaired
    exit
  }

  # Legalize
  # A resized cell can overlap its neighbours, so it is released to move with the new
  # cells.
  foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ne [dict get $round_masters $name]} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose

  set changed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
      incr changed
    }
  }

  # The whole block is routed again from its guides
  # Routing only the changed nets (eco-7, 598 nets) left 1,307 markers that sixty
  # iterations did not mend, and routing their neighbours' nets as well (eco-8) reopened
  # 35,498; both stopped first with DRT-1231 on a pin that the repair had not touched. A
  # detailed route of the whole block from its global route has ended clean in every
  # pass (route-11: eight iterations), so every wire is removed, clock nets' too, and the
  # router lays the block again from the guides: those of the unchanged nets are the
  # global route's, and the incremental global route gives the changed nets theirs. The
  # clock nets keep their cells and guides, so their route repeats that of route-11 up to
  # the router's own variation.
  set removed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      destroy_wire $net
      incr removed
    }
  }
  puts "ECO round $round: $changed nets changed, $removed wires removed"
  set channel [open $report_dir/summary.rpt a]
  puts $channel "round $round: $changed nets changed; all $removed wires removed, the block routed again"
  close $channel
  global_route -end_incremental -congestion_report_file $report_dir/congestion_round$round.rpt

  # Detailed route, and the clean-up passes when markers stay
  set markers [route_clean $round]
  set channel [open $report_dir/summary.rpt a]
  puts $channel "round $round: router violations $markers"
  close $channel
}

# The database is written under the stage's name only when the route is clean, so that a
# failed ECO never stands as the stage's result.
if {$markers > 0} {
  write_db $report_dir/pie_eco_failed.odb
  fail "$markers router violations after the ECO route, see $report_dir/route_drc_round*.rpt"
}
write_db $report_dir/pie_eco_func.odb

set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    incr added
  } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set removed [expr {[dict size $masters_before] + $added - [llength [$block getInsts]]}]
set channel [open $report_dir/summary.rpt a]
puts $channel "round $round: cells added $added, resized $resized, removed $removed"
puts $channel "round $round: router violations: $markers"
puts $channel "round $round: run time [expr {([clock seconds] - $start_time) / 60}] min"
close $channel
tee -file $report_dir/utilization.rpt {report_design_area}

