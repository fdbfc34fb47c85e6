# ============================================================================
# scan_swap.tcl : replace plain flops with SDFH scan flops
# ============================================================================

set scan_excluded [split $::env(SCAN_EXCLUDE)]

proc scan_excluded {name} {
  foreach pattern $::scan_excluded {
    if {[string match $pattern [string map {\\ ""} $name]]} {
      return 1
    }
  }
  return 0
}

# Each flop is rebuilt under its own name, because the scan flop has two more
# pins and the database refuses to swap masters of unlike pin sets.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {[scan_excluded $name] || ![regsub {^DFFHQN(x[0-9])} $master_name {SDFH\1} scan_name]} {
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster $scan_name] $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  incr swapped
}

# Only the reset synchronizers may stay plain, and no scan flop has an
# asynchronous reset.
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master_name] && ![scan_excluded [$inst getName]]} {
    lappend plain "[$inst getName] ($master_name)"
  }
}
if {[llength $plain]} {
  error "flops left without scan: [lrange $plain 0 9]"
}
puts "scan flops $swapped"
