# ============================================================================
# report_clocks.tcl : clock pin slew and port register arrivals
# ============================================================================

set report_dir $::env(STAGE_DIR)/reports
file mkdir $report_dir
set clock_report [open $report_dir/clocks.txt w]

# ============================================================================
# Clock pin slew
# ============================================================================

# Slews are those of the loaded corners, so the slow one binds here, against
# a sign-off limit that is read at the typical corner.
set slews {}
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
  lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
}
set slews [lsort -real -decreasing -index 0 $slews]
set over 0
foreach entry $slews {
  if {[lindex $entry 0] > 60} {
    incr over
  }
}
puts $clock_report "Clock pin slew (ps)"
puts $clock_report [format "  %-12s %d" pins [llength $slews]]
puts $clock_report [format "  %-12s %d" over_60 $over]
foreach entry [lrange $slews 0 4] {
  puts $clock_report [format "  %8.1f  %s" {*}$entry]
}

# ============================================================================
# Port registers against the mean arrival
# ============================================================================

# The registers that capture inputs or launch outputs, by their clock pins
set port_clock_pins {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
                -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
  if {[llength $cell]} {
    dict set port_clock_pins [get_full_name $cell]/CLK 1
  }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max \
                -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set start [get_full_name [get_property $path startpoint]]
  if {[string match */CLK $start]} {
    dict set port_clock_pins $start 1
  }
}

puts $clock_report ""
puts $clock_report "Port registers against the mean register arrival (ps)"
puts $clock_report [format "  %-10s %-8s %8s %8s %8s  %s" clock corner mean ports worst register]
foreach clock {core_clk ring_clk} {
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    set mean [::clock_arrival::mean $pins]
    set worst 0.0
    set worst_pin ""
    set count 0
    dict for {pin latency} $pins {
      set name [get_full_name $pin]
      if {![dict exists $port_clock_pins $name]} {
        continue
      }
      incr count
      if {abs($latency - $mean) > abs($worst)} {
        set worst [expr {$latency - $mean}]
        set worst_pin $name
      }
    }
    puts $clock_report [format "  %-10s %-8s %8.1f %8d %8.1f  %s" $clock $corner $mean $count $worst $worst_pin]
  }
}
close $clock_report

puts [exec cat $report_dir/clocks.txt]
