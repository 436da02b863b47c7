# -----------------------------------------------------------------------------
# place_pre.tcl
# Scan flops, port buffers and store path cells before placement
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_swap.tcl]

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------

# The flow adds no port buffers (DONT_BUFFER_PORTS), because its own would
# also stand on the clock ports. Sign-off wants a buffer at every port that
# switches, and counts a register's data or scan pin as logic, so every
# input that reaches a cell other than a buffer, an inverter or a lane gets
# one at its pin, clocks aside, and so does every output driven by logic or
# straight from a register. The load return ports used to reach their
# registers through hold buffers, which served; with the load return
# registers clocked early some have none. The repair steps remove buffers
# that do not pay for themselves, so these are marked dont_touch.
proc port_buffers {cell} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set buffered {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set logic 0
    foreach iterm [$net getITerms] {
      if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [regexp {^(BUF|INV|TIE)} [$master getName]]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$input ? $pin ne "CLK" : (![$master isSequential] || $pin ni {D SI SE CLK})} {
        set logic 1
      }
    }
    if {!$logic} {
      continue
    }

    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {max([$core xMin], min(([$box xMin] + [$box xMax]) / 2, [$core xMax]))}]
    set y [expr {max([$core yMin], min(([$box yMin] + [$box yMax]) / 2, [$core yMax]))}]
    set buffer [insert_buffer -net [$net getName] -buffer_cell $cell \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name port_buffer -net_name port_buffer_net]
    set_dont_touch $buffer
    lappend buffered [$bterm getName]
  }
  utl::info FLW 7701 "Buffered [llength $buffered] ports at their pins."
}

port_buffers BUFx2_ASAP7_75t_R

# -----------------------------------------------------------------------------
# Store path
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] store_registers.tcl]
source [file join [file dirname [info script]] row_fifos.tcl]
