read_db $::env(ECO_ROUTE_ODB)
set_routing_layers -signal M2-M7 -clock M4-M7
set drc_report $::env(ECO_ROUTE_DRC)
set route_iterations [expr {[info exists ::env(FLOW_ROUTE_ITERATIONS)] ? $::env(FLOW_ROUTE_ITERATIONS) : 64}]
detailed_route -output_drc $drc_report -drc_report_iter_step 5 -droute_end_iter $route_iterations -verbose 1

# Violations that the router leaves take their nets' wires with them, and the route runs again
# once, from the guides for those nets.
if {[detailed_route_num_drvs] > 0} {
  set file [open $drc_report]
  set names [lsort -unique [regexp -all -inline {net:\S+} [read $file]]]
  close $file
  set cleared 0
  foreach name $names {
    set net [[ord::get_db_block] findNet [string map {\\ ""} [string range $name 4 end]]]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "[detailed_route_num_drvs] violations left, $cleared wires taken out"
  detailed_route -output_drc $drc_report -drc_report_iter_step 5 -droute_end_iter $route_iterations -verbose 1
}
check_antennas -report_file [file dirname $drc_report]/6_eco_antenna.rpt
write_db $::env(FLOW_BUILD)/6_eco.odb
puts "detailed route: [detailed_route_num_drvs] violations"
