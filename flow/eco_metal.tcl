# The detailed router starts from the kept wires but works over the whole block: eco_6, with about
# 9,000 new and resized cells, had 17,925 violations at 30% of its first pass, so a large repair
# costs about one detailed route. It repairs on the extracted parasitics of the nets that stay.
# The electrical repair always runs, hold and setup repair only with FLOW_ECO_TIMING_REPAIR=1.
set timing_repair [expr {[info exists ::env(FLOW_ECO_TIMING_REPAIR)] && $::env(FLOW_ECO_TIMING_REPAIR) == 1}]

# Hold keeps 10 ps. With 20 ps, and setup repaired first, hold buffers took the slow corner from
# -69.5 to -129.6 ps (eco_6).
set hold_margin [expr {[info exists ::env(FLOW_ECO_HOLD_MARGIN)] ? $::env(FLOW_ECO_HOLD_MARGIN) : 10}]

# each cell's footprint and place, and each net's pins, to find what the repair touches
proc footprint {inst} {
  regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] ""
}
proc cell_state {inst} {
  list [footprint $inst] [$inst getLocation] [$inst getOrient]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

global_route -start_incremental
set scan_controls [get_ports {scan_en scan_mode}]
unset_case_analysis $scan_controls
# The new nets' routed wires come out slower than their estimate, as in the global route stage
repair_design -slew_margin 10 -cap_margin 10 -verbose
set_case_analysis 0 $scan_controls
timing_summary "metal ECO: after electrical repair" $summary

# hold ahead of setup, which then keeps the hold slack
if {$timing_repair} {
  unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
  unset_case_analysis $scan_controls
  repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal -verbose
  set_case_analysis 0 $scan_controls
  timing_summary "metal ECO: after hold repair (margin $hold_margin ps)" $summary

  # Buffers are not removed, so that no net loses pins that its kept wire still reaches.
  repair_timing -setup -setup_margin 0 -repair_tns 10 -max_iterations 150 -skip_buffer_removal -verbose
  limit_slvt_share 24.0
  timing_summary "metal ECO: after setup repair" $summary
}

# Only new and resized cells are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [lindex [dict get $cells_before $name] 0] eq [footprint $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires go from every net with a new, resized or moved cell on it, or whose pins changed.
set changed_cells 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
    incr changed_cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
      dict set touched $name $net
    }
  }
}
set rewired 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
global_route -end_incremental -congestion_report_file $reports/6_eco_congestion.rpt -allow_congestion
global_connect

# FLOW_ECO_FULL_REROUTE=1 takes out every signal wire and keeps the guides, so that the router starts
# afresh, since from the kept wires it did not converge in eco_6
if {[info exists ::env(FLOW_ECO_FULL_REROUTE)] && $::env(FLOW_ECO_FULL_REROUTE) == 1} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rewired
    }
  }
}
append_report $summary {
  puts "metal ECO: $changed_cells cells new, resized or moved; [dict size $touched] nets touched, $rewired wires taken out"
}

write_db $::env(FLOW_BUILD)/6_eco_repaired.odb

# Each route runs in a session of its own. A pin without an access point stops the router
# (DRT-1231) on a cell that the repair did not touch (u_stripe.u_ring.second_fill_rows[460] in
# eco_6, u_stripe.u_ring.g_context[1].middle[22] in release_7). Its cell's nets then lose their
# wires, and the route starts again, at most five times. Restarted in the same session, the router
# kept the 310 violations of the stopped pass through every later iteration (release_7).
set drc_report $reports/6_eco_drc.rpt
set ::env(ECO_ROUTE_ODB) $::env(FLOW_BUILD)/6_eco_repaired.odb
set ::env(ECO_ROUTE_DRC) $drc_report
for {set attempt 1} {1} {incr attempt} {
  set route_log $::env(FLOW_BUILD)/logs/eco_route_$attempt.log
  set failed [catch {exec openroad -exit -no_init -threads $::env(FLOW_THREADS) flow/eco_route.tcl >& $route_log}]
  set file [open $route_log]
  set text [read $file]
  close $file
  if {!$failed && ![string match *DRT-1231* $text]} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
  if {$attempt == 5 || [llength $pins] == 0} {
    error "the metal ECO's route stopped, see $route_log"
  }
  set pin [lindex $pins end]
  set report [open $reports/6_eco_access.rpt a]
  puts $report "attempt $attempt: no access point at $pin"
  close $report
  set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ ""} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "no cell $inst_name"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  write_db $::env(FLOW_BUILD)/6_eco_repaired.odb
}
if {![regexp {detailed route: (\d+) violations} $text -> violations]} {
  error "no violation count in $route_log"
}

# figures of the repaired database, extracted in a session of its own
set ::env(EXTRACT_ODB) $::env(FLOW_BUILD)/6_eco.odb
set ::env(EXTRACT_SPEF) $spef
exec openroad -exit -no_init -threads $::env(FLOW_THREADS) flow/extract.tcl >@ stdout 2>@ stderr
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
timing_summary "metal ECO: routed again and extracted" $summary
append_report $summary {
  puts "detailed route: $violations violations, listed in $drc_report"
}
