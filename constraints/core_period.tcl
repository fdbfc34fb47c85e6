# ============================================================================
# core_period.tcl : core_clk period in ps from design.json
# ============================================================================

# Every tool reads the constraints from the project's root, where design.json
# lies. Its period is in ns, and the ASAP7 constraints count in ps. The value
# is rounded to 0.1 ps, so that no float remainder reaches a written SDC.
set design_handle [open design.json]
set design_text [read $design_handle]
close $design_handle

if {![regexp {\{[^{}]*"port"\s*:\s*"core_clk"[^{}]*\}} $design_text core_entry]
    || ![regexp {"period_ns"\s*:\s*([0-9.]+)} $core_entry -> core_period_ns]} {
  error "design.json gives no period_ns for core_clk"
}
set core_period [expr {round($core_period_ns * 10000.0) / 10.0}]
