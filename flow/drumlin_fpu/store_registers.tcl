# -----------------------------------------------------------------------------
# store_registers.tcl
# Store output registers fixed between both pin sets
# -----------------------------------------------------------------------------

# Sourced ahead of global placement. After the chip-top revision every st_
# pin moves down by half the die height, in the same order. Each store
# output register is fixed in the east channel halfway between the pin it
# drives now and that pin's revised place, so both wires are about a
# quarter of the die height long. Each spare data register of the output
# buffer is fixed beside the head register of its bit, which keeps the
# 512 spare-to-head wires inside the channel.

source [file join [file dirname [info script]] geometry.tcl]

namespace eval store_registers {
  variable prefix    st_
  variable max_chain 2
}

# -----------------------------------------------------------------------------
# Registers driving the store ports
# -----------------------------------------------------------------------------

proc store_registers::output_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The register whose output reaches the port directly or through a chain
# of single-input cells. The ASAP7 flip-flops have only QN, so an inverter
# always stands between, and a buffer may follow it.
proc store_registers::driver_register {bterm registers} {
  variable max_chain
  set net [$bterm getNet]
  for {set step 0} {$net ne "NULL" && $step <= $max_chain} {incr step} {
    set driver [output_driver $net]
    if {$driver eq "NULL" || [dict exists $registers $driver]} {
      return $driver
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return NULL
    }
    set net [[lindex $inputs 0] getNet]
  }
  return NULL
}

# Target centre y of each register, as a list of {y register}
proc store_registers::targets {} {
  variable prefix
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_height [expr {[$die yMax] - [$die yMin]}]

  set registers [dict create]
  foreach cell [all_registers -cells] {
    dict set registers [sta::sta_to_db_inst $cell] 1
  }

  set targets {}
  set seen [dict create]
  set missing {}
  foreach bterm [$block getBTerms] {
    if {[string first $prefix [$bterm getName]] != 0 || [$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    set register [driver_register $bterm $registers]
    if {$register eq "NULL"} {
      lappend missing [$bterm getName]
      continue
    }
    if {[dict exists $seen $register]} {
      continue
    }
    dict set seen $register 1

    set box       [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set pin_y     [expr {([$box yMin] + [$box yMax]) / 2}]
    set revised_y [expr {$pin_y - $die_height / 2}]
    lappend targets [list [expr {($pin_y + $revised_y) / 2}] $register]
  }
  if {[llength $missing] > 0} {
    utl::warn FLW 7301 "[llength $missing] store ports have no register behind them:\
      [lrange $missing 0 7]"
  }
  return $targets
}

# -----------------------------------------------------------------------------
# Rows of the east channel
# -----------------------------------------------------------------------------

# West edge of the east channel: the easternmost lane and its halo
proc store_registers::channel_west {} {
  set west 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $geometry::lane_master} {
      continue
    }
    set halo [$inst getHalo]
    set east_halo [expr {$halo eq "NULL" ? 0 : [$halo xMax]}]
    set west [expr {max($west, [[$inst getBBox] xMax] + $east_halo)}]
  }
  return $west
}

proc store_registers::span_free {spans x_min x_max} {
  foreach span $spans {
    if {$x_min < [lindex $span 1] && [lindex $span 0] < $x_max} {
      return 0
    }
  }
  return 1
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# Each register takes the row nearest its target and the free sites closest
# to the east edge. A full row passes it on to the next nearest row. FIRM is
# the database's name for the FIXED status of DEF.
proc store_registers::place {targets kind} {
  set block [ord::get_db_block]
  set channel_west [channel_west]

  # Row pieces that reach into the channel, by their bottom edge
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $channel_west} {
      dict set rows [$box yMin] $row
    }
  }
  set bottoms  [lsort -integer [dict keys $rows]]
  set half_row [expr {[[[dict get $rows [lindex $bottoms 0]] getSite] getHeight] / 2}]

  # Spans already taken in those rows (taps and end caps)
  set occupied [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > $channel_west && [dict exists $rows [$box yMin]]} {
      dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }

  set count 0
  set worst 0
  foreach target [lsort -integer -index 0 $targets] {
    lassign $target y register
    set width [[$register getMaster] getWidth]
    set centre [expr {$y - $half_row}]
    set order [lsort -command [list apply {{centre a b} {
      expr {abs($a - $centre) - abs($b - $centre)}
    }} $centre] $bottoms]

    set done 0
    foreach bottom $order {
      set row  [dict get $rows $bottom]
      set box  [$row getBBox]
      set step [$row getSpacing]
      set spans [expr {[dict exists $occupied $bottom] ? [dict get $occupied $bottom] : {}}]
      set x [expr {[$box xMin] + (([$box xMax] - $width - [$box xMin]) / $step) * $step}]
      while {$x >= max([$box xMin], $channel_west)} {
        if {[span_free $spans $x [expr {$x + $width}]]} {
          $register setOrient [$row getOrient]
          $register setLocation $x $bottom
          $register setPlacementStatus FIRM
          dict lappend occupied $bottom [list $x [expr {$x + $width}]]
          set worst [expr {max($worst, abs($bottom - $centre))}]
          incr count
          set done 1
          break
        }
        incr x -$step
      }
      if {$done} {
        break
      }
    }
    if {!$done} {
      utl::error FLW 7302 "No room in the east channel for [$register getName]."
    }
  }

  utl::info FLW 7303 "Fixed $count $kind in the east channel,\
    at most [geometry::microns $worst] um from their targets."
}

# Spare data registers, targeted at the centre of their head register
proc store_registers::spare_targets {heads} {
  set block [ord::get_db_block]
  set targets {}
  foreach target $heads {
    set head [lindex $target 1]
    set name [string map {head_data spare_data} [$head getName]]
    if {$name eq [$head getName]} {
      continue
    }
    set spare [$block findInst $name]
    if {$spare ne "NULL"} {
      set box [$head getBBox]
      lappend targets [list [expr {([$box yMin] + [$box yMax]) / 2}] $spare]
    }
  }
  return $targets
}

# st_ready's port buffer stays at its pin, and a relay buffer behind it is
# targeted halfway between the pin and the pin's revised place, like the
# output registers. With one buffer at the pin, the revised pin was about
# 100 um from it, and the path to the output buffer's enables read 47 ps
# short at global route with the revised budgets.
proc store_registers::ready_target {port} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set bterm [$block findBTerm $port]
  set buffers {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      lappend buffers [$iterm getInst]
    }
  }
  if {[llength $buffers] != 1} {
    utl::error FLW 7304 "$port reaches [llength $buffers] port buffers, not one."
  }
  set port_buffer [lindex $buffers 0]
  $port_buffer setDoNotTouch 0
  set relay [insert_buffer -net [[[$port_buffer findITerm Y] getNet] getName] \
    -buffer_cell BUFx2_ASAP7_75t_R -buffer_name ready_relay -net_name ready_relay_net]
  $port_buffer setDoNotTouch 1
  set_dont_touch $relay
  set box   [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  list [list [expr {$pin_y - ([$die yMax] - [$die yMin]) / 4}] [$block findInst [get_full_name $relay]]]
}

set heads [store_registers::targets]
store_registers::place $heads "store output registers"
store_registers::place [store_registers::spare_targets $heads] "spare data registers"
store_registers::place [store_registers::ready_target st_ready] "st_ready relay buffer"
