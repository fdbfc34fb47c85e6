# ============================================================================
# scan_stitch.tcl : scan chains by location and the scan_en tree
# ============================================================================

proc net_of {iterm_or_bterm name} {
  set net [$iterm_or_bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $iterm_or_bterm connect $net
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The port behind a clock pin, through buffers and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine order through bands of the given height, west to east in even
# bands and back in odd ones
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [location $inst] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Splits a list into count runs whose lengths differ by one at most
proc split_even {items count} {
  set total [llength $items]
  set runs {}
  set start 0
  for {set index 0} {$index < $count} {incr index} {
    set length [expr {$total / $count + ($index < $total % $count ? 1 : 0)}]
    lappend runs [lrange $items $start [expr {$start + $length - 1}]]
    incr start $length
  }
  return $runs
}

proc sort_by_axis {insts axis} {
  set keyed [lmap inst $insts {list [lindex [location $inst] $axis] $inst}]
  return [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
}

# ============================================================================
# Scan flops by clock
# ============================================================================

set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  switch [clock_source [$inst findITerm CLK]] {
    core_clk { lappend core_flops $inst }
    ring_clk { lappend ring_flops $inst }
    default  { error "scan flop [$inst getName] has no clock port behind it" }
  }
}

# ============================================================================
# Chain order
# ============================================================================

# Core flops go into four columns of equal count, each cut into four groups
# of equal count from south to north, so that every chain stays local.
set band [expr {10 * $dbu}]
set core_chains {}
foreach column [split_even [sort_by_axis $core_flops 0] 4] {
  foreach group [split_even [sort_by_axis $column 1] 4] {
    lappend core_chains [serpentine $group $band]
  }
}
if {[llength $core_chains] != $::env(SCAN_CORE_CHAINS)} {
  error "[llength $core_chains] core chains for $::env(SCAN_CORE_CHAINS) scan ports"
}
set chains [concat $core_chains [list [serpentine $ring_flops $band]]]

# A chain must not end on the first stage of a synchronizer, whose output
# would then reach a port, so such a flop trades places with its neighbour.
set ordered {}
foreach chain $chains {
  set last [lindex $chain end]
  if {[llength $chain] > 1 && [string match *sync*meta* [string map {\\ ""} [$last getName]]]} {
    set chain [linsert [lrange $chain 0 end-1] end-1 $last]
  }
  lappend ordered $chain
}
set chains $ordered

# ============================================================================
# Stitch
# ============================================================================

set scan_en_net [[$block findBTerm scan_en] getNet]
set index 0
foreach chain $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set previous [net_of $scan_in "scan_in\[$index\]"]
  foreach flop $chain {
    [$flop findITerm SI] connect $previous
    [$flop findITerm SE] connect $scan_en_net
    set previous [net_of [$flop findITerm QN] "[$flop getName]_scan"]
  }

  # The output port keeps its own buffer, which now reads the last flop
  # instead of a tie cell.
  set port_driver [driver_of [$scan_out getNet]]
  set port_buffer [$port_driver getInst]
  if {[$port_buffer findITerm A] eq "NULL"} {
    error "scan_out\[$index\] is driven by [[$port_buffer getMaster] getName], not a buffer"
  }
  [$port_buffer findITerm A] connect $previous
  puts [format "chain %2d  %5d flops" $index [llength $chain]]
  incr index
}

# Tie cells left without a load
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        break
      }
    }
  }
}
