# ============================================================================
# cts.tcl : clock trees, port budgets on the tree, timing repair
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
load_stage $::env(PREVIOUS_STAGE)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The platform prices clock wires at a mean of all layers. The trunks run on
# M5, which has well under half that resistance.
set_wire_rc -clock -layer M5

# ============================================================================
# Clock trees
# ============================================================================

estimate_parasitics -placement
clock_tree_synthesis -root_buf $::env(CTS_BUF_CELL) \
  -buf_list $::env(CTS_BUF_CELL) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE)
set_propagated_clock [all_clocks]

# Port budgets count from the mean clock arrival at the registers, which is
# known only once the tree stands, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ============================================================================
# Timing repair
# ============================================================================

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
file mkdir $::env(STAGE_DIR)/reports
report_clock_skew > $::env(STAGE_DIR)/reports/clock_skew.txt
source $::env(FLOW_DIR)/report_timing.tcl

save_stage $::env(STAGE_DIR)
