source flow/open.tcl
open_stage $::env(FLOW_BUILD)/3_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# taps and end caps in the flops' threshold flavour
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx\d_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flop_vt]} {
    break
  }
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_$flop_vt -endcap_master TAPCELL_ASAP7_75t_$flop_vt \
  -halo_width_x 1.08 -halo_width_y 1.08 -row_min_width 14

# scan flops: DFFHQN to SDFH of the same drive, scan enable from the port. swapMaster refuses masters
# with more pins (ODB-0045), so each flop is made again under its own name.
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach term {CLK D QN} {
    lappend nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  foreach {term net} $nets {
    [$inst findITerm $term] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  lappend scan_flops $inst
}
puts "swapped [llength $scan_flops] flops to scan flops"

# Unit seeds. A small netlist change can let the initial placement arrange the units anew:
# route_21 and release_5 moved the luma lanes into the west half and did not route. The flops of the
# two luma lanes, the chroma lane and the CC-ALF are therefore held at points in the east half while
# the initial placement places the rest, and are let go for the Nesterov placement, which spreads
# each unit from its point. Each point is x then y, as fractions of the logic band under the macro
# row. Held at points, these units ended the Nesterov placement at a routing overflow of 99, against
# 355 in release_5 without seeds; seeding the ring, window and classifier as well, at points or
# scattered over boxes, gave 780 to 960 (seed_1).
set unit_seeds {
  {g_luma\[1\].u_luma_lane.}  0.72 0.72
  {g_luma\[0\].u_luma_lane.}  0.90 0.70
  u_chroma_lane.              0.85 0.15
  u_ccalf.                    0.90 0.38
}
set core [$block getCoreArea]
set band_bottom [$core yMin]
set band_top [$core yMax]
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set band_top [expr {min($band_top, [[$inst getBBox] yMin] - 2 * $dbu)}]
  }
}
# a spread of 2 um round each point keeps the flops from sitting on one spot
set spread [expr {2 * $dbu}]
expr {srand(28)}
set seeded {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  foreach {prefix x y} $unit_seeds {
    if {[string first $prefix $name] == 0} {
      set x [expr {[$core xMin] + $x * ([$core xMax] - [$core xMin]) + (2 * rand() - 1) * $spread}]
      set y [expr {$band_bottom + $y * ($band_top - $band_bottom) + (2 * rand() - 1) * $spread}]
      $inst setLocation [expr {round($x)}] [expr {round($y)}]
      $inst setPlacementStatus FIRM
      lappend seeded $inst
      break
    }
  }
}
puts "[llength $seeded] cells seeded at [expr {[llength $unit_seeds] / 3}] unit points"

# quick placement to order the chains by location
global_placement -skip_nesterov_place
foreach inst $seeded {
  $inst setPlacementStatus PLACED
}

# chains 0 to 6 on core_clk and chain 7 on fabric_clk, each in serpentine order over bands of the core
proc chain_order {flops band} {
  set keys {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keys [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  return [lmap key [lsort -integer -index 0 [lsort -integer -index 1 $keys]] {lindex $key 2}]
}

# a synchronizer's first stage takes its data from the other domain or a port
proc first_stage {inst domain} {
  set net [[$inst findITerm D] getNet]
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [dict exists $domain [[$iterm getInst] getName]] == 0
        && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# a register whose output reaches the other domain is a crossing's source, which scan_out must not take
proc crossing_source {inst domain} {
  set nets [list [[$inst findITerm QN] getNet]]
  set seen {}
  for {set depth 0} {$depth < 6 && [llength $nets] > 0} {incr depth} {
    set next_nets {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal] || [[$load getMaster] isBlock]} {
          continue
        }
        if {[string match SDFH* [[$load getMaster] getName]]} {
          if {[[$iterm getMTerm] getName] ne "SI" && ![dict exists $domain [$load getName]]} {
            return 1
          }
          continue
        }
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![dict exists $seen [[$output getNet] getName]]} {
            dict set seen [[$output getNet] getName] 1
            lappend next_nets [$output getNet]
          }
        }
      }
    }
    set nets $next_nets
  }
  return 0
}

set core_flops {}
set fabric_flops {}
set core_names {}
set fabric_names {}
foreach clock {core_clk fabric_clk} {
  foreach cell [all_registers -cells -clock [get_clocks $clock]] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      if {$clock eq "core_clk"} {
        lappend core_flops $inst
        dict set core_names [$inst getName] 1
      } else {
        lappend fabric_flops $inst
        dict set fabric_names [$inst getName] 1
      }
    }
  }
}
if {[llength $core_flops] + [llength $fabric_flops] != [llength $scan_flops]} {
  error "[llength $scan_flops] scan flops, but [llength $core_flops] on core_clk and [llength $fabric_flops] on fabric_clk"
}

set band [expr {20 * $dbu}]
set core_order [chain_order $core_flops $band]
set chains {}
set length [expr {int(ceil([llength $core_order] / 7.0))}]
for {set chain 0} {$chain < 7} {incr chain} {
  lappend chains [lrange $core_order [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
}
lappend chains [chain_order $fabric_flops $band]

set chain 0
foreach flops $chains {
  if {[llength $flops] == 0} {
    error "scan chain $chain is empty"
  }
  set domain [expr {$chain < 7 ? $core_names : $fabric_names}]
  # a chain never ends on a synchronizer's first stage or on a crossing's source
  for {set turn 0} {[first_stage [lindex $flops end] $domain] || [crossing_source [lindex $flops end] $domain]} {incr turn} {
    if {$turn == [llength $flops]} {
      error "no flop of scan chain $chain can end it"
    }
    set flops [linsert [lrange $flops 0 end-1] 0 [lindex $flops end]]
  }
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie [$port getNet]
  $port disconnect
  $port connect $previous
  if {[llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
    set driver [[lindex [$tie getITerms] 0] getInst]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tie
  }
  puts "scan chain $chain: [llength $flops] flops"
  incr chain
}

# scan_en reaches every scan flop and clock gate, but its case analysis hides it from buffer_ports,
# so it is lifted for that command
set scan_controls [get_ports {scan_en scan_mode}]
unset_case_analysis $scan_controls
buffer_ports
set_case_analysis 0 $scan_controls

# The scan enable tree is built here, by the locations of the quick placement. Left to
# repair_design, its 13,000 loads kept that command, and the placer's own timing pass, for over
# 40 minutes on one net. The placement stage builds it again on the final locations.
source flow/scan_enable_tree.tcl
set enable_net [[[lindex $scan_flops 0] findITerm SE] getNet]
set pins [lmap iterm [$enable_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
build_scan_enable_tree $enable_net $pins [$db findMaster BUFx4_ASAP7_75t_$flop_vt]

# Partial blockages where global routing overflowed in earlier runs: the band along the south edge of
# the macro row, where the line-store data turns west, and the stripe-buffer corner, where the ring
# meets the west pins. Cells there are held to a lower density, which leaves tracks for the wires.
set macro_bottom {}
set buffer_right 0
set buffer_top 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[string match fakeram* [$master getName]]} {
    if {$macro_bottom eq {} || [$box yMin] < $macro_bottom} {
      set macro_bottom [$box yMin]
    }
  } else {
    set buffer_right [expr {max($buffer_right, [$box xMax])}]
    set buffer_top [expr {max($buffer_top, [$box yMax])}]
  }
}
set core [$block getCoreArea]
set band [expr {12 * $dbu}]
set spread [expr {12 * $dbu}]
set macro_band [odb::dbBlockage_create $block [$core xMin] [expr {$macro_bottom - $band}] [$core xMax] $macro_bottom]
$macro_band setMaxDensity 40
set buffer_corner [odb::dbBlockage_create $block [$core xMin] [$core yMin] [expr {$buffer_right + $spread}] [expr {$buffer_top + $spread}]]
$buffer_corner setMaxDensity 40
# Partial blockages over the six channels between the SRAMs. Left open, the channels took the luma
# lanes' later stages, 60 to 140 um above the window that feeds their first stage, and release_3's
# and route_19's worst paths at SS carry 150 to 250 ps of wire and buffering between the window and
# the lanes, with 140 to 239 congested edges at the channels' mouths. At 20% the channels keep room
# for the line store and coefficient logic at the SRAM pins, and the lanes move down beside the
# window: route_20 ended the global route stage at -112.4 ps and 3 congested edges, against
# release_3's -201.9 ps and 140 edges from the same tree stage scripts.
set macro_spans {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend macro_spans [list [$box xMin] [$box xMax]]
  }
}
set channel_blockages {}
set previous_right {}
foreach span [lsort -integer -index 0 $macro_spans] {
  lassign $span left right
  if {$previous_right ne {} && $left - $previous_right > 5 * $dbu} {
    set channel [odb::dbBlockage_create $block $previous_right $macro_bottom $left [$core yMax]]
    $channel setMaxDensity 20
    lappend channel_blockages $channel
  }
  set previous_right $right
}
puts "[llength $channel_blockages] channel blockages at 20%"

# global placement; a density of 0.50 spread the logic and raised both the overflow and the TNS.
# The worst paths at placement start at registers far from their loads (window to classifier,
# coefficients to the chroma lane), so a second timing-driven pass reweights the nets late, where
# the positions are near their final ones. It became possible once the scan enable net got its tree
# before placement: before, the placer's repair_design spent over 40 minutes on that net.
if {[info exists ::env(FLOW_CHECK_PLACEMENT)]} {
  # CI's placement: constraints, macros, supplies and the floorplan's targets, but not timing, are judged on it
  global_placement -skip_initial_place -density 0.60
} else {
  global_placement -skip_initial_place -timing_driven -routability_driven -density 0.60 -timing_driven_net_reweight_overflow {64 29}
}

# the partial blockages only guide global placement
odb::dbBlockage_destroy $macro_band
odb::dbBlockage_destroy $buffer_corner
foreach channel $channel_blockages {
  odb::dbBlockage_destroy $channel
}

# supplies of the taps and the scan flops; the grid's reach is checked once the cells are legal
global_connect
check_supplies

write_db $::env(FLOW_BUILD)/[expr {[info exists ::env(FLOW_CHECK_PLACEMENT)] ? "4_check.odb" : "4_global.odb"}]
