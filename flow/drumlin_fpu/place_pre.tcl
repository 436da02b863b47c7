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
# also stand on the clock ports. Every input but the clocks gets one at its
# pin, so that the chip's driver sees a short net whatever the input feeds.
# Sign-off wants a buffer at every output that switches, and counts a
# register's data or scan pin as logic, so every output driven by logic or
# straight from a register gets one too, and so does an output other than
# the store bus whose net also feeds the block. The repair steps remove
# buffers that do not pay for themselves, so these are marked dont_touch.
proc port_buffers {cell} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set buffered {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
      continue
    }
    set input  [expr {[$bterm getIoType] eq "INPUT"}]
    set needed 0
    if {!$input && ![string match st_* [$bterm getName]] && [llength [$net getITerms]] > 1} {
      set needed 1
    }
    foreach iterm [$net getITerms] {
      if {$input} {
        set needed [expr {$needed || [$iterm isInputSignal]}]
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {![$iterm isOutputSignal] || [$master isBlock] || [regexp {^(BUF|INV|TIE)} [$master getName]]} {
        continue
      }
      if {![$master isSequential] || [[$iterm getMTerm] getName] ni {D SI SE CLK}} {
        set needed 1
      }
    }
    if {!$needed} {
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

# -----------------------------------------------------------------------------
# Port buffers at their pins
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] pin_cells.tcl]
pin_cells::fix_all
