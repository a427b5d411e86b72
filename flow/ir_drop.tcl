source flow/common.tcl

read_liberties
set database $build_dir/route/pie_final.odb
if {[info exists ::env(PIE_IR_ODB)]} {
  set database $::env(PIE_IR_ODB)
}
read_db $database
read_sdc $func_sdc
source $platform_dir/setRC.tcl

# The platform gives M8 and M9 no resistance, so take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

set block [ord::get_db_block]
set report_dir $build_dir/ir
file mkdir $report_dir

set supply 0.7
set limit_pct 3.0
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Macro power
foreach inst [macros_of $bank_master] {
  set_pdnsim_inst_power -inst [$inst getName] -power 6.0e-3
}
foreach inst [macros_of $tap_master] {
  set_pdnsim_inst_power -inst [$inst getName] -power 2.0e-3
}

# Bumps
# Each rail has flip-chip bumps on a 50 um grid centred on the block, VSS half a pitch
# east of VDD. A bump feeds the M9 straps of its rail under its 16 um pad, so every
# M8 to M9 crossing of that rail inside the pad becomes one source point.
set bump_pitch 50.0
set pad_size 16.0
set die [$block getDieArea]

proc strap_boxes {net layer_name} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
        lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      }
    }
  }
  return $boxes
}

set centre_x [expr {[um [$die xMax]] / 2.0}]
set centre_y [expr {[um [$die yMax]] / 2.0}]
set first_column [expr {$centre_x - $bump_pitch / 4.0 - floor(($centre_x - $bump_pitch / 4.0) / ($bump_pitch / 2.0)) * $bump_pitch / 2.0}]
set first_row [expr {$centre_y - $bump_pitch / 2.0 - floor(($centre_y - $bump_pitch / 2.0) / $bump_pitch) * $bump_pitch}]
foreach {net_name x_offset voltage} [list VDD 0.0 $supply VSS [expr {$bump_pitch / 2.0}] 0.0] {
  set net [$block findNet $net_name]
  set verticals [strap_boxes $net M9]
  set horizontals [strap_boxes $net M8]
  set source_file $report_dir/$net_name.sources
  set channel [open $source_file w]
  set signoff_points {}
  set bumps 0
  set points 0
  for {set bump_x [expr {$first_column + $x_offset}]} {$bump_x < [um [$die xMax]]} {set bump_x [expr {$bump_x + $bump_pitch}]} {
    for {set bump_y $first_row} {$bump_y < [um [$die yMax]]} {set bump_y [expr {$bump_y + $bump_pitch}]} {
      set pad [list [expr {$bump_x - $pad_size / 2}] [expr {$bump_y - $pad_size / 2}] \
                 [expr {$bump_x + $pad_size / 2}] [expr {$bump_y + $pad_size / 2}]]
      lassign $pad pad_x0 pad_y0 pad_x1 pad_y1
      set fed 0
      foreach vertical $verticals {
        lassign $vertical vx0 vy0 vx1 vy1
        set x [expr {($vx0 + $vx1) / 2}]
        if {$x < $pad_x0 || $x > $pad_x1} {
          continue
        }
        foreach horizontal $horizontals {
          lassign $horizontal hx0 hy0 hx1 hy1
          set y [expr {($hy0 + $hy1) / 2}]
          if {$y < $pad_y0 || $y > $pad_y1 || $y < $vy0 || $y > $vy1 || $x < $hx0 || $x > $hx1} {
            continue
          }
          puts $channel [format "%.3f, %.3f, %.3f, %.3f" $x $y [expr {$vx1 - $vx0}] $voltage]
          lappend signoff_points [format {["M9", %.3f, %.3f]} $x $y]
          incr points
          set fed 1
        }
      }
      if {$fed} {
        incr bumps
      }
    }
  }
  close $channel
  if {$points == 0} {
    fail "no $net_name strap crossing under any bump"
  }
  puts [format "%s: %d bumps, %d source points" $net_name $bumps $points]
  dict set sign_off_sources $net_name $signoff_points

  tee -variable analysis -file $report_dir/$net_name.log \
    [list analyze_power_grid -net $net_name -vsrc $source_file -voltage_file $report_dir/$net_name.voltage.csv]
  if {![regexp {Worstcase IR drop:\s+([-0-9.e]+)\s*V} $analysis -> worst]} {
    fail "no worst IR drop for $net_name in the analysis"
  }
  set worst_pct [expr {100.0 * $worst / $supply}]
  set result [expr {$worst_pct <= $limit_pct ? "ok" : "over the limit"}]
  dict set drops $net_name [format "%-4s worst static drop %.2f mV, %.2f%% of %.2f V (limit %.1f%%), %s" \
    $net_name [expr {1000 * $worst}] $worst_pct $supply $limit_pct $result]
  if {$worst_pct > $limit_pct} {
    set failed 1
  }
}

# The same feed points for the sign-off configuration
set channel [open $report_dir/sources.toml w]
puts $channel "\[power\]"
dict for {net_name points} $sign_off_sources {
  puts $channel "sources.$net_name = \[\n  [join $points ",\n  "]\n\]"
}
close $channel

set channel [open $report_dir/ir_drop.rpt w]
foreach net_name {VDD VSS} {
  puts [dict get $drops $net_name]
  puts $channel [dict get $drops $net_name]
}
close $channel
if {[info exists failed]} {
  fail "static IR drop over $limit_pct% of the supply"
}
