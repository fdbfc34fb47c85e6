# ============================================================================
# route.tcl : detailed routing, antenna check, routed repair
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/routed_repair.tcl
load_stage $::env(PREVIOUS_STAGE)
set_propagated_clock [all_clocks]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_TRUNK_LAYERS)
set_wire_rc -clock -layer M5

set report_dir $::env(STAGE_DIR)/reports
file mkdir $report_dir

# ============================================================================
# Decap
# ============================================================================

# Decap goes in before the wires, where the static drop of the slow corner
# is highest, which is where the switching is. M8 and M9 take the extraction
# rules' resistance, because the platform gives them none (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
source $::env(FLOW_DIR)/bumps.tcl
set bump_file $::env(STAGE_DIR)/decap_bumps_VDD.csv
set handle [open $bump_file w]
foreach pad [bump_pads VDD] {
  lassign $pad x y
  puts $handle [format "%.3f, %.3f, %.1f, 0.63" $x $y $pad_size]
}
close $handle
analyze_power_grid -net VDD -corner slow -vsrc $bump_file
insert_decap -target_cap $::env(DECAP_TARGET_FF) -cells $::env(DECAP_CELLS) -net VDD
global_connect

set decap_count 0
set decap_area 0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match DECAP* [[$inst getMaster] getName]]} {
    incr decap_count
    set decap_area [expr {$decap_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  }
}
set dbu [$block getDbUnitsPerMicron]
set handle [open $report_dir/decap.txt w]
puts $handle [format "decap cells %d, area %.1f um2, target %s fF" $decap_count \
  [expr {$decap_area / double($dbu) / $dbu}] $::env(DECAP_TARGET_FF)]
close $handle
puts "decap: [string trim [exec cat $report_dir/decap.txt]]"
check_placement

# ============================================================================
# Detailed routing
# ============================================================================

# M8 and M9 carry the supply straps alone, so signal and clock wires stop at
# the top routing layer.
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $report_dir/route_drc.rpt \
  -verbose 1

# ============================================================================
# Repair on extracted wires
# ============================================================================

# Global-route estimates and extraction differ by a few ps of hold at the
# SRAM inputs and scan ports, so timing is repaired once more on the wires.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_port_budgets
lassign [repair_routed $report_dir] added resized
puts "repair on routed wires: $added cells added, $resized resized"

# ============================================================================
# Antenna check
# ============================================================================

# The ASAP7 technology LEF holds no antenna rules and the kit has no diode
# cell, so nothing is repaired here and any violation stops the stage.
set antennas [check_antennas -report_file $report_dir/antenna.rpt]
if {$antennas > 0} {
  error "$antennas antenna violations"
}

# ============================================================================
# Reports
# ============================================================================

# Extraction drops the router's patches, so the stage is saved before it.
save_stage $::env(STAGE_DIR)

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
source $::env(FLOW_DIR)/report_timing.tcl
source $::env(FLOW_DIR)/report_clocks.tcl
