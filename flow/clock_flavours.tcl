# a clock tree, taken from its port: the cells below each tree cell, and the registers and SRAM
# clock pins on each tree cell's output
proc walk_clock_tree {net parent} {
  global tree_children tree_parent tree_registers tree_macros
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[regexp {^(BUF|ICG|HB)} $master]} {
      set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
      if {[$output getNet] eq "NULL"} {
        continue
      }
      dict lappend tree_children $parent $inst
      dict set tree_parent $inst $parent
      walk_clock_tree [$output getNet] $inst
    } elseif {[regexp {^(SDF|DFF)} $master]} {
      dict lappend tree_registers $parent $pin
    } elseif {[[$inst getMaster] isBlock]} {
      dict lappend tree_macros $parent $pin
    }
  }
}

proc clock_arrival {pin corner clock} {
  set latest {}
  set paths [[lindex [[get_pins $pin] vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ $corner \\S+ $clock \\^ \\(clock prop" [$path tag]]} {
      set time [expr {[sta::time_sta_ui [$path arrival]] - [sta::time_sta_ui [[sta::find_clock $clock] time rise]]}]
      if {$latest eq {} || $time > $latest} {
        set latest $time
      }
    }
  }
  $paths finish
  return $latest
}

proc register_arrivals {corner} {
  global tree_registers tree_clock
  report_tns -max
  set arrivals {}
  dict for {cell pins} $tree_registers {
    foreach pin $pins {
      set time [clock_arrival $pin $corner $tree_clock]
      if {$time ne {}} {
        dict set arrivals $pin $time
      }
    }
  }
  return $arrivals
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# sinks below a tree cell, of the kind given
proc sinks_below {cell kind} {
  global tree_children
  upvar #0 tree_$kind direct
  set sinks {}
  if {[dict exists $direct $cell]} {
    set sinks [dict get $direct $cell]
  }
  if {[dict exists $tree_children $cell]} {
    foreach child [dict get $tree_children $cell] {
      lappend sinks {*}[sinks_below $child $kind]
    }
  }
  return $sinks
}

# one flavour step, slower (-1) or faster (+1), on the same footprint
proc flavour_step {inst direction} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [[$inst getMaster] getName] -> stem flavour]} {
    return 0
  }
  set index [expr {[lsearch {R L SL} $flavour] + $direction}]
  if {$index < 0 || $index > 2} {
    return 0
  }
  $inst swapMaster [[ord::get_db] findMaster $stem[lindex {R L SL} $index]]
  return 1
}

proc ancestors {cell} {
  global tree_parent
  set list {}
  while {[set cell [dict get $tree_parent $cell]] ne "root"} {
    lappend list $cell
  }
  return $list
}

# Register arrivals at the slow corner, balanced by flavour from the top of the tree down. A cell
# whose registers' mean arrival is more than the step away from the median gets one flavour step,
# unless a cell above it moved in the same round, and each step is taken twice.
proc balance_register_tree {steps} {
  global tree_parent tree_clock
  set cells [lsort -integer -index 0 [lmap cell [dict keys $tree_parent] {list [llength [ancestors $cell]] $cell}]]
  foreach step $steps {
    foreach round {1 2} {
      set arrivals [register_arrivals slow]
      set times [lsort -real [dict values $arrivals]]
      set median [lindex $times [expr {[llength $times] / 2}]]
      set moved {}
      foreach entry $cells {
        set cell [lindex $entry 1]
        if {[llength [lmap above [ancestors $cell] {expr {[dict exists $moved $above] ? 1 : [continue]}}]] > 0} {
          continue
        }
        set times [lmap pin [sinks_below $cell registers] {expr {[dict exists $arrivals $pin] ? [dict get $arrivals $pin] : [continue]}}]
        if {[llength $times] == 0} {
          continue
        }
        set offset [expr {[mean $times] - $median}]
        if {abs($offset) > $step && [flavour_step $cell [expr {$offset > 0 ? 1 : -1}]]} {
          dict set moved $cell 1
        }
      }
      puts [format "%s flavours, step %s ps, round %d: median %.1f ps, %d cells moved" $tree_clock $step $round $median [dict size $moved]]
      if {[dict size $moved] == 0} {
        break
      }
    }
  }
}

# The SRAM clock pins lead the registers' mean by 25 to 55 ps at the fast corner. A pin outside 30
# to 50 ps moves one cell of the branch that serves it alone, nearest the pin first, a step a round.
proc balance_macro_leads {rounds} {
  global tree_macros tree_parent tree_clock
  set pins {}
  dict for {cell macro_pins} $tree_macros {
    foreach pin $macro_pins {
      set branch {}
      while {$cell ne "root" && [llength [sinks_below $cell macros]] == 1 && [llength [sinks_below $cell registers]] == 0} {
        lappend branch $cell
        set cell [dict get $tree_parent $cell]
      }
      dict set pins $pin $branch
    }
  }
  for {set round 1} {$round <= $rounds} {incr round} {
    set register_mean [mean [dict values [register_arrivals fast]]]
    set moved 0
    dict for {pin branch} $pins {
      set lead [expr {$register_mean - [clock_arrival $pin fast $tree_clock]}]
      if {$lead >= 30.0 && $lead <= 50.0} {
        continue
      }
      foreach cell $branch {
        if {[flavour_step $cell [expr {$lead > 50.0 ? -1 : 1}]]} {
          incr moved
          break
        }
      }
    }
    puts [format "SRAM clock leads, round %d: register mean %.1f ps at the fast corner, %d cells moved" $round $register_mean $moved]
    if {$moved == 0} {
      break
    }
  }
}

# Connected registers within the budget's 40 ps, with a few ps to spare. For each register pair
# over the bound on its worst path, setup at the slow corner and hold at the fast one, the leaf cell
# of the register that sits further from the median moves one flavour towards it.
proc balance_connected_registers {bound rounds} {
  global tree_registers tree_clock
  set leaf {}
  dict for {cell pins} $tree_registers {
    foreach pin $pins {
      # the database escapes the brackets in names, the timer does not
      dict set leaf [string map {\\ ""} [lindex [split $pin /] 0]] [list $cell $pin]
    }
  }
  for {set round 1} {$round <= $rounds} {incr round} {
    set moved {}
    foreach {corner side} {slow max fast min} {
      set arrivals [register_arrivals $corner]
      set times [lsort -real [dict values $arrivals]]
      set median [lindex $times [expr {[llength $times] / 2}]]
      foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 -endpoint_path_count 1] {
        set launch [get_full_name [get_cells -quiet -of_objects [get_property $path startpoint]]]
        set capture [get_full_name [get_cells -quiet -of_objects [get_property $path endpoint]]]
        if {![dict exists $leaf $launch] || ![dict exists $leaf $capture]} {
          continue
        }
        lassign [dict get $leaf $launch] launch_cell launch_pin
        lassign [dict get $leaf $capture] capture_cell capture_pin
        if {$launch_cell eq $capture_cell || ![dict exists $arrivals $launch_pin] || ![dict exists $arrivals $capture_pin]} {
          continue
        }
        set launch_time [dict get $arrivals $launch_pin]
        set capture_time [dict get $arrivals $capture_pin]
        # the register that is late for setup, or early for hold, is the launching one
        if {$side eq "max"} {
          set skew [expr {$launch_time - $capture_time}]
        } else {
          set skew [expr {$capture_time - $launch_time}]
        }
        if {$skew <= $bound || [dict exists $moved $launch_cell] || [dict exists $moved $capture_cell]} {
          continue
        }
        set late_cell [expr {$launch_time > $capture_time ? $launch_cell : $capture_cell}]
        set early_cell [expr {$launch_time > $capture_time ? $capture_cell : $launch_cell}]
        set late_offset [expr {max($launch_time, $capture_time) - $median}]
        set early_offset [expr {$median - min($launch_time, $capture_time)}]
        if {$late_offset >= $early_offset} {
          set order [list $late_cell 1 $early_cell -1]
        } else {
          set order [list $early_cell -1 $late_cell 1]
        }
        foreach {cell direction} $order {
          if {[flavour_step $cell $direction]} {
            dict set moved $cell 1
            break
          }
        }
      }
    }
    puts [format "%s connected registers, round %d: %d leaf cells moved" $tree_clock $round [dict size $moved]]
    if {[dict size $moved] == 0} {
      break
    }
  }
}
