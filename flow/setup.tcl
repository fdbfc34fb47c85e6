# ============================================================================
# setup.tcl : libraries, layers and parasitics for every stage
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $platform_dir/lib/NLDM
set macro_names  {fakeram_256x128 fakeram7_128x64 fakeram7_64x256 fakeram7_256x34}

set_thread_count $::env(THREADS)

# ============================================================================
# LEF
# ============================================================================

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_names {
  read_lef $platform_dir/lef/$macro.lef
}

# ============================================================================
# Liberty at SS for setup and FF for hold
# ============================================================================

# The SRAMs have one typical view, which serves both corners.
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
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

# ============================================================================
# Design and constraints
# ============================================================================

proc load_stage {path} {
  if {[file extension $path] eq ".v"} {
    read_verilog $path
    link_design $::env(DESIGN_NAME)
  } else {
    read_db $path
  }
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

proc save_stage {dir {allowed {}}} {
  check_stage $dir $allowed
  write_db  $dir/$::env(DESIGN_NAME).odb
  write_def $dir/$::env(DESIGN_NAME).def
  write_verilog $dir/$::env(DESIGN_NAME).v
}

# ============================================================================
# Stage checks
# ============================================================================

# Every stage ends with these, so that an unconstrained endpoint or a supply
# pin off the grid stops the flow. Endpoints that match an allowed pattern
# are passed, such as scan pins before the chains are stitched.
proc check_stage {dir allowed} {
  file mkdir $dir/reports
  check_setup -verbose -unconstrained_endpoints -no_clock > $dir/reports/check_setup.txt
  set handle [open $dir/reports/check_setup.txt]
  set lines [split [read $handle] \n]
  close $handle
  set faults {}
  foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "\[" || [string match "Warning: There are*" $line]} {
      continue
    }
    set passed 0
    foreach pattern $allowed {
      if {[string match $pattern $line]} {
        set passed 1
        break
      }
    }
    if {!$passed} {
      lappend faults $line
    }
  }
  if {[llength $faults]} {
    error "[llength $faults] endpoints or clock pins are not timed, such as [lrange $faults 0 4]"
  }
  global_connect
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}
