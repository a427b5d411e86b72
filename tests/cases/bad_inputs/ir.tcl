# IR fault: the VDD vias on the M2 rails missing in one region

source flow/common.tcl

set bad_dir build/pie/bad_inputs
if {[info exists ::env(PIE_BAD_DIR)]} {
  set bad_dir $::env(PIE_BAD_DIR)
}
set source_db build/pie/route/pie_final.odb
if {[info exists ::env(PIE_BAD_SOURCE)]} {
  set source_db $::env(PIE_BAD_SOURCE)
}
read_db $source_db
set block [ord::get_db_block]

# Region in the cell band between the bank rows. The M3 and M4 pads above stay
# connected to the M5 straps, since PDNSim stops on an unconnected shape.
set region [list [dbu 120.0] [dbu 90.0] [dbu 180.0] [dbu 128.0]]
lassign $region x0 y0 x1 y1

set removed 0
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia]} {
      continue
    }
    set via [$box getBlockVia]
    if {$via eq "NULL"} {
      set via [$box getTechVia]
    }
    if {[[$via getBottomLayer] getName] ne "M2"} {
      continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
if {$removed == 0} {
  fail "no VDD vias on M2 in the region"
}
puts [format "Removed %d VDD vias on M2 in %.0f-%.0f um x %.0f-%.0f um" \
  $removed [um $x0] [um $x1] [um $y0] [um $y1]]

file mkdir $bad_dir
write_db $bad_dir/ir.odb
