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

# the tree taken apart and built again on the present locations of its loads
proc rebuild_scan_enable_tree {tree_buffer} {
  set block [ord::get_db_block]
  set buffers [lmap inst [$block getInsts] {expr {[string match scan_enable_tree_* [$inst getName]] ? $inst : [continue]}}]
  if {[llength $buffers] == 0} {
    error "no scan enable tree to rebuild"
  }
  set tree_nets {}
  foreach inst $buffers {
    lappend tree_nets [[$inst findITerm Y] getNet]
  }
  set enable_net {}
  foreach inst $buffers {
    set input_net [[$inst findITerm A] getNet]
    if {$input_net ni $tree_nets} {
      set enable_net $input_net
      break
    }
  }
  set pins {}
  foreach net $tree_nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ni $buffers} {
        lappend pins $iterm
      }
    }
  }
  foreach inst $buffers {
    odb::dbInst_destroy $inst
  }
  foreach net $tree_nets {
    odb::dbNet_destroy $net
  }
  puts "scan enable tree: [llength $buffers] buffers taken out, [llength $pins] loads"
  build_scan_enable_tree $enable_net $pins $tree_buffer
}
