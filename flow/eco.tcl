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
set spef $::env(FLOW_BUILD)/6_eco_start.spef
set ::env(EXTRACT_ODB) $::env(FLOW_BUILD)/6_route.odb
set ::env(EXTRACT_SPEF) $spef
exec openroad -exit -no_init -threads $::env(FLOW_THREADS) flow/extract.tcl >@ stdout 2>@ stderr
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
timing_summary "routed, before the repair" $summary

# Flavour swaps first. A swap keeps the cell's footprint and pins, so every routed wire stays and
# the extracted parasitics still hold. SLVT is held under the specification's 25% cap with a point
# to spare, and the database is written without a second route when setup and hold are met.
swap_critical_paths 24.0 8
limit_slvt_share 24.0
timing_summary "extracted, after flavour swaps" $summary

proc worst_slack {side} {
  set worst 1e30
  foreach scene {slow fast} {
    set path [lindex [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack] 0]
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
if {[worst_slack max] >= 0 && [worst_slack min] >= 0} {
  append_report $summary {puts "flavour swaps closed timing; no second route"}
  write_db $::env(FLOW_BUILD)/6_eco.odb
  file delete $spef
  exit
}
# FLOW_ECO_REROUTE=0 stops here with the misses left, for a run that has no time for a second route.
if {[info exists ::env(FLOW_ECO_REROUTE)] && $::env(FLOW_ECO_REROUTE) == 0} {
  append_report $summary {puts "flavour swaps left misses; sizing and the second route skipped (FLOW_ECO_REROUTE=0)"}
  write_db $::env(FLOW_BUILD)/6_eco.odb
  file delete $spef
  exit
}
append_report $summary {puts "flavour swaps left misses; the metal ECO follows"}
source flow/eco_metal.tcl
file delete $spef
