source flow/open.tcl
open_stage $::env(CHECK_ODB)

# global route as in the routing stage, without congestion iterations, so that the overflow shows
# where the placement asks for more than the layers give
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.15
set report $::env(FLOW_BUILD)/reports/congestion_map.rpt
file delete $report
global_route -congestion_iterations 0 -congestion_report_file $report -allow_congestion -verbose

# overflow by 20 um tile; the report gives each congested edge's box and overflow
set tile 20.0
set file [open $report]
set text [read $file]
close $file
set edges 0
set total 0
set tiles [dict create]
foreach {match overflow x1 y1 x2 y2} [regexp -all -inline {overflow:(\d+)\s+bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $text] {
  set column [expr {int(($x1 + $x2) / 2 / $tile)}]
  set row [expr {int(($y1 + $y2) / 2 / $tile)}]
  dict incr tiles "$column $row" $overflow
  incr edges
  incr total $overflow
}
set listed [regexp -all -line {^violation type} $text]
if {$edges != $listed} {
  error "$listed congested edges listed, $edges parsed"
}

puts "congested edges listed: $edges, overflow $total"
set ranked [lsort -integer -decreasing -stride 2 -index 1 $tiles]
foreach {key count} [lrange $ranked 0 39] {
  lassign $key column row
  puts [format "x %5.0f-%-5.0f y %5.0f-%-5.0f %6d" [expr {$column * $tile}] [expr {($column + 1) * $tile}] \
    [expr {$row * $tile}] [expr {($row + 1) * $tile}] $count]
}
