# ============================================================================
# metal_eco.tcl : spare-cell rewiring on the routed database
# ============================================================================

set ::clock_tree_built 1

source $::env(FLOW_DIR)/setup.tcl
load_stage $::env(PREVIOUS_STAGE)

set block [ord::get_db_block]
set report_dir $::env(STAGE_DIR)/reports
file mkdir $report_dir

# ============================================================================
# Start
# ============================================================================

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# ============================================================================
# Change list
# ============================================================================

# Every net that loses or gains a pin is changed and loses its wires, so
# that the routing stage routes it again. Nothing else is touched.
set changed [dict create]
set new_nets {}
set used_cells [dict create]
set edits 0

set handle [open $::env(ECO_CHANGES)]
set number 0
foreach line [split [read $handle] \n] {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] != 4 || [lindex $line 0] ne "connect"} {
    error "$::env(ECO_CHANGES):$number: not 'connect INSTANCE PIN NET': $line"
  }
  lassign $line verb inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "$::env(ECO_CHANGES):$number: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "$::env(ECO_CHANGES):$number: $inst_name has no pin $pin_name"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match eco_* $net_name]} {
      error "$::env(ECO_CHANGES):$number: no net $net_name, and new nets are named eco_*"
    }
    set net [odb::dbNet_create $block $net_name]
    lappend new_nets $net_name
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old getName] eq $net_name} {
      error "$::env(ECO_CHANGES):$number: $inst_name/$pin_name is already on $net_name"
    }
    dict set changed [$old getName] 1
    $old setDoNotTouch 0
  }
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  dict set changed $net_name 1
  if {[string match spare_* $inst_name]} {
    dict set used_cells $inst_name [[$inst getMaster] getName]
  }
  incr edits
}
close $handle

# A changed net must still have one driver. One that has lost every load is
# left to its driver, which then drives nothing.
set dangling {}
dict for {name flag} $changed {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 && $loads > 0} {
    error "net $name has $drivers drivers after the changes"
  }
  if {$loads == 0} {
    lappend dangling $name
  }
}

# Spare cells stay marked dont_touch, as do the tie nets.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match SDF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_tie_*_net [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# ============================================================================
# Wires of the changed nets
# ============================================================================

set unrouted 0
dict for {name flag} $changed {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}

# ============================================================================
# Checks against the start
# ============================================================================

set added 0
set differ 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added
  } elseif {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr differ
  }
}
set removed [expr {[dict size $start_cells] - ([llength [$block getInsts]] - $added)}]
if {$added || $removed || $differ} {
  error "cells changed: $added added, $removed removed, $differ moved or resized"
}

# ============================================================================
# Reports and database
# ============================================================================

set handle [open $report_dir/changed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  puts $handle $name
}
close $handle

set handle [open $report_dir/dangling_nets.txt w]
foreach name [lsort $dangling] {
  puts $handle $name
}
close $handle

set handle [open $report_dir/spare_cells.txt w]
foreach name [lsort [dict keys $used_cells]] {
  puts $handle "$name [dict get $used_cells $name]"
}
close $handle

set handle [open $report_dir/eco_summary.txt w]
puts $handle [format "pin changes %d  new nets %d  changed nets %d  unrouted %d  spare cells used %d  nets left without loads %d" \
  $edits [llength $new_nets] [dict size $changed] $unrouted [dict size $used_cells] [llength $dangling]]
puts $handle "cells added 0  removed 0  moved or resized 0"
close $handle

write_db  $::env(STAGE_DIR)/$::env(DESIGN_NAME).odb
write_def $::env(STAGE_DIR)/$::env(DESIGN_NAME).def
write_verilog $::env(STAGE_DIR)/$::env(DESIGN_NAME).v
