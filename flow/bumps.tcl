# ============================================================================
# bumps.tcl : supply bump array over the M9 straps
# ============================================================================

# Each rail has 16 um pads on a 50 um square grid. VDD pads sit at 25 um plus
# multiples of the pitch and VSS pads 25 um further in x and y, so that the
# two rails form a checkerboard. A pad is kept where an M9 strap of its own
# net runs under it, so none stands over the notch.
set bump_pitch  50.0
set bump_starts {VDD {25.0 25.0} VSS {50.0 50.0}}
set pad_size    16.0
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
  for {set x $start_x} {$x < [$die xMax] / double($dbu)} {set x [expr {$x + $::bump_pitch}]} {
    for {set y $start_y} {$y < [$die yMax] / double($dbu)} {set y [expr {$y + $::bump_pitch}]} {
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
