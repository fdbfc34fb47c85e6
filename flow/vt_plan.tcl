# ============================================================================
# vt_plan.tcl : SLVT on the cones of the threshold plan
# ============================================================================

# Sourced in a stage with parasitics estimated, ahead of timing repair. Each
# group of VT_PLAN names launch pins and capture pins, and every cell on a
# path between them with less setup slack than VT_PLAN_SLACK (ps) at SS
# takes its SLVT twin. Flops, clock cells and fixed cells keep their
# threshold. The group names and counts go to reports/vt_plan.txt.

set block [ord::get_db_block]
set db    [ord::get_db]
set bar   $::env(VT_PLAN_SLACK)
set plan_report [open $::env(STAGE_DIR)/reports/vt_plan.txt w]
puts $plan_report [format "%-22s %8s %8s %8s" group paths cells swapped]

proc slvt_twin {master_name} {
  if {[regexp {^(.+_ASAP7_75t)_(R|L)$} $master_name -> stem]} {
    return ${stem}_SL
  }
  return ""
}

set total_swapped 0
foreach {group from_pattern to_pattern} $::env(VT_PLAN) {
  if {![llength [get_pins -quiet $from_pattern]] || ![llength [get_pins -quiet $to_pattern]]} {
    error "vt_plan: group $group matches no pins ($from_pattern to $to_pattern)"
  }
  set paths [find_timing_paths -from [get_pins $from_pattern] -to [get_pins $to_pattern] \
               -path_delay max -corner slow -slack_max $bar \
               -group_path_count 100000 -endpoint_path_count 4]
  set cells {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set inst [$block findInst [get_full_name [get_cells -of_objects [get_property $point pin]]]]
      if {$inst ne "NULL"} {
        dict set cells [$inst getName] $inst
      }
    }
  }
  set swapped 0
  dict for {name inst} $cells {
    set master [$inst getMaster]
    if {[$inst isFixed] || [$inst isDoNotTouch] || [$master isSequential] || [$master isBlock]} {
      continue
    }
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL|TAP|DECAP|FILL)} [$master getName]]} {
      continue
    }
    set twin [slvt_twin [$master getName]]
    if {$twin eq ""} {
      continue
    }
    set twin_master [$db findMaster $twin]
    if {$twin_master eq "NULL"} {
      continue
    }
    $inst swapMaster $twin_master
    incr swapped
  }
  incr total_swapped $swapped
  puts $plan_report [format "%-22s %8d %8d %8d" $group [llength $paths] [dict size $cells] $swapped]
}
close $plan_report
puts "vt_plan: $total_swapped cells to SLVT"
puts [exec cat $::env(STAGE_DIR)/reports/vt_plan.txt]
