# ============================================================================
# routed_repair.tcl : timing repair on routed wires and reroute
# ============================================================================

proc reported_value {args} {
  with_output_to_variable text [concat $args -digits 1]
  return [lindex $text end]
}

# Repairs slew and load, keeping the given percentage of each limit in hand,
# and then setup and hold on the parasitics that the caller has loaded, then
# legalizes and routes again only what changed. Each side is repaired only
# where it misses its margin, because the repair otherwise pads thousands of
# ends that already meet hold. Cells that kept their master are locked while
# the new and resized ones are legalized, so that the routed neighbourhood
# stays where it is. A netlist edit, where given, runs once the router
# follows changes, so that its nets are routed with the repairs. Returns the
# counts of added and resized cells.
proc repair_routed {report_dir {design_margin 0} {edit {}}} {
  set block [ord::get_db_block]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  global_route -start_incremental
  if {$edit ne ""} {
    uplevel #0 $edit
  }
  repair_design -slew_margin $design_margin -cap_margin $design_margin
  if {[reported_value report_worst_slack -max] < $::env(ROUTED_SETUP_SLACK_MARGIN)} {
    repair_timing -setup -setup_margin $::env(ROUTED_SETUP_SLACK_MARGIN)
  }
  if {[reported_value report_worst_slack -min] < $::env(HOLD_SLACK_MARGIN)} {
    repair_hold $::env(HOLD_SLACK_MARGIN)
  }

  set locked {}
  set added 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      incr added
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  global_route -end_incremental

  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $report_dir/route_drc.rpt \
    -verbose 1
  return [list $added $resized]
}
