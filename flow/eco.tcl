source flow/open.tcl
set ::clock_tree_built 1
open_stage $::env(FLOW_BUILD)/6_route.odb
set_dont_use $::env(FLOW_DONT_USE)
source flow/flavours.tcl
unset_dont_use [get_lib_cells {SDFH*_ASAP7_75t_L SDFH*_ASAP7_75t_SL}]
source flow/summary.tcl

set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports
set summary $reports/6_eco_timing.rpt
file delete $summary
set_routing_layers -signal M2-M7 -clock M4-M7

# Extracted parasitics of the routed database, read for each corner. Extraction drops the router's
# patch shapes from the database in memory, so it runs in a session of its own: eco_4 extracted here
# and wrote 6_eco.odb with 668 of route_10's 263,983 patches, and sign-off found 36,533 V1 markers.
set spef $::env(FLOW_BUILD)/6_eco.spef
set ::env(EXTRACT_ODB) $::env(FLOW_BUILD)/6_route.odb
set ::env(EXTRACT_SPEF) $spef
exec openroad -exit -no_init -threads $::env(FLOW_THREADS) flow/extract.tcl >@ stdout 2>@ stderr
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
timing_summary "routed, before the repair" $summary

proc electrical_violations {} {
  report_tns -max
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}

# Slew misses on the routed wires take buffers and a second route of the nets that they touch
set violations [electrical_violations]
append_report $summary {puts "slew and capacitance violations on the routed wires: $violations"}
if {$violations > 0} {
  source flow/eco_metal.tcl
  set violations [electrical_violations]
  append_report $summary {puts "slew and capacitance violations after the metal ECO: $violations"}
} else {
  write_db $::env(FLOW_BUILD)/6_eco.odb
}
