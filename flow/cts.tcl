source flow/open.tcl
open_stage $::env(FLOW_BUILD)/4_place.odb
set_dont_use $::env(FLOW_DONT_USE)

set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

# clock wires on M5, whose resistance is well under the platform's default estimate
set_wire_rc -clock -layer M5

# the tree builder gives the SRAMs a macro tree of their own that lands well before the flops, so
# their clock pins come off the net here and hang on the register tree afterwards
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      lappend macro_clocks $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}
puts "[expr {[llength $macro_clocks] / 2}] macro clock pins taken off the tree"

# tree buffers in the flops' threshold flavour
foreach inst [$block getInsts] {
  if {[regexp {^SDFHx\d_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flop_vt]} {
    break
  }
}
set tree_buffers [lmap drive {4 8 12} {string cat BUFx $drive _ASAP7_75t_ $flop_vt}]

# root nets keep the default rule: the tree's double-spacing rule can stop repair_timing (ODB-0445)
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx16f_ASAP7_75t_$flop_vt \
  -sink_clustering_enable -balance_levels -repair_clock_nets -apply_ndr none

# late arrival of the rising clock edge at a pin, at the slow corner
proc rise_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  return [sta::time_sta_ui [$path arrival]]
}

# leaves of the ungated tree below a net, with the clock arrival at one of their registers
proc register_leaves {root arrivals} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        # the tree's dummy loads drive nothing
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[dict exists $arrivals $iterm]} {
        dict set leaves $net [list [$net getFirstOutput] [dict get $arrivals $iterm]]
      }
    }
  }
  return $leaves
}

# the registers' mean arrival is the macros' target
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::find_timing
set arrivals {}
foreach pin [all_registers -clock_pins] {
  dict set arrivals [sta::sta_to_db_pin $pin] [rise_arrival $pin]
}
set target [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
puts [format "registers' mean clock arrival %.1f ps at the slow corner" $target]

# each macro clock pin gets a buffer of its own, because the pin's load and wire made its leaf late.
# the buffer adds about 25 ps, so the leaf within reach is chosen that much ahead of the target.
set dbu [$block getDbUnitsPerMicron]
set reach [expr {60 * $dbu}]
set buffer_delay 25
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$flop_vt]
set index 0
foreach {iterm root} $macro_clocks {
  set pin [$iterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set chosen ""
  dict for {net leaf} [register_leaves $root $arrivals] {
    lassign $leaf driver arrival
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    set cost [expr {abs($arrival + $buffer_delay - $target) + ($distance > $reach ? $distance : 0)}]
    if {$chosen eq "" || $cost < $best} {
      set chosen $net
      set best $cost
      set chosen_arrival $arrival
    }
  }
  if {$chosen eq ""} {
    error "no register leaf below [$root getName] for [[$iterm getInst] getName]"
  }

  # just outside the macro on the pin's side; detailed placement legalizes it
  set macro [[$iterm getInst] getBBox]
  set side [expr {$pin_x - [$macro xMin] < [$macro xMax] - $pin_x ? -3 * $dbu : 3 * $dbu}]
  set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$index]
  $buffer setLocation [expr {$pin_x + $side}] $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $chosen
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts [format "%s/%s on %s, registers there at %.1f ps" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$chosen getName] $chosen_arrival]
  incr index
}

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

# setup, then hold with margin, at both corners
repair_timing -setup -setup_margin 0 -repair_tns 0 -verbose
repair_timing -hold -hold_margin 20 -verbose

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
timing_summary "after repair" $summary
append_report $summary {report_clock_skew -setup -digits 1}
write_db $::env(FLOW_BUILD)/5_cts.odb
