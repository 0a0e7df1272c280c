# core clock balance to the mean arrival
# clock_balance MODE LEVELS steps the structure's buffers one size a pass
# towards the mean late arrival at SS of every core clock pin, each judged by
# all the clock pins below it. On global-route wires each pass's edits are
# legalized and routed again (incremental global route) before the wires are
# estimated.

namespace eval clock_balance {
  variable pads 0
  variable floor [dict create]
  variable last_step [dict create]
  variable turned [dict create]
}

proc clock_balance::output_net {inst} {
  set out [$inst findITerm GCLK]
  if {$out eq "NULL"} {
    set out [$inst findITerm Y]
  }
  return [$out getNet]
}

proc clock_balance::input_iterm {inst} {
  set in [$inst findITerm CLK]
  if {$in eq "NULL" || [$inst findITerm GCLK] eq "NULL"} {
    set in [$inst findITerm A]
  }
  return $in
}

proc clock_balance::is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc clock_balance::pin_name {iterm} {
  return [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]
}

# clock pins of registers and macros below inst, through pads, leaves and
# clones
proc clock_balance::sinks_below {inst} {
  set names {}
  set stack [list $inst]
  while {[llength $stack]} {
    set stack [lassign $stack current]
    foreach iterm [[output_net $current] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[string match clk_* [$load getName]] || [is_gate $load]} {
        lappend stack $load
      } else {
        lappend names [pin_name $iterm]
      }
    }
  }
  return $names
}

proc clock_balance::load_pins {inst} {
  set pins {}
  foreach iterm [[output_net $inst] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [get_pins [pin_name $iterm]]
    }
  }
  return $pins
}

# worst slew at SS over the pins, whatever other corners are loaded
proc clock_balance::slew {pins} {
  set scene [list [sta::find_scene slow]]
  set worst 0.0
  foreach pin $pins {
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set worst [expr {max($worst, [$vertex slew_scenes_string $edge $scene max false 3])}]
      }
    }
  }
  return $worst
}

proc clock_balance::mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / max(1, [llength $pins])}]
}

# An estimate from global routes leaves the nets that edits marked invalid,
# and the next repair or insert_buffer then stops with EST-0104. An estimate
# from placement clears them, so it goes first.
proc clock_balance::estimate {mode} {
  if {$mode eq "global_routing"} {
    estimate_parasitics -placement
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
  sta::worst_slack_cmd max
}

# edits of a pass
# insert_buffer routes its own nets on global-route wires, so pads are added
# before the incremental route that the legalization needs.
proc clock_balance::begin_edits {mode} {
  if {$mode eq "global_routing"} {
    global_route -start_incremental
  }
}

proc clock_balance::end_edits {mode} {
  if {$mode eq "global_routing"} {
    detailed_placement
    global_route -end_incremental
  }
}

# items of a level: buffers by name, and at the leaf level the clock gates and
# clones on the core clock
proc clock_balance::items {level} {
  global block clock_tree
  set found {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    switch $level {
      tap {
        if {[string match clk_tap_* $name]} { lappend found $inst }
      }
      branch {
        if {[string match clk_branch_* $name]} { lappend found $inst }
      }
      leaf {
        if {[string match clk_leaf_* $name]} {
          lappend found $inst
        } elseif {[llength $clock_tree(gate_sizes)] && [is_gate $inst]} {
          set in [[$inst findITerm CLK] getNet]
          if {$in ne "NULL" && [string match net_clk_branch_* [$in getName]]} {
            lappend found $inst
          }
        }
      }
      default {
        error "unknown clock level $level"
      }
    }
  }
  return $found
}

proc clock_balance::sizes_of {inst} {
  global clock_tree
  return [expr {[is_gate $inst] ? $clock_tree(gate_sizes) : $clock_tree(balance_sizes)}]
}

# skew and mean over all clock pins, and the spread of the items' means
proc clock_balance::summary {label all} {
  set arrivals [lmap pin $all {get_property $pin arrival_max_rise}]
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "clock balance, %s: %d clock pins %.1f to %.1f ps at SS, skew %.1f ps, mean %.1f ps, %d pads" \
    $label [llength $all] $low $high [expr {$high - $low}] $mean $::clock_balance::pads]
  return $mean
}

proc clock_balance::run_level {mode level all passes} {
  global clock_tree
  variable floor
  variable last_step
  variable turned
  set items [items $level]
  set below [dict create]
  set loads [dict create]
  foreach inst $items {
    set name [$inst getName]
    dict set below $name [lmap pin [sinks_below $inst] {get_pins $pin}]
    dict set loads $name [load_pins $inst]
  }
  for {set pass 0} {$pass < $passes} {incr pass} {
    estimate $mode
    set target [mean_arrival $all]
    set up 0
    set down 0
    set means {}
    set moves {}
    foreach inst $items {
      set name [$inst getName]
      set pins [dict get $below $name]
      if {![llength $pins]} {
        continue
      }
      set arrival [mean_arrival $pins]
      lappend means $arrival
      set error [expr {$arrival - $target}]
      set sizes [sizes_of $inst]
      set size [lsearch -exact $sizes [[$inst getMaster] getName]]
      if {$size < 0} {
        error "$name is a [[$inst getMaster] getName], which its size list does not hold"
      }
      # late items are made faster in the first pass, before early ones slower
      set slew [slew [dict get $loads $name]]
      if {$slew > $clock_tree(leaf_slew)} {
        dict set floor $name [expr {$size + 1}]
        set step 1
      } elseif {$error > $clock_tree(balance_tolerance)} {
        set step 1
      } elseif {$pass > 0 && $error < -$clock_tree(balance_tolerance)
                && $size > ([dict exists $floor $name] ? [dict get $floor $name] : 0)} {
        set step -1
      } else {
        continue
      }
      # an item that turns back has found its size, unless still far off
      if {[dict exists $last_step $name] && [dict get $last_step $name] == -$step && $slew <= $clock_tree(leaf_slew)} {
        if {abs($error) <= $clock_tree(turn_back) || [dict exists $turned $name]} {
          continue
        }
        dict set turned $name 1
      }
      set next [expr {$size + $step}]
      if {$next < 0 || $next >= [llength $sizes]} {
        continue
      }
      lappend moves $name [lindex $sizes $next] $step
    }
    if {[llength $moves]} {
      begin_edits $mode
      foreach {name master step} $moves {
        replace_cell [get_cells $name] $master
        dict set last_step $name $step
        if {$step > 0} { incr up } else { incr down }
      }
      end_edits $mode
    }
    set spread [expr {[llength $means] ? [tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means] : 0.0}]
    puts [format "clock balance of the %s level on %s wires, pass %d: mean %.1f ps at SS, item means spread %.1f ps, %d faster, %d slower" \
      $level [string map {_ -} $mode] $pass $target $spread $up $down]
    if {!($up + $down) && $pass > 0} {
      break
    }
  }
}

# pads ahead of leaves and clones still early at their smallest size
proc clock_balance::pad_leaves {mode all} {
  global block clock_tree
  variable pads
  variable floor
  set added_total 0
  for {set round 0} {$round < $clock_tree(pad_max)} {incr round} {
    estimate $mode
    set target [mean_arrival $all]
    set chosen {}
    set candidates [items leaf]
    if {![llength $clock_tree(gate_sizes)]} {
      set candidates [concat $candidates [gate_leaves]]
    }
    foreach inst $candidates {
      set name [$inst getName]
      set sizes [sizes_of $inst]
      set size [lsearch -exact $sizes [[$inst getMaster] getName]]
      if {$size > max(0, [dict exists $floor $name] ? [dict get $floor $name] : 0)} {
        continue
      }
      set pins [lmap pin [sinks_below $inst] {get_pins $pin}]
      if {![llength $pins]} {
        continue
      }
      if {[mean_arrival $pins] < $target - $clock_tree(pad_threshold)} {
        lappend chosen $inst
      }
    }
    if {![llength $chosen]} {
      break
    }
    foreach inst $chosen {
      set input [input_iterm $inst]
      lassign [$input getAvgXY] found x y
      set dbu [$block getDbUnitsPerMicron]
      insert_buffer -buffer_cell $clock_tree(pad_cell) -load_pins [get_pins [pin_name $input]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clk_pad_$pads -net_name net_clk_pad_$pads
      set net [$input getNet]
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [[$iterm getInst] getName]
        }
      }
      if {![string match clk_pad_* $driver]} {
        error "no pad was inserted ahead of [$inst getName]"
      }
      $net setSigType CLOCK
      incr pads
      incr added_total
    }
    begin_edits $mode
    end_edits $mode
    puts [format "clock balance pads, round %d: %d pads ahead of leaves and clones over %.0f ps early at their smallest size" \
      $round [llength $chosen] $clock_tree(pad_threshold)]
  }
  return $added_total
}

# clock gates and clones that hang on a branch, when they are not sized
proc clock_balance::gate_leaves {} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[is_gate $inst]} {
      set in [[$inst findITerm CLK] getNet]
      if {$in ne "NULL" && [string match net_clk_branch_* [$in getName]]} {
        lappend found $inst
      }
    }
  }
  return $found
}

proc clock_balance {mode levels} {
  global clock_tree routing
  if {$mode ni {placement global_routing}} {
    error "clock_balance: unknown mode $mode"
  }
  set passes [expr {$mode eq "global_routing" ? $routing(clock_balance_passes) : $clock_tree(mean_passes)}]
  # every register and macro clock pin of the core clock, once
  set all {}
  foreach inst [clock_balance::items tap] {
    foreach name [clock_balance::sinks_below $inst] {
      lappend all [get_pins $name]
    }
  }
  clock_balance::estimate $mode
  clock_balance::summary "before, [string map {_ -} $mode] wires" $all
  foreach level $levels {
    clock_balance::run_level $mode $level $all $passes
  }
  if {$clock_tree(pad_max) > 0} {
    clock_balance::pad_leaves $mode $all
  }
  if {$mode eq "placement"} {
    detailed_placement
  }
  clock_balance::estimate $mode
  clock_balance::summary "after, [string map {_ -} $mode] wires" $all
}
