# ============================================================================
# report_clock_groups.tcl : core_clk arrival by unit and sink group
# ============================================================================

# Sourced in a stage session with propagated clocks. A sink group is the set
# of registers behind one clock gate, or the ungated registers of a unit.
# Arrivals are at the slow corner, against the mean of all register sinks.

set report_dir $::env(STAGE_DIR)/reports
file mkdir $report_dir

set block [ord::get_db_block]
set sinks [dict get [::clock_arrival::sinks core_clk] slow]
set mean  [::clock_arrival::mean $sinks]

# The gate that clocks a register, found by walking its clock net upward
# through buffers and inverters
proc clock_group {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ungated
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      return ungated
    }
    set net [[$inst findITerm A] getNet]
  }
  return ungated
}

set groups {}
dict for {pin latency} $sinks {
  set name [get_full_name $pin]
  set inst [$block findInst [file dirname $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string range $name 0 [string last / $name]-1]]
  }
  set iterm [$inst findITerm [lindex [split $name /] end]]
  set unit [lindex [split [$inst getName] .] 0]
  if {![string match u_* $unit]} {
    set unit top
  }
  set group [clock_group $iterm]
  set key [list $unit [expr {$group eq "ungated" ? "ungated" : "gated"}] $group]
  dict lappend groups $key $latency
}

set handle [open $report_dir/clock_groups.txt w]
puts $handle [format "core_clk register arrival at SS, mean %.1f ps over %d sinks" $mean [dict size $sinks]]
puts $handle ""
puts $handle [format "%-10s %-8s %6s %8s %8s %8s  %s" unit kind sinks mean min max gate]
set rows {}
dict for {key values} $groups {
  lassign $key unit kind gate
  set sum [tcl::mathop::+ {*}$values]
  lappend rows [list $unit $kind [llength $values] [expr {$sum / [llength $values] - $mean}] \
    [expr {[tcl::mathfunc::min {*}$values] - $mean}] [expr {[tcl::mathfunc::max {*}$values] - $mean}] $gate]
}
foreach row [lsort -real -decreasing -index 3 $rows] {
  puts $handle [format "%-10s %-8s %6d %+8.1f %+8.1f %+8.1f  %s" {*}$row]
}

# Summary by unit and kind
puts $handle ""
puts $handle [format "%-10s %-8s %6s %8s %8s %8s" unit kind sinks mean min max]
set summary {}
foreach row $rows {
  lassign $row unit kind count
  dict lappend summary [list $unit $kind] {*}[dict get $groups [list $unit $kind [lindex $row 6]]]
}
foreach key [lsort [dict keys $summary]] {
  set values [dict get $summary $key]
  set sum [tcl::mathop::+ {*}$values]
  puts $handle [format "%-10s %-8s %6d %+8.1f %+8.1f %+8.1f" {*}$key [llength $values] \
    [expr {$sum / [llength $values] - $mean}] [expr {[tcl::mathfunc::min {*}$values] - $mean}] \
    [expr {[tcl::mathfunc::max {*}$values] - $mean}]]
}
close $handle
puts "clock groups: [dict size $groups] groups in $report_dir/clock_groups.txt"
