# ============================================================================
# spares.tcl : spare cell islands for metal-only changes
# ============================================================================

# An island goes on each point of a square grid of SPARE_PITCH over the
# core, except where an SRAM, its halo, a pin channel or the notch covers
# the point, and one more goes inside each port group, beside its pins.
# Detailed placement then moves the cells to the nearest free sites. Gates
# are kept from repair with dont_touch; the flops stay free, because the
# tree builder stops on a dont_touch sink.
set grid_mix {
  INVx2_ASAP7_75t_R   2
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R  2
  AOI21x1_ASAP7_75t_R 1
  OAI21x1_ASAP7_75t_R 1
  AO22x1_ASAP7_75t_R  1
  XOR2x1_ASAP7_75t_R  1
  BUFx2_ASAP7_75t_R   1
  HB2xp67_ASAP7_75t_R 1
  SDFHx1_ASAP7_75t_R  2
}

# A late change at a port mostly needs hold delay on its register, as
# release 1.2's did (17 of its 33 spares), so port islands hold buffers and
# delay cells above all.
set port_mix {
  INVx2_ASAP7_75t_R   2
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R  1
  AO22x1_ASAP7_75t_R  1
  BUFx2_ASAP7_75t_R   4
  HB2xp67_ASAP7_75t_R 2
  HB4xp67_ASAP7_75t_R 2
  SDFHx1_ASAP7_75t_R  2
}
# Each group with its pins, the way into the core from its edge and the
# clock of its spare flops
set port_groups {
  capture    {cap_*}            north core_clk
  replay     {rpl_*}            north core_clk
  filter     {flt_*}            north core_clk
  transmit   {ltx_*}            south core_clk
  receive    {lrx_*}            west  core_clk
  ring       {ring_* peer_fail} east  ring_clk
}

# Port islands stand this far inside the core from the mean of their pins.
set port_inset 8.0

set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set reach [expr {round($::env(MACRO_HALO) * $dbu)}]

# Points covered by a macro with its halo or by a hard blockage
set covers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend covers [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                         [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend covers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc covered {x y} {
  foreach box $::covers {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}

# Grid points, centred on the core
set core [$block getCoreArea]
set columns [expr {([$core xMax] - [$core xMin]) / $pitch}]
set rows    [expr {([$core yMax] - [$core yMin]) / $pitch}]
set x0 [expr {[$core xMin] + (([$core xMax] - [$core xMin]) - ($columns - 1) * $pitch) / 2}]
set y0 [expr {[$core yMin] + (([$core yMax] - [$core yMin]) - ($rows - 1) * $pitch) / 2}]

set islands 0
set spare_cells 0
set spare_report [open $::env(STAGE_DIR)/reports/spares.txt w]
puts $spare_report [format "%-9s  %-8s  %7s  %7s  %5s" island group x_um y_um cells]

proc add_island {group mix x y clock} {
  set clock_net [[$::block findBTerm $clock] getNet]
  set prefix [format "spare_%02d" $::islands]
  set cells 0

  # Two tie cells: one for the gates, one for the flops
  foreach kind {gates flops} {
    set tie [odb::dbInst_create $::block $::tie_master ${prefix}_tie_$kind]
    set tie_net($kind) [odb::dbNet_create $::block ${prefix}_tie_${kind}_net]
    [$tie findITerm L] connect $tie_net($kind)
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    incr cells
  }

  foreach {master_name count} $mix {
    set master [$::db findMaster $master_name]
    set kind [string tolower [lindex [split $master_name _] 0]]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $::block $master ${prefix}_${kind}_$index]
      set flop [string match SDF* $master_name]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect $tie_net([expr {$flop ? "flops" : "gates"}])
        }
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      if {!$flop} {
        $inst setDoNotTouch 1
      }
      incr cells
    }
  }
  foreach kind {gates flops} {
    $tie_net($kind) setDoNotTouch 1
  }
  puts $::spare_report [format "%-9s  %-8s  %7.2f  %7.2f  %5d" $prefix $group \
    [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] $cells]
  incr ::islands
  incr ::spare_cells $cells
}

# Grid islands
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$x0 + $column * $pitch}]
    set y [expr {$y0 + $row * $pitch}]
    if {![covered $x $y]} {
      add_island grid $grid_mix $x $y core_clk
    }
  }
}

# Port islands, moved inward from the pins' mean by the inset
set inset [expr {round($port_inset * $dbu)}]
foreach {group patterns inward clock} $port_groups {
  set xs {}
  set ys {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        break
      }
    }
  }
  if {![llength $xs]} {
    error "spares: port group $group has no pins"
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  switch $inward {
    north { incr y $inset }
    south { incr y -$inset }
    east  { incr x $inset }
    west  { incr x -$inset }
  }
  if {[covered $x $y]} {
    error "spares: the island of port group $group falls on a macro or keep-out"
  }
  add_island $group $port_mix $x $y $clock
}
close $spare_report
puts "spare cells: $islands islands, $spare_cells cells"

global_connect
