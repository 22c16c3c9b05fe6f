source flow/open.tcl
set ::clock_tree_built 1
open_stage $::env(FLOW_BUILD)/6_eco.odb
source flow/flavours.tcl
source flow/summary.tcl
source flow/clock_flavours.tcl

set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports
set summary $reports/6_swap_timing.rpt
file delete $summary
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_BUILD)/6_eco.spef
}
timing_summary "routed and extracted" $summary

# Threshold flavours keep every footprint and wire, so the extracted parasitics still hold. The
# trees are balanced on placement estimates, and the global route stage's setup repair moves tree
# cells to SLVT with the data cells: in release_6 it left the east half of the core clock's
# registers 50 ps ahead of the west half.
foreach tree_clock {core_clk fabric_clk} {
  set tree_children {}
  set tree_parent {}
  set tree_registers {}
  set tree_macros {}
  walk_clock_tree [[$block findBTerm $tree_clock] getNet] root
  balance_register_tree {25 18 12}
  balance_connected_registers 36.0 3
  if {[dict size $tree_macros] > 0} {
    balance_macro_leads 6
  }
}
timing_summary "clock tree flavours balanced" $summary

# setup misses left, under the SLVT cap with a point to spare
swap_critical_paths 24.0 8
limit_slvt_share 24.0
timing_summary "critical paths swapped" $summary
write_db $::env(FLOW_BUILD)/6_swap.odb
