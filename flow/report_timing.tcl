# ============================================================================
# report_timing.tcl : slack summary and worst paths by unit
# ============================================================================

set report_dir $::env(STAGE_DIR)/reports
file mkdir $report_dir
check_port_reference $report_dir/port_reference.txt

report_worst_slack -max -digits 1 > $report_dir/wns.txt
report_tns -digits 1 >> $report_dir/wns.txt
report_worst_slack -min -digits 1 >> $report_dir/wns.txt
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $report_dir/worst_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/design_rules.txt

# Register endpoints are sorted by the unit that holds them, and port
# endpoints into their own group.
set units {u_capture u_sender u_receiver u_mirror u_walker u_filter u_regs}
set summary [open $report_dir/slack_by_unit.txt w]
puts $summary [format "%-12s %10s %10s %8s" unit wns_ps tns_ps failing]
foreach unit [concat $units ports] {
  if {$unit eq "ports"} {
    set ends [get_ports -quiet [all_outputs]]
  } else {
    set ends [get_pins -quiet -of_objects [get_cells -quiet $unit.*] -filter "direction == input"]
  }
  if {![llength $ends]} {
    puts $summary [format "%-12s %10s" $unit "no cells"]
    continue
  }
  set worst ""
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay max -to $ends -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  if {$worst ne ""} {
    set worst [format %.1f $worst]
    report_checks -path_delay max -to $ends -group_path_count 5 -sort_by_slack -digits 1 > $report_dir/paths_$unit.txt
  }
  puts $summary [format "%-12s %10s %10.1f %8d" $unit $worst $total $failing]
}
close $summary

puts [exec cat $report_dir/wns.txt]
puts [exec cat $report_dir/slack_by_unit.txt]
