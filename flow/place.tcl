source flow/open.tcl
open_stage $::env(FLOW_BUILD)/4_global.odb
set_dont_use $::env(FLOW_DONT_USE)
source flow/flavours.tcl
swap_to_base_flavour
puts [flavour_shares]

# Scan flops keep their scan pins when resized, so their drive is free. Held at x1, the stream
# position registers slewed at 228 ps into 700 register selects on route_5.
unset_dont_use [get_lib_cells {SDFH*_ASAP7_75t_L SDFH*_ASAP7_75t_SL}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# The scan enable tree was built on the quick placement's locations, and global placement spread
# its leaf groups up to 235 um wide (release_2), so it is built again on the final locations.
source flow/scan_enable_tree.tcl
rebuild_scan_enable_tree [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

# One tie cell for each load. Synthesis left one tie-low and one tie-high cell for about 200 SRAM
# pins and the reset synchronizer's set pins each, and the tie-low net slewed at 13 ns (signoff_3).
foreach {tie pin} {TIELOx1 L TIEHIx1 H} {
  repair_tie_fanout -separation 2 [lindex [get_lib_pins */${tie}_ASAP7_75t_L/$pin] 0]
}

# electrical repair and legalization, with the scan controls free so that the enable tree's upper
# levels get their repeaters
estimate_parasitics -placement
set scan_controls [get_ports {scan_en scan_mode}]
unset_case_analysis $scan_controls
repair_design -verbose
set_case_analysis 0 $scan_controls
detailed_placement

# Setup repair on the legal placement, with ideal clocks. The margin covers what the tree stage
# lost after its own repair on cts_11 and cts_14 (about 50 ps).
set setup_margin 50
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 20 -max_passes 200
detailed_placement

# The placer puts a register between the logic that feeds it and its loads. Where the loads are far
# and have slack, the critical wire ends up on the D side: in place_11 the classifier's last stage
# drove a register 273 um away, next to the coefficient address select. Each register that still
# misses by more than 20 ps and lies over 15 um from the gate that makes its D value moves onto
# that gate, the buffers between them go, and repair runs again on the far side.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

estimate_parasitics -placement
set pulled 0
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 500 -endpoint_path_count 1 -slack_max -20] {
  set iterm [sta::sta_to_db_pin [get_property $path endpoint]]
  if {$iterm eq "NULL" || [[$iterm getMTerm] getName] ne "D"} {
    continue
  }
  set flop [$iterm getInst]
  if {![string match SDFH* [[$flop getMaster] getName]]} {
    continue
  }
  set buffers {}
  set driver [net_driver [$iterm getNet]]
  while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]
         && [llength [[$driver getNet] getITerms]] == 2} {
    lappend buffers [[$driver getInst] getName]
    set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
  }
  if {$driver eq "NULL"} {
    continue
  }
  lassign [[$driver getInst] getLocation] gate_x gate_y
  lassign [$flop getLocation] flop_x flop_y
  set distance [expr {(abs($gate_x - $flop_x) + abs($gate_y - $flop_y)) / double($dbu)}]
  if {$distance > 15} {
    puts [format "%s: %.1f um from %s, %d buffers, slack %.1f ps" [$flop getName] $distance \
      [[$driver getInst] getName] [llength $buffers] [get_property $path slack]]
    $flop setLocation $gate_x $gate_y
    # remove_buffers with no argument would take every buffer out
    if {[llength $buffers] > 0} {
      remove_buffers {*}$buffers
    }
    incr pulled
  }
}
puts "registers moved onto their D driver: $pulled"
if {$pulled > 0} {
  detailed_placement
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin -repair_tns 20 -max_passes 200
  detailed_placement
}
optimize_mirroring
check_placement -verbose

# supplies of every new cell; check_power_grid passes a cell whose supply pin is left open
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_supplies

report_design_area
puts [flavour_shares]
write_db $::env(FLOW_BUILD)/4_place.odb
