# ---------------------------------------------------------------------------
# cut_resistance.tcl
# Via resistance of the cut layers for the flow's own extraction
# ---------------------------------------------------------------------------

# Sourced by extract_routed.tcl in OpenROAD. The technology LEF gives the
# cut layers no resistance, so the extraction rules alone count every via
# as 0 ohm. The platform's wire estimates give each via its resistance
# (set_layer_rc -via, in kohm). This sets the same values, in ohm, on the
# cut layers of the database before extract_parasitics. V9 has no value
# there and carries only the power grid.
namespace eval cut_resistance {}

proc cut_resistance::apply {} {
  set tech  [ord::get_db_tech]
  set rules [file join $::env(PLATFORM_DIR) setRC.tcl]
  set handle [open $rules r]
  set count 0
  while {[gets $handle line] >= 0} {
    if {![regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohm]} {
      continue
    }
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      close $handle
      utl::error FLW 7910 "Cut layer $name of $rules is not in the technology."
    }
    $layer setResistance [expr {$kohm * 1000.0}]
    incr count
  }
  close $handle
  if {$count == 0} {
    utl::error FLW 7911 "No via resistance found in $rules."
  }
  utl::info FLW 7912 "Via resistance set on $count cut layers from $rules."
}
