# ============================================================================
# report_sram_hold.tcl : hold delay on SRAM inputs against their setup
# ============================================================================

# Every SRAM input pin is traced back through buffers to its driver, and the
# hold buffers found on the way (named hold* or scan_hold*) are summed at
# SS. Each bank group's table row sets that delay beside the pins' setup
# slack at SS and hold slack at FF, on extracted parasitics.

source $::env(FLOW_DIR)/setup.tcl
load_stage $::env(STAGE_DIR)/$::env(DESIGN_NAME).odb
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_port_budgets

set block [ord::get_db_block]

proc bank_group {name} {
  foreach {pattern group} {
    {^u_mirror\.g_group\[(\d+)\]\.}  context
    {^u_mirror\.u_qp_bank\.}         pointer
    {^u_mirror\.u_rsv_bank\.}        reservation
    {^u_sender\.g_replay\[\d+\]\.}   replay
    {^u_filter\.g_way\[\d+\]\.}      filter
  } {
    if {[regexp $pattern $name -> index]} {
      return [expr {$group eq "context" ? "context_$index" : $group}]
    }
  }
  error "report_sram_hold: SRAM $name belongs to no bank group"
}

set rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set group [bank_group [string map {\\ ""} [$inst getName]]]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set delay 0.0
    set cells 0
    set net [$iterm getNet]
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set cell [$driver getInst]
      if {![regexp {^(BUF|HB)} [[$cell getMaster] getName]]} {
        break
      }
      if {[regexp {^(hold|scan_hold)} [$cell getName]]} {
        incr cells
        set out [get_pins [$cell getName]/Y]
        set in  [get_pins [$cell getName]/A]
        set delay [expr {$delay + [get_property $out arrival_max_rise] - [get_property $in arrival_max_rise]}]
      }
      set net [[$cell findITerm A] getNet]
    }
    lappend rows [list $group [get_property $pin slack_max] [get_property $pin slack_min] $cells $delay]
  }
}

set report [open $::env(REPORT_DIR)/sram_hold.txt w]
puts $report [format "%-12s %5s %9s %9s %9s %7s %10s" group pins setup_ss hold_ff held cells delay_ss]
foreach group [lsort -unique [lmap row $rows {lindex $row 0}]] {
  set setup 1e9
  set hold 1e9
  set held 0
  set cells 0
  set delay 0.0
  set pins 0
  foreach row $rows {
    lassign $row name slack_max slack_min count sum
    if {$name ne $group} {
      continue
    }
    incr pins
    set setup [expr {min($setup, $slack_max)}]
    set hold [expr {min($hold, $slack_min)}]
    if {$count} {
      incr held
    }
    incr cells $count
    set delay [expr {max($delay, $sum)}]
  }
  puts $report [format "%-12s %5d %9.1f %9.1f %9d %7d %10.1f" $group $pins $setup $hold $held $cells $delay]
}
close $report
puts [exec cat $::env(REPORT_DIR)/sram_hold.txt]
puts "report_sram_hold: done"
