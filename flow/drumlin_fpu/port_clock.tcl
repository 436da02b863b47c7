# -----------------------------------------------------------------------------
# port_clock.tcl
# Early clock branch for the load return registers
# -----------------------------------------------------------------------------

# The load return port registers sit at the late end of the register tree,
# and the hold check at their pins counts the whole tree with its derate,
# so each load return bit took about seven hold buffers. They and the lane
# data registers behind the swap are taken off the tree before it is built
# and get a branch of their own, clocked ahead of the mean arrival. Both
# stages move together, because only the swap multiplexer lies between
# them, and the lane data wires to the lanes have the hold margin to spare.
# Sign-off holds port registers within 55 ps of the mean.

namespace eval port_clock {
  variable prefixes    {ld_}
  variable stage       {u_load.lane_data*}
  variable root_cell   BUFx12f_ASAP7_75t_R
  variable delay_cell  BUFx4f_ASAP7_75t_R
  variable delay_cells 30
  variable scene       slow

  # Lead over the mean arrival of all registers at the slow corner. Each
  # delay cell moves the branch by about 20 ps, so it ends 20 to 40 ps early.
  variable lead        40.0
}

# -----------------------------------------------------------------------------
# Registers behind the load return ports
# -----------------------------------------------------------------------------

proc port_clock::single_output {inst} {
  set inputs 0
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {$output ne "NULL"} {
        return NULL
      }
      set output $iterm
    } elseif {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  if {$inputs != 1} {
    return NULL
  }
  return $output
}

# Registers whose D pin a port of the given prefixes reaches directly or
# through port buffers
proc port_clock::registers {} {
  variable prefixes
  set block [ord::get_db_block]
  set registers [dict create]
  foreach cell [all_registers -cells] {
    dict set registers [sta::sta_to_db_inst $cell] 1
  }

  set found [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT"
        || [lsearch -exact [lmap prefix $prefixes {string first $prefix $name}] 0] < 0} {
      continue
    }
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 3 && [llength $nets] > 0} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          if {[dict exists $registers $inst]} {
            if {[[$iterm getMTerm] getName] eq "D"} {
              dict set found [$inst getName] 1
            }
          } elseif {[set output [single_output $inst]] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
      set nets $next
    }
  }
  return [dict keys $found]
}

# Takes the registers off the clock ahead of the tree
proc port_clock::detach {} {
  variable stage
  set block [ord::get_db_block]
  set names [registers]
  foreach cell [get_cells $stage] {
    lappend names [string map {\\ {}} [get_full_name $cell]]
  }
  set ::top_port_clock_registers {}
  foreach name [lsort -unique $names] {
    set iterm [[$block findInst $name] findITerm CLK]
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    lappend ::top_port_clock_registers $name
    $iterm disconnect
  }
  utl::info FLW 7521 "[llength $::top_port_clock_registers] load return registers taken off the clock."
}

# -----------------------------------------------------------------------------
# Branch
# -----------------------------------------------------------------------------

# A root buffer at the middle of the registers, with a tree of its own from
# the tree builder below it
proc port_clock::build {} {
  variable root_cell
  set block [ord::get_db_block]
  set xs {}
  set ys {}
  foreach name $::top_port_clock_registers {
    lassign [[[$block findInst $name] findITerm CLK] getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $root_cell] port_clock_root]
  set net  [odb::dbNet_create $block port_clock_net]
  $net setSigType CLOCK
  $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                    [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $inst setPlacementStatus PLACED
  [$inst findITerm Y] connect $net
  foreach name $::top_port_clock_registers {
    [[$block findInst $name] findITerm CLK] connect $net
  }
  [$inst findITerm A] connect [[$block findBTerm clk] getNet]
  clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets port_clock_net
  return port_clock_root
}

# -----------------------------------------------------------------------------
# Balance
# -----------------------------------------------------------------------------

proc port_clock::mean_arrival {} {
  set total 0.0
  foreach name $::top_port_clock_registers {
    set total [expr {$total + [lane_clock::arrival [get_pins "$name/CLK"]]}]
  }
  return [expr {$total / [llength $::top_port_clock_registers]}]
}

# Delay cells go in front of the branch until it is no more than the set
# advance ahead of the mean arrival of all registers
proc port_clock::balance {root} {
  variable delay_cell
  variable delay_cells
  variable lead
  variable scene
  for {set count 0} {$count <= $delay_cells} {incr count} {
    estimate_parasitics -placement
    set all   [mean_clock_arrival clk $scene]
    set ports [mean_arrival]
    utl::info FLW 7523 [format "Mean clock latency at %s: all registers %.1f ps,\
      load return registers %.1f ps." $scene $all $ports]
    if {$ports + $lead >= $all} {
      return
    }
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $root/A] \
      -buffer_name port_clock_delay_$count -net_name port_clock_delay_net_$count
  }
  utl::warn FLW 7524 "The port register branch is still over $lead ps ahead after $delay_cells delay cells."
}
