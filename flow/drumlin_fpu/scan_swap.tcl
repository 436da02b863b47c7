# -----------------------------------------------------------------------------
# scan_swap.tcl
# Core-domain flops swapped for scan flops
# -----------------------------------------------------------------------------

# Every DFFHQNxN on the core clock becomes SDFHxN of the same threshold
# voltage, keeping its name and nets, with SE on scan_en. SI stays open
# until the chains are stitched after global placement.
#
# Left as they are: the APB domain's registers, so that no chain crosses
# between the two clocks, and both stages of every 2-flop synchronizer,
# whose first stage must feed its second stage and nothing else. The reset
# synchronizers' flops have an asynchronous set and no scan twin.

source [file join [file dirname [info script]] .. scan_twin.tcl]

set block [ord::get_db_block]

set scan_en [[$block findBTerm scan_en] getNet]
set clock   [[$block findBTerm clk] getNet]

set flops {}
set kept  0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx\d+_ASAP7_75t_[RLS]+$} [[$inst getMaster] getName]]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst findITerm CLK] getNet] ne $clock || [regexp {_sync\.(meta|stable)} $name]} {
    incr kept
    continue
  }
  lappend flops $inst
}

foreach inst $flops {
  scan_twin $inst $scan_en
}

utl::info FLW 7802 "Swapped [llength $flops] core-domain flops for scan flops, kept $kept plain."
