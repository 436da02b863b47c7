# -----------------------------------------------------------------------------
# place_post.tcl
# Output buffer cells, reset synchronizers and scan chains after placement
# -----------------------------------------------------------------------------

# Sourced after global placement. The placer leaves the merge and hold
# multiplexers of each store bit some way up or down the east channel from
# the fixed head and spare registers they feed, and every such wire then
# takes a vertical track at the channel's busiest cut. Each cell that works
# for one bit alone is moved to its head register's row here, and the
# detailed placer legalizes it from there.

namespace eval bit_logic {
  variable depth 4
}

proc bit_logic::output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Cells whose outputs feed nothing but the given registers and each other
proc bit_logic::cone {registers} {
  variable depth
  set members [dict create]
  foreach register $registers {
    dict set members $register 1
  }
  set frontier $registers
  for {set level 0} {$level < $depth && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm isClocked]} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
          continue
        }
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} {
            continue
          }
          set cell [$driver getInst]
          set master [$cell getMaster]
          if {[dict exists $members $cell] || [$master isBlock] || [$master isSequential]
              || [$cell getPlacementStatus] eq "FIRM"} {
            continue
          }
          set own 1
          foreach load [[output_net $cell] getITerms] {
            if {[$load isInputSignal] && ![dict exists $members [$load getInst]]} {
              set own 0
              break
            }
          }
          if {$own} {
            dict set members $cell 1
            lappend next $cell
          }
        }
      }
    }
    set frontier $next
  }
  set cells {}
  foreach cell [dict keys $members] {
    if {$cell ni $registers} {
      lappend cells $cell
    }
  }
  return $cells
}

proc bit_logic::gather {} {
  set block [ord::get_db_block]
  set moved 0
  foreach head [$block getInsts] {
    set name [$head getName]
    if {![string match {u_store.head_data*} [string map {\\ {}} $name]]} {
      continue
    }
    set registers [list $head]
    set spare [$block findInst [string map {head_data spare_data} $name]]
    if {$spare ne "NULL"} {
      lappend registers $spare
    }

    # Just west of the westernmost of the bit's registers, in the head's row
    set box [$head getBBox]
    set x [$box xMin]
    foreach register $registers {
      set x [expr {min($x, [[$register getBBox] xMin])}]
    }
    foreach cell [cone $registers] {
      $cell setLocation [expr {$x - [[$cell getMaster] getWidth]}] [$box yMin]
      incr moved
    }
  }
  utl::info FLW 7601 "Moved $moved cells of the output buffer beside their registers."
}

# The inverter behind each store output register's QN, and any buffer up
# to the port, go beside the register too. Left where the placer puts them,
# some sit beyond the pin and the wire crosses the busiest cut twice.
#
# The cell that drives the port becomes a size-4 inverter or buffer and is
# kept at that size. Its wire runs about 50 um north to the pin, and where
# routing has to go round the band's busiest cut, up to 200 um. Sized by the
# repairs for the direct route, an INVx1 then reached 550 ps of slew at the
# port against 320 ps.
proc bit_logic::port_driver {cell} {
  set name   [[$cell getMaster] getName]
  set strong [[ord::get_db] findMaster [regsub {x\d+[a-z]*_ASAP7} $name x4_ASAP7]]
  if {$strong ne "NULL" && $strong ne [$cell getMaster]} {
    $cell swapMaster $strong
  }
  $cell setDoNotTouch 1
}

proc bit_logic::output_chains {} {
  set block [ord::get_db_block]
  set moved 0
  set sized 0
  foreach bterm [$block getBTerms] {
    if {![string match st_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    set chain {}
    set net [$bterm getNet]
    set register NULL
    for {set step 0} {$step < 4 && $net ne "NULL"} {incr step} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL"} {
        break
      }
      if {[[$driver getMaster] isSequential]} {
        set register $driver
        break
      }
      if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
        break
      }
      lappend chain $driver
      set net NULL
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    }
    if {$register eq "NULL" || [$register getPlacementStatus] ne "FIRM"} {
      continue
    }
    if {[llength $chain] > 0} {
      port_driver [lindex $chain 0]
      incr sized
    }
    set box [$register getBBox]
    foreach cell $chain {
      $cell setLocation [expr {[$box xMin] - [[$cell getMaster] getWidth]}] [$box yMin]
      incr moved
    }
  }
  utl::info FLW 7603 "Moved $moved store output inverters and buffers beside their registers,\
    $sized of them sized to drive their ports."
}

# -----------------------------------------------------------------------------
# Reset synchronizers
# -----------------------------------------------------------------------------

# The asynchronous resets are bounded to one period from the port, and
# their input delay is counted from the mean clock arrival, which leaves
# little for wire. The registers that a reset port drives, and any buffers
# on the way, are moved to its pin, where its port buffer is fixed.
proc reset_synchronizers {ports} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set moved 0
  foreach port $ports {
    set bterm [$block findBTerm $port]
    set box   [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nets [list [$bterm getNet]]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[$inst getPlacementStatus] ne "FIRM"} {
          $inst setLocation [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}] \
                            [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
          incr moved
        }
        if {[regexp {^(BUF|INV)} [$master getName]]} {
          lappend nets [bit_logic::output_net $inst]
        }
      }
    }
  }
  utl::info FLW 7602 "Moved $moved reset synchronizer cells to their pins."
}

bit_logic::gather
bit_logic::output_chains
reset_synchronizers {rst_n apb_presetn}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_stitch.tcl]
