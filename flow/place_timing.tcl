source flow/open.tcl
open_stage $::env(FLOW_BUILD)/4_place.odb
estimate_parasitics -placement

set reports $::env(FLOW_BUILD)/reports

proc capture {script} {
  sta::redirect_string_begin
  uplevel 1 $script
  return [sta::redirect_string_end]
}

# every endpoint constrained
set problems [capture {check_setup -verbose}]
if {[string trim $problems] ne ""} {
  puts $problems
  error "check_setup is not clean"
}

# size and threshold flavours
set block [ord::get_db_block]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}

# setup with derates and uncertainty; slow and fast corners together, so the worst setup is the slow one
set summary [format "standard cells %d, SLVT %d (%.1f%%)\n" $cells $slvt [expr {100.0 * $slvt / $cells}]]
append summary [capture {report_design_area}]
append summary "\nsetup\n" [capture {
  report_worst_slack -max
  report_tns -max
}]
append summary "\nhold\n" [capture {
  report_worst_slack -min
  report_tns -min
}]
append summary "\n" [capture {
  report_checks -path_delay max -scenes slow -path_group core_clk -group_path_count 20 -endpoint_path_count 1 -format end
}]
set file [open $reports/4_place_timing.rpt w]
puts $file $summary
close $file
puts $summary

# the 20 worst core_clk paths at the slow corner in full
report_checks -path_delay max -scenes slow -path_group core_clk -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew capacitance fanout input_pin} > $reports/4_place_core_clk_paths.rpt
report_checks -path_delay max -scenes slow -path_group fabric_clk -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew capacitance fanout input_pin} > $reports/4_place_fabric_clk_paths.rpt
