# ---------------------------------------------------------------------------
# spares.tcl
# Spare cell groups after global placement
# ---------------------------------------------------------------------------

# Sourced after global placement in both levels of the 1.0 GHz grade.
# SPARE_REACH_UM is the distance within which every register must find a
# group. Sites are chosen a little inside it, because the detailed placer
# moves each cell of a group off its site.

namespace eval spares {
  variable kinds {
    inv0  INVx1    inv1  INVx1    buf0  BUFx2    buf1  BUFx2
    nand0 NAND2x1  nand1 NAND2x1  nor0  NOR2x1   nor1  NOR2x1
    aoi0  AOI21x1  oai0  OAI21x1  ao0   AO22x1   dff0  DFFHQNx1
    tiehi TIEHIx1  tielo TIELOx1
  }
  variable suffix _ASAP7_75t_R
}

# Port that a register's clock comes from, through buffers, inverters and
# clock gates
proc spares::clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set step 0} {$step < 40 && $net ne "NULL"} {incr step} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set sig [[$input getMTerm] getName]
          if {$next eq "NULL" || $sig in {A CLK}} {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# Registers, with the clock port of each. Clock gates are left out.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set registers {}
set work_dir [file join $::env(RESULTS_DIR) spares]
file mkdir $work_dir
set register_file [open [file join $work_dir registers.txt] w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [$inst findITerm CLK] eq "NULL"
      || [string match ICG* [$master getName]]} {
    continue
  }
  set root [spares::clock_root $inst]
  if {$root eq ""} {
    continue
  }
  set box [$inst getBBox]
  puts $register_file [format "%s %.3f %.3f %s" [$inst getName] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $root]
}
close $register_file

# Sites
set reach [expr {0.8 * $::env(SPARE_REACH_UM)}]
exec python3 [file join [file dirname [file dirname [file normalize [info script]]]] scripts spare_sites.py] \
  [file join $work_dir registers.txt] [file join $work_dir sites.txt] --reach $reach

# Groups
set row        [lindex [$block getRows] 0]
set row_height [[$row getSite] getHeight]
set core       [$block getCoreArea]
set db         [ord::get_db]
set site_file  [open [file join $work_dir sites.txt]]
set groups 0
while {[gets $site_file line] >= 0} {
  lassign $line group x y nearest root
  set prefix [format "spare_g%02d" $group]
  set clock_net [[$block findBTerm $root] getNet]

  set low  [odb::dbNet_create $block ${prefix}_lo]
  set high [odb::dbNet_create $block ${prefix}_hi]

  # One row at the site, the cells side by side from its west end
  set width 0
  foreach {kind cell} $spares::kinds {
    incr width [[$db findMaster $cell$spares::suffix] getWidth]
  }
  set left  [expr {max([$core xMin], min(int($x * $dbu) - $width / 2, [$core xMax] - $width))}]
  set left  [expr {$left - $left % [[$row getSite] getWidth]}]
  set level [expr {[$core yMin] + round((int($y * $dbu) - [$core yMin]) / double($row_height)) * $row_height}]
  set level [expr {max([$core yMin], min($level, [$core yMax] - $row_height))}]

  foreach {kind cell} $spares::kinds {
    set master [$db findMaster $cell$spares::suffix]
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    $inst setLocation $left $level
    $inst setPlacementStatus PLACED
    incr left [$master getWidth]

    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$mterm getName]
      switch -- $kind {
        tielo   { if {$pin eq "L"} { $iterm connect $low } }
        tiehi   { if {$pin eq "H"} { $iterm connect $high } }
        dff0    {
          if {$pin eq "CLK"} { $iterm connect $clock_net }
          if {$pin eq "D"}   { $iterm connect $low }
        }
        default { if {[$iterm isInputSignal]} { $iterm connect $low } }
      }
    }

    # The flop stays free, since the clock tree step stops at a dont_touch flop
    if {$kind ne "dff0"} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  incr groups
}
close $site_file

global_connect
utl::info FLW 7711 "Placed $groups spare groups of [expr {[llength $spares::kinds] / 2}] cells,\
  every register within [format %.1f $reach] um of a site."
