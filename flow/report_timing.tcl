# ============================================================================
# report_timing.tcl : slack summary and worst paths by unit and class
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

# ============================================================================
# Slack by class
# ============================================================================

# Each endpoint's worst setup path at SS falls in one class: a register of a
# unit, an SRAM input by bank group, a clock-gate enable, an output port, or
# a crossing or bounded path; paths from an SRAM or an input port count by
# their start instead. Each class's worst path goes to class_paths.txt.
proc sram_group {name} {
  foreach {pattern group} {
    {^u_mirror\.g_group\[}  context
    {^u_mirror\.u_(qp|rsv)_} pointer_reservation
    {^u_sender\.g_replay\[}  replay
    {^u_filter\.g_way\[}     log
  } {
    if {[regexp $pattern $name]} {
      return $group
    }
  }
  return other
}

proc endpoint_class {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  if {[$path is_path_delay] || $start_clock eq "" || $end_clock eq ""
      || [get_name $start_clock] ne [get_name $end_clock]} {
    return crossing
  }
  if {[$path is_output_delay]} {
    return output_port
  }
  if {[$start is_top_level_port]} {
    return input_port
  }
  set start_cell [get_cells -of_objects $start]
  set end_cell [get_cells -of_objects $end]
  if {[string match fakeram* [get_property $start_cell ref_name]]} {
    return sram_read
  }
  set end_name [get_full_name $end_cell]
  if {[string match fakeram* [get_property $end_cell ref_name]]} {
    return sram_write_[sram_group $end_name]
  }
  if {[string match ICG* [get_property $end_cell ref_name]]} {
    return clock_gate
  }
  set unit [lindex [split $end_name .] 0]
  return register_[expr {[string match u_* $unit] ? $unit : "top"}]
}

set classes [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                -unique_paths_to_endpoint] {
  set class [endpoint_class $path]
  set slack [get_property $path slack]
  if {![dict exists $classes $class]} {
    dict set classes $class [list 0 0.0 $slack $path]
  }
  lassign [dict get $classes $class] count total worst worst_path
  incr count
  if {$slack < 0} {
    set total [expr {$total + $slack}]
  }
  if {$slack < $worst} {
    set worst $slack
    set worst_path $path
  }
  dict set classes $class [list $count $total $worst $worst_path]
}

set class_report [open $report_dir/slack_by_class.txt w]
puts $class_report [format "%-32s %8s %10s %10s  %s" class endpoints wns_ps tns_ps worst_endpoint]
file delete $report_dir/class_paths.txt
foreach class [lsort [dict keys $classes]] {
  lassign [dict get $classes $class] count total worst worst_path
  set end [get_full_name [get_property $worst_path endpoint]]
  puts $class_report [format "%-32s %8d %10.1f %10.1f  %s" $class $count $worst $total $end]
  set handle [open $report_dir/class_paths.txt a]
  puts $handle "Class $class"
  close $handle
  report_checks -path_delay max -from [get_property $worst_path startpoint] -to [get_property $worst_path endpoint] \
    -fields {fanout cap slew} -digits 1 >> $report_dir/class_paths.txt
}
close $class_report

puts [exec cat $report_dir/wns.txt]
puts [exec cat $report_dir/slack_by_unit.txt]
puts [exec cat $report_dir/slack_by_class.txt]
