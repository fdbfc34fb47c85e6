# ============================================================================
# global_route.tcl : global routes, repair on routed wires
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
load_stage $::env(PREVIOUS_STAGE)
set_propagated_clock [all_clocks]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_TRUNK_LAYERS)
set_wire_rc -clock -layer M5

# ============================================================================
# Global routes
# ============================================================================

set report_dir $::env(STAGE_DIR)/reports
file mkdir $report_dir

global_route -verbose -congestion_report_file $report_dir/congestion.rpt
estimate_parasitics -global_routing
read_port_budgets
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

# The repair sizes all cells for slack and area together and takes met paths
# back towards its margin, so the threshold plan comes after it.
source $::env(FLOW_DIR)/vt_plan.tcl
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement

# Cells moved by the repair are routed again.
global_route -start_incremental
global_route -end_incremental -congestion_report_file $report_dir/congestion_final.rpt

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -global_routing
source $::env(FLOW_DIR)/report_timing.tcl
source $::env(FLOW_DIR)/report_clock_groups.tcl

save_stage $::env(STAGE_DIR)
