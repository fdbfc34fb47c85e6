# ============================================================================
# mutant_gates.tcl : generic gates of a mutant RTL copy
# ============================================================================
#
# gatesyn tools/mutant_gates.tcl TOP FILE_LIST OUT_FILE THREADS BOXES MACROS

lassign $argv top file_list out_file threads boxes macros

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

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

# An SRAM left out of the list comes from its model in the file list.
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

# ============================================================================
# Design
# ============================================================================

set rtl_options {}
set rtl_files {}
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

foreach box $boxes {
  lappend rtl_options -blackbox $box
}

# The queue-pointer SRAM's model holds 128 words of 64 bits, twice the
# default limit of a memory built from flops.
set_memory_limit 8192
set_register_policy keep
set_keep_registers
set_reset_inputs {core_rst_n ring_rst_n}

read_rtl -top $top {*}$rtl_options {*}$rtl_files
link_design $top

# ============================================================================
# Generic gates
# ============================================================================

# The design stops at the first bit-level stage, before any mapping to
# cells, because the checker takes only gates or flops from its candidate.
synthesize -dump blast=$out_file -stop_after blast
