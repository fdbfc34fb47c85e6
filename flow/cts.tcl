# ============================================================================
# cts.tcl : scan_en tree, clock trees, port budgets, timing repair
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
load_stage $::env(PREVIOUS_STAGE)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_TRUNK_LAYERS)

# The platform prices clock wires at a mean of all layers. The trunks run on
# M5, which has well under half that resistance.
set_wire_rc -clock -layer M5

proc center_of {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# ============================================================================
# scan_en tree
# ============================================================================

# Placement left scan_en behind a deep chain of buffers and inverter pairs
# with fanouts up to 102. The chain is torn out and a tree is built again
# from clusters of nearby enable pins upward, each net at most SCAN_EN_FANOUT.
set scan_en_net [[$block findBTerm scan_en] getNet]
set tree_cells {}
set scan_en_pins {}
set pending [list [list $scan_en_net 0]]
while {[llength $pending]} {
  lassign [lindex $pending end] net inverted
  set pending [lrange $pending 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
      lappend tree_cells $inst
      set flip [regexp {^(INV|CKINV)} $master_name]
      lappend pending [list [[output_of $inst] getNet] [expr {$inverted ^ $flip}]]
    } elseif {$inverted} {
      error "[$inst getName] takes scan_en inverted"
    } else {
      lappend scan_en_pins $iterm
    }
  }
}

foreach inst $tree_cells {
  set net [[output_of $inst] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL" && $net ne $scan_en_net} {
    odb::dbNet_destroy $net
  }
}
puts "scan_en: removed [llength $tree_cells] cells, [llength $scan_en_pins] enable pins"

# Splits located items {x y object} into clusters of at most size, halving
# along the longer side so that the clusters stay compact and nearly full.
proc split_clusters {items size} {
  set count [llength $items]
  if {$count <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set clusters [expr {($count + $size - 1) / $size}]
  set first [expr {round($count * double($clusters / 2) / $clusters)}]
  return [concat [split_clusters [lrange $sorted 0 $first-1] $size] \
                 [split_clusters [lrange $sorted $first end] $size]]
}

# The buffer is named after its net with _buf, because the netlist readers
# refuse a cell and a net of one name.
proc add_buffer {master_name name x y loads} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master_name] ${name}_buf]
  set net [odb::dbNet_create $::block $name]
  [$inst findITerm Y] connect $net
  foreach load $loads {
    $load connect $net
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Above the leaves a buffer drives six others at most. The upper nets span
# the die, and with the full fanout they broke the 320 ps slew limit of the
# slow corner.
set leaf_fanout  $::env(SCAN_EN_FANOUT)
set upper_fanout 6
set items [lmap iterm $scan_en_pins {concat [center_of $iterm] $iterm}]
set level 0
set fanout $leaf_fanout
while {[llength $items] > $fanout} {
  set master_name [expr {$level == 0 ? "BUFx4_ASAP7_75t_R" : "BUFx8_ASAP7_75t_R"}]
  set next {}
  set index 0
  foreach cluster [split_clusters $items $fanout] {
    set x [expr {round([tcl::mathop::+ {*}[lmap item $cluster {lindex $item 0}]] / double([llength $cluster]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $cluster {lindex $item 1}]] / double([llength $cluster]))}]
    set inst [add_buffer $master_name scan_en_l${level}_$index $x $y [lmap item $cluster {lindex $item 2}]]
    lappend next [list $x $y [$inst findITerm A]]
    incr index
  }
  puts "scan_en: level $level, [llength $next] buffers of $master_name"
  set items $next
  set fanout $upper_fanout
  incr level
}

# The root stays a buffer, so that the port drives exactly one pin.
set x [expr {round([tcl::mathop::+ {*}[lmap item $items {lindex $item 0}]] / double([llength $items]))}]
set y [expr {round([tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / double([llength $items]))}]
set root [add_buffer BUFx12_ASAP7_75t_R scan_en_root $x $y [lmap item $items {lindex $item 2}]]
[$root findITerm A] connect $scan_en_net

# ============================================================================
# Port buffers
# ============================================================================

# Handshake ports meet their gates directly: the reset gating of each valid
# and ready output, and the ready inputs that drive the output enables. Each
# port that meets a gate other than a buffer, an inverter or its own port
# register gets a buffer between it and the logic.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {core_clk ring_clk scan_en}} {
    continue
  }
  set gates 0
  set buffers {}
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![regexp {^(BUF|HB|INV|CKINV|SDFH|DFF)} $master]} {
      incr gates
    } elseif {![regexp {^(SDFH|DFF)} $master]} {
      lappend buffers [$iterm getInst]
    }
  }

  # A buffer that placement's repair left on a functional input is kept as
  # the port's buffer, because later repair took one out and hung an AND2
  # on lrx_link_up (run r75). The scan inputs are stitched again below.
  if {!$gates && [llength $buffers] && [$bterm getIoType] eq "INPUT" && ![string match scan_* [$bterm getName]]} {
    $net setDoNotTouch 1
    foreach inst $buffers {
      $inst setDoNotTouch 1
    }
  }
  if {$gates} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] \
      -buffer_name port_buf -net_name port_net
    puts "port buffer on [$bterm getName]"

    # Repair that rebuilds a cone would otherwise take the buffer out and
    # hang the cone's gates on the port again, as it did on ltx_ready.
    set net [$bterm getNet]
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      if {[string match port_buf* [[$iterm getInst] getName]]} {
        [$iterm getInst] setDoNotTouch 1
      }
    }
  }
}

detailed_placement
check_placement

# ============================================================================
# SRAM clock pins
# ============================================================================

# The tree builder gives the SRAMs a macro tree of their own, which clocks
# them apart from the registers. Each SRAM clock pin gets a buffer of its own
# instead, whose input the builder treats as a register sink. The buffer
# goes at the pin, and legalization moves it just outside the halo.
set sram_clock_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [center_of [$inst findITerm clk]] x y
    insert_buffer -buffer_cell $::env(CTS_BUF_CELL) \
      -load_pins [get_pins [$inst getName]/clk] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name sram_clock_buf -net_name sram_clock
    lappend sram_clock_nets [[[$inst findITerm clk] getNet] getName]
  }
}
detailed_placement

# The builder would also root a tree of one more buffer on each net behind
# these buffers, which put every SRAM two stages after its registers. The
# nets are left out, so that the SRAM buffer drives its pin alone.
set_cts_config -skip_nets $sram_clock_nets

# ============================================================================
# Clock gates
# ============================================================================

# Synthesis instantiates the gates in RVT. They stand inside the tree, so
# they take the threshold voltage of the tree's buffers.
set clock_vt [lindex [split $::env(CTS_BUF_CELL) _] end]
set swapped_gates 0
foreach inst [$block getInsts] {
  if {[regexp {^(ICG\w+_ASAP7_75t)_([A-Z]+)$} [[$inst getMaster] getName] -> stem vt] && $vt ne $clock_vt} {
    $inst swapMaster [$db findMaster ${stem}_$clock_vt]
    incr swapped_gates
  }
}
puts "clock gates moved to ${clock_vt}: $swapped_gates"

# ============================================================================
# Clock trees
# ============================================================================

# Trunks above the leaves get double width and spacing on M5 to M7. The tree
# builder's own rule is left off, so that the two do not meet on one net.
create_ndr -name clock_trunk -width {M5:M7 *2} -spacing {M5:M7 *2}

# Registers on port paths must lie within 30 ps of the mean arrival, so the
# whole tree is held to that skew (ps).
set max_skew 30

estimate_parasitics -placement
clock_tree_synthesis -root_buf $::env(CTS_BUF_CELL) \
  -buf_list $::env(CTS_BUF_CELL) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -max_skew $max_skew \
  -apply_ndr none

# A trunk drives clock buffers over long wires. The last net to an SRAM is
# long too, because the pin lies deep in a pin channel without rows. Both get
# the double rule, and the leaves to the registers keep the default. The
# search goes on behind each clock gate, whose own trunks to hundreds of
# registers otherwise stay single width and came 10 to 13 ps later at global
# route than the tree had balanced them.
set trunks 0
foreach clock_port {core_clk ring_clk} {
  set pending [list [[$block findBTerm $clock_port] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set long 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend pending [[output_of $inst] getNet]
        set long 1
      } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {[[$inst getMaster] isBlock]} {
        set long 1
      }
    }
    if {$long && [$net getFirstOutput] ne "NULL"} {
      assign_ndr -ndr clock_trunk -net [$net getName]
      incr trunks
    }
  }
}
puts "clock trunks with the double rule: $trunks"

source $::env(FLOW_DIR)/scan_restitch.tcl
set_propagated_clock [all_clocks]

# ============================================================================
# Timing repair
# ============================================================================

estimate_parasitics -placement
read_port_budgets
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

# Hold waits for the global routes. On placement estimates the clock
# arrivals moved by up to 27 ps against global route, and 1,318 ends padded
# here fell under the margin again there (run r62).
detailed_placement
check_placement

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
file mkdir $::env(STAGE_DIR)/reports
report_clock_skew > $::env(STAGE_DIR)/reports/clock_skew.txt
source $::env(FLOW_DIR)/report_timing.tcl
source $::env(FLOW_DIR)/report_clocks.tcl
source $::env(FLOW_DIR)/report_clock_groups.tcl

save_stage $::env(STAGE_DIR)
