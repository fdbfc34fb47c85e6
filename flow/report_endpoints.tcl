# ============================================================================
# report_endpoints.tcl : worst path of every endpoint after global routing
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
load_stage $::env(STAGE_DIR)/$::env(DESIGN_NAME).odb
set_propagated_clock [all_clocks]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_TRUNK_LAYERS)
set_wire_rc -clock -layer M5

# The routes come back from the guides saved with the stage, which can put
# a few ps on a net against the stage's own report. A routed stage is
# extracted instead (ENDPOINT_PARASITICS = extracted).
if {$::env(ENDPOINT_PARASITICS) eq "extracted"} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -global_routing
}
read_port_budgets

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
check_port_reference $report_dir/port_reference.txt
set table [open $report_dir/endpoints.tsv w]

proc row {args} {
  puts $::table [join $args \t]
}

proc clock_name {clock} {
  if {$clock eq ""} {
    return -
  }
  return [get_name $clock]
}

proc ps {value} {
  return [format %.2f $value]
}

# ============================================================================
# Stage figures
# ============================================================================

row stage $::env(STAGE_DIR)
row worst max [ps [worst_slack -max]]
row worst min [ps [worst_slack -min]]
row period core_clk [get_property [get_clocks core_clk] period]

# ============================================================================
# Endpoints
# ============================================================================

# Setup at the slow corner and hold at the fast one, the worst path of each
# endpoint with its clocks and kind
set setup_rows {}
foreach {check corner delay} {setup slow max hold fast min} {
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set fields [list [ps [get_property $path slack]] \
                  [get_full_name [get_property $path endpoint]] \
                  [get_full_name [get_property $path startpoint]] \
                  [clock_name [get_property $path startpoint_clock]] \
                  [clock_name [get_property $path endpoint_clock]] \
                  [$path is_path_delay] [$path is_output_delay]]
    row endpoint $check {*}$fields
    if {$check eq "setup"} {
      lappend setup_rows [list [lindex $fields 0] [get_property $path endpoint]]
    }
  }
}

# Ready inputs into clock-gate enables
set enables {}
foreach cell [get_cells -filter "ref_name =~ ICG*" *] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "ENA"} {
      lappend enables $pin
    }
  }
}
row gates [llength $enables]
foreach path [find_timing_paths -path_delay max -corner slow -from [get_ports {ltx_ready rpl_ready}] \
                -to $enables -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  row ready [ps [get_property $path slack]] [get_full_name [get_property $path endpoint]] \
    [get_full_name [get_property $path startpoint]]
}

# The ready gates in detail: where each takes its clock against the mean
# register arrival, and what lies between the port and the enable
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sinks [dict get [::clock_arrival::sinks core_clk] slow]
set mean [::clock_arrival::mean $sinks]
set gate_report [open $report_dir/ready_gates.txt w]
puts $gate_report [format "mean core_clk register arrival at SS %.1f ps" $mean]
puts $gate_report [format "%-28s %-9s %7s %6s %8s %8s %6s %6s %8s" \
  gate port slack cells gate_clk early sinks levels pin_um]
foreach path [find_timing_paths -path_delay max -corner slow -from [get_ports {ltx_ready rpl_ready}] \
                -to $enables -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set enable [get_property $path endpoint]
  set gate_name [get_full_name [get_cells -of_objects $enable]]
  set port [get_full_name [get_property $path startpoint]]
  set cells {}
  foreach point [get_property $path points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {[llength $cell]} {
      dict set cells [get_full_name $cell] 1
    }
  }
  set gate_clock [get_property [get_pins $gate_name/CLK] arrival_max_rise]

  # Registers behind the gate and the buffer levels between them
  set gate [$block findInst $gate_name]
  set pending [list [list [[$gate findITerm GCLK] getNet] 0]]
  set count 0
  set levels 0
  while {[llength $pending]} {
    lassign [lindex $pending end] net level
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend pending [list [$out getNet] [expr {$level + 1}]]
          }
        }
      } else {
        incr count
        set levels [expr {max($levels, $level)}]
      }
    }
  }
  set pin_box [[$block findBTerm $port] getBBox]
  set gate_box [$gate getBBox]
  set distance [expr {(abs(([$pin_box xMin] + [$pin_box xMax]) / 2 - ([$gate_box xMin] + [$gate_box xMax]) / 2) \
                     + abs(([$pin_box yMin] + [$pin_box yMax]) / 2 - ([$gate_box yMin] + [$gate_box yMax]) / 2)) / double($dbu)}]
  puts $gate_report [format "%-28s %-9s %7.1f %6d %8.1f %8.1f %6d %6d %8.1f" \
    [string map {.u_icg ""} $gate_name] $port [get_property $path slack] [expr {[dict size $cells] - 1}] \
    $gate_clock [expr {$mean - $gate_clock}] $count $levels $distance]
}
close $gate_report

# ============================================================================
# Worst setup paths
# ============================================================================

set path_count $::env(PATH_COUNT)
set worst_ends {}
foreach entry [lrange [lsort -real -index 0 $setup_rows] 0 [expr {$path_count - 1}]] {
  lappend worst_ends [lindex $entry 1]
}
report_checks -path_delay max -corner slow -to $worst_ends -group_path_count $path_count \
  -endpoint_path_count 1 -unique_paths_to_endpoint -format json > $report_dir/worst_paths.json

# Fan-out of every net that these paths cross
set seen {}
foreach path [find_timing_paths -path_delay max -corner slow -to $worst_ends -group_path_count $path_count \
                -endpoint_path_count 1 -unique_paths_to_endpoint] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    row net $name [llength [get_pins -of_objects $net -filter "direction == input"]]
  }
}

# ============================================================================
# Cells and macros
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    row macro [string map {\\ ""} [$inst getName]] [$master getName]
    continue
  }
  dict incr masters [$master getName]
}
dict for {name count} $masters {
  set master [[ord::get_db] findMaster $name]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  row cell $name [$master getType] $count [format %.6f $area]
}

row end
close $table
puts "report_endpoints: done"
