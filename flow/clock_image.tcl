source flow/common.tcl

# Clock cells of the routed block, for flow/clock_image.py
read_db $build_dir/route/pie_final.odb
set block [ord::get_db_block]
set channel [open $build_dir/route/clock_cells.csv w]
puts $channel "kind,x,y,width,height"
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[$inst getMaster] ne "" && [[$inst getMaster] isBlock]} {
    set kind macro
  } elseif {[string match ICG* $master]} {
    set kind gate
  } elseif {[string match clkdelay_* $name] || [string match clkroot_* $name]} {
    set kind delay
  } elseif {[string match clkleaf_* $name] || [string match clkmacro_* $name]} {
    set kind leaf
  } elseif {[string match clkbuf_* $name] || [string match clkport_* $name]} {
    set kind tree
  } else {
    continue
  }
  set box [$inst getBBox]
  puts $channel "$kind,[$box xMin],[$box yMin],[$box getDX],[$box getDY]"
}
set die [$block getDieArea]
puts $channel "die,[$die xMin],[$die yMin],[$die dx],[$die dy]"
close $channel
