source flow/open.tcl
open_stage $::env(FLOW_BUILD)/4_place.odb
set_dont_use $::env(FLOW_DONT_USE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

# clock wires on M5, whose resistance is well under the platform's default estimate
set_wire_rc -clock -layer M5

# The gates stay whole. Cloned into groups of 64 sinks, they were balanced unevenly by the tree
# builder, up to 181 ps apart between two clones of the engine gate in cts_3. Every enable now
# comes from registered state, so a gate at the root of its subtree costs little. Each gate takes
# the x4 drive into its subtree.
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match ICGx1_* [$master getName]]} {
    $inst swapMaster [$db findMaster [string map {ICGx1_ ICGx4_} [$master getName]]]
  }
}
detailed_placement
global_connect

# tree buffers in the flops' threshold flavour
foreach inst [$block getInsts] {
  if {[regexp {^SDFHx\d_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flop_vt]} {
    break
  }
}
set tree_buffers [lmap drive {4 8 12} {string cat BUFx $drive _ASAP7_75t_ $flop_vt}]

# Root nets keep the default rule: the tree's double-spacing rule can stop repair_timing (ODB-0445).
# The builder's own clusters reached 50 um across, and leaf buffers then spread the arrivals inside
# one gate's subtree by up to 108 ps; clusters of 20 um and 12 sinks halved that spread.
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx16f_ASAP7_75t_$flop_vt \
  -sink_clustering_enable -sink_clustering_max_diameter 20 -sink_clustering_size 12 \
  -repair_clock_nets -apply_ndr none
write_db $::env(FLOW_BUILD)/5_tree.odb

# port budgets now count from the tree's mean arrival at the registers
set ::clock_tree_built 1
read_constraints constraints/func.sdc
estimate_parasitics -placement

source flow/summary.tcl
set summary $reports/5_cts_timing.rpt
file delete $summary
timing_summary "after the tree" $summary
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# The builder balances the gated subtrees against each other only coarsely: their mean arrivals
# at the slow corner lay 110 ps apart. Each subtree whose registers' mean arrival is more than 15 ps
# ahead of the latest one gets buffers ahead of its gate, one a round.
proc clock_sinks {net} {
  set sinks {}
  if {$net eq "NULL"} {
    return $sinks
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUFx* [[$inst getMaster] getName]]} {
      lappend sinks {*}[clock_sinks [[$inst findITerm Y] getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc mean_arrival {sinks} {
  set arrivals {}
  foreach iterm $sinks {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    lappend arrivals [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
  }
  if {[llength $arrivals] == 0} {
    return {}
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc delay_clock_pin {iterm master name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set out [odb::dbNet_create $block ${name}_out]
  $out setSigType CLOCK
  [$buffer findITerm A] connect [$iterm getNet]
  [$buffer findITerm Y] connect $out
  $iterm disconnect
  $iterm connect $out
  lassign [[$iterm getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# branches: every core_clk gate, and every root load whose subtree has no gate
set branches {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]
      && "core_clk" in [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $clock}]} {
    lappend branches [$inst findITerm CLK] [clock_sinks [[$inst findITerm GCLK] getNet]]
  }
}
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  set inst [$iterm getInst]
  if {![string match BUFx* [[$inst getMaster] getName]]} {
    continue
  }
  set sinks [clock_sinks [[$inst findITerm Y] getNet]]
  if {[llength [lmap sink $sinks {expr {[string match ICG* [[[$sink getInst] getMaster] getName]] ? 1 : [continue]}}]] == 0} {
    lappend branches $iterm $sinks
  }
}

set balance_buffer [$db findMaster BUFx4_ASAP7_75t_$flop_vt]
set balance_count 0
for {set round 0} {$round < 12} {incr round} {
  set means {}
  foreach {pin sinks} $branches {
    set mean [mean_arrival $sinks]
    if {$mean ne {}} {
      lappend means $pin $mean
    }
  }
  if {$round == 0} {
    set target [tcl::mathfunc::max {*}[dict values $means]]
  }
  set delayed 0
  foreach {pin mean} $means {
    if {$target - $mean > 15.0} {
      delay_clock_pin $pin $balance_buffer clock_balance_[incr balance_count]
      incr delayed
    }
  }
  if {$delayed == 0} {
    break
  }
  estimate_parasitics -placement
}
append_report $summary {
  puts [format "clock gate branches: %d balance buffers towards %.1f ps" $balance_count $target]
  foreach {pin sinks} $branches {
    set mean [mean_arrival $sinks]
    if {$mean ne {}} {
      puts [format "  %7.1f ps %s" $mean [[$pin getInst] getName]]
    }
  }
}
timing_summary "after balancing" $summary

# worst slew at the register and macro clock pins
set clock_pins [lsort -real -decreasing -index 0 [lmap pin [all_registers -clock_pins] {
  list [get_property $pin slew_max] [get_full_name $pin]
}]]
append_report $summary {
  puts "clock pin slew after the tree, worst five:"
  foreach entry [lrange $clock_pins 0 4] {
    puts [format "  %6.1f ps %s" {*}$entry]
  }
}

# The SRAM inputs need 50 ps of hold at every corner. Clocked with the registers, each of their 1,900
# or so pins took a few delay cells in the channel at the macro pins (8,544 hold cells in route_1).
# Each macro clock pin therefore moves up the tree, one buffer level at a time, until it leads the
# registers' mean arrival at the fast corner by 40 ps.
proc fast_arrival {pin} {
  set latest {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ fast \S+ (\S+) \^ \(clock prop} [$path tag] -> clock]} {
      set time [expr {[sta::time_sta_ui [$path arrival]] - [sta::time_sta_ui [[sta::find_clock $clock] time rise]]}]
      if {$latest eq {} || $time > $latest} {
        set latest $time
      }
    }
  }
  $paths finish
  return $latest
}

report_tns -max
set register_arrivals {}
foreach pin [all_registers -clock_pins -clock [get_clocks core_clk]] {
  set time [fast_arrival $pin]
  if {$time ne {}} {
    lappend register_arrivals $time
  }
}
set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
set macro_target [expr {$register_mean - 40.0}]
puts [format "core_clk registers: mean fast arrival %.1f ps, macro target %.1f ps" $register_mean $macro_target]

set macro_masters [lsort -unique [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}
}]]
foreach master $macro_masters {
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $master"] -filter "direction == input"] {
    # the macros' LEF marks no pin as a clock, so the clock network tells
    if {[llength [get_property $pin clocks]] == 0} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set start [fast_arrival $pin]
    for {set level 0} {$level < 4 && [fast_arrival $pin] > $macro_target} {incr level} {
      set net [$iterm getNet]
      set drivers [lmap driver [$net getITerms] {expr {[$driver isOutputSignal] ? $driver : [continue]}}]
      if {[llength $drivers] != 1 || ![string match BUF* [[[[lindex $drivers 0] getInst] getMaster] getName]]} {
        break
      }
      set buffer [[lindex $drivers 0] getInst]
      # A move that needs a long wire is not taken. In cts_5 a stripe buffer's read clock hung on a
      # driver 100 um away: 275 ps of wire, a 625 ps slew and a 118 ps hold miss at the fast corner.
      set upper [[$buffer findITerm A] getNet]
      set upper_drivers [lmap driver [$upper getITerms] {expr {[$driver isOutputSignal] ? $driver : [continue]}}]
      if {[llength $upper_drivers] != 1} {
        break
      }
      lassign [[lindex $upper_drivers 0] getAvgXY] found driver_x driver_y
      lassign [$iterm getAvgXY] found pin_x pin_y
      if {abs($driver_x - $pin_x) + abs($driver_y - $pin_y) > 40 * $dbu} {
        break
      }
      $iterm disconnect
      $iterm connect $upper
      # a leaf buffer left without loads goes
      if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
      }
      report_tns -max
    }
    puts [format "%s: fast arrival %.1f to %.1f ps, %d levels up" [get_full_name $pin] $start [fast_arrival $pin] $level]
  }
}
estimate_parasitics -placement

# setup, then hold with margin, at both corners. The delay cells, which the platform's *xp* pattern
# bars, give more delay per cell than buffers and are let back for hold.
# The clock-gate enables from the input stream cannot be mended by sizing, and the repair went on
# for over a thousand passes without gain, so the passes are bounded.
repair_timing -setup -setup_margin 0 -repair_tns 10 -max_passes 300 -verbose
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 20 -verbose

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
timing_summary "after repair" $summary
append_report $summary {report_clock_skew -setup -digits 1}
write_db $::env(FLOW_BUILD)/5_cts.odb
