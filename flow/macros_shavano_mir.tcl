# ============================================================================
# macros_shavano_mir.tcl : bank rows and pin stretches, 768 contexts
# ============================================================================

# Group 0 and the reservation bank run along the north edge of the north-west
# quadrant. Groups 2 and 1 run along the south edge from the west corner, with
# the filter and then the replay pair further east.
set north_row  [expr {2 * $pair_width + $rsv_width}]
set south_row  [expr {4 * $pair_width}]
set south_need [expr {$south_row + $edge_gap + $filter_width + $edge_gap + $pair_width}]
if {$north_row + $edge_gap > $notch_x - $core_left} {
  error [format "north row of %.2f um and its gap do not fit a quadrant of %.2f um" $north_row [expr {$notch_x - $core_left}]]
}
if {$south_need > $core_right - $core_left} {
  error [format "south row of %.2f um does not fit a core of %.2f um" $south_need [expr {$core_right - $core_left}]]
}

set south_end    [expr {$core_left + $south_row}]
set replay_west  [expr {$core_right - $pair_width}]
set filter_mid   [expr {($south_end + $replay_west) / 2}]
set filter_start [expr {$filter_mid - $filter_width / 2}]

# ============================================================================
# Context banks
# ============================================================================

# The clock pin sits at the top of a bank. Group 0 is flipped upside down,
# so that the pin faces the rows below the north row rather than the core
# edge.
foreach found [find_macros fakeram_256x128 {u_mirror\.g_group\[(\d+)\]\.g_word\[(\d+)\]}] {
  lassign $found inst group word
  if {$group == 0} {
    lassign [pair_slot $word $pair_width $bank_width $channel] x orient
    set orient [turned $orient]
    set y [expr {$core_top - $bank_height}]
  } else {
    lassign [pair_slot [expr {4 * (2 - $group) + $word}] $pair_width $bank_width $channel] x orient
    set y $core_bottom
  }
  plan_macro $inst [expr {$core_left + $x}] $y $orient
}

# ============================================================================
# Reservation and queue-pointer banks
# ============================================================================

foreach found [find_macros fakeram7_64x256 {u_mirror\.u_rsv_bank}] {
  plan_macro [lindex $found 0] [expr {$core_left + 2 * $pair_width}] [expr {$core_top - $rsv_height}] MY
}
foreach found [find_macros fakeram7_128x64 {u_mirror\.u_qp_bank}] {
  plan_macro [lindex $found 0] [expr {$core_left + 2 * $pair_width}] [expr {$core_top - $rsv_height - $qp_height}] MY
}

# ============================================================================
# Completion log and replay buffer
# ============================================================================

foreach found [find_macros fakeram7_256x34 {u_filter\.g_way\[(\d+)\]}] {
  lassign $found inst way
  lassign [pair_slot $way $log_pair $log_width $channel] x orient
  plan_macro $inst [expr {$filter_start + $x + ($way / 2) * $::env(FILTER_PAIR_GAP)}] \
    [expr {$core_bottom + $edge_gap}] $orient
}

foreach found [find_macros fakeram_256x128 {u_sender\.g_replay\[(\d+)\]}] {
  lassign $found inst bank
  lassign [pair_slot $bank $pair_width $bank_width $channel] x orient
  plan_macro $inst [expr {$replay_west + $x}] $core_bottom $orient
}

# ============================================================================
# Pin stretches
# ============================================================================

# West pins lie in the artery between the north and south bank rows. On the
# south edge east of the banks come replay, then filter and core clock under
# the filter banks, then capture. Transmit takes the north-facing notch edge
# near the inner corner, and receive the east-facing one.
set pin_spans [dict create \
  ring     [list [expr {$core_bottom + $bank_height + $pin_margin}] [expr {$core_top - $bank_height - $pin_margin}]] \
  replay   [list [expr {$south_end + $pin_margin}] [expr {$filter_mid - 16}]] \
  filter   [list [expr {$filter_mid - 14}] [expr {$filter_mid + 14}]] \
  capture  [list [expr {$filter_mid + 16}] [expr {$replay_west - $pin_margin}]] \
  transmit [list [expr {$notch_x + $pin_margin}] [expr {$notch_x + 80}]] \
  receive  [list [expr {$notch_y + $pin_margin}] [expr {$core_top - $pin_margin}]]]
