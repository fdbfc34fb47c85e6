# ============================================================================
# finish.tcl : fill, final database, extracted timing and IR drop
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
load_stage $::env(PREVIOUS_STAGE)
set_propagated_clock [all_clocks]

set report_dir $::env(STAGE_DIR)/reports
file mkdir $report_dir

# ============================================================================
# Fill
# ============================================================================

# Every row is filled, because the layout deck checks wells and implants
# across the gaps. Decap went in ahead of the wires (route.tcl), and decap
# added now could break spacing to them, so only plain fillers go in.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement

# ============================================================================
# Final database
# ============================================================================

# Extraction drops the router's patches, so the stage is saved before it.
save_stage $::env(STAGE_DIR)

# ============================================================================
# Extracted timing
# ============================================================================

# The timer sees an extraction only once it is read back as SPEF.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/$::env(DESIGN_NAME).spef
read_spef $::env(STAGE_DIR)/$::env(DESIGN_NAME).spef
read_port_budgets
source $::env(FLOW_DIR)/report_timing.tcl
source $::env(FLOW_DIR)/report_clocks.tcl
report_checks -path_delay min -group_path_count 20 -fields {fanout cap slew} -digits 1 > $report_dir/hold_paths.txt
report_design_area > $report_dir/area.txt

# The filter's read cycle, from the log banks to the compare registers, keeps
# 150 ps of setup slack in reserve for a late change.
set filter_banks [get_cells -quiet -filter "ref_name == fakeram7_256x34" u_filter.*]
set log_banks [dict get $::env(MACRO_COUNTS) fakeram7_256x34]
if {[llength $filter_banks] != $log_banks} {
  error "filter compare report: [llength $filter_banks] log banks found, $log_banks expected"
}
report_checks -path_delay max -from $filter_banks -group_path_count 5 -digits 1 > $report_dir/filter_compare.txt
set compare_slack [get_property [lindex [find_timing_paths -path_delay max -from $filter_banks] 0] slack]
set handle [open $report_dir/filter_compare.txt a]
puts $handle [format "filter compare slack %.1f ps (reserve 150 ps): %s" $compare_slack \
  [expr {$compare_slack >= 150 ? "kept" : "MISSED"}]]
close $handle

# ============================================================================
# IR drop
# ============================================================================

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# (PSM-0021). They take the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01

source $::env(FLOW_DIR)/bumps.tcl

# The drop is estimated at the slow corner, whose supply is 0.63 V. The feed
# points under the pads are also written in the form of the sign-off
# configuration's power sources.
set supply_volts [dict create VDD 0.63 VSS 0.0]
set sources [open $report_dir/power_sources.toml w]
foreach net_name {VDD VSS} {
  set bump_file $::env(STAGE_DIR)/bumps_$net_name.csv
  set handle [open $bump_file w]
  set pads [bump_pads $net_name]
  set points {}
  foreach pad $pads {
    lassign $pad x y feed_points
    puts $handle [format "%.3f, %.3f, %.1f, %.2f" $x $y $pad_size [dict get $supply_volts $net_name]]
    foreach point $feed_points {
      lappend points [format {["M9", %.3f, %.3f]} {*}$point]
    }
  }
  close $handle
  puts $sources "sources.$net_name = \[\n  [join $points ",\n  "],\n\]"
  puts "bumps on $net_name: [llength $pads], feed points [llength $points]"
  analyze_power_grid -net $net_name -corner slow -vsrc $bump_file \
    -voltage_file $report_dir/ir_$net_name.csv
}
close $sources
