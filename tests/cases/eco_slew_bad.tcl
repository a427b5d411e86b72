# Case of make bad-input-eco-slew: the driver of the signal net with the most loads becomes
# a BUFx2, so that its loads read a slew far over the limit on the extraction
set widest ""
set widest_loads 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match "BUF*" [[$driver getMaster] getName]]} {
    continue
  }
  if {[$net getITermCount] - 1 > $widest_loads} {
    set widest $driver
    set widest_loads [expr {[$net getITermCount] - 1}]
  }
}
if {$widest eq ""} {
  fail "case: no buffered signal net"
}
puts "case: [$widest getName] ([[$widest getMaster] getName], $widest_loads loads) becomes a BUFx2"
$widest swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
