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

# ============================================================================
# Port budgets
# ============================================================================

# The constraints take each port budget from the register nearest the mean
# clock arrival, measured as they are read, so a stage after the tree loads
# with its ports on the clock edge and reads them again here once its own
# parasitics are in place. Read with no wire parasitics, they took an SRAM
# clock pin 18 ps past the mean at FF (run r54). OpenSTA cannot replace an
# input delay that has a reference pin, so this runs once a session.
proc read_port_budgets {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

# Writes each clock's port reference beside the mean register arrival at
# every corner. After the tree, a port delay without a reference, or one on a
# macro or more than PORT_REFERENCE_LIMIT ps from the mean, stops the stage.
# Both clocks rise at time 0, so an arrival needs no edge taken off.
proc check_port_reference {report_file} {
  set handle [open $report_file w]
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    puts $handle "before the tree: port budgets count from the clock edge"
    close $handle
    return
  }

  set written [file rootname $report_file].sdc
  write_sdc $written
  set sdc [open $written]
  set references {}
  set faults {}
  foreach line [split [read $sdc] \n] {
    if {![regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\]} $line -> kind clock]} {
      continue
    }
    if {[regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
      dict set references $clock $pin 1
    } else {
      lappend faults "a $kind delay on $clock without a reference pin"
    }
  }
  close $sdc

  set limit $::env(PORT_REFERENCE_LIMIT)
  puts $handle [format "%-9s %-7s %9s %9s %7s  %s" clock corner reference mean offset pin]
  dict for {clock pins} $references {
    foreach pin [dict keys $pins] {
      set master [get_property [get_cells -of_objects [get_pins $pin]] ref_name]
      if {[[[ord::get_db] findMaster $master] isBlock]} {
        lappend faults "$clock counts its ports from $pin on macro $master"
      }
      foreach scene [sta::scenes] {
        set corner [$scene name]
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin]]
        set head "($clock ^) r "
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
          error "check_port_reference: no rising arrival of $clock at $pin at $corner"
        }
        set reference [expr {($early + $late) / 2}]
        set mean [mean_clock_arrival $clock $corner]
        set offset [expr {$reference - $mean}]
        puts $handle [format "%-9s %-7s %9.2f %9.2f %7.2f  %s" $clock $corner $reference $mean $offset $pin]
        if {abs($offset) > $limit} {
          lappend faults [format "%s counts its ports from %s, %.1f ps from the mean at %s" $clock $pin $offset $corner]
        }
      }
    }
  }
  foreach fault $faults {
    puts $handle "FAULT $fault"
  }
  close $handle
  if {[llength $faults]} {
    error "port reference: [join $faults {; }]"
  }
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

# Hold repair with the delay cells, which stay barred for every other repair
proc repair_hold {margin} {
  set cells [get_lib_cells [lmap cell $::env(HOLD_CELLS) {string cat */ $cell}]]
  unset_dont_use $cells
  repair_timing -hold -hold_margin $margin {*}$::env(HOLD_REPAIR_ARGS)
  set_dont_use $cells
}
