# ============================================================================
# power.tcl : top power grid with the M8 and M9 mesh
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Spine grid and mesh
# ----------------------------------------------------------------------------

# pdngen's default via arrays break the deck's via spacing between M6 and
# M7 (cuts 34 nm apart, 45 needed) and between M8 and M9, so both get a
# cut pitch.
#
# M8 carries each rail every 12.5 um and M9 every 25 um, with the M9 strap
# pairs on the columns of the bump grid, which is centred on the die
# (scripts/bump_sources.tcl). On run T7's layout with the lanes' current
# spread along their straps, M8 at 25 um and the bump grid 9 um from the
# west edge and 42 um from the east one read 1.87% of drop, worst in the
# spine's east half; this grid read 1.17% (VDD) and 0.92% (VSS). M9 at
# 12.5 um came out of pdngen with one rail's every other strap missing,
# so M9 stays at 25 um.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 1.6   -pitch 12.5 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 1.6   -spacing 1.6   -pitch 25.0 -offset 23.16
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Lane and SRAM grids
# ----------------------------------------------------------------------------

# Each lane's supply pins are its M6 straps, joined from the M7 straps that
# pass over it.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells dde_lane
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}

# The SRAM's supply pins are M4 bars across its width, reached from the M5
# straps above it.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
    -orient {R0 MY} -halo [lrepeat 4 $macro_keepout]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
