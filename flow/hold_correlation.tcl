# ============================================================================
# hold_correlation.tcl : hold at FF on the flow's or sign-off's parasitics
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
load_stage $::env(PREVIOUS_STAGE)
set_propagated_clock [all_clocks]

# Parasitics
set spef_dir $::env(SIGNOFF_PARASITICS)
if {$spef_dir ne ""} {
  read_spef -corner slow $spef_dir/SS.spef
  read_spef -corner fast $spef_dir/FF.spef
} else {
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
}
read_port_budgets

# Worst hold ends and their paths
puts "parasitics: [expr {$spef_dir eq "" ? "flow extraction" : $spef_dir}]"
report_worst_slack -min -digits 2
report_checks -path_delay min -group_path_count 10 -format end -digits 2
foreach pin [split $::env(CORRELATION_PINS)] {
  report_checks -path_delay min -to $pin -format full_clock_expanded -fields {slew cap} -digits 2
}
