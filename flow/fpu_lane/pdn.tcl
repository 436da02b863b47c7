# ---------------------------------------------------------------------------
# pdn.tcl
# Lane power grid on M1, M2, M5 and M6
# ---------------------------------------------------------------------------

# M1 and M2 rails follow the rows, M5 straps run north-south and M6 straps
# east-west. The M6 straps are the lane's VDD and VSS pins, which the top
# joins from M7 and above. The register-file macros' M4 stripes (east-west,
# 1.536 um apart) join the M5 straps that cross them.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Standard-cell grid
# ---------------------------------------------------------------------------

# Strap pitches are a multiple of the 0.54 um row pair. The lane's share of
# the static drop is only 1%, so the straps are twice as dense as the
# platform's 5.4 um grid.
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16 -offset 0.30
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.513

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ---------------------------------------------------------------------------
# Macro grid
# ---------------------------------------------------------------------------

set halo [lindex $::env(MACRO_PLACE_HALO) 0]
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeregfile_64x64 \
    -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid macros -layers {M4 M5}
