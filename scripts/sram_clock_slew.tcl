# ============================================================================
# sram_clock_slew.tcl : SRAM clock pin slew of a sign-off run
# ============================================================================

# One corner of a sign-off run (RUN, CORNER) is read with the run's own
# database, Liberty, parasitics and constraints, and the slew and late
# arrival at each SRAM clock pin go to OUT in ps, one pin a line.

set corner_dir $::env(RUN)/timing/func/$::env(CORNER)
set handle [open $corner_dir/sta.tcl]
set settings [read $handle]
close $handle
foreach name {odb libs spef sdc helper vars} {
  if {![regexp -line "^set ::so::$name .*\$" $settings line]} {
    error "sram_clock_slew: $corner_dir/sta.tcl sets no ::so::$name"
  }
  namespace eval ::so {}
  eval $line
}

foreach {name value} $::so::vars {
  set ::env($name) $value
}
foreach lib $::so::libs {
  read_liberty $lib
}
read_db $::so::odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
source $::so::helper
set ::clock_tree_built 1
foreach sdc $::so::sdc {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

set out [open $::env(OUT) w]
puts $out "corner\tmacro\tmaster\tslew_ps\tlatency_ps"
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [get_pins [$inst getName]/clk]
  puts $out [format "%s\t%s\t%s\t%.1f\t%.1f" $::env(CORNER) [string map {\\ {}} [$inst getName]] \
    [[$inst getMaster] getName] [get_property $pin slew_max] [get_property $pin arrival_max_rise]]
  incr count
}
close $out
if {$count == 0} {
  error "sram_clock_slew: no SRAM clock pins"
}
puts "sram_clock_slew: $count SRAM clock pins at $::env(CORNER)"
