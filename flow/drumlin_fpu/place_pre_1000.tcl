# -----------------------------------------------------------------------------
# place_pre_1000.tcl
# Placement setup of the top, 1.0 GHz grade
# -----------------------------------------------------------------------------

# The 900 MHz grade's steps, with pin_cells_1000.tcl sourced right after
# pin_cells.tcl, so that its search and output loads take effect before
# the port cells are fixed. The 900 MHz grade's scripts stay as they are.
namespace eval grade_place {
  variable dir [file dirname [info script]]
}
rename source grade_place::source_kept
proc source {file} {
  uplevel 1 [list grade_place::source_kept $file]
  if {[file tail $file] eq "pin_cells.tcl"} {
    uplevel 1 [list grade_place::source_kept [file join $grade_place::dir pin_cells_1000.tcl]]
  }
}
source [file join $grade_place::dir place_pre.tcl]
rename source {}
rename grade_place::source_kept source

# -----------------------------------------------------------------------------
# st_ready path
# -----------------------------------------------------------------------------

# st_ready's port buffer and relay are fixed BUFx2 cells that the repairs
# may not size. At 1,000 ps they took 109 ps of the path to the store
# enables, and a repair buffer between them took 35 ps more (+8.7 ps at SS).
# They become SLVT cells of the same footprint, and the wire between them
# is kept from the repairs, so that the chip-top revision's pin move takes
# the port buffer alone.
namespace eval ready_path {}

proc ready_path::slvt {inst} {
  set master [[$inst getMaster] getName]
  set faster [[ord::get_db] findMaster [regsub {_ASAP7_75t_[RL]$} $master _ASAP7_75t_SL]]
  if {$faster eq "NULL"} {
    utl::error FLW 7721 "No SLVT master for [$inst getName] ($master)."
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $faster
  $inst setDoNotTouch $kept
}

proc ready_path::assign {} {
  set block [ord::get_db_block]
  set port_buffer NULL
  foreach iterm [[[$block findBTerm st_ready] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set port_buffer [$iterm getInst]
    }
  }
  set wire [[$port_buffer findITerm Y] getNet]
  set relay NULL
  foreach iterm [$wire getITerms] {
    if {[$iterm isInputSignal] && [string match ready_relay* [[$iterm getInst] getName]]} {
      set relay [$iterm getInst]
    }
  }
  if {$port_buffer eq "NULL" || $relay eq "NULL"} {
    utl::error FLW 7722 "st_ready's port buffer or relay was not found."
  }
  slvt $port_buffer
  slvt $relay
  $wire setDoNotTouch 1
  utl::info FLW 7723 "st_ready: [$port_buffer getName] and [$relay getName] in SLVT, [$wire getName] kept."
}

ready_path::assign
