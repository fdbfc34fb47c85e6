# ============================================================================
# metal_final.tcl : final database and timing of the changed logic
# ============================================================================

set ::clock_tree_built 1

source $::env(FLOW_DIR)/setup.tcl
read_def $::env(ROUTED_DEF)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set report_dir $::env(STAGE_DIR)/reports
file mkdir $report_dir

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
source $::env(FLOW_DIR)/report_timing.tcl

# ============================================================================
# Paths through the changed nets
# ============================================================================

set changed {}
set handle [open $::env(CHANGED_NETS)]
foreach name [split [string trim [read $handle]] \n] {
  lappend changed $name
}
close $handle

set timed [get_nets $changed]
set handle [open $report_dir/changed_paths.txt w]
foreach {corner check} {slow max fast min} {
  set worst ""
  foreach net $changed {
    set paths [find_timing_paths -through [get_nets $net] -path_delay $check -corner $corner]
    if {![llength $paths]} {
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    if {$worst eq "" || $slack < [lindex $worst 1]} {
      set worst [list $net $slack]
    }
  }
  if {$worst eq ""} {
    error "no timed path through the changed nets at the $corner corner"
  }
  puts $handle [format "%-5s %-5s worst slack %8.1f ps through %s" $corner $check [lindex $worst 1] [lindex $worst 0]]
}
close $handle

foreach {corner check} {slow max fast min} {
  report_checks -through $timed -path_delay $check -corner $corner -group_path_count 10 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -fields {cap slew fanout} -digits 1 \
    > $report_dir/changed_${check}_$corner.txt
}

# ============================================================================
# Port registers of the capture beat
# ============================================================================

# Clock arrival and hold slack at FF of every register that a cap_data bit
# feeds, the two new ones among them
set handle [open $report_dir/capture_port_registers.txt w]
puts $handle [format "%-10s %-40s %10s %10s" port register arrival_ps hold_ps]
foreach port [get_ports cap_data[*]] {
  set paths [find_timing_paths -from $port -path_delay min -corner fast]
  if {![llength $paths]} {
    continue
  }
  set path [lindex $paths 0]
  set pin [get_property $path endpoint]
  set register [get_full_name [get_cells -of_objects $pin]]
  sta::with_output_to_variable text {
    report_checks -from $port -path_delay min -corner fast -digits 1
  }
  set delays [regexp -all -inline {([-0-9.]+)\s+[-0-9.]+\s+clock network delay} $text]
  if {[llength $delays] != 4} {
    error "no clock network delays in the hold report of [get_full_name $port]"
  }
  set arrival [lindex $delays 3]
  puts $handle [format "%-10s %-40s %10.1f %10.1f" [get_full_name $port] $register $arrival [get_property $path slack]]
}
close $handle

# ============================================================================
# Database
# ============================================================================

write_db $::env(STAGE_DIR)/$::env(DESIGN_NAME).odb
file copy -force $::env(ROUTED_DEF) $::env(STAGE_DIR)/$::env(DESIGN_NAME).def
write_verilog $::env(STAGE_DIR)/$::env(DESIGN_NAME).v
