# ============================================================================
# report_leakage.tcl : leakage power by corner and threshold voltage
# ============================================================================

# The stages load SS and FF only, so the libraries are read here with TT as
# a third corner. Leakage is the same whatever the activity, so no activity
# file is needed. Cells are counted without taps, fillers and decap.

set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $platform_dir/lib/NLDM
set macro_names  {fakeram_256x128 fakeram7_128x64 fakeram7_64x256 fakeram7_256x34}

set_thread_count $::env(THREADS)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_names {
  read_lef $platform_dir/lef/$macro.lef
}

define_corners slow typical fast
foreach {corner process} {slow SS typical TT fast FF} {
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    foreach group {AO OA SIMPLE} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  }
  foreach macro $macro_names {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

read_db $::env(STAGE_DIR)/$::env(DESIGN_NAME).odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# ============================================================================
# Cells by threshold voltage
# ============================================================================

set block [ord::get_db_block]
set counts [dict create R 0 L 0 SL 0]
set total 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAP|FILL|DECAP)} $name]} {
    continue
  }
  incr total
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
    dict incr counts $vt
  }
}

set report [open $::env(REPORT_DIR)/leakage.txt w]
puts $report "Cells by threshold voltage"
puts $report [format "  %-6s %8d" cells $total]
foreach vt {SL L R} {
  puts $report [format "  %-6s %8d %7.2f%%" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $total}]]
}

# ============================================================================
# Leakage by corner
# ============================================================================

puts $report ""
puts $report "Leakage of the standard cells (mW)"
foreach corner {slow typical fast} {
  with_output_to_variable text {report_power -corner $corner -digits 6}
  if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)\s+(\S+)} $text -> leakage total_power]} {
    error "report_leakage: no Total line in the power report of corner $corner"
  }
  set macro_leakage 0.0
  regexp -line {^Macro\s+\S+\s+\S+\s+(\S+)} $text -> macro_leakage
  puts $report [format "  %-8s %10.4f" $corner [expr {($leakage - $macro_leakage) * 1e3}]]
}
close $report
puts [exec cat $::env(REPORT_DIR)/leakage.txt]
puts "report_leakage: done"
