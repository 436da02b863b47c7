# -----------------------------------------------------------------------------
# port_drivers.tcl
# Store port drivers in LVT on the routed top
# -----------------------------------------------------------------------------

# Run 15 routed with two store ports 0.4 and 3.6 ps over their 320 ps slew
# limit at SS, where routing took their wires round the east channel's
# busiest cut. Every cell that drives a store port takes the LVT cell of
# the same size, whose footprint is the same, so placement and wiring stay
# as they are.
set swapped 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![string match st_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set cell   [$iterm getInst]
    set name   [[$cell getMaster] getName]
    set faster [[ord::get_db] findMaster [regsub {_ASAP7_75t_R$} $name _ASAP7_75t_L]]
    if {$faster ne "NULL" && $faster ne [$cell getMaster]} {
      set kept [$cell isDoNotTouch]
      $cell setDoNotTouch 0
      $cell swapMaster $faster
      $cell setDoNotTouch $kept
      incr swapped
    }
  }
}
utl::info FLW 7951 "Store port drivers in LVT: $swapped swapped."
