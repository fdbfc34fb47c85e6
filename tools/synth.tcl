# ============================================================================
# synth.tcl : flat synthesis of a Shavano-MIR level
# ============================================================================
#
# gatesyn tools/synth.tcl TOP FILE_LIST SDC OUT_DIR THREADS

lassign $argv top file_list sdc_file out_dir threads

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

# ============================================================================
# Libraries
# ============================================================================

set_thread_count $threads

foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
}

# The SRAMs come last, because the first file sets the time unit.
foreach macro {fakeram_256x128 fakeram7_128x64 fakeram7_64x256 fakeram7_256x34} {
  read_liberty $lib_dir/$macro.lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef

# Only plain rising-edge flops with QN are left, because those are the ones
# that the layout swaps for SDFH scan flops. Clock gates stay as instantiated.
# FAx1 is left out because its sum output served as a slow XOR3 in the CRC
# trees (120 to 200 ps a stage at SS in the first placed run).
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* FAx1*}

# ============================================================================
# Design
# ============================================================================

# The list gives include folders (+incdir+) and defines (+define+) of the
# level's description, then the files.
set rtl_files {}
set rtl_options {}
set list_handle [open $file_list]
foreach line [split [read $list_handle] \n] {
  set line [string trim $line]
  if {[regexp {^\+incdir\+(.+)$} $line -> folder]} {
    lappend rtl_options -include $folder
  } elseif {[regexp {^\+define\+(.+)$} $line -> define]} {
    lappend rtl_options -define $define
  } elseif {$line ne ""} {
    lappend rtl_files $line
  }
}
close $list_handle

# Registers keep their names and polarity, so that the RTL and equivalence
# checks can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_reset_inputs {core_rst_n ring_rst_n}

read_rtl -top $top {*}$rtl_options {*}$rtl_files
link_design $top

# The constraints take the core period from the level's design description
# in the project's root, which gatesyn reads only from a folder named here.
read_sdc -read_dir /opt/signoff -read_dir [pwd] $sdc_file

# ============================================================================
# Synthesis
# ============================================================================

synthesize -stages $out_dir/stages

write_netlist $out_dir/$top.v

# ============================================================================
# Reports
# ============================================================================

set report [open $out_dir/synth_report.txt w]

set flop_count 0
set cell_count 0
set slvt_count 0
set area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[string match fakeram* $master]} {
    continue
  }
  incr cell_count
  set area [expr {$area + [get_property [get_lib_cells */$master] area]}]
  if {[string match *_SL $master]} {
    incr slvt_count
  }
  if {[string match DFF* $master] || [string match SDF* $master]} {
    incr flop_count
  }
}

puts $report [format "%-24s %10d" cells $cell_count]
puts $report [format "%-24s %10d" flops $flop_count]
puts $report [format "%-24s %10.1f" area_um2 $area]
puts $report [format "%-24s %10.1f" slvt_pct [expr {$cell_count ? 100.0 * $slvt_count / $cell_count : 0.0}]]
close $report

report_results
report_cell_usage -flat
