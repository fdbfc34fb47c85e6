# ============================================================================
# eco.tcl : incremental timing repair of the routed database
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

proc slack_summary {label} {
  return [format "%-8s setup %8s  tns %10s  hold %8s" $label \
    [reported_value report_worst_slack -max] [reported_value report_tns -max] [reported_value report_worst_slack -min]]
}

# ============================================================================
# Parasitics
# ============================================================================

# Sign-off's own parasitics are read where they are given, one file for each
# corner. Otherwise the routed wires are extracted here.
set spef_files [dict create slow $::env(SPEF_SLOW) fast $::env(SPEF_FAST)]
if {[dict get $spef_files slow] ne "" && [dict get $spef_files fast] ne ""} {
  dict for {corner path} $spef_files {
    read_spef -corner $corner $path
  }
} else {
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
}
read_port_budgets
set summary [list [slack_summary start]]

# ============================================================================
# Repair and reroute
# ============================================================================

# Slew and load keep 5% of their limits in hand, because sign-off's own
# extraction put one hold buffer's input 0.8 ps over its slew limit where
# the flow's extraction read it under.
# remove_fillers would take the decap out too, since both are spacer cells,
# so only the plain fillers are removed.
set removed_fillers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr removed_fillers
  }
}
puts "fillers removed: $removed_fillers"
lassign [repair_routed $report_dir 5] added resized

# ============================================================================
# Fill
# ============================================================================

set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement

# ============================================================================
# Reports
# ============================================================================

# Extraction drops the router's patches, so the stage is saved before it.
save_stage $::env(STAGE_DIR)

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
lappend summary [slack_summary end]
lappend summary [format "%-8s added %d  resized %d" cells $added $resized]
set handle [open $report_dir/eco_summary.txt w]
puts $handle [join $summary \n]
close $handle
source $::env(FLOW_DIR)/report_timing.tcl
