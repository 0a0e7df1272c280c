# core clock structure
# clk drives a binary trunk along the strip with a tap every core width / taps.
# Each tap drives branch buffers, and each branch drives leaves: a buffer for
# up to leaf_loads ungated registers, a clone of a clock gate for up to
# gate_loads of that gate's registers, or a buffer for one macro's clock pins.
# Every register and macro is therefore six cells below the port, and a clock
# gate stands where an ungated register's leaf buffer would.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_width [expr {[$core xMax] - [$core xMin]}]

set macro_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $kit(macro)} {
    set macro_bottom [expr {min($macro_bottom, [[$inst getBBox] yMin])}]
  }
}
set trunk_y [expr {([$core yMin] + $macro_bottom) / 2}]
set tap_width [expr {double($core_width) / $clock_tree(taps)}]

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "no master $name"
  }
  return $found
}

proc add_cell {master_name name input output x y} {
  global block
  set master [master $master_name]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  if {[string match ICG* $master_name]} {
    [$inst findITerm CLK] connect $input
    [$inst findITerm GCLK] connect $output
  } else {
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
  }
  return $inst
}

# Verilog gives a module's instances and nets one name space, and a net named
# like an instance is also read back wrongly from SPEF, so each net takes the
# prefix net_ before the name of the buffer that drives it.
proc add_net {name} {
  global block
  set net [odb::dbNet_create $block net_$name]
  $net setSigType CLOCK
  return $net
}

# Groups of at most limit items of {object x y}, as equal as possible and
# each within a bounding box of half-perimeter diameter, by cutting along the
# longer side of the bounding box. A group is not cut for its diameter alone
# where a part would hold fewer than smallest items.
proc split_groups {items limit diameter {smallest 1}} {
  set count [llength $items]
  if {$count == 0} {
    return {}
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set groups [expr {($count + $limit - 1) / $limit}]
  if {$groups <= 1} {
    if {$count < 2 * $smallest || $width + $height <= $diameter} {
      return [list $items]
    }
    set groups 2
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set items [lsort -integer -index $axis $items]
  set first [expr {$groups / 2}]
  set cut [expr {($count * $first) / $groups}]
  return [concat [split_groups [lrange $items 0 [expr {$cut - 1}]] $limit $diameter $smallest] \
                 [split_groups [lrange $items $cut end] $limit $diameter $smallest]]
}

proc centroid {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  return [list [expr {round($x / [llength $items])}] [expr {round($y / [llength $items])}]]
}

proc tap_of {x} {
  global core_left tap_width clock_tree
  return [expr {max(0, min($clock_tree(taps) - 1, int(($x - $core_left) / $tap_width)))}]
}

# sinks of the core clock
set clock_net [[$block findBTerm clk] getNet]
set ungated {}
set gates {}
set macro_pins [dict create]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  lassign [$iterm getAvgXY] found x y
  if {[$master getName] eq $kit(macro)} {
    dict lappend macro_pins $inst $iterm
  } elseif {[string match ICG* [$master getName]]} {
    lappend gates $inst
  } elseif {[[$inst findITerm CLK] getNet] eq $clock_net && [$inst findITerm SI] ne "NULL"} {
    lappend ungated [list $iterm $x $y]
  } else {
    error "[$inst getName] on the core clock is neither a register, a clock gate nor a macro"
  }
}
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
}

# leaves by tap
set leaves {}
for {set tap 0} {$tap < $clock_tree(taps)} {incr tap} {
  set by_tap($tap) {}
}
foreach item $ungated {
  lappend by_tap([tap_of [lindex $item 1]]) $item
}
for {set tap 0} {$tap < $clock_tree(taps)} {incr tap} {
  foreach group [split_groups $by_tap($tap) $clock_tree(leaf_loads) [expr {round($clock_tree(leaf_diameter) * $dbu)}]] {
    if {[llength $group]} {
      lappend leaves [list $tap buffer {} $group]
    }
  }
}
# A gate's registers are grouped tap by tap (gate_grouping tap), or over the
# whole strip with each group on the tap of its centroid (strip), so that a
# tap edge leaves no remnant group of one register.
if {$clock_tree(gate_grouping) ni {tap strip}} {
  error "unknown clock_tree(gate_grouping) $clock_tree(gate_grouping)"
}
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  for {set tap 0} {$tap < $clock_tree(taps)} {incr tap} {
    set by_tap($tap) {}
  }
  set strip {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      if {[$inst findITerm SI] eq "NULL" || [[$inst findITerm CLK] getNet] ne $gated} {
        error "[$inst getName] behind [$gate getName] is not a register"
      }
      lassign [$iterm getAvgXY] found x y
      lappend by_tap([tap_of $x]) [list $iterm $x $y]
      lappend strip [list $iterm $x $y]
    }
  }
  if {$clock_tree(gate_grouping) eq "strip"} {
    foreach group [split_groups $strip $clock_tree(gate_loads) [expr {round($clock_tree(gate_diameter) * $dbu)}] $clock_tree(gate_smallest)] {
      if {[llength $group]} {
        lappend leaves [list [tap_of [lindex [centroid $group] 0]] gate $gate $group]
      }
    }
    continue
  }
  for {set tap 0} {$tap < $clock_tree(taps)} {incr tap} {
    foreach group [split_groups $by_tap($tap) $clock_tree(gate_loads) [expr {round($clock_tree(gate_diameter) * $dbu)}]] {
      if {[llength $group]} {
        lappend leaves [list $tap gate $gate $group]
      }
    }
  }
}
dict for {macro pins} $macro_pins {
  set items {}
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    lappend items [list $iterm $x $y]
  }
  lassign [centroid $items] x y
  lappend leaves [list [tap_of $x] macro {} $items]
}

# trunk
# Each level drives two buffers at the centres of its halves, so that every
# tap sees the same buffers and the same wire lengths from the root.
set trunk_cells 0
proc trunk {input left right} {
  global block clock_tree trunk_y tap_width tap_nets trunk_cells core_left
  set centre [expr {($left + $right) / 2}]
  if {$right - $left <= $tap_width * 1.5} {
    set tap [expr {int(($centre - $core_left) / $tap_width)}]
    set net [add_net clk_tap_$tap]
    add_cell $clock_tree(tap_buffer) clk_tap_$tap $input $net $centre $trunk_y
    set tap_nets($tap) $net
    return
  }
  set net [add_net clk_trunk_$trunk_cells]
  add_cell $clock_tree(trunk_buffer) clk_trunk_$trunk_cells $input $net $centre $trunk_y
  incr trunk_cells
  trunk $net $left $centre
  trunk $net $centre $right
}
trunk $clock_net $core_left [expr {$core_left + $core_width}]

# branches and leaves
set leaf_records {}
set leaf_index 0
set clone_index 0
set branch_count 0
set first_clone [dict create]
for {set tap 0} {$tap < $clock_tree(taps)} {incr tap} {
  set items {}
  foreach leaf $leaves {
    if {[lindex $leaf 0] == $tap} {
      lappend items [list $leaf {*}[centroid [lindex $leaf 3]]]
    }
  }
  # Gate leaves are slower than buffer leaves, so they get branches of their
  # own with a stronger buffer.
  set gate_items {}
  set buffer_items {}
  foreach item $items {
    if {[lindex $item 0 1] eq "gate"} {
      lappend gate_items $item
    } else {
      lappend buffer_items $item
    }
  }
  set groups {}
  foreach group [split_groups $gate_items $clock_tree(branch_fanout) [expr {round($clock_tree(branch_diameter) * $dbu)}]] {
    if {[llength $group]} {
      lappend groups [list $clock_tree(gate_branch_buffer) $group]
    }
  }
  foreach group [split_groups $buffer_items $clock_tree(branch_fanout) [expr {round($clock_tree(branch_diameter) * $dbu)}]] {
    if {[llength $group]} {
      lappend groups [list $clock_tree(branch_buffer) $group]
    }
  }
  set branch 0
  foreach entry $groups {
    lassign $entry branch_master group
    lassign [centroid $group] x y
    set branch_net [add_net clk_branch_${tap}_$branch]
    add_cell $branch_master clk_branch_${tap}_$branch $tap_nets($tap) $branch_net $x $y
    incr branch
    incr branch_count
    foreach entry $group {
      lassign $entry leaf x y
      lassign $leaf leaf_tap kind gate sinks
      switch $kind {
        buffer {
          set net [add_net clk_leaf_$leaf_index]
          set driver [add_cell $clock_tree(leaf_buffer) clk_leaf_$leaf_index $branch_net $net $x $y]
        }
        macro {
          set net [add_net clk_leaf_$leaf_index]
          set driver [add_cell $clock_tree(macro_buffer) clk_leaf_$leaf_index $branch_net $net $x $y]
        }
        gate {
          # The first clone is the gate of the netlist, moved, with its own
          # gated net. The others copy its enable and test enable.
          if {![dict exists $first_clone $gate]} {
            dict set first_clone $gate 1
            set driver $gate
            set net [[$gate findITerm GCLK] getNet]
            [$gate findITerm CLK] connect $branch_net
            $gate swapMaster [master $clock_tree(gate_cell)]
            set master [$gate getMaster]
            $gate setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
          } else {
            set net [add_net clk_gated_$clone_index]
            set driver [add_cell $clock_tree(gate_cell) clk_gate_clone_$clone_index $branch_net $net $x $y]
            foreach pin {ENA SE} {
              [$driver findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            puts "clk_gate_clone_$clone_index: clone of [$gate getName]"
            incr clone_index
          }
        }
      }
      foreach sink $sinks {
        set iterm [lindex $sink 0]
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
        $iterm connect $net
      }
      lappend leaf_records [list $driver $kind $tap [lmap sink $sinks {lindex $sink 0}]]
      incr leaf_index
    }
  }
}
puts [format "clock structure: %d trunk buffers, %d taps, %d branches, %d leaves (%d gate clones added to %d gates), trunk at y = %.2f um" \
  $trunk_cells $clock_tree(taps) $branch_count $leaf_index $clone_index [llength $gates] [expr {$trunk_y / double($dbu)}]]
