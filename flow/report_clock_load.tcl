# ============================================================================
# report_clock_load.tcl : clock sinks and switched clock capacitance
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
load_stage $::env(STAGE_DIR)/$::env(DESIGN_NAME).odb

set block [ord::get_db_block]

# Clock nets get wire estimates only as propagated clocks.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Clock nets
# ============================================================================

# Every net from a clock port through buffers and clock gates, as the tree
# will drive them at each edge
proc clock_nets {port} {
  set found {}
  set pending [list [[$::block findBTerm $port] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[regexp {^(BUF|CKINV|INV)} $master_name] || [string match ICG* $master_name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Pin capacitance is given as a range over the two edges, of which the
# larger is taken.
proc net_capacitance {net_name} {
  with_output_to_variable text {report_net -corner slow -digits 4 $net_name}
  if {![regexp {Pin capacitance:\s+([0-9.]+)(?:-([0-9.]+))?} $text -> low high]
      || ![regexp {Wire capacitance:\s+([0-9.]+)} $text -> wire]} {
    error "no capacitance reported for $net_name"
  }
  return [list [expr {$high eq "" ? $low : $high}] $wire]
}

# ============================================================================
# Report
# ============================================================================

set handle [open $::env(STAGE_DIR)/reports/clock_load.txt w]
puts $handle [format "%-10s %6s %7s %6s %6s %10s %10s %10s" clock nets flops gates srams pins_fF wire_fF total_fF]
set all_total 0.0
foreach port {core_clk ring_clk} {
  set flops 0
  set gates 0
  set srams 0
  set pin_total 0.0
  set wire_total 0.0
  set nets [clock_nets $port]
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} {
        incr srams
      } elseif {[string match ICG* [$master getName]]} {
        incr gates
      } elseif {[$master isSequential]} {
        incr flops
      }
    }
    lassign [net_capacitance [$net getName]] pins wire
    set pin_total [expr {$pin_total + $pins}]
    set wire_total [expr {$wire_total + $wire}]
  }
  set total [expr {$pin_total + $wire_total}]
  set all_total [expr {$all_total + $total}]
  puts $handle [format "%-10s %6d %7d %6d %6d %10.1f %10.1f %10.1f" $port [llength $nets] $flops $gates $srams \
    $pin_total $wire_total $total]
}
puts $handle [format "%-10s %59.1f" total $all_total]
close $handle
puts [exec cat $::env(STAGE_DIR)/reports/clock_load.txt]
puts "report_clock_load: done"
