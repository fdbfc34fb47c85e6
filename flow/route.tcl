# ============================================================================
# route.tcl : detailed routing, antenna check, routed repair
# ============================================================================

set ::clock_tree_built 1

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/routed_repair.tcl
load_stage $::env(PREVIOUS_STAGE)
set_propagated_clock [all_clocks]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer M5

set report_dir $::env(STAGE_DIR)/reports
file mkdir $report_dir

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
