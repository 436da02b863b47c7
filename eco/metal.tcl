# ---------------------------------------------------------------------------
# metal.tcl
# Patch gates mapped onto the base's spare cells
# ---------------------------------------------------------------------------

# Run in the router's session with
#   METAL_BASE_DB  routed base with spares (6_final.odb)
#   METAL_EDITS    edit list from scripts/metal_patch.py
#   METAL_OUT      folder of the results
#   METAL_AVOID    optional list of spares not to take
# Writes patched.odb and patched.def, with the wires of every net whose
# pins changed taken off, nets.txt (those nets) and spares.txt (the spare
# that each patch gate took). No cell is added, removed, resized or moved.

namespace eval metal {
  variable gates   {}
  variable inputs  {}
  variable outputs {}
}

read_db $::env(METAL_BASE_DB)
set block [ord::get_db_block]
source $::env(METAL_EDITS)

proc metal::output {pins} {
  foreach pin {Y H L} {
    if {[dict exists $pins $pin]} {
      return [dict get $pins $pin]
    }
  }
  utl::error FLW 8108 "A patch gate has no output pin among Y, H and L."
}

proc metal::centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc metal::find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 8101 "No instance $name in the base."
  }
  return $inst
}

# ---------------------------------------------------------------------------
# Base nets of the patch's inputs
# ---------------------------------------------------------------------------

set nets [dict create]
set changed [dict create]
foreach input $metal::inputs {
  lassign $input bit kind target
  if {$kind eq "port"} {
    set bterm [$block findBTerm $target]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      utl::error FLW 8102 "No net on port $target."
    }
    set net [$bterm getNet]

    # Past the port's buffer, which the base put at its pin
    while {[llength [$net getITerms]] == 1} {
      set load [lindex [$net getITerms] 0]
      if {![$load isInputSignal] || ![string match BUF* [[[$load getInst] getMaster] getName]]} {
        break
      }
      set next NULL
      foreach iterm [[$load getInst] getITerms] {
        if {[$iterm isOutputSignal]} {
          set next [$iterm getNet]
        }
      }
      if {$next eq "NULL"} {
        break
      }
      set net $next
    }
  } else {
    set net [[[metal::find_inst $block $target] findITerm D] getNet]
  }
  dict set nets $bit $net
  dict set changed [$net getName] 1
}

# Outputs: a new net for each, and the register's D pin moved onto it
set places [dict create]
foreach output $metal::outputs {
  lassign $output bit kind target
  set register [metal::find_inst $block $target]
  set net [odb::dbNet_create $block metal_[regsub -all {[^A-Za-z0-9]+} $bit _]]
  set d [$register findITerm D]
  dict set changed [[$d getNet] getName] 1
  $d disconnect
  $d connect $net
  dict set nets $bit $net
  dict set changed [$net getName] 1
  dict set places net:$bit [metal::centre $register]
}

# Internal nets of the patch
foreach gate $metal::gates {
  foreach {pin name} [lindex $gate 2] {
    if {![dict exists $nets $name]} {
      set net [odb::dbNet_create $block metal_[regsub -all {[^A-Za-z0-9]+} $name _]]
      dict set nets $name $net
      dict set changed [$net getName] 1
    }
  }
}

# ---------------------------------------------------------------------------
# Spares
# ---------------------------------------------------------------------------

# A spare is free while each of its inputs is on its group's tie-low net
# and its output drives nothing.
proc metal::free {inst} {
  set group [regsub {_[a-z0-9]+$} [$inst getName] {}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || [$net getName] ne "${group}_lo"} {
        return 0
      }
    } elseif {$net ne "NULL" && [llength [$net getITerms]] > 1} {
      return 0
    }
  }
  return 1
}

# METAL_AVOID may name a file of spares beside which an earlier route of
# the patch failed. They are not taken.
set avoid {}
if {[info exists ::env(METAL_AVOID)]} {
  set file [open $::env(METAL_AVOID)]
  set avoid [split [string trim [read $file]] "\n"]
  close $file
  utl::info FLW 8109 "[llength $avoid] spares left out after a failed route."
}

set spares [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_g\d+_(inv|buf|nand|nor|aoi|oai|ao)\d$} [$inst getName]] && [metal::free $inst]
      && [$inst getName] ni $avoid} {
    set type [regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] {}]
    dict lappend spares $type $inst
  }
}

# Gates are taken from the outputs back to the inputs. Each takes the free
# spare of its type nearest to the mean place of its loads, the registers
# or the spares already taken, so that every net of the patch stays short.
# Taken in the patch's order, the first gates used up the spares beside the
# registers, and the last stage's nets ran 50 um and more to other groups
# with 0.45 ns of slew at SS.
set loads [dict create]
foreach gate $metal::gates {
  lassign $gate name type pins
  foreach {pin net} $pins {
    if {$pin ni {Y H L}} {
      dict lappend loads $net $name
    }
  }
}
set order {}
set pending $metal::gates
while {[llength $pending] > 0} {
  set left {}
  set ready 0
  foreach gate $pending {
    lassign $gate name type pins
    set output [metal::output $pins]
    set waiting 0
    if {[dict exists $loads $output]} {
      foreach load [dict get $loads $output] {
        if {[lsearch -exact -index 0 $order $load] < 0} {
          set waiting 1
        }
      }
    }
    if {$waiting} {
      lappend left $gate
    } else {
      lappend order $gate
      incr ready
    }
  }
  if {$ready == 0} {
    utl::error FLW 8107 "The patch has a loop among its gates."
  }
  set pending $left
}

set report [open $::env(METAL_OUT)/spares.txt w]
foreach gate $order {
  lassign $gate name type pins
  if {![dict exists $spares $type] || [llength [dict get $spares $type]] == 0} {
    utl::error FLW 8103 "No free spare $type for patch gate $name."
  }
  set output [metal::output $pins]
  set points {}
  if {[dict exists $places net:$output]} {
    lappend points [dict get $places net:$output]
  }
  if {[dict exists $loads $output]} {
    foreach load [dict get $loads $output] {
      lappend points [dict get $places gate:$load]
    }
  }
  set target_x 0
  set target_y 0
  foreach point $points {
    incr target_x [lindex $point 0]
    incr target_y [lindex $point 1]
  }
  set target_x [expr {$target_x / [llength $points]}]
  set target_y [expr {$target_y / [llength $points]}]
  set best ""
  set best_distance 0
  foreach inst [dict get $spares $type] {
    lassign [metal::centre $inst] x y
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  dict set spares $type [lsearch -all -inline -not -exact [dict get $spares $type] $best]

  # The spare and its tie net are dont_touch, and stay so once rewired
  set group [regsub {_[a-z0-9]+$} [$best getName] {}]
  set tie [$block findNet ${group}_lo]
  dict set changed ${group}_lo 1
  $best setDoNotTouch 0
  $tie setDoNotTouch 0
  foreach {pin name_of_net} $pins {
    set iterm [$best findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 8104 "Spare [$best getName] has no pin $pin."
    }
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect [dict get $nets $name_of_net]
  }
  $best setDoNotTouch 1
  $tie setDoNotTouch 1
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq "${group}_lo"} {
      utl::error FLW 8105 "Pin [$iterm getName] of [$best getName] is left on its tie net."
    }
  }
  dict set places gate:$name [metal::centre $best]
  puts $report [format "%-8s %-8s %-20s %6.1f um from its loads" $name $type [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
close $report

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

set listing [open $::env(METAL_OUT)/nets.txt w]
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $listing $name
}
close $listing
utl::info FLW 8106 "[llength $metal::gates] patch gates on spares, [dict size $changed] nets to route again."

write_db $::env(METAL_OUT)/patched.odb
write_def $::env(METAL_OUT)/patched.def

# Netlist without the cells that have no signal pin (fill, decap, taps), as
# the flow writes the base's
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(METAL_OUT)/patched.v
