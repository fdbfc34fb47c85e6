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

# ============================================================================
# Hold
# ============================================================================

# Hold is repaired first here, where the clock nets have routes. The router
# routes the new and moved cells' nets as the repair goes.
global_route -start_incremental
set block [ord::get_db_block]

# A flop's output drives its functional loads and the next scan input. Hold
# delay for a scan input that misses hold would otherwise be put ahead of
# both, and cost the functional paths setup, so each such scan input first
# gets a buffer of its own.
set scan_buffers 0
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SI]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    continue
  }
  if {[llength [[$scan_in getNet] getITerms]] <= 2} {
    continue
  }
  set pin [get_pins [$inst getName]/SI]
  if {[get_property $pin slack_min] < $::env(HOLD_SLACK_MARGIN)} {
    insert_buffer -buffer_cell [lindex $::env(HOLD_CELLS) 0] -load_pins $pin \
      -buffer_name scan_hold_buf -net_name scan_hold
    incr scan_buffers
  }
}
puts "scan inputs given a buffer of their own: $scan_buffers"

repair_hold $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_final.rpt

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -global_routing
source $::env(FLOW_DIR)/report_timing.tcl
source $::env(FLOW_DIR)/report_clock_groups.tcl

save_stage $::env(STAGE_DIR)
