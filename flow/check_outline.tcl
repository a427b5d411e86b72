# SLVT share of the standard cells, and utilization of the floorplan

source flow/common.tcl

set database $build_dir/route/pie_final.odb
if {[info exists ::env(PIE_CHECK_ODB)]} {
  set database $::env(PIE_CHECK_ODB)
}
set floorplan $build_dir/floorplan/pie_floorplan.odb
foreach file [list $database $floorplan] {
  if {![file exists $file]} {
    fail "no database $file"
  }
}

# Taps, fillers and decaps are left out, so the cells are those of the netlist and repair
proc is_standard_cell {master} {
  set type [$master getType]
  return [expr {![$master isBlock] && [string match CORE* $type] && $type ni {CORE_SPACER CORE_WELLTAP}}]
}

proc master_area {master dbu} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set errors {}

# Vt mix
read_db $database
puts "Checking $database"
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set cells 0
set cells_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![is_standard_cell $master]} {
    continue
  }
  if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt]} {
    set vt other
  }
  incr count($vt)
  set cell_area [master_area $master $dbu]
  set area($vt) [expr {[info exists area($vt)] ? $area($vt) + $cell_area : $cell_area}]
  incr cells
  set cells_area [expr {$cells_area + $cell_area}]
}
if {$cells == 0} {
  fail "no standard cells in $database"
}

# The specification's limit
set slvt_limit 28.0
puts ""
puts [format "%-6s %8s %7s %12s %7s" Vt Cells Share "Area um2" Share]
foreach vt [lsort [array names count]] {
  puts [format "%-6s %8d %6.2f%% %12.1f %6.2f%%" $vt $count($vt) [expr {100.0 * $count($vt) / $cells}] \
    $area($vt) [expr {100.0 * $area($vt) / $cells_area}]]
}
puts [format "%-6s %8d %7s %12.1f" all $cells "" $cells_area]
set slvt_share [expr {[info exists count(SL)] ? 100.0 * $count(SL) / $cells : 0.0}]
puts [format "SLVT share of the standard cells: %.2f%%, limit %.0f%%" $slvt_share $slvt_limit]
if {$slvt_share > $slvt_limit} {
  lappend errors [format "SLVT cells are %.2f%% of the standard cells, over %.0f%%" $slvt_share $slvt_limit]
}

# Starting utilization
# The floorplan is read into a database of its own, beside the one checked above.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan
set block [[$floorplan_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set standard_area 0.0
set macro_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master $dbu]}]
  } elseif {[is_standard_cell $master]} {
    set standard_area [expr {$standard_area + [master_area $master $dbu]}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + [master_area $master $dbu]}]
  }
}
set utilization [expr {100.0 * ($standard_area + $macro_area) / $core_area}]
set utilization_target 52.0
set utilization_tolerance 0.5

puts ""
puts "Floorplan $floorplan"
puts [format "%-28s %12s" Area um2]
puts [format "%-28s %12.1f" "Standard cells" $standard_area]
puts [format "%-28s %12.1f" "Macros" $macro_area]
puts [format "%-28s %12.1f" "Taps, not counted" $tap_area]
puts [format "%-28s %12.1f" "Core" $core_area]
puts [format "Starting utilization: %.2f%%, target %.0f%% within %.1f points" \
  $utilization $utilization_target $utilization_tolerance]
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
  lappend errors [format "starting utilization %.2f%%, not %.0f%% within %.1f points" \
    $utilization $utilization_target $utilization_tolerance]
}

puts ""
foreach error $errors {
  puts "  $error"
}
if {[llength $errors] > 0} {
  fail "[llength $errors] outline faults"
}
puts "PASS"
