# ============================================================================
# metal_route.tcl : routing of the changed nets alone
# ============================================================================

# The router moves neighbouring wires as it pleases, even fixed ones. Every
# net but the changed ones is therefore turned into special wiring with the
# same shapes, which the router leaves as it is, and this session's result
# serves only as the source of the changed nets' wiring.
set platform_dir $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_128x64 fakeram7_64x256 fakeram7_256x34} {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(EDIT_DEF)

set block [ord::get_db_block]
set report_dir $::env(STAGE_DIR)/reports
file mkdir $report_dir

set changed [dict create]
set handle [open $::env(CHANGED_NETS)]
foreach name [split [string trim [read $handle]] \n] {
  if {[$block findNet $name] eq "NULL"} {
    error "changed net $name is not in $::env(EDIT_DEF)"
  }
  dict set changed $name 1
}
close $handle

# ============================================================================
# Held nets as special wiring
# ============================================================================

set held 0
set boxes 0
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbWireShapeItr_begin $shapes $wire
    while {[odb::dbWireShapeItr_next $shapes $shape]} {
      if {[odb::dbShape_isVia $shape]} {
        set via [odb::dbShape_getTechVia $shape]
        if {$via eq "NULL"} {
          set via [odb::dbShape_getVia $shape]
        }
        lassign [odb::dbShape_getViaXY $shape] x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [odb::dbShape_getTechLayer $shape] \
          [odb::dbShape_xMin $shape] [odb::dbShape_yMin $shape] \
          [odb::dbShape_xMax $shape] [odb::dbShape_yMax $shape] NONE
      }
      incr boxes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "held nets: $held with $boxes shapes"

# ============================================================================
# Global and detailed routing of the changed nets
# ============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -verbose
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1

set violations 0
if {[file exists $report_dir/route_drc.rpt]} {
  set handle [open $report_dir/route_drc.rpt]
  set violations [regexp -all {violation type} [read $handle]]
  close $handle
}

set unrouted {}
set length 0
dict for {name flag} $changed {
  set net [$block findNet $name]
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins < 2} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend unrouted $name
  } else {
    incr length [$wire getLength]
  }
}

set handle [open $report_dir/route_summary.txt w]
puts $handle [format "changed nets %d  held nets %d  router violations %d  unrouted %d  wire %.1f um" \
  [dict size $changed] $held $violations [llength $unrouted] [expr {$length / 1000.0}]]
close $handle
if {$violations || [llength $unrouted]} {
  error "routing of the changed nets left $violations violations and unrouted nets: $unrouted"
}

write_def $::env(STAGE_DIR)/scratch.def
