# ============================================================================
# report_macro_vias.tcl : M4 to M5 vias over every SRAM supply pin
# ============================================================================

# Run on the floorplan by make macro-vias. It writes reports/macro_vias.txt there and stops with an error if a supply
# pin has no via, or if two neighbouring vias on a pin, or a pin end and its
# outermost via, lie more than one SRAM strap pitch apart.

set stage_dir $::env(STAGE_DIR)
if {[ord::get_db_block] eq "NULL"} {
  read_db $stage_dir/$::env(DESIGN_NAME).odb
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [ord::get_db_tech]
set m4    [$tech findLayer M4]
set m5    [$tech findLayer M5]

set strap_pitch 2.16
set tolerance   0.01

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# ============================================================================
# Vias between M4 and M5 by net
# ============================================================================

proc via_layers {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [list [$via getBottomLayer] [$via getTopLayer]]
}

set vias [dict create]
foreach net_name {VDD VSS} {
  set boxes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      lassign [via_layers $box] bottom top
      if {$bottom eq $m4 && $top eq $m5} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  dict set vias $net_name $boxes
}

# ============================================================================
# Supply pins of each macro
# ============================================================================

# Each pin shape is taken into die coordinates and matched with the vias of
# its own net that overlap it. Gaps are measured between via centres along
# the pin, and the ends from the pin ends to the outermost vias.
proc pin_shapes {inst} {
  set transform [$inst getTransform]
  set shapes {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [[$inst findITerm [$mterm getName]] getNet]
    if {$net eq "NULL"} {
      error "[$inst getName]/[$mterm getName] is not connected"
    }
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] ne $::m4} {
          continue
        }
        set rect [odb::Rect]
        $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
        $transform apply $rect
        lappend shapes [list [$net getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  return $shapes
}

file mkdir $stage_dir/reports
set report [open $stage_dir/reports/macro_vias.txt w]
puts $report [format "%-44s %-16s %5s %6s %6s %6s %7s %7s" \
  macro master pins joined vias sparse max_gap max_end]

set faults {}
set total_pins 0
set total_vias 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  set pins 0
  set joined 0
  set via_count 0
  set sparse 0
  set max_gap 0.0
  set max_end 0.0
  foreach shape [pin_shapes $inst] {
    lassign $shape net_name x1 y1 x2 y2
    set centres {}
    foreach via [dict get $vias $net_name] {
      lassign $via vx1 vy1 vx2 vy2
      if {$vx1 < $x2 && $vx2 > $x1 && $vy1 < $y2 && $vy2 > $y1} {
        lappend centres [expr {($vx1 + $vx2) / 2.0}]
      }
    }
    incr pins
    incr via_count [llength $centres]
    if {![llength $centres]} {
      lappend faults [format "%s %s pin at y = %.3f um has no via" $name $net_name [microns $y1]]
      continue
    }
    incr joined
    set centres [lsort -real $centres]
    set previous [lindex $centres 0]
    set pin_gap 0.0
    foreach centre [lrange $centres 1 end] {
      set pin_gap [expr {max($pin_gap, [microns [expr {$centre - $previous}]])}]
      set previous $centre
    }
    set pin_end [microns [expr {max([lindex $centres 0] - $x1, $x2 - [lindex $centres end])}]]
    if {$pin_gap > $strap_pitch + $tolerance || $pin_end > $strap_pitch + $tolerance} {
      incr sparse
      lappend faults [format "%s %s pin at y = %.3f um has vias %.3f um apart and %.3f um from its end" \
        $name $net_name [microns $y1] $pin_gap $pin_end]
    }
    set max_gap [expr {max($max_gap, $pin_gap)}]
    set max_end [expr {max($max_end, $pin_end)}]
  }
  incr total_pins $pins
  incr total_vias $via_count
  puts $report [format "%-44s %-16s %5d %6d %6d %6d %7.3f %7.3f" \
    $name [[$inst getMaster] getName] $pins $joined $via_count $sparse $max_gap $max_end]
}
puts $report [format "%-44s %-16s %5d %6s %6d" total "" $total_pins "" $total_vias]
puts $report "faults [llength $faults]"
foreach fault $faults {
  puts $report "  $fault"
}
close $report

puts "macro supply pins $total_pins, M4 to M5 vias $total_vias, faults [llength $faults]"
if {$total_pins == 0} {
  error "no SRAM supply pins found on M4"
}
if {[llength $faults]} {
  error "[llength $faults] SRAM supply pins are not joined at the strap pitch, such as [lindex $faults 0]"
}
