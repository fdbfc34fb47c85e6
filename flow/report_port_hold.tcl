# ============================================================================
# report_port_hold.tcl : port timing of a routed database, old or new reading
# ============================================================================

# PORT_READING old reads the constraints as the stages did up to release
# 2.0, straight after the database and before any parasitics. new reads them
# as the stages do now, once the wires are extracted. The database is only
# read, and every result goes to REPORT_DIR.

set reading $::env(PORT_READING)
if {$reading ni {old new}} {
  error "report_port_hold: PORT_READING must be old or new, not $reading"
}
if {$reading eq "old"} {
  set ::clock_tree_built 1
}

source $::env(FLOW_DIR)/setup.tcl
load_stage $::env(STAGE_DIR)/$::env(DESIGN_NAME).odb
set_propagated_clock [all_clocks]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_TRUNK_LAYERS)
set_wire_rc -clock -layer M5
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
if {$reading eq "new"} {
  read_port_budgets
}

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set table [open $report_dir/ports.tsv w]

proc row {args} {
  puts $::table [join $args \t]
}

# ============================================================================
# Reference check
# ============================================================================

# The old reading is expected to fail it, so its verdict is written down
# rather than ending the run.
if {[catch {check_port_reference $report_dir/port_reference.txt} message]} {
  row check fail $message
} else {
  row check pass
}

# ============================================================================
# Endpoints
# ============================================================================

# The worst path of every endpoint, setup at the slow corner and hold at the
# fast one, as sign-off's tables give them
foreach {check corner delay} {setup slow max hold fast min} {
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    row endpoint $check [format %.2f [get_property $path slack]] \
      [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]
  }
}

# ============================================================================
# Paths
# ============================================================================

set paths [open $report_dir/paths.txt w]
foreach port $::env(PORT_PATHS) {
  set object [get_ports $port]
  set side [expr {[get_property $object direction] eq "input" ? "-from" : "-to"}]
  with_output_to_variable text [list report_checks -path_delay min -corner fast $side $object \
    -format full_clock_expanded -digits 2]
  puts $paths $text
}
close $paths

row end
close $table
puts "report_port_hold: $reading done"
