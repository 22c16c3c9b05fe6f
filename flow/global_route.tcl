source flow/open.tcl
set ::clock_tree_built 1
open_stage $::env(FLOW_BUILD)/5_cts.odb
set_dont_use $::env(FLOW_DONT_USE)
source flow/flavours.tcl
unset_dont_use [get_lib_cells {SDFH*_ASAP7_75t_L SDFH*_ASAP7_75t_SL}]
source flow/summary.tcl

# Signal wire capacitance scaled to extraction: on route_5, extracted capacitance was a median 1.15
# times the global-route estimate on nets above 3 fF, and repair to zero slack on the estimate left
# the routed design 120 ps short.
set scaled 0
set file [open $platform_dir/setRC.tcl]
foreach line [split [read $file] "\n"] {
  if {[regexp {^set_layer_rc -layer (M[2-7]) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {1.15 * $capacitance}]
    incr scaled
  }
}
close $file
if {$scaled != 6} {
  error "found $scaled of the six routing layers M2 to M7 in setRC.tcl"
}

set reports $::env(FLOW_BUILD)/reports
set summary $reports/6_route_timing.rpt
file delete $summary

# global route. The streams cross the macro row east to west, where M1 to M4 are blocked and M5 runs
# upright, so the overflow is on the horizontal layers; derating those to 0.05 or 0.1 stopped
# FastRoute on its edge usage counter (GRT-0229).
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.15
set congestion $reports/6_congestion.rpt
file delete $congestion
global_route -congestion_iterations 5 -congestion_report_file $congestion -allow_congestion -verbose

estimate_parasitics -global_routing
timing_summary "global route" $summary

# Electrical and timing repair on the routed wire lengths. Without it, route_2 reached sign-off with
# 6,945 pins over the slew limit at the slow corner, none of which the placement estimates showed.
# Every round ends with the moved cells' nets routed again. Setup repair is bounded: each move waits
# for the incremental global route, and an unbounded run had not finished its first report line
# after 35 minutes.
# The routed wires are slower than the global route's estimate: repaired to the limits on it,
# release_3 reached sign-off with 997 pins over the slew limit and 2 over the capacitance limit at
# SS. With 20% margins on both the same database had 205 and 1 (route_19).
set scan_controls [get_ports {scan_en scan_mode}]
unset_case_analysis $scan_controls
repair_design -slew_margin 20 -cap_margin 20 -verbose
set_case_analysis 0 $scan_controls
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion -allow_congestion

estimate_parasitics -global_routing
# the margin covers part of what detailed route lost beyond the capacitance (route_5 against route_4)
repair_timing -setup -setup_margin 30 -repair_tns 10 -max_iterations 200 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion -allow_congestion

# The repairs' incremental routes detour round the congestion. On route_8 they left -277.6 ps at
# the slow corner and -92.8 ps at the fast one, where a fresh global route of the same netlist gave
# -182.4 and +47.6 ps. So the block is routed afresh before hold repair, whose buffers sit on
# short nets at the registers.
global_route -congestion_iterations 5 -congestion_report_file $congestion -allow_congestion
estimate_parasitics -global_routing
timing_summary "global route, setup repaired and routed afresh" $summary

# The fresh route after hold repair takes about 40 ps of hold at FF back (release_3: +10.8 to -33.4
# ps), and release_3 reached sign-off with -13.2 ps on 22 endpoints at a margin of 15 ps; at 25 ps
# route_19 reached -2.4 ps on 3.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
unset_case_analysis $scan_controls
repair_timing -hold -hold_margin 25 -verbose
set_case_analysis 0 $scan_controls
# The hold buffers are routed with the rest of the block afresh, not incrementally: in release_1 and
# route_11 the incremental route after hold repair cost 117 and 100 ps of setup WNS, the same
# detours that the fresh route after setup repair removes.
detailed_placement
global_route -congestion_iterations 5 -congestion_report_file $congestion -allow_congestion

estimate_parasitics -global_routing
timing_summary "global route, repaired" $summary

# The stage stops on more congested edges than FLOW_OVERFLOW_LIMIT (flow/route.mk gives the
# default and its reason): route_10 started from 215 and ended without a violation.
if {[file exists $congestion]} {
  set file [open $congestion]
  set overflow [regexp -all -line {^violation type} [read $file]]
  close $file
  set overflow_limit $::env(FLOW_OVERFLOW_LIMIT)
  append_report $summary {puts "global route: $overflow congested edges (at most $overflow_limit), listed in $congestion"}
  if {$overflow > $overflow_limit} {
    error "global route leaves $overflow congested edges, more than $overflow_limit, listed in $congestion"
  }
}

# antennas; the kit's LEF has no antenna rules, so this only guards a later one
if {[check_antennas -report_file $reports/6_antenna_global.rpt] > 0} {
  repair_antennas -iterations 5 -ratio_margin 30
  check_placement -verbose
}

write_db $::env(FLOW_BUILD)/6_global.odb
