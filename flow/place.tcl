# ============================================================================
# place.tcl : global placement, scan stitch, repair and legalization
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
load_stage $::env(PREVIOUS_STAGE)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ============================================================================
# Ready gates
# ============================================================================

# The clock gates whose enables a ready input reaches stand beside that
# port's pin, so that the input meets its gate over a short wire. They are
# held there through global placement and legalized with the rest.
set ready_gates {}
foreach {gate_name port inward} $::env(READY_GATES) {
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL"} {
    error "ready gate $gate_name is not in the netlist"
  }
  set box [[$block findBTerm $port] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set inset [expr {round($::env(READY_GATE_INSET) * $dbu)}]
  switch $inward {
    north { incr y $inset }
    south { incr y -$inset }
    east  { incr x $inset }
    west  { incr x -$inset }
  }
  $gate setLocation $x $y
  $gate setPlacementStatus FIRM
  lappend ready_gates $gate
}

# ============================================================================
# First global placement
# ============================================================================

global_placement -density $::env(PLACE_DENSITY)

# ============================================================================
# Scan chains
# ============================================================================

source $::env(FLOW_DIR)/scan_stitch.tcl

# scan_en is held by case analysis in the functional constraints, so it is
# freed for the one repair that builds its buffer tree.
unset_case_analysis [get_ports scan_en]
set_max_fanout $::env(SCAN_EN_FANOUT) [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Timing-driven placement and repair
# ============================================================================

global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY)

# The timing-driven pass drops the buffers that it inserts at their loads,
# some of them on SRAM pins deep inside a pin channel, and legalization then
# takes each to the nearest free site, which can lie across a bank (a
# buffer for the north row's address ended at the south edge, 552 ps of wire
# away). A second pass, which inserts nothing, places those buffers among
# their nets first.
global_placement -incremental -timing_driven -keep_resize_below_overflow 0 -density $::env(PLACE_DENSITY)
estimate_parasitics -placement
repair_design

# ============================================================================
# Spare cells and legalization
# ============================================================================

foreach gate $ready_gates {
  $gate setPlacementStatus PLACED
}
file mkdir $::env(STAGE_DIR)/reports
source $::env(FLOW_DIR)/spares.tcl
detailed_placement
check_placement

# The tree builder moves clock gates towards their registers, so the ready
# gates are held where they were legalized.
foreach gate $ready_gates {
  $gate setPlacementStatus FIRM
}

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
source $::env(FLOW_DIR)/report_timing.tcl

save_stage $::env(STAGE_DIR)
