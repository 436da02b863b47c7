# ---------------------------------------------------------------------------
# metal_route.tcl
# Routes a metal-only patch with all other wiring held
# ---------------------------------------------------------------------------

# Run in the router's session with METAL_LEFS, METAL_DEF_IN, METAL_NETS,
# METAL_LAYERS (such as M2-M5) and METAL_DEF_OUT set. METAL_RELEASE may name
# a file of further nets that are routed again, and METAL_ROUTE_ARGS adds
# options of detailed_route. Only the entries of these nets differ between
# METAL_DEF_IN and METAL_DEF_OUT.

namespace eval metal_route {}

# Wires and vias as lists of {layer rect} pairs, one list for each shape.
# odb::dbWireShapeItr is not wrapped in the Tcl of OpenROAD 26Q2.
proc metal_route::wire_pieces {wire} {
  set pieces {}
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      lappend pieces [list [list [$shape getTechLayer] [$shape getBox]]]
      continue
    }
    lassign [$shape getViaXY] x y
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    set piece {}
    foreach box [$via getBoxes] {
      lappend piece [list [$box getTechLayer] \
        [odb::Rect [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                   [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]]
    }
    lappend pieces $piece
  }
  return $pieces
}

# Highest routing layer of a shape: a via counts by its upper layer, so
# that a pin on the layer below can be reached
proc metal_route::level {piece} {
  tcl::mathfunc::max {*}[lmap pair $piece {[lindex $pair 0] getRoutingLevel}]
}

# Pins of a net that its metal does not join to its first pin, as one
# rectangle each
proc metal_route::open_pins {net} {
  set pieces {}
  foreach iterm [$net getITerms] {
    lappend pieces [$iterm getGeometries]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      lappend pieces [lmap box [$bpin getBoxes] {
        list [$box getTechLayer] [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }]
    }
  }
  set pins [llength $pieces]
  if {$pins < 2} {
    return {}
  }
  if {[$net getWire] ne "NULL"} {
    lappend pieces {*}[wire_pieces [$net getWire]]
  }

  set count [llength $pieces]
  set reached [lreplace [lrepeat $count 0] 0 0 1]
  set queue {0}
  while {[llength $queue] > 0} {
    set queue [lassign $queue index]
    for {set other 0} {$other < $count} {incr other} {
      if {[lindex $reached $other]} {
        continue
      }
      foreach a [lindex $pieces $index] {
        foreach b [lindex $pieces $other] {
          if {[lindex $a 0] eq [lindex $b 0] && [[lindex $a 1] intersects [lindex $b 1]]} {
            lset reached $other 1
            lappend queue $other
            break
          }
        }
        if {[lindex $reached $other]} {
          break
        }
      }
    }
  }
  set open {}
  for {set index 1} {$index < $pins} {incr index} {
    if {![lindex $reached $index]} {
      lappend open [lindex $pieces $index 0 1]
    }
  }
  return $open
}

# Rectangles grown by a margin and filed by the 1 um squares they cover,
# and whether a rectangle meets one of them
proc metal_route::squares {rect} {
  set squares {}
  for {set x [expr {[$rect xMin] / 1000}]} {$x <= [$rect xMax] / 1000} {incr x} {
    for {set y [expr {[$rect yMin] / 1000}]} {$y <= [$rect yMax] / 1000} {incr y} {
      lappend squares $x,$y
    }
  }
  return $squares
}

proc metal_route::grow {rect margin} {
  odb::Rect [expr {[$rect xMin] - $margin}] [expr {[$rect yMin] - $margin}] \
            [expr {[$rect xMax] + $margin}] [expr {[$rect yMax] + $margin}]
}

proc metal_route::file_rects {rects margin} {
  set filed [dict create]
  foreach rect $rects {
    set grown [grow $rect $margin]
    foreach square [squares $grown] {
      dict lappend filed $square $grown
    }
  }
  return $filed
}

proc metal_route::meets {filed rect} {
  foreach square [squares $rect] {
    if {[dict exists $filed $square]} {
      foreach other [dict get $filed $square] {
        if {[$other intersects $rect]} {
          return 1
        }
      }
    }
  }
  return 0
}

# ---------------------------------------------------------------------------
# Patched layout and the nets to route
# ---------------------------------------------------------------------------

foreach lef $::env(METAL_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_DEF_IN)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

lassign [split $::env(METAL_LAYERS) -] bottom top
set lowest  [[$tech findLayer $bottom] getRoutingLevel]
set highest [[$tech findLayer $top] getRoutingLevel]

# Five tracks of the lowest layer: the reach of a pin's way in
set margin [expr {5 * [[$tech findLayer $bottom] getPitch]}]

proc metal_route::read_nets {block path} {
  set nets {}
  set handle [open $path]
  foreach name [split [read $handle] \n] {
    set name [string trim $name]
    if {$name eq ""} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      utl::error FLW 8111 "No signal net $name in $::env(METAL_DEF_IN)."
    }
    lappend nets $net
  }
  close $handle
  return $nets
}

set patch [dict create]
foreach net [metal_route::read_nets $block $::env(METAL_NETS)] {
  if {[$net getWire] ne "NULL"} {
    utl::error FLW 8112 "Net [$net getName] still has wires."
  }
  dict set patch [$net getName] $net
}

# Released nets lose their wires here and are routed with the patch. Their
# wires must lie on the patch's layers alone.
set released 0
if {[info exists ::env(METAL_RELEASE)] && $::env(METAL_RELEASE) ne ""} {
  foreach net [metal_route::read_nets $block $::env(METAL_RELEASE)] {
    if {[dict exists $patch [$net getName]]} {
      continue
    }
    if {[$net getNonDefaultRule] ne "NULL"} {
      utl::error FLW 8118 "Net [$net getName] has a non-default rule and cannot be released."
    }
    if {[$net getWire] ne "NULL"} {
      foreach piece [metal_route::wire_pieces [$net getWire]] {
        set level [metal_route::level $piece]
        if {$level < $lowest || $level > $highest} {
          utl::error FLW 8119 "Net [$net getName] has wire on a held layer and cannot be released."
        }
      }
      odb::dbWire_destroy [$net getWire]
    }
    dict set patch [$net getName] $net
    incr released
  }
}

# ---------------------------------------------------------------------------
# Held nets
# ---------------------------------------------------------------------------

# Every other net is made special, with its wires and vias copied as special
# boxes of exactly their drawn size. The router then neither routes nor
# moves it. A wire type of FIXED or dont_touch does not hold a wire.
#
# A special net loses its non-default rule, and new wire came within the
# clock nets' double spacing. Their shapes on the patch's layers are
# therefore also drawn as obstructions, grown by the extra spacing, except
# near the patch's pins: there they walled in a spare's input beside a
# clock via stack. The obstructions stay in this session.
set pins {}
foreach net [dict values $patch] {
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getBBox]
  }
}
set near_pins [metal_route::file_rects $pins $margin]

proc metal_route::keep_spacing {block net lowest highest near_pins} {
  set rule [$net getNonDefaultRule]
  foreach piece [wire_pieces [$net getWire]] {
    foreach pair $piece {
      lassign $pair layer rect
      set level [$layer getRoutingLevel]
      if {$level < $lowest || $level > $highest || [$rule getLayerRule $layer] eq "NULL"} {
        continue
      }
      set extra [expr {[[$rule getLayerRule $layer] getSpacing] - [$layer getSpacing]}]
      set grown [grow $rect $extra]
      if {$extra > 0 && ![meets $near_pins $grown]} {
        odb::dbObstruction_create $block $layer [$grown xMin] [$grown yMin] [$grown xMax] [$grown yMax]
      }
    }
  }
}

set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $patch [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    if {[$net getNonDefaultRule] ne "NULL"} {
      metal_route::keep_spacing $block $net $lowest $highest $near_pins
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  lappend held $net
}
utl::info FLW 8113 "[llength $held] nets held, [dict size $patch] to route on $bottom to $top\
  ($released released)."

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

set_routing_layers -signal $::env(METAL_LAYERS)
global_route
set route_args {}
if {[info exists ::env(METAL_ROUTE_ARGS)]} {
  set route_args $::env(METAL_ROUTE_ARGS)
}
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top {*}$route_args

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

# Only violations of the patch's nets count. The held nets and their
# obstructions overlap by design, and the base was clean.
set output $::env(METAL_DEF_OUT)
drt::check_drc -output_file $output.drc.rpt
set category [$block findMarkerCategory DRC]
set spots {}
if {$category ne "NULL"} {
  foreach marker [$category getAllMarkers] {
    foreach source [$marker getSources] {
      if {[$source getTypeName] eq "dbNet" && [dict exists $patch [$source getName]]} {
        lappend spots [$marker getBBox]
        break
      }
    }
  }
}
set violations [llength $spots]

set faults 0
dict for {name net} $patch {
  set open [metal_route::open_pins $net]
  if {[llength $open] > 0} {
    utl::warn FLW 8114 "Net $name leaves [llength $open] pins unconnected."
    lappend spots {*}$open
    incr faults
  }
  if {[$net getWire] eq "NULL"} {
    continue
  }
  foreach piece [metal_route::wire_pieces [$net getWire]] {
    set level [metal_route::level $piece]
    if {$level < $lowest || $level > $highest} {
      utl::warn FLW 8115 "Net $name has wire on a held layer."
      incr faults
      break
    }
  }
}
utl::info FLW 8116 "$violations violations on the patch's nets."

# On failure, the held nets beside the faults whose wires lie on the
# patch's layers alone are listed, for a second run with METAL_RELEASE.
# Spares with one free track over their pins needed that.
if {$violations > 0 || $faults > 0} {
  set filed [metal_route::file_rects $spots $margin]
  set listing [open $output.release w]
  foreach net $held {
    set beside 0
    set movable [expr {[$net getNonDefaultRule] eq "NULL"}]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set level [[$via getTopLayer] getRoutingLevel]
        } else {
          set level [[$box getTechLayer] getRoutingLevel]
        }
        if {$level < $lowest || $level > $highest} {
          set movable 0
        }
        if {!$beside && [metal_route::meets $filed [$box getBox]]} {
          set beside 1
        }
      }
    }
    if {$beside && $movable} {
      puts $listing [$net getName]
    }
  }
  close $listing

  # The spares taken by the patch beside the faults are listed too, so that
  # the patch can be mapped again without them.
  set listing [open $output.avoid w]
  foreach inst [$block getInsts] {
    if {![regexp {^spare_g\d+_} [$inst getName]] || ![metal_route::meets $filed [[$inst getBBox] getBox]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $patch [$net getName]]} {
        puts $listing [$inst getName]
        break
      }
    }
  }
  close $listing
  utl::error FLW 8117 "$violations violations (in $output.drc.rpt) and $faults nets open or off their\
    layers. Nets that may be released are listed in $output.release, spares beside the faults in\
    $output.avoid."
}

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

# Only the routed nets' entries are taken into a copy of the patched DEF,
# so every other line stays as it was.
set listing [open $output.nets w]
puts $listing [join [dict keys $patch] \n]
close $listing
write_def $output.routed
exec python3 [file dirname [info script]]/../scripts/splice_nets.py \
  $::env(METAL_DEF_IN) $output.routed $output.nets $output >@ stdout 2>@ stderr
file delete $output.routed
