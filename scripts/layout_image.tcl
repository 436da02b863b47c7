# ---------------------------------------------------------------------------
# layout_image.tcl
# Picture of a placed or routed DEF
# ---------------------------------------------------------------------------

# Run in openroad with LAYOUT_LEFS, LAYOUT_DEF and LAYOUT_IMAGE set

foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

save_image -resolution 0.05 $::env(LAYOUT_IMAGE)
