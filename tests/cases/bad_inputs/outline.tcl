# Outline fault: timing repair leaves too many cells in SLVT

source flow/common.tcl

set bad_dir build/pie/bad_inputs
if {[info exists ::env(PIE_BAD_DIR)]} {
  set bad_dir $::env(PIE_BAD_DIR)
}
set source_db build/pie/place/pie_place.odb
if {[info exists ::env(PIE_BAD_SOURCE)]} {
  set source_db $::env(PIE_BAD_SOURCE)
}
read_db $source_db
set block [ord::get_db_block]

# LVT cells with an SLVT twin of the same footprint
set cells 0
set slvt 0
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || ![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  incr cells
  set name [$master getName]
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  } elseif {[regsub {_ASAP7_75t_L$} $name _ASAP7_75t_SL twin_name]} {
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin ne "NULL" && [$twin getWidth] == [$master getWidth]} {
      lappend candidates $inst $twin
    }
  }
}
set share_before [expr {100.0 * $slvt / $cells}]

# Swap to 35% SLVT, well over the 28% limit
set target [expr {int(ceil(0.35 * $cells))}]
foreach {inst twin} $candidates {
  if {$slvt >= $target} {
    break
  }
  $inst swapMaster $twin
  incr slvt
}
if {$slvt < $target} {
  fail "only [llength $candidates] cells have an SLVT twin, short of $target"
}
puts [format "SLVT share %.2f%% before, %.2f%% after" $share_before [expr {100.0 * $slvt / $cells}]]

file mkdir $bad_dir
write_db $bad_dir/outline.odb
