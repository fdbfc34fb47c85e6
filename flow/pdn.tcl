# ============================================================================
# pdn.tcl : rails, straps, macro grids and M9 supply pins
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# M5 straps are twice as dense as M6, because the densest logic clusters
# dropped 2.7% through the M2 to M5 stacks at a 5.4 um pitch.
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32  -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 1.0   -pitch 10.8 -offset 2.0

# M9 straps under the supply bumps
# Every bump column gets three straps of its own net, 5 um apart, so that a
# 16 um pad feeds all three. The bump array is in die coordinates.
set core_x0 [expr {[[[ord::get_db_block] getCoreArea] xMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
foreach {net_name column} [list VDD $::env(BUMP_START_VDD) VSS $::env(BUMP_START_VSS)] {
  foreach shift {-5.0 0.0 5.0} {
    add_pdn_stripe -grid core -layer M9 -width 2.0 -pitch $::env(BUMP_PITCH) \
      -offset [expr {$column + $shift - 1.0 - $core_x0}] -nets $net_name
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 and V8 arrays break the cut spacing rules, so their cut
# pitch is given.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Macro grids
# ============================================================================

define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*} \
  -halo "$::env(MACRO_HALO) $::env(MACRO_HALO)" -grid_over_pg_pins

add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
