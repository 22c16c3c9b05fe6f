# groups of at most $limit pins, split by bisection along the longer side
proc split_pins {pins limit} {
  if {[llength $pins] <= $limit} {
    return [list $pins]
  }
  set xs [lmap iterm $pins {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $pins {lindex [[$iterm getInst] getLocation] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed [lsort -integer -index 0 [lmap iterm $pins {list [lindex [[$iterm getInst] getLocation] $axis] $iterm}]]
  set half [expr {[llength $keyed] / 2}]
  return [concat [split_pins [lmap entry [lrange $keyed 0 [expr {$half - 1}]] {lindex $entry 1}] $limit] \
                 [split_pins [lmap entry [lrange $keyed $half end] {lindex $entry 1}] $limit]]
}

# each group of at most 24 pins gets a buffer at its centre, level by level up to the enable net
proc build_scan_enable_tree {enable_net pins tree_buffer} {
  set block [ord::get_db_block]
  set level 0
  set tree_buffers 0
  while {[llength $pins] > 24} {
    set inputs {}
    foreach group [split_pins $pins 24] {
      # a net may not share its buffer's name in the netlist
      set name "scan_enable_tree_${level}_$tree_buffers"
      set buffer [odb::dbInst_create $block $tree_buffer $name]
      set net [odb::dbNet_create $block ${name}_out]
      set x 0
      set y 0
      foreach iterm $group {
        lassign [[$iterm getInst] getLocation] pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
        $iterm disconnect
        $iterm connect $net
      }
      [$buffer findITerm Y] connect $net
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend inputs [$buffer findITerm A]
      incr tree_buffers
    }
    set pins $inputs
    incr level
  }
  foreach iterm $pins {
    $iterm connect $enable_net
  }
  puts "scan enable tree: $tree_buffers buffers in $level levels"
}

# The tree taken apart and built again on the present locations of its loads. Every buffer that
# scan_en reaches behind its port buffer goes, the repair's as well as the tree's own, and the pins
# behind them become the loads.
proc rebuild_scan_enable_tree {tree_buffer} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm scan_en] getNet]
  set port_buffers [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
  if {[llength $port_buffers] != 1 || [[lindex $port_buffers 0] findITerm Y] eq "NULL"} {
    error "scan_en does not reach one port buffer"
  }
  set enable_net [[[lindex $port_buffers 0] findITerm Y] getNet]
  set buffers {}
  set nets {}
  set pins {}
  set pending [list $enable_net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        set output [[$inst findITerm Y] getNet]
        lappend nets $output
        lappend pending $output
      } else {
        lappend pins $iterm
      }
    }
  }
  foreach inst $buffers {
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
  foreach iterm $pins {
    if {[$iterm getNet] ne $enable_net} {
      $iterm disconnect
      $iterm connect $enable_net
    }
  }
  puts "scan enable tree: [llength $buffers] buffers taken out, [llength $pins] loads"
  build_scan_enable_tree $enable_net $pins $tree_buffer
}
