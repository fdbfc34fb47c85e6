# ============================================================================
# core_period.tcl : core_clk period in ps from design.json
# ============================================================================

# Every tool reads the constraints from the project's root. The design
# description is MIR_DESIGN_FILE where the flow sets it, else that of the
# linked top under designs/ where there is one, else design.json. Its period
# is in ns, and the ASAP7 constraints count in ps. The value is rounded to
# 0.1 ps, so that no float remainder reaches a written SDC.
set design_file design.json
if {[info exists ::env(MIR_DESIGN_FILE)] && $::env(MIR_DESIGN_FILE) ne ""} {
  set design_file $::env(MIR_DESIGN_FILE)
} elseif {![catch {current_design} top_name] && [file exists designs/$top_name.json]} {
  set design_file designs/$top_name.json
}
set design_handle [open $design_file]
set design_text [read $design_handle]
close $design_handle

if {![regexp {\{[^{}]*"port"\s*:\s*"core_clk"[^{}]*\}} $design_text core_entry]
    || ![regexp {"period_ns"\s*:\s*([0-9.]+)} $core_entry -> core_period_ns]} {
  error "$design_file gives no period_ns for core_clk"
}
set core_period [expr {round($core_period_ns * 10000.0) / 10.0}]
