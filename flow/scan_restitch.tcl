# ============================================================================
# scan_restitch.tcl : scan chain order by clock leaf after the tree
# ============================================================================

# A shift path between two flops of one clock leaf has no clock divergence,
# so the clock derates cost it nothing and it meets the hold margin without a
# buffer. Between leaves the derates took a median 15 ps of hold (run r62).
# Each chain keeps its flops, ports and ends, and is reordered so that it
# visits the flops of one leaf in a row, leaves and flops each in
# nearest-neighbour order.

proc restitch_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc restitch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The scan flop whose SI a net reaches, through the buffers and inverter
# pairs that repair put in
proc restitch_next_flop {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        lappend pending [[restitch_driver_of_inst $inst] getNet]
      }
    }
  }
  return NULL
}

proc restitch_driver_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

proc restitch_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Items {x y object} in nearest-neighbour order from a start point
proc restitch_walk {items start} {
  set order {}
  set here $start
  while {[llength $items]} {
    set best 0
    set best_distance [restitch_distance $here [lindex $items 0]]
    for {set index 1} {$index < [llength $items]} {incr index} {
      set distance [restitch_distance $here [lindex $items $index]]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend order $item
    set here $item
  }
  return $order
}

# ============================================================================
# Chains as stitched
# ============================================================================

set restitch_block [ord::get_db_block]
set chains {}
for {set index 0} {[set scan_in [$restitch_block findBTerm "scan_in\[$index\]"]] ne "NULL"} {incr index} {
  set chain {}
  set flop [restitch_next_flop [$scan_in getNet]]
  while {$flop ne "NULL"} {
    lappend chain $flop
    set flop [restitch_next_flop [[$flop findITerm QN] getNet]]
  }
  if {[llength $chain] == 0} {
    error "scan_in\[$index\] reaches no scan flop"
  }
  lappend chains $chain
}

# ============================================================================
# New order
# ============================================================================

set restitched {}
set crossings 0
foreach chain $chains {
  set leaves [dict create]
  foreach flop $chain {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }

  # Leaves by their centroids, from the chain's first flop
  set groups {}
  dict for {leaf flops} $leaves {
    set xs [lmap flop $flops {lindex [restitch_location $flop] 0}]
    set ys [lmap flop $flops {lindex [restitch_location $flop] 1}]
    lappend groups [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                         [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $flops]
  }
  set here [restitch_location [lindex $chain 0]]
  set order {}
  foreach group [restitch_walk $groups $here] {
    set items [lmap flop [lindex $group 2] {concat [restitch_location $flop] $flop}]
    foreach item [restitch_walk $items $here] {
      lappend order [lindex $item 2]
      set here $item
    }
  }
  incr crossings [expr {[dict size $leaves] - 1}]

  # A chain must not end on the first stage of a synchronizer.
  set last [lindex $order end]
  if {[llength $order] > 1 && [string match *sync*meta* [string map {\\ ""} [$last getName]]]} {
    set order [linsert [lrange $order 0 end-1] end-1 $last]
  }
  lappend restitched $order
}

# ============================================================================
# Stitch
# ============================================================================

set index 0
foreach chain $restitched {
  set scan_out [$restitch_block findBTerm "scan_out\[$index\]"]
  set port_buffer [[restitch_driver [$scan_out getNet]] getInst]
  set previous [[$restitch_block findBTerm "scan_in\[$index\]"] getNet]
  foreach flop $chain {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $restitch_block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $previous
    }
  }
  [$port_buffer findITerm A] connect $previous
  incr index
}

# Buffers and inverters that fed a scan input and now drive nothing
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$restitch_block getInsts] {
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set net [[restitch_driver_of_inst $inst] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      odb::dbInst_destroy $inst
      incr removed
      set again 1
    }
  }
}
puts [format "scan chains by clock leaf: %d chains, %d leaf changes, %d buffers removed" \
  [llength $restitched] $crossings $removed]
