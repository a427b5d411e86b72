# Hand-off views against the routed block, at SS, TT and FF

source flow/common.tcl

set database $build_dir/route/pie_final.odb
if {[info exists ::env(PIE_CHECK_ODB)]} {
  set database $::env(PIE_CHECK_ODB)
}
set view_dir $build_dir/views
if {[info exists ::env(PIE_CHECK_VIEWS)]} {
  set view_dir $::env(PIE_CHECK_VIEWS)
}
set report_dir $build_dir/checks
file mkdir $report_dir
set corners {slow typical fast}
foreach path [list $database $view_dir/pie.lef] {
  if {![file exists $path]} {
    fail "no file $path"
  }
}
foreach corner $corners {
  foreach path [list $view_dir/pie_$corner.lib $build_dir/views/flat_ports_$corner.rpt] {
    if {![file exists $path]} {
      fail "no file $path"
    }
  }
}

# write_timing_model leaves out the derates and the uncertainty, so the models are
# compared with flat timing without them. The timer reads a clock-to-output table at the
# chip's load plus the pin's own capacitance, and flow/views.tcl sets each table to the
# flat arrival there. Margins and tables carry five decimals, so the models should meet
# flat timing to a hundredth of a picosecond. The bound of 1 ps, an eighth of the hold
# uncertainty, leaves room for that and for a timer that rounds otherwise, while a model
# written from other timing than the block's, at another corner or from another
# database, misses it by several picoseconds.
set bound 1.0

# Ports without a budget in mode func: the resets and scan_en are asynchronous, and
# the scan ports are timed in mode scan, which the models do not cover
set unbudgeted {*_rst_n scan_en scan_in* scan_out*}

set errors {}
set channel [open $report_dir/check_views.rpt w]
proc say {line} {
  puts $line
  puts $::channel $line
}
say "Views $view_dir against $database"

# Abstract
read_db $database
set block [ord::get_db_block]
read_lef $view_dir/pie.lef
set master [[ord::get_db] findMaster pie]
if {$master eq "NULL"} {
  fail "no macro pie in $view_dir/pie.lef"
}
set source [open $view_dir/pie.lef]
set lef_pins [regexp -all -line {^\s*PIN \S+\s*$} [read $source]]
close $source
if {$lef_pins != [llength [$master getMTerms]]} {
  lappend errors "pie.lef has $lef_pins PIN statements, and the reader took [llength [$master getMTerms]]"
}

set die [$block getDieArea]
set width [$die dx]
set height [$die dy]
if {[$master getWidth] != $width || [$master getHeight] != $height} {
  lappend errors [format "abstract is %.3f x %.3f um, the block %.3f x %.3f um" \
    [um [$master getWidth]] [um [$master getHeight]] [um $width] [um $height]]
}

proc box_text {box} {
  return "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

set edge_count {west 0 east 0 south 0 north 0}
set port_edge {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    lappend errors "abstract has no pin $name"
    continue
  }
  if {[$mterm getIoType] ne [$bterm getIoType]} {
    lappend errors "pin $name is [$mterm getIoType] in the abstract, [$bterm getIoType] in the block"
  }
  set block_boxes {}
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach swire [[$bterm getNet] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] in {M8 M9}} {
          lappend block_boxes [box_text $box]
        }
      }
    }
  } else {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend block_boxes [box_text $box]
        set edges {}
        if {[$box xMin] == [$die xMin]} { lappend edges west }
        if {[$box xMax] == [$die xMax]} { lappend edges east }
        if {[$box yMin] == [$die yMin]} { lappend edges south }
        if {[$box yMax] == [$die yMax]} { lappend edges north }
        if {[llength $edges] != 1} {
          lappend errors "pin $name at [box_text $box] lies on [llength $edges] edges"
        } else {
          dict incr edge_count $edges
          dict set port_edge $name $edges
        }
      }
    }
  }
  set view_boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend view_boxes [box_text $box]
    }
  }
  set missing [lmap box $block_boxes {if {$box in $view_boxes} continue; set box}]
  set extra [lmap box $view_boxes {if {$box in $block_boxes} continue; set box}]
  if {[llength $missing] > 0 || [llength $extra] > 0 || [llength $view_boxes] != [llength $block_boxes]} {
    lappend errors "pin $name: [llength $view_boxes] shapes in the abstract, [llength $block_boxes] in the block;\
      not in the abstract: [lrange $missing 0 1], not in the block: [lrange $extra 0 1]"
  }
}
if {[llength [$master getMTerms]] != [llength [$block getBTerms]]} {
  lappend errors "abstract has [llength [$master getMTerms]] pins, the block [llength [$block getBTerms]]"
}

set obstruction_layers {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
    lappend obstruction_layers $layer
  } else {
    lappend errors "obstruction [box_text $box] does not cover the block"
  }
}
if {[lsort -unique $obstruction_layers] ne {M1 M2 M3 M4 M5 M6 M7}} {
  lappend errors "obstructions on [lsort -unique $obstruction_layers], not on M1 to M7"
}
say [format "Abstract: %.3f x %.3f um, %d pins (west %d, east %d, south %d, north %d), obstructions on %s" \
  [um [$master getWidth]] [um [$master getHeight]] [llength [$master getMTerms]] \
  [dict get $edge_count west] [dict get $edge_count east] [dict get $edge_count south] \
  [dict get $edge_count north] [join [lsort -unique $obstruction_layers] ,]]

# Timing models
# A line that is neither a group, an attribute nor a comment stops the check, so that
# no arc can be skipped unseen.
proc read_model {path} {
  set arcs {}
  set stack {}
  set source [open $path]
  set number 0
  while {[gets $source line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [regexp {^/\*.*\*/$} $line]} {
      continue
    }
    if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> group argument]} {
      lappend stack [list $group $argument]
      if {$group eq "timing"} {
        set arc {}
      }
      continue
    }
    if {$line eq "\}"} {
      if {[llength $stack] == 0} {
        fail "$path line $number: unbalanced brace"
      }
      lassign [lindex $stack end] group argument
      set stack [lrange $stack 0 end-1]
      if {$group eq "timing"} {
        set pin [lindex [lsearch -inline -index 0 -all $stack pin] end 1]
        if {$pin eq ""} {
          fail "$path line $number: timing group outside a pin"
        }
        if {![dict exists $arc timing_type]} {
          fail "$path line $number: timing group of $pin without a type"
        }
        dict lappend arcs "$pin [dict get $arc timing_type]" $arc
      }
      continue
    }
    if {[regexp {^(\w+)\s*:\s*"?([^";]*)"?\s*;$} $line -> key value]} {
      if {[lindex $stack end 0] eq "timing"} {
        dict set arc $key $value
      } elseif {[lindex $stack end 0] eq "pin" && $key eq "capacitance"} {
        dict set arcs "[lindex $stack end 1] capacitance" $value
      }
      continue
    }
    if {[regexp {^(\w+)\s*\((.*)\)\s*;$} $line -> key value]} {
      set table [lindex $stack end 0]
      if {[lindex $stack end-1 0] eq "timing" && $key in {index_1 values}} {
        set numbers [split [string map {\" "" " " ""} $value] ,]
        foreach figure $numbers {
          if {![string is double -strict $figure]} {
            fail "$path line $number: $key holds $figure"
          }
        }
        dict set arc $table $key $numbers
      }
      continue
    }
    fail "$path line $number: unparsed line: $line"
  }
  close $source
  if {[llength $stack] != 0} {
    fail "$path: [llength $stack] groups left open"
  }
  return $arcs
}

# Value of a table at a load, linear between its points as the timer reads it
proc table_at {table load} {
  set values [dict get $table values]
  if {![dict exists $table index_1]} {
    if {[llength $values] != 1} {
      fail "table of [llength $values] values without an index"
    }
    return [lindex $values 0]
  }
  set index [dict get $table index_1]
  if {[llength $index] != [llength $values] || [llength $index] < 2} {
    fail "table with [llength $index] points and [llength $values] values"
  }
  set last [expr {[llength $index] - 2}]
  for {set point 0} {$point < $last && $load > [lindex $index [expr {$point + 1}]]} {incr point} {}
  set x0 [lindex $index $point]
  set x1 [lindex $index [expr {$point + 1}]]
  set y0 [lindex $values $point]
  set y1 [lindex $values [expr {$point + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# Flat figures, by label and port
proc read_flat {path} {
  set figures {}
  set source [open $path]
  set number 0
  while {[gets $source line] >= 0} {
    incr number
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[regexp {^clock (\S+) (\S+) period (\S+) mean (\S+) reference (\S+) (\S+)$} $line -> \
        label clock period mean late early]} {
      dict set figures $label clock $clock [list $period $mean $late $early]
    } elseif {[regexp {^port (\S+) (\S+) (input|output) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) load (\S+) paths (\d+)$} \
        $line -> label port direction max_rise max_fall min_rise min_fall slack_max slack_min load paths]} {
      dict set figures $label port $port [list $direction $max_rise $max_fall $min_rise $min_fall \
        $slack_max $slack_min $load $paths]
    } else {
      fail "$path line $number: unparsed line: $line"
    }
  }
  close $source
  return $figures
}

proc unbudgeted {port} {
  foreach pattern $::unbudgeted {
    if {[string match $pattern $port]} {
      return 1
    }
  }
  return 0
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

set group_rows {}
foreach corner $corners {
  set arcs [read_model $view_dir/pie_$corner.lib]
  set flat [read_flat $build_dir/views/flat_ports_$corner.rpt]
  foreach label {constrained nominal} {
    if {![dict exists $flat $label]} {
      fail "no $label figures in flat_ports_$corner.rpt"
    }
  }
  set model_pins [lmap key [dict keys $arcs "* capacitance"] {lindex $key 0}]
  set block_pins [lmap bterm [$block getBTerms] {$bterm getName}]
  foreach port $block_pins {
    if {$port ni $model_pins} {
      lappend errors "$corner: the model has no pin $port"
    }
  }
  if {[llength $model_pins] != [llength $block_pins]} {
    lappend errors "$corner: the model has [llength $model_pins] pins, the block [llength $block_pins]"
  }
  set compared 0
  set untimed 0
  set worst 0.0
  set worst_early 0.0
  set worst_early_port ""
  set worst_port ""
  dict for {port figures} [dict get $flat nominal port] {
    lassign $figures direction max_rise max_fall min_rise min_fall slack_max slack_min load paths
    if {![dict exists $port_edge $port]} {
      lappend errors "$corner: port $port of the flat figures is no signal pin of the block"
    }
    if {[unbudgeted $port]} {
      continue
    }

    # A port that no path passes, such as an unread input or an output tied to a
    # constant, must have no arc in the model either
    set kinds [expr {$direction eq "input" ? {setup_rising hold_rising} : {rising_edge}}]
    if {$paths == 0 || (![finite $slack_max] && ![finite $slack_min])} {
      foreach kind $kinds {
        if {[dict exists $arcs "$port $kind"]} {
          lappend errors "$corner: port $port is untimed in the block, and has a $kind arc in the model"
        }
      }
      incr untimed
      continue
    }

    # Each budgeted input has one setup and one hold margin, each output one clocked arc
    set model {}
    foreach kind $kinds {
      set found {}
      if {[dict exists $arcs "$port $kind"]} {
        set found [dict get $arcs "$port $kind"]
      }
      if {[llength $found] != 1} {
        lappend errors "$corner: port $port has [llength $found] $kind arcs in the model"
        continue
      }
      dict set model $kind [lindex $found 0]
    }
    if {[dict size $model] != [llength $kinds]} {
      continue
    }
    set clock ""
    if {[dict exists $model [lindex $kinds 0] related_pin]} {
      set clock [dict get $model [lindex $kinds 0] related_pin]
    }
    if {![dict exists $flat nominal clock $clock]} {
      lappend errors "$corner: port $port is related to $clock, which the flat figures do not have"
      continue
    }
    lassign [dict get $flat nominal clock $clock] period mean reference_late reference_early
    set missing 0
    foreach value [list $max_rise $max_fall $min_rise $min_fall $slack_max $slack_min] {
      if {![finite $value]} {
        set missing 1
      }
    }
    if {$missing} {
      lappend errors "$corner: port $port has no flat arrival or slack ($figures)"
      continue
    }
    set arrival_max [expr {max($max_rise, $max_fall)}]
    set arrival_min [expr {min($min_rise, $min_fall)}]

    # Input: the model's setup and hold margins against the flat ones.
    # Output: the model's clock-to-output at the port load against the flat arrivals.
    if {$direction eq "input"} {
      set margins {}
      foreach kind {setup_rising hold_rising} {
        set margin ""
        foreach table {rise_constraint fall_constraint} {
          if {[dict exists $model $kind $table]} {
            set value [table_at [dict get $model $kind $table] $load]
            set margin [expr {$margin eq "" ? $value : max($margin, $value)}]
          }
        }
        if {$margin eq ""} {
          lappend errors "$corner: port $port has a $kind arc without a constraint"
        } else {
          lappend margins $margin
        }
      }
      if {[llength $margins] != 2} {
        continue
      }
      set checks [list setup [lindex $margins 0] [expr {$period - $arrival_max - $slack_max}] \
        hold [lindex $margins 1] [expr {$arrival_min - $slack_min}]]
    } else {
      set capacitance 0.0
      if {[dict exists $arcs "$port capacitance"]} {
        set capacitance [dict get $arcs "$port capacitance"]
      }
      set delays {}
      foreach table {cell_rise cell_fall} {
        if {![dict exists $model rising_edge $table]} {
          lappend errors "$corner: port $port has no $table table"
          continue
        }
        lappend delays [table_at [dict get $model rising_edge $table] [expr {$load + $capacitance}]]
      }
      if {[llength $delays] != 2} {
        continue
      }
      set checks [list late [tcl::mathfunc::max {*}$delays] $arrival_max \
        early [tcl::mathfunc::min {*}$delays] $arrival_min]
    }
    set constrained [dict get $flat constrained port $port]
    set model_hold $slack_min
    foreach {kind model_figure block_figure} $checks {
      set difference [expr {$model_figure - $block_figure}]
      # An output has one table, the late arrival, which the chip also reads for hold.
      # It may exceed the early arrival only by less than the output hold slack that the
      # block leaves under its constraints, so that no hold miss can hide behind it.
      if {$kind eq "early"} {
        set hold_left [lindex $constrained 6]
        set model_hold [expr {$slack_min + $difference}]
        if {$difference > $worst_early} {
          set worst_early $difference
          set worst_early_port $port
        }
        if {!($difference > -$bound && $difference < $hold_left)} {
          lappend errors [format "%s: %s early model %.1f ps, flat %.1f ps, %+.1f ps against %.1f ps of hold slack" \
            $corner $port $model_figure $block_figure $difference $hold_left]
        }
        continue
      }
      if {abs($difference) > abs($worst)} {
        set worst $difference
        set worst_port "$port $kind"
      }
      if {!(abs($difference) <= $bound)} {
        lappend errors [format "%s: %s %s model %.1f ps, flat %.1f ps, %+.1f ps over the %.1f ps bound" \
          $corner $port $kind $model_figure $block_figure $difference $bound]
      }
    }
    incr compared

    # Slack left under the budget, as the constraints time the block and as the
    # models read it before the chip's uncertainty
    set group [list $direction $clock]
    set setup_left [lindex $constrained 5]
    set hold_left [lindex $constrained 6]

    # The budgets count from the reference register's late arrival for the maximum
    # delay and its early arrival for the minimum
    if {$direction eq "input"} {
      set budget_max [expr {$arrival_max - $reference_late}]
      set budget_min [expr {$arrival_min - $reference_early}]
    } else {
      set budget_max [expr {$period + $reference_late - $arrival_max - $slack_max}]
      set budget_min [expr {$reference_early - $arrival_min + $slack_min}]
    }
    if {![dict exists $group_rows $corner $group]} {
      dict set group_rows $corner $group [list 0 $mean $setup_left $hold_left $port $port $slack_max $model_hold \
        $budget_max $budget_max $budget_min $budget_min]
    }
    lassign [dict get $group_rows $corner $group] count mean worst_setup worst_hold setup_port hold_port \
      nominal_setup nominal_hold max_low max_high min_low min_high
    if {$setup_left < $worst_setup} {
      set worst_setup $setup_left
      set setup_port $port
    }
    if {$hold_left < $worst_hold} {
      set worst_hold $hold_left
      set hold_port $port
    }
    dict set group_rows $corner $group [list [incr count] $mean $worst_setup $worst_hold $setup_port $hold_port \
      [expr {min($nominal_setup, $slack_max)}] [expr {min($nominal_hold, $model_hold)}] \
      [expr {min($max_low, $budget_max)}] [expr {max($max_high, $budget_max)}] \
      [expr {min($min_low, $budget_min)}] [expr {max($min_high, $budget_min)}]]
  }
  say [format "Model %s: %d ports compared with the flat block, %d untimed in both, largest difference %+.2f ps (%s), bound %.1f ps" \
    $corner $compared $untimed $worst $worst_port $bound]
  say [format "Model %s: clock-to-output read for hold up to %.1f ps late (%s)" $corner $worst_early $worst_early_port]
}

# Port groups
say ""
say "Port budgets (maximum and minimum delay outside the block), and the worst slack left under"
say "them: under the constraints without the port driver, and without derates and uncertainty as"
say "the models read it; mean clock arrival at the registers (ps)"
say [format "%-8s %-6s %-9s %6s %9s %9s %9s %9s %9s %9s %9s  %-24s %s" Corner Dir Clock Ports "Mean clk" \
  "Max dly" "Min dly" "Setup" "Hold" "Model su" "Model ho" "setup at" "hold at"]
dict for {corner groups} $group_rows {
  dict for {group row} $groups {
    lassign $group direction clock
    lassign $row count mean worst_setup worst_hold setup_port hold_port nominal_setup nominal_hold \
      max_low max_high min_low min_high
    if {$max_high - $max_low > 0.5 || $min_high - $min_low > 0.5} {
      lappend errors [format "%s: %s ports of %s have budgets from %.1f to %.1f ps and %.1f to %.1f ps" \
        $corner $direction $clock $max_low $max_high $min_low $min_high]
    }
    say [format "%-8s %-6s %-9s %6d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f  %-24s %s" $corner $direction \
      $clock $count $mean $max_low [expr {abs($min_low) < 0.05 ? 0.0 : $min_low}] $worst_setup $worst_hold \
      $nominal_setup $nominal_hold \
      $setup_port $hold_port]
  }
}

say ""
foreach error $errors {
  say "  $error"
}
if {[llength $errors] > 0} {
  close $channel
  fail "[llength $errors] view faults"
}
say "PASS"
close $channel
