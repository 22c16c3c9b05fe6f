source flow/open.tcl
open_stage $::env(FLOW_BUILD)/4_place.odb
set_dont_use $::env(FLOW_DONT_USE)
source flow/flavours.tcl
unset_dont_use [get_lib_cells {SDFH*_ASAP7_75t_L SDFH*_ASAP7_75t_SL}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

# clock wires on M5, whose resistance is well under the platform's default estimate
set_wire_rc -clock -layer M5

# Clock gates are cloned by location, one for each group of at most 12 registers within 20 um, so
# that every gate sits at the leaf level of the register tree. Whole gates sat at the root of
# subtrees up to 320 um across, and their clock pins saw the edge about 270 ps before the registers
# that launch their enables (cts_8). Each clone takes the x4 drive.
proc split_sinks {sinks limit span} {
  set xs [lmap iterm $sinks {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $sinks {lindex [$iterm getAvgXY] 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $limit && max($width, $height) <= $span} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set keyed [lsort -integer -index 0 [lmap iterm $sinks {list [lindex [$iterm getAvgXY] $axis] $iterm}]]
  set half [expr {[llength $keyed] / 2}]
  return [concat [split_sinks [lmap entry [lrange $keyed 0 [expr {$half - 1}]] {lindex $entry 1}] $limit $span] \
                 [split_sinks [lmap entry [lrange $keyed $half end] {lindex $entry 1}] $limit $span]]
}

proc place_at_centre {inst pins} {
  set x 0
  set y 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  $inst setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
  $inst setPlacementStatus PLACED
}

set db [ord::get_db]
set gates [lmap inst [$block getInsts] {expr {[string match ICGx* [[$inst getMaster] getName]] ? $inst : [continue]}}]
set clone_count 0
foreach gate $gates {
  set master [$gate getMaster]
  set master [$db findMaster [regsub {^ICGx\d_} [$master getName] ICGx4_]]
  $gate swapMaster $master
  set gated [[$gate findITerm GCLK] getNet]
  set sinks [lmap iterm [$gated getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set groups [split_sinks $sinks 12 [expr {20 * $dbu}]]
  place_at_centre $gate [lindex $groups 0]
  set index 0
  foreach group [lrange $groups 1 end] {
    set name "[$gate getName]_clone_[incr index]"
    set clone [odb::dbInst_create $block $master $name]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block ${name}_gclk]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    place_at_centre $clone $group
  }
  puts "[$gate getName]: [llength $sinks] registers, [llength $groups] gates"
  incr clone_count $index
}
puts "clock gate clones: $clone_count"

# Each enable reaches its clones through a tree of buffers, groups of at most 8 pins split by
# bisection with a buffer at each group's centre. Left to repair_design, the enables were chains of
# up to ten buffers (350 ps) across the gate's area.
foreach inst [$block getInsts] {
  if {[regexp {^SDFHx\d_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flop_vt]} {
    break
  }
}
set enable_buffer [$db findMaster BUFx4_ASAP7_75t_$flop_vt]
set enable_nets [lsort -unique [lmap gate $gates {[$gate findITerm ENA] getNet}]]
set enable_buffers 0
foreach enable $enable_nets {
  set pins [lmap iterm [$enable getITerms] {
    expr {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}
  }]
  set level 0
  while {[llength $pins] > 8} {
    set inputs {}
    foreach group [split_sinks $pins 8 [expr {1000 * $dbu}]] {
      set name "clock_enable_tree_${enable_buffers}"
      set buffer [odb::dbInst_create $block $enable_buffer $name]
      set net [odb::dbNet_create $block ${name}_out]
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      [$buffer findITerm Y] connect $net
      place_at_centre $buffer $group
      lappend inputs [$buffer findITerm A]
      incr enable_buffers
    }
    set pins $inputs
    incr level
  }
  foreach iterm $pins {
    $iterm connect $enable
  }
}
puts "clock enable trees: $enable_buffers buffers"

# The clones share their gate's scan enable net, which spread its leaf groups over up to 158 um and
# left their SE pins at 0.67 ns of slew at sign-off (release_2), so the tree is built again.
source flow/scan_enable_tree.tcl
rebuild_scan_enable_tree [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
detailed_placement
global_connect

# Electrical repair for the enables and scan enable leaves that now reach the clones. The placement
# stage's register pull also takes out buffers that repair_design placed, and leaves the far loads of
# those nets on one driver (1.5 ns of slew at the reset synchronizer after place_13). The scan
# enable's case analysis is lifted for the command, or its leaves are left alone.
estimate_parasitics -placement
set scan_controls [get_ports {scan_en scan_mode}]
unset_case_analysis $scan_controls
repair_design -verbose
set_case_analysis 0 $scan_controls
detailed_placement

# Free registers of the core clock are grouped like the gated ones, at most 12 within 20 um behind
# a BUFx4 of their own, so that every register sits one leaf driver below one tree. Left on the
# root net, the builder gave them a tree of their own that parted from the gates' tree at the port,
# and paths between the two got no reconvergence credit (route_5).
set core_root [[$block findBTerm core_clk] getNet]
set free_registers [lmap iterm [$core_root getITerms] {
  expr {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}
}]
set leaf_driver [$db findMaster BUFx4_ASAP7_75t_$flop_vt]
set register_leaves 0
foreach group [split_sinks $free_registers 12 [expr {20 * $dbu}]] {
  set name register_leaf_[incr register_leaves]
  set buffer [odb::dbInst_create $block $leaf_driver $name]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $core_root
  [$buffer findITerm Y] connect $net
  foreach iterm $group {
    $iterm disconnect
    $iterm connect $net
  }
  place_at_centre $buffer $group
}
puts "register leaf drivers: $register_leaves for [llength $free_registers] free registers"
detailed_placement

# tree buffers in the flops' threshold flavour
set tree_buffers [lmap drive {4 8 12} {string cat BUFx $drive _ASAP7_75t_ $flop_vt}]

# The builder puts the SRAMs on the tree of the clock gates, apart from the registers, and balances
# the two with delay buffers at the root: 258 of them in cts_9, with the registers' mean arrival at
# 353 ps at the fast corner. The SRAM clock pins are therefore taken off for the build and hung on
# the register tree afterwards, which left 135 delay buffers and 288 ps (cts_10).
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    # the macros' LEF marks no pin as a clock, so the clock network tells
    if {[llength [get_property $pin clocks]] == 0} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    lappend macro_clocks $iterm [$iterm getNet]
    $iterm disconnect
  }
}

# One tree from the port to the leaf drivers, the gate clones and the register leaf buffers. Only
# the root nets are built: below a leaf driver the builder added two more buffer levels (44 ps) for
# at most 12 registers. Root nets keep the default rule, since the tree's double-spacing rule can
# stop repair_timing (ODB-0445). Clusters of 20 um and 12 sinks halved the spread of arrivals inside
# one leaf against the builder's own 50 um clusters.
set root_nets [list [$core_root getName] [[[$block findBTerm fabric_clk] getNet] getName]]
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx16f_ASAP7_75t_$flop_vt \
  -sink_clustering_enable -sink_clustering_max_diameter 20 -sink_clustering_size 12 \
  -clk_nets $root_nets -repair_clock_nets -apply_ndr none

# each SRAM clock pin on the nearest leaf buffer of its clock; it moves up the tree further below
set macro_buffer [$db findMaster BUFx8_ASAP7_75t_$flop_vt]
set macro_buffers 0
foreach {iterm root} $macro_clocks {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest {}
  set distance {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [[$inst findITerm A] getNet] eq "NULL"} {
      continue
    }
    # a leaf of the same clock, not behind a gate
    set upstream [[$inst findITerm A] getNet]
    while {$upstream ne $root} {
      set driver [lmap it [$upstream getITerms] {expr {[$it isOutputSignal] ? $it : [continue]}}]
      if {[llength $driver] != 1 || ![string match BUF* [[[[lindex $driver 0] getInst] getMaster] getName]]} {
        break
      }
      set upstream [[[[lindex $driver 0] getInst] findITerm A] getNet]
    }
    if {$upstream ne $root} {
      continue
    }
    lassign [[$inst findITerm Y] getAvgXY] found x y
    set d [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance eq {} || $d < $distance} {
      set distance $d
      set nearest $output
    }
  }
  # An SRAM clock pin is 25 fF, two or three of them on one leaf gave its registers 110 ps of slew
  # (cts_10), and a leaf 50 to 90 um away gave the chroma line stores 190 ps. Each pin therefore gets
  # a buffer of its own beside it, fed from the net above its nearest leaf.
  set leaf [lindex [lmap it [$nearest getITerms] {expr {[$it isOutputSignal] ? [$it getInst] : [continue]}}] 0]
  set name "[$nearest getName]_macro_[incr macro_buffers]"
  set buffer [odb::dbInst_create $block $macro_buffer $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "%s/%s on %s, %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$nearest getName] [expr {$distance / double($dbu)}]]
}
detailed_placement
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

# The builder balances the gated branches against the register leaves only coarsely. Each branch,
# a gate or a leaf buffer of the register tree, whose registers' mean arrival at the slow corner is
# more than 15 ps ahead of the target gets buffers ahead of it, one a round. The target is the 90th
# percentile of the branch means, so that a few late branches at the core's corners do not set it.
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

# a buffer of its own for registers that share a leaf with gates or buffers
proc delay_register_group {iterms master name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set out [odb::dbNet_create $block ${name}_out]
  $out setSigType CLOCK
  [$buffer findITerm A] connect [[lindex $iterms 0] getNet]
  [$buffer findITerm Y] connect $out
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
    $iterm disconnect
    $iterm connect $out
  }
  $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

# Branches: every gate, every leaf buffer of the register tree, and the registers on a leaf that
# also feeds gates or buffers, in groups without a pin of their own until first delayed.
proc clock_branches {net} {
  set branches {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[string match ICG* $name]} {
      lappend branches $iterm [clock_sinks [[$inst findITerm GCLK] getNet]]
    } elseif {[string match BUFx* $name]} {
      set output [[$inst findITerm Y] getNet]
      # the builder's dummy loads drive nothing
      if {$output eq "NULL"} {
        continue
      }
      # A leaf with a dummy load counted as an upper net in cts_12, and its registers were left
      # 170 ps early.
      set loads {}
      foreach load [$output getITerms] {
        set load_inst [$load getInst]
        if {[$load isInputSignal] && !([string match BUFx* [[$load_inst getMaster] getName]]
            && [[$load_inst findITerm Y] getNet] eq "NULL")} {
          lappend loads [[$load_inst getMaster] getName]
        }
      }
      if {[lsearch -glob $loads BUFx*] < 0 && [lsearch -glob $loads ICG*] < 0} {
        lappend branches $iterm [clock_sinks $output]
      } else {
        lappend branches {*}[clock_branches $output]
      }
    } elseif {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      # the builder's dummy loads include inverters, which are no registers
      lappend registers $iterm
    }
  }
  if {[llength $registers] > 0 && [llength $branches] > 0} {
    # groups of the gates' size, so that one BUFx4 drives each
    set span [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    foreach group [split_sinks $registers 12 $span] {
      lappend branches [list group $group] $group
    }
  }
  return $branches
}
set branches [clock_branches [[$block findBTerm core_clk] getNet]]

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
    set sorted [lsort -real [dict values $means]]
    set target [lindex $sorted [expr {int(0.9 * ([llength $sorted] - 1))}]]
    set first_means $sorted
  }
  set delayed 0
  set next {}
  foreach {pin sinks} $branches {
    if {[dict exists $means $pin] && $target - [dict get $means $pin] > 15.0} {
      if {[lindex $pin 0] eq "group"} {
        set pin [delay_register_group [lindex $pin 1] $balance_buffer clock_balance_[incr balance_count]]
      } else {
        delay_clock_pin $pin $balance_buffer clock_balance_[incr balance_count]
      }
      incr delayed
    }
    lappend next $pin $sinks
  }
  set branches $next
  if {$delayed == 0} {
    break
  }
  estimate_parasitics -placement
}
set last_means [lsort -real [lmap {pin sinks} $branches {
  set mean [mean_arrival $sinks]
  expr {$mean eq {} ? [continue] : $mean}
}]]
append_report $summary {
  puts [format "clock branches: %d, %d balance buffers towards %.1f ps" [llength $last_means] $balance_count $target]
  foreach {title sorted} [list before $first_means after $last_means] {
    puts [format "  branch means %-6s min %.1f, median %.1f, max %.1f ps" $title [lindex $sorted 0] \
      [lindex $sorted [expr {[llength $sorted] / 2}]] [lindex $sorted end]]
  }
}
# The fabric clock is not balanced, but the builder also hangs registers on its upper nets: on
# cts_14 one of them took 124 ps of slew from a net that crossed 100 um of the core. Such registers
# get a BUFx4 of their own for each group, as on the core clock.
set fabric_groups 0
foreach {pin sinks} [clock_branches [[$block findBTerm fabric_clk] getNet]] {
  if {[lindex $pin 0] eq "group"} {
    delay_register_group [lindex $pin 1] $balance_buffer fabric_group_[incr fabric_groups]
  }
}
puts "fabric_clk register groups on upper nets: $fabric_groups"
estimate_parasitics -placement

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
# Each macro clock pin therefore leads the registers' mean arrival at the fast corner by 40 ps.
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

# Each SRAM clock pin gets a branch of its own: its buffer beside the pin is fed by a BUFx12 beside
# the driver of the first tree net up whose arrival leaves about 40 ps for the branch at the fast
# corner. Moving the pin's buffer up the tree hung its long wire on the upper nets, so moves over
# 40 um were refused, and on cts_15 only 2 of the 18 pins moved, leaving 14 of them 25 to 50 ps
# behind their target.
set branch_buffer [$db findMaster BUFx12_ASAP7_75t_$flop_vt]
set macro_pins {}
set macro_masters [lsort -unique [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}
}]]
set branch_count 0
set branches {}
foreach master $macro_masters {
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $master"] -filter "direction == input"] {
    # the macros' LEF marks no pin as a clock, so the clock network tells
    if {[llength [get_property $pin clocks]] == 0} {
      continue
    }
    set macro_pin [sta::sta_to_db_pin $pin]
    set own_buffer [lindex [lmap driver [[$macro_pin getNet] getITerms] {expr {[$driver isOutputSignal] ? [$driver getInst] : [continue]}}] 0]
    set start [fast_arrival $pin]
    set net [[$own_buffer findITerm A] getNet]
    set chosen {}
    for {set level 0} {$level < 8} {incr level} {
      set drivers [lmap driver [$net getITerms] {expr {[$driver isOutputSignal] ? $driver : [continue]}}]
      if {[llength $drivers] != 1 || ![string match BUF* [[[[lindex $drivers 0] getInst] getMaster] getName]]} {
        break
      }
      set driver [[lindex $drivers 0] getInst]
      set chosen [list $net $driver]
      if {[fast_arrival [get_pins [$driver getName]/Y]] <= $macro_target - 40.0} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    if {$chosen ne {}} {
      lassign $chosen net driver
      set name "macro_branch_[incr branch_count]"
      dict set branches [get_full_name $pin] $name
      set buffer [odb::dbInst_create $block $branch_buffer $name]
      set branch [odb::dbNet_create $block ${name}_out]
      $branch setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
      lassign [[$driver findITerm Y] getAvgXY] found x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set input [$own_buffer findITerm A]
      set old_net [$input getNet]
      $input disconnect
      $input connect $branch
      # a tree buffer left without loads goes
      if {[llength [$old_net getITerms]] == 1} {
        set orphan [[lindex [$old_net getITerms] 0] getInst]
        odb::dbInst_destroy $orphan
        odb::dbNet_destroy $old_net
      }
      report_tns -max
    }
    puts [format "%s: fast arrival %.1f ps, branch %d levels up" [get_full_name $pin] $start $level]
    lappend macro_pins $pin $own_buffer
  }
}

# The branch's own wire is seen only once parasitics are estimated again: a branch that still
# arrives more than 5 ps after the target takes its input one level further up, one level a round.
proc macro_arrival {pin} {
  report_tns -max
  set time [fast_arrival $pin]
  if {$time eq {}} {
    error "no fast-corner arrival at [get_full_name $pin]"
  }
  return $time
}

estimate_parasitics -placement
for {set round 0} {$round < 3} {incr round} {
  set lifted 0
  foreach {pin own_buffer} $macro_pins {
    set key [get_full_name $pin]
    if {![dict exists $branches $key] || [macro_arrival $pin] <= $macro_target + 5.0} {
      continue
    }
    set buffer [$block findInst [dict get $branches $key]]
    set input [$buffer findITerm A]
    set net [$input getNet]
    set drivers [lmap driver [$net getITerms] {expr {[$driver isOutputSignal] ? $driver : [continue]}}]
    if {[llength $drivers] != 1 || ![string match BUF* [[[[lindex $drivers 0] getInst] getMaster] getName]]} {
      continue
    }
    set driver [[lindex $drivers 0] getInst]
    set upper [[$driver findITerm A] getNet]
    set upper_drivers [lmap item [$upper getITerms] {expr {[$item isOutputSignal] ? $item : [continue]}}]
    if {[llength $upper_drivers] != 1} {
      continue
    }
    $input disconnect
    $input connect $upper
    lassign [[lindex $upper_drivers 0] getAvgXY] found x y
    $buffer setLocation $x $y
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
    incr lifted
  }
  puts "macro branches lifted a level: $lifted"
  if {$lifted == 0} {
    break
  }
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement

# A pin that leads its target by more than 15 ps at the fast corner gets a buffer ahead of its own
# buffer, one a round. With one tree for gated and free registers (cts_12) a stripe buffer's write
# clock saw the edge at 366 ps and the register that launches its address at 533 ps.
set macro_delays 0
for {set round 0} {$round < 12} {incr round} {
  set delayed 0
  foreach {pin own_buffer} $macro_pins {
    if {[macro_arrival $pin] < $macro_target - 15.0} {
      delay_clock_pin [$own_buffer findITerm A] $balance_buffer macro_delay_[incr macro_delays]
      incr delayed
    }
  }
  if {$delayed == 0} {
    break
  }
  estimate_parasitics -placement
}
foreach {pin own_buffer} $macro_pins {
  puts [format "%s: fast arrival %.1f ps against %.1f" [get_full_name $pin] [macro_arrival $pin] $macro_target]
}
puts "macro clock delay buffers: $macro_delays"

# setup, then hold with margin, at both corners. The delay cells, which the platform's *xp* pattern
# bars, give more delay per cell than buffers and are let back for hold.
# The clock-gate enables from the input stream cannot be mended by sizing, and the repair went on
# for over a thousand passes without gain, so the passes are bounded. The iterations are bounded
# too: cts_11 ended by itself after 1,200, and cts_12 was still at the same worst slack after 2,000,
# each taking two seconds. The global route stage repairs again.
# The margin covers what global route lost against the tree stage after repair (route_4 against
# cts_11, about 50 ps).
repair_timing -setup -setup_margin 40 -repair_tns 10 -max_passes 300 -max_iterations 1200 -verbose
# Hold runs with the scan enable free, so that the shift paths from flop to flop are repaired too.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
unset_case_analysis $scan_controls
repair_timing -hold -hold_margin 20 -verbose
set_case_analysis 0 $scan_controls

# The scan inputs carry a false hold path in the functional constraints. In shift, the first flop of
# a chain missed hold from its port by up to 38 ps (signoff_2), so each gets a delay cell ahead.
proc port_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend loads {*}[port_loads [[$inst findITerm Y] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

set delay_cell [$db findMaster HB4xp67_ASAP7_75t_R]
set delay_count 0
set scan_loads {}
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*} [$bterm getName]]} {
    lappend scan_loads {*}[port_loads [$bterm getNet]]
  }
}
foreach iterm $scan_loads {
  set name scan_in_delay_[incr delay_count]
  set delay [odb::dbInst_create $block $delay_cell $name]
  set net [odb::dbNet_create $block ${name}_out]
  [$delay findITerm A] connect [$iterm getNet]
  [$delay findITerm Y] connect $net
  $iterm disconnect
  $iterm connect $net
  lassign [[$iterm getInst] getLocation] x y
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
}
puts "scan input delay cells: $delay_count"

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
timing_summary "after repair" $summary
append_report $summary {report_clock_skew -setup -digits 1}
write_db $::env(FLOW_BUILD)/5_cts.odb
