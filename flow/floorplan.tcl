# ============================================================================
# floorplan.tcl : L-shaped outline, macros, keep-outs, pins and taps
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
load_stage $::env(NETLIST)

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc master_size {name} {
  set master [$::db findMaster $name]
  return [list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]]
}

# ============================================================================
# Outline
# ============================================================================

# Flops count at the area of their SDFH twin, because the scan swap follows
# the floorplan and the utilization is that of the scan netlist.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regsub {^DFFHQN(x[0-9])} [$master getName] {SDFH\1} twin_name]} {
    set twin [$db findMaster $twin_name]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# The L is three quarters of a W x H box with W = 2H. H is rounded up to four
# rows, so that both the core margin and the notch edge fall on a boundary
# between row pairs.
set row_quad     1.08
set margin       $::env(CORE_MARGIN)
set l_area       [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
set die_height   [expr {ceil(sqrt($l_area / 1.5) / $row_quad) * $row_quad}]
if {$::env(DIE_HEIGHT) ne ""} {
  set die_height $::env(DIE_HEIGHT)
}
set die_width    [expr {2 * $die_height}]
set notch_x      [expr {$die_width / 2}]
set notch_y      [expr {$die_height / 2}]

puts [format "outline   %.2f x %.2f um" $die_width $die_height]
puts [format "cells     %.1f um2" $cell_area]
puts [format "macros    %.1f um2" $macro_area]
puts [format "L area    %.1f um2" [expr {0.75 * $die_width * $die_height}]]

# The core stands a small margin inside the die, so that no supply shape
# reaches the die edge where the signal pins are.
set core_left   $margin
set core_bottom $margin
set core_right  [expr {$die_width - $margin}]
set core_top    [expr {$die_height - $margin}]

initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "$core_left $core_bottom $core_right $core_top" \
  -site $::env(PLACE_SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ============================================================================
# Macro positions
# ============================================================================

set halo       $::env(MACRO_HALO)
set channel    $::env(MACRO_CHANNEL)
set edge_gap   $::env(MACRO_EDGE_GAP)
set pin_margin [expr {$halo + 2}]
lassign [master_size fakeram_256x128] bank_width bank_height
lassign [master_size fakeram7_64x256] rsv_width rsv_height
lassign [master_size fakeram7_128x64] qp_width qp_height
lassign [master_size fakeram7_256x34] log_width log_height

# Banks stand in facing pairs around a shared pin channel. The first of a
# pair is mirrored, so that its west-edge pins face the channel.
set pair_width   [expr {2 * $bank_width + $channel}]
set log_pair     [expr {2 * $log_width + $channel}]
set filter_width [expr {2 * $log_pair + $::env(FILTER_PAIR_GAP)}]

proc pair_slot {index pair_width bank_width channel} {
  set pair [expr {$index / 2}]
  set side [expr {$index % 2}]
  set x [expr {$pair * $pair_width + $side * ($bank_width + $channel)}]
  return [list $x [expr {$side ? "R0" : "MY"}]]
}

# The same slot upside down, for a bank whose clock pin must face down
proc turned {orient} {
  return [dict get {R0 MX MY R180 MX R0 R180 MY} $orient]
}

# Macros of one master whose names match the pattern, each as a list of the
# instance and the pattern's captures, in the order of the captures
proc find_macros {master_name pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set match [regexp -inline $pattern [string map {\\ ""} [$inst getName]]]
    if {[llength $match]} {
      lappend found [concat [list $inst] [lrange $match 1 end]]
    }
  }
  if {![llength $found]} {
    error "no $master_name macro matches $pattern"
  }
  for {set index [llength [lindex $found 0]]} {$index > 1} {incr index -1} {
    set found [lsort -dictionary -index [expr {$index - 1}] $found]
  }
  return $found
}

# ============================================================================
# Track alignment
# ============================================================================

# The SRAM pins are M4 stubs on the west edge, and the router reaches them
# only where their centre lines lie on M4 tracks. Each origin is therefore
# moved to the nearest such place in the direction that the plan gives, so
# that the bank stays inside the core.
set m4_tracks [lmap track [[$block findTrackGrid [$tech findLayer M4]] getGridY] {expr {$track / double($::dbu)}}]
proc on_m4_track {inst y up orient} {
  set pin_y {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    break
  }
  if {$orient in {MX R180}} {
    set pin_y [expr {[[$inst getMaster] getHeight] / double($::dbu) - $pin_y}]
  }
  set best {}
  foreach track $::m4_tracks {
    set candidate [expr {$track - $pin_y}]
    if {($up && $candidate >= $y - 1e-6) || (!$up && $candidate <= $y + 1e-6)} {
      if {$best eq "" || abs($candidate - $y) < abs($best - $y)} {
        set best $candidate
      }
    }
  }
  return [expr {round($best * $::dbu) / double($::dbu)}]
}

# Their ends must also lie under M5 tracks for the vias up. A bank that
# faces west moves west and one that faces east moves east, so that abutting
# banks never overlap and a pin channel only narrows. An east-facing bank
# also keeps 0.1 um from its west neighbour, because a smaller gap between
# the two banks' M4 blockages breaks the spacing rule where abutment did not.
set m5_grid [$block findTrackGrid [$tech findLayer M5]]
set m5_pitch [expr {([lindex [$m5_grid getGridX] 1] - [lindex [$m5_grid getGridX] 0]) / double($::dbu)}]
set m5_first [expr {[lindex [$m5_grid getGridX] 0] / double($::dbu)}]
proc on_m5_track {inst x orient} {
  set width [expr {[[$inst getMaster] getWidth] / double($::dbu)}]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
      set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
      break
    }
  }
  if {$orient in {MY R180}} {
    set pin_x [expr {$width - $pin_x}]
  }
  if {$orient in {MY R180}} {
    set steps [expr {ceil(($x + 0.1 + $pin_x - $::m5_first) / $::m5_pitch - 1e-6)}]
  } else {
    set steps [expr {floor(($x + $pin_x - $::m5_first) / $::m5_pitch + 1e-6)}]
  }
  return [expr {round(($::m5_first + $steps * $::m5_pitch - $pin_x) * $::dbu) / double($::dbu)}]
}

# ============================================================================
# Macro plan of the level
# ============================================================================

# Macros are moved onto their tracks towards the core's inside, up below
# the notch line and down above it, unless the plan says otherwise.
set macro_plan [dict create]
proc plan_macro {inst x y orient {up ""}} {
  if {$up eq ""} {
    set up [expr {$y < $::notch_y}]
  }
  dict set ::macro_plan [$inst getName] [list $inst $x $y $orient $up]
}

source $::env(FLOW_DIR)/macros_$::env(MACRO_PLAN).tcl

# ============================================================================
# Placement
# ============================================================================

set macro_places {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![dict exists $macro_plan [$inst getName]]} {
    error "no place for macro [string map {\\ ""} [$inst getName]]"
  }
  lassign [dict get $macro_plan [$inst getName]] inst x y orient up
  set y [on_m4_track $inst $y $up $orient]
  set x [on_m5_track $inst $x $orient]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  lappend macro_places [string map {\\ ""} [$inst getName]]
}
puts "placed [llength $macro_places] macros"

# Each master must come as often as the level's plan counts it.
set counts [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict incr counts [[$inst getMaster] getName]
  }
}
foreach {master_name count} $::env(MACRO_COUNTS) {
  set found [expr {[dict exists $counts $master_name] ? [dict get $counts $master_name] : 0}]
  if {$found != $count} {
    error "$found macros of $master_name, $count expected"
  }
  dict unset counts $master_name
}
if {[dict size $counts]} {
  error "macros of no counted master: [dict keys $counts]"
}

# Every macro must lie in the core, in R0, MY, MX or R180, and clear of the
# others.
set core_box [list [um $core_left] [um $core_bottom] [um $core_right] [um $core_top]]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [lindex $core_box 0] || [$box yMin] < [lindex $core_box 1]
      || [$box xMax] > [lindex $core_box 2] || [$box yMax] > [lindex $core_box 3]} {
    error "macro [$inst getName] leaves the core"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    error "macro [$inst getName] is turned to [$inst getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# ============================================================================
# Keep-outs
# ============================================================================

# Pin channels lie between the two banks of each facing pair, whose width
# the track alignment above narrows by a fraction of a micron.
set channels {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst getOrient] ni {MY R180}} {
    continue
  }
  set box [$inst getBBox]
  set height [expr {[$box yMax] - [$box yMin]}]
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[[$other getMaster] isBlock] && [$other getOrient] in {R0 MX}
        && [$other_box yMin] == [$box yMin]
        && abs([$other_box xMin] - [$box xMax] - [um $channel]) < [um 0.5]} {
      lappend channels [list [$box xMax] [$box yMin] [$other_box xMin] [$box yMax]]
    }
  }
}
set notch [list [um $notch_x] [um $notch_y] [um $die_width] [um $die_height]]
puts "pin channels [llength $channels]"

foreach area [concat [list $notch] $channels] {
  odb::dbBlockage_create $block {*}$area
}

# Every routing and cut layer is closed over the notch, which belongs to the
# neighbouring block.
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer {*}$notch
  }
}

# Rows are cut out of the notch and the channels before the taps go in, so
# that neither holds a tap or an end cap. The row under the notch goes too,
# because its upper rail would lie on the notch edge.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_cuts [concat [list [lreplace $notch 1 1 [expr {[um $notch_y] - $row_height}]]] $channels]
foreach row [$block getRows] {
  set box [$row getBBox]
  set keep [list [list [$box xMin] [$box xMax]]]
  foreach area $row_cuts {
    lassign $area x1 y1 x2 y2
    if {[$box yMax] <= $y1 || [$box yMin] >= $y2} {
      continue
    }
    set pieces {}
    foreach span $keep {
      lassign $span start end
      if {$x1 > $start} {
        lappend pieces [list $start [expr {min($end, $x1)}]]
      }
      if {$x2 < $end} {
        lappend pieces [list [expr {max($start, $x2)}] $end]
      }
    }
    set keep $pieces
  }
  if {[llength $keep] == 1 && [lindex $keep 0] eq [list [$box xMin] [$box xMax]]} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set row_name [$row getName]
  set orient [$row getOrient]
  set origin_y [$box yMin]
  odb::dbRow_destroy $row
  set piece_index 0
  foreach span $keep {
    lassign $span start end
    set start [expr {int(ceil($start / double($site_width))) * $site_width}]
    set sites [expr {($end - $start) / $site_width}]
    if {$sites > 0} {
      odb::dbRow_create $block ${row_name}_$piece_index $site $start $origin_y $orient HORIZONTAL $sites $site_width
      incr piece_index
    }
  }
}

# ============================================================================
# Taps
# ============================================================================

tapcell -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -distance $::env(TAP_DISTANCE) \
  -halo_width_x $halo \
  -halo_width_y $halo

# ============================================================================
# Scan swap and power grid
# ============================================================================

source $::env(FLOW_DIR)/scan_swap.tcl
source $::env(FLOW_DIR)/pdn.tcl

# ============================================================================
# Pins
# ============================================================================

proc ports_matching {patterns} {
  set names {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Whether a supply shape, or the metal of a via, lies on the layer
proc on_layer {box layer} {
  if {![$box isVia]} {
    return [expr {[$box getTechLayer] eq $layer}]
  }
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  set level [$layer getRoutingLevel]
  return [expr {[[$via getBottomLayer] getRoutingLevel] <= $level && [[$via getTopLayer] getRoutingLevel] >= $level}]
}

# Spans, along the edge, of supply shapes on the layer within depth of it,
# widened by the spacing that their width asks for and one pitch
proc supply_spans {layer edge fixed depth} {
  set spans {}
  foreach net_name {VDD VSS} {
    foreach swire [[$::block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![on_layer $box $layer]} {
          continue
        }
        set x1 [expr {[$box xMin] / double($::dbu)}]
        set y1 [expr {[$box yMin] / double($::dbu)}]
        set x2 [expr {[$box xMax] / double($::dbu)}]
        set y2 [expr {[$box yMax] / double($::dbu)}]
        switch $edge {
          west  { set near [expr {$x1 < $fixed + $depth}]; set span [list $y1 $y2] }
          east  { set near [expr {$x2 > $fixed - $depth && $x1 < $fixed}]; set span [list $y1 $y2] }
          south { set near [expr {$y1 < $fixed + $depth}]; set span [list $x1 $x2] }
          north { set near [expr {$y2 > $fixed - $depth && $y1 < $fixed}]; set span [list $x1 $x2] }
        }
        if {$near} {
          set narrow [expr {min([$box getDX], [$box getDY])}]
          set clearance [expr {([$layer getSpacing $narrow [expr {max([$box getDX], [$box getDY])}]] + [$layer getPitch]) / double($::dbu)}]
          lappend spans [list [expr {[lindex $span 0] - $clearance}] [expr {[lindex $span 1] + $clearance}]]
        }
      }
    }
  }
  return $spans
}

# Spreads pins evenly along one stretch of an edge, each on a free track of
# the layer, with the pin running inward from the edge line. Pins on a notch edge
# stop short of it by one spacing, because the notch is closed on every layer.
proc spread_pins {names layer_name edge fixed start end} {
  set layer [$::tech findLayer $layer_name]
  set width [expr {[$layer getWidth] / double($::dbu)}]
  set length $::env(IO_PIN_LENGTH)
  set gap    [expr {$edge in {west south} ? 0 : $::env(IO_PIN_NOTCH_GAP)}]
  set track_grid [$::block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set grid [$track_grid getGridY]
  } else {
    set grid [$track_grid getGridX]
  }
  set spacing [expr {[$layer getSpacing] / double($::dbu)}]
  # A strap that ends just short of a pin's inner end still meets it under
  # the corner and end-of-line rules, so the search reaches two pitches
  # further.
  set pitch [expr {[$layer getPitch] / double($::dbu)}]
  set supply [supply_spans $layer $edge $fixed [expr {$gap + $length + $spacing + 2 * $pitch}]]
  set tracks {}
  foreach track $grid {
    set position [expr {$track / double($::dbu)}]
    if {$position < $start || $position > $end} {
      continue
    }
    set clear 1
    foreach span $supply {
      lassign $span low high
      if {$position + $width / 2 + $spacing > $low && $position - $width / 2 - $spacing < $high} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend tracks $position
    }
  }
  set count [llength $names]
  set step [expr {double([llength $tracks]) / $count}]
  if {$step < 2} {
    error "[llength $tracks] tracks on $layer_name from $start to $end for $count pins"
  }
  set index 0
  foreach name $names {
    set along [lindex $tracks [expr {int(($index + 0.5) * $step)}]]
    switch $edge {
      west  { set location [list [expr {$fixed + $length / 2}] $along]; set size [list $length $width] }
      east  { set location [list [expr {$fixed - $gap - $length / 2}] $along]; set size [list $length $width] }
      south { set location [list $along [expr {$fixed + $length / 2}]]; set size [list $width $length] }
      north { set location [list $along [expr {$fixed - $gap - $length / 2}]]; set size [list $width $length] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
    incr index
  }
}

set horizontal_layer $::env(IO_PLACER_H)
set vertical_layer   $::env(IO_PLACER_V)

# Each group takes the stretch of its edge that the macro plan gives.
spread_pins [ports_matching {ring_* peer_fail scan_*}] $horizontal_layer west 0 {*}[dict get $pin_spans ring]
spread_pins [ports_matching {rpl_*}] $vertical_layer south 0 {*}[dict get $pin_spans replay]
spread_pins [ports_matching {flt_* core_clk core_rst_n}] $vertical_layer south 0 {*}[dict get $pin_spans filter]
spread_pins [ports_matching {cap_*}] $vertical_layer south 0 {*}[dict get $pin_spans capture]
spread_pins [ports_matching {ltx_*}] $vertical_layer north $notch_y {*}[dict get $pin_spans transmit]
spread_pins [ports_matching {lrx_*}] $horizontal_layer east $notch_x {*}[dict get $pin_spans receive]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a pin: [lrange $unplaced 0 9]"
}

# Scan inputs stay open until the chains are stitched after placement.
save_stage $::env(STAGE_DIR) {*/SE */SI}
