# ============================================================================
# macros_shavano_mir_1k.tcl : bank rows and pin stretches, 1,024 contexts
# ============================================================================

# Groups 0 and 1 fill the north row of the north-west quadrant from the west
# edge, which leaves the receive strip east of them. Groups 2 and 3 run along
# the south edge from the west corner with the reservation bank after them,
# then the log's stacks and the replay pair at the east edge.
set north_row   [expr {4 * $pair_width}]
set rx_strip    [expr {$notch_x - $core_left - $north_row}]
set south_end   [expr {$core_left + 4 * $pair_width + $rsv_width}]
set replay_west [expr {$core_right - $pair_width}]
if {$rx_strip < $edge_gap} {
  error [format "north row of %.2f um leaves a receive strip of %.2f um" $north_row $rx_strip]
}

# The log's ways stand as two facing pairs of stacks, the second bank of a
# way on the first, with the upper banks flush under the notch edge. The
# stacks take the east end of the stretch before the replay pair, so that
# the transmit pins keep the notch edge at the inner corner.
set filter_start [expr {$replay_west - $edge_gap - $filter_width}]
set stack_height [expr {2 * $log_height + 0.1}]
if {$filter_start < $south_end + $edge_gap} {
  error [format "south row needs %.2f um more" [expr {$south_end + $edge_gap - $filter_start}]]
}
if {$filter_start < $notch_x} {
  error [format "the log stacks at x = %.2f um reach past the notch at %.2f um" $filter_start $notch_x]
}
if {$notch_y - $stack_height - $core_bottom < $edge_gap} {
  error [format "the log stacks leave %.2f um under them" [expr {$notch_y - $stack_height - $core_bottom}]]
}

# ============================================================================
# Context banks
# ============================================================================

# A bank's clock pin is at the top of its west edge (DR-22), so every bank of
# the north row is turned and all sixteen pins face the artery.
foreach found [find_macros fakeram_256x128 {u_mirror\.g_group\[(\d+)\]\.g_word\[(\d+)\]}] {
  lassign $found inst group word
  lassign [pair_slot [expr {4 * ($group % 2) + $word}] $pair_width $bank_width $channel] x orient
  if {$group < 2} {
    plan_macro $inst [expr {$core_left + $x}] [expr {$core_top - $bank_height}] [turned $orient]
  } else {
    plan_macro $inst [expr {$core_left + $x}] $core_bottom $orient
  }
}

# ============================================================================
# Reservation and queue-pointer banks
# ============================================================================

# Both face east, towards the walker's stages and the receiver at the inner
# corner, with the queue-pointer bank on the reservation bank. A gap under
# 0.1 um between them would break the M4 spacing rule.
set rsv_x [expr {$core_left + 4 * $pair_width}]
foreach found [find_macros fakeram7_64x256 {u_mirror\.u_rsv_bank}] {
  set rsv_y [on_m4_track [lindex $found 0] $core_bottom 1 MY]
  plan_macro [lindex $found 0] $rsv_x $rsv_y MY
}
foreach found [find_macros fakeram7_128x64 {u_mirror\.u_qp_bank}] {
  plan_macro [lindex $found 0] $rsv_x [expr {$rsv_y + $rsv_height + 0.1}] MY
}

# ============================================================================
# Completion log
# ============================================================================

# A turned upper bank has its rd_out[0] pin 0.048 um under its top edge.
# The notch obstruction counts as wide metal on M4, which needs 0.072 um to
# that pin, so the bank stands at least that far below the notch edge.
# Flush at the edge, the pin was 0.06 um away and left four spacing
# violations that the router cannot move.
set notch_spacing 0.072

# The lower bank of a way holds slots 0 to 255 and keeps the way's own
# name. Both banks are turned, so that the lower clock pin faces the rows
# under the stack and the upper one sits mid-stack rather than against the
# closed notch edge.
foreach found [find_macros fakeram7_256x34 {u_filter\.g_way\[(\d+)\](?:\.g_half\[(\d+)\])?\.}] {
  lassign $found inst way half
  lassign [pair_slot $way $log_pair $log_width $channel] x orient
  set orient [turned $orient]
  set x [expr {$filter_start + $x + ($way / 2) * $::env(FILTER_PAIR_GAP)}]
  set upper_y [on_m4_track $inst [expr {$notch_y - $log_height - $notch_spacing}] 0 $orient]
  if {$half eq "" || $half == 0} {
    plan_macro $inst $x [on_m4_track $inst [expr {$upper_y - $log_height - 0.1}] 0 $orient] $orient 0
  } else {
    plan_macro $inst $x $upper_y $orient 0
  }
}

# ============================================================================
# Replay buffer
# ============================================================================

foreach found [find_macros fakeram_256x128 {u_sender\.g_replay\[(\d+)\]}] {
  lassign $found inst bank
  lassign [pair_slot $bank $pair_width $bank_width $channel] x orient
  plan_macro $inst [expr {$replay_west + $x}] $core_bottom $orient
}

# ============================================================================
# Pin stretches
# ============================================================================

# West pins lie in the artery between the bank rows, transmit on the notch
# edge from the inner corner to the log stacks, and receive on the
# east-facing notch edge. On the south edge the filter's pins and the core
# clock lie under the western pair of stacks, replay west of them and
# capture east of them.
set filter_west [expr {$filter_start + $log_pair}]
set pin_spans [dict create \
  ring     [list [expr {$core_bottom + $bank_height + $pin_margin}] [expr {$core_top - $bank_height - $pin_margin}]] \
  replay   [list [expr {$south_end + $pin_margin}] [expr {$filter_start - 2}]] \
  filter   [list $filter_start $filter_west] \
  capture  [list [expr {$filter_west + 2}] [expr {$replay_west - $pin_margin}]] \
  transmit [list [expr {$notch_x + $pin_margin}] [expr {min($notch_x + 80, $filter_start - $pin_margin)}]] \
  receive  [list [expr {$notch_y + $pin_margin}] [expr {$core_top - $pin_margin}]]]
