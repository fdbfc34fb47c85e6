# ============================================================================
# bumps.tcl : supply bump array over the M9 straps
# ============================================================================

# VDD and VSS pads form a checkerboard, VSS half a pitch further in x and y.
# A pad is kept where it lies wholly on the die and M9 straps of its own net
# run under it, so none stands over the notch.
set bump_pitch  $::env(BUMP_PITCH)
set bump_starts [list VDD [list $::env(BUMP_START_VDD) $::env(BUMP_START_VDD)] \
                      VSS [list $::env(BUMP_START_VSS) $::env(BUMP_START_VSS)]]
set pad_size    $::env(BUMP_PAD)
set pad_points  5

# M9 straps of one net as {x low high} in um
proc net_straps {net_name} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                           [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  return $straps
}

# Pads of one net as {x y points}, where points are the feed points {x y}
# along the straps under the pad, five to a strap and 4 um apart
proc bump_pads {net_name} {
  set die  [[ord::get_db_block] getDieArea]
  set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
  set half [expr {$::pad_size / 2}]
  set step [expr {$::pad_size / ($::pad_points - 1)}]
  set straps [net_straps $net_name]
  lassign [dict get $::bump_starts $net_name] start_x start_y
  set pads {}
  for {set x $start_x} {$x + $half <= [$die xMax] / double($dbu)} {set x [expr {$x + $::bump_pitch}]} {
    for {set y $start_y} {$y + $half <= [$die yMax] / double($dbu)} {set y [expr {$y + $::bump_pitch}]} {
      set points {}
      foreach strap $straps {
        lassign $strap strap_x low high
        if {abs($strap_x - $x) > $half} {
          continue
        }
        for {set index 0} {$index < $::pad_points} {incr index} {
          set point_y [expr {$y - $half + $index * $step}]
          if {$point_y >= $low && $point_y <= $high} {
            lappend points [list $strap_x $point_y]
          }
        }
      }
      if {[llength $points]} {
        lappend pads [list $x $y $points]
      }
    }
  }
  return $pads
}
