# ===========================================================================
# pdn.tcl : power grid, M1/M2 rails to an M8/M9 mesh
# ===========================================================================

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------
# The M9 straps are the supply pins of the block. M6 and M7 carry straps of
# their own, because the pads of a via stack from M5 straight to M8 are wider
# than M6 allows (640 nm) and enclose V7 too narrowly. At half this density
# the straps fed the macros through too few vias (3.7% of static drop).
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4  -offset 0.3
# VDD takes a second M5 strap halfway along each pitch. Rows that start at a
# macro halo otherwise run up to 5.4 um of 18 nm rail to their first via stack,
# and the macro clock buffers are placed at those row ends.
add_pdn_stripe -grid core -layer M5 -width 0.12                -pitch 5.4  -offset 3.0 -nets VDD
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 2.3
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 3.6
add_pdn_stripe -grid core -layer M8 -width 1.6  -spacing 1.6   -pitch 10.8 -offset 1.6
add_pdn_stripe -grid core -layer M9 -width 1.6  -spacing 1.6   -pitch 21.6 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Cut pitches keep the via arrays inside the V6 and V9 spacing rules, which
# the default arrays break.
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------------
# SRAM grid
# ---------------------------------------------------------------------------
# The macros' supply pins are M4 bars across their full width. M5 straps over
# every macro take them up to the M6 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*} \
    -halo {0 0 0 0}

add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

