source flow/open.tcl
set ::clock_tree_built 1
open_stage $::env(FLOW_BUILD)/6_swap.odb
source flow/flavours.tcl
source flow/summary.tcl

set reports $::env(FLOW_BUILD)/reports
set summary $reports/6_final_timing.rpt
file delete $summary

# filler cells in every flavour; no decaps, which break spacing to the routed wires
set fillers {}
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend fillers [$master getName]
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

# every supply pin on a supply net, filler and taps too
check_supplies

# views; extract_parasitics drops the router's patches, so the database and DEF come first
write_db $::env(FLOW_BUILD)/6_final.odb
write_def $::env(FLOW_BUILD)/6_final.def
write_verilog -remove_cells $physical_only $::env(FLOW_BUILD)/6_final.v

# extracted timing
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FLOW_BUILD)/6_final.spef
# the kit has one set of extraction rules; read for each corner, or the fast corner keeps estimates
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_BUILD)/6_final.spef
}
timing_summary "routed and extracted" $summary
append_report $summary {report_clock_skew -setup -digits 1}
append_report $summary {report_clock_skew -hold -digits 1}
