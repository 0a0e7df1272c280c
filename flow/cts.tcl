source flow/settings.tcl

read_db $design(build)/5_place.odb
set block [ord::get_db_block]
set corners $clock_tree(corners)
source flow/corners.tcl
read_sdc $design(sdc)
set_dont_use $placement(dont_use)

# port nets
# Each signal port keeps its buffer at its pin, so that hold and slew repairs
# put their cells behind the buffer.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_nets 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in $clock_ports || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  $net setDoNotTouch 1
  incr port_nets
}
puts "port nets kept from repair: $port_nets"

# register port clock
# cfg_clk clocks a few dozen registers at the west end, where the tree
# builder's tree serves.
clock_tree_synthesis \
  -clk_nets [[[$block findBTerm cfg_clk] getNet] getName] \
  -root_buf $clock_tree(root_buffer) \
  -buf_list $clock_tree(buffers) \
  -sink_clustering_enable \
  -sink_clustering_size $clock_tree(cluster_size) \
  -sink_clustering_max_diameter $clock_tree(cluster_diameter) \
  -dont_use_dummy_load

# core clock
source flow/clock_structure.tcl
detailed_placement

# The constraints switch to propagated clocks when they are read again. Port
# budgets count from the register nearest the mean clock arrival, picked when
# they are read, so the wires are estimated first.
set ::clock_tree_built 1
sta::network_changed
estimate_parasitics -placement
read_sdc $design(sdc)


# slew at SS, whatever other corners are loaded
proc pin_slew {pin} {
  set scene [list [sta::find_scene slow]]
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set worst [expr {max($worst, [$vertex slew_scenes_string $edge $scene max false 3])}]
    }
  }
  return $worst
}
# gate leaves over the slew limit
# A clone whose registers see more than clock_tree(gate_slew) at SS is split
# in two on its branch. The gate's slew at TT is about two thirds of that at
# SS, against about 0.85 for a buffer.
proc split_gate_leaves {} {
  global leaf_records clock_tree clone_index
  for {set pass 0} {$pass < $clock_tree(split_passes)} {incr pass} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set split 0
    set records {}
    foreach record $leaf_records {
      lassign $record driver kind tap sinks
      if {$kind ne "gate" || [llength $sinks] < 2} {
        lappend records $record
        continue
      }
      set slew 0.0
      set items {}
      foreach iterm $sinks {
        set pin [get_pins [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]]
        set slew [expr {max($slew, [pin_slew $pin])}]
        lassign [$iterm getAvgXY] found x y
        lappend items [list $iterm $x $y]
      }
      if {$slew <= $clock_tree(gate_slew)} {
        lappend records $record
        continue
      }
      lassign [split_groups $items [expr {([llength $items] + 1) / 2}] [expr {1 << 40}]] kept moved
      set net [add_net clk_gated_$clone_index]
      lassign [centroid $moved] x y
      set clone [add_cell $clock_tree(gate_cell) clk_gate_clone_$clone_index [[$driver findITerm CLK] getNet] $net $x $y]
      foreach pin {ENA SE} {
        [$clone findITerm $pin] connect [[$driver findITerm $pin] getNet]
      }
      incr clone_index
      foreach item $moved {
        [lindex $item 0] disconnect
        [lindex $item 0] connect $net
      }
      lappend records [list $driver gate $tap [lmap item $kept {lindex $item 0}]]
      lappend records [list $clone gate $tap [lmap item $moved {lindex $item 0}]]
      incr split
    }
    set leaf_records $records
    puts "gate leaves split for slew, pass $pass: $split"
    if {!$split} {
      break
    }
    detailed_placement
  }
}
split_gate_leaves

# balance
# Level by level from the taps down, each clock buffer steps one size at a
# time towards the median arrival of the registers, judged by the mean arrival
# of the registers below it at SS. A buffer never steps below a size that kept
# its loads within clock_tree(leaf_slew) at SS. Clock gates keep their size,
# and their branches balance them.
proc registers_below {inst} {
  set output [expr {[$inst findITerm GCLK] ne "NULL" ? "GCLK" : "Y"}]
  set pins {}
  foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[string match clk_* [$load getName]] || [string match ICG* [[$load getMaster] getName]]} {
      set pins [concat $pins [registers_below $load]]
    } else {
      lappend pins [string cat [$load getName] / [[$iterm getMTerm] getName]]
    }
  }
  return $pins
}
proc load_pins {inst} {
  set output [expr {[$inst findITerm GCLK] ne "NULL" ? "GCLK" : "Y"}]
  set pins {}
  foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]
    }
  }
  return $pins
}
set levels [dict create tap {} branch {} leaf {}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach {pattern level} {clk_tap_* tap clk_branch_* branch clk_leaf_* leaf} {
    if {[string match $pattern $name]} {
      dict lappend levels $level $inst
    }
  }
}
# clock_tree(balance) legacy keeps release 1.0's balance below; mean replaces
# it by that of flow/clock_balance.tcl: every item against the mean of all
# clock pins, down the levels and back over the branches and leaves.
if {$clock_tree(balance) ni {legacy mean}} {
  error "unknown clock_tree(balance) $clock_tree(balance)"
}
if {$clock_tree(balance) eq "mean"} {
  source flow/clock_balance.tcl
  utl::teeFileBegin $design(build)/6_cts.balance.rpt
  clock_balance placement {tap branch leaf branch leaf}
  utl::teeFileEnd
}
if {$clock_tree(balance) eq "legacy"} {
  # A leaf that clocks port registers is judged by them alone, since the port
  # budgets count from the mean arrival and the other registers only need the
  # skew between them.
  set port_clock_pins [dict create]
  foreach pin [port_registers] {
    dict set port_clock_pins [get_full_name $pin] 1
  }
  set sizes $clock_tree(balance_sizes)
  set smallest [dict create]
  set last_step [dict create]
  set all_registers {}
  set port_leaves 0
  foreach level {tap branch leaf} {
    set below [dict create]
    set loads [dict create]
    foreach inst [dict get $levels $level] {
      set registers [registers_below $inst]
      set step [expr {max(1, [llength $registers] / $clock_tree(balance_samples))}]
      set sample {}
      for {set index 0} {$index < [llength $registers]} {incr index $step} {
        lappend sample [get_pins [lindex $registers $index]]
      }
      if {$level eq "leaf"} {
        set ports [lmap name $registers {
          if {![dict exists $port_clock_pins [string map {\\ {}} $name]]} continue
          get_pins $name
        }]
        if {[llength $ports]} {
          set sample $ports
          incr port_leaves
        }
      }
      dict set below [$inst getName] $sample
      dict set loads [$inst getName] [lmap name [load_pins $inst] {get_pins $name}]
      if {$level eq "tap"} {
        set all_registers [concat $all_registers $sample]
      }
    }
    for {set pass 0} {$pass < $clock_tree(balance_passes)} {incr pass} {
      estimate_parasitics -placement
      sta::worst_slack_cmd max
      if {$pass == 0} {
        set arrivals [lsort -real [lmap pin $all_registers {get_property $pin arrival_max_rise}]]
        set target [lindex $arrivals [expr {[llength $arrivals] / 2}]]
      }
      set changed 0
      foreach inst [dict get $levels $level] {
        set name [$inst getName]
        set pins [dict get $below $name]
        set arrival [expr {[tcl::mathop::+ 0.0 {*}[lmap pin $pins {get_property $pin arrival_max_rise}]] / max(1, [llength $pins])}]
        set slew [tcl::mathfunc::max 0.0 {*}[lmap pin [dict get $loads $name] {pin_slew $pin}]]
        set size [lsearch -exact $sizes [[$inst getMaster] getName]]
        if {$size < 0} {
          error "$name is a [[$inst getMaster] getName], which is not in clock_tree(balance_sizes)"
        }
        if {$slew > $clock_tree(leaf_slew)} {
          dict set smallest $name [expr {$size + 1}]
          set step 1
        } elseif {$arrival > $target + $clock_tree(balance_tolerance)} {
          set step 1
        } elseif {$arrival < $target - $clock_tree(balance_tolerance) && (![dict exists $smallest $name] || $size > [dict get $smallest $name])} {
          set step -1
        } else {
          continue
        }
        # a buffer that turns back has found its size
        if {[dict exists $last_step $name] && [dict get $last_step $name] == -$step && $slew <= $clock_tree(leaf_slew)} {
          continue
        }
        set next [expr {$size + $step}]
        if {$next < 0 || $next >= [llength $sizes]} {
          continue
        }
        replace_cell [get_cells $name] [lindex $sizes $next]
        dict set last_step $name $step
        incr changed
      }
      puts [format "balance of the %s level, pass %d: median register arrival %.1f ps at SS, %d buffers resized" $level $pass $target $changed]
      if {$level eq "leaf" && $pass == 0} {
        puts "leaves judged by their port registers: $port_leaves"
      }
      if {!$changed} {
        break
      }
    }
  }

}
detailed_placement

source flow/scan_enable_structure.tcl

# The clones load the enables, which get their buffers here.
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement

# arrival by tap, gated against ungated
proc report_taps {} {
  global leaf_records clock_tree
  sta::worst_slack_cmd max
  for {set tap 0} {$tap < $clock_tree(taps)} {incr tap} {
    foreach kind {buffer gate macro} {
      set times($tap,$kind) {}
    }
  }
  foreach record $leaf_records {
    lassign $record driver kind tap sinks
    foreach iterm $sinks {
      set pin [get_pins [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]]
      lappend times($tap,$kind) [get_property $pin arrival_max_rise]
    }
  }
  puts "clock arrival at the slow corner by tap (late, rising), ps"
  puts [format "%-4s %11s %11s %11s %11s %11s %11s" tap ungated_min ungated_max gated_min gated_max macro_max tap_skew]
  for {set tap 0} {$tap < $clock_tree(taps)} {incr tap} {
    set row [list $tap]
    foreach kind {buffer gate} {
      if {[llength $times($tap,$kind)]} {
        lappend row [tcl::mathfunc::min {*}$times($tap,$kind)] [tcl::mathfunc::max {*}$times($tap,$kind)]
      } else {
        lappend row 0 0
      }
    }
    lappend row [expr {[llength $times($tap,macro)] ? [tcl::mathfunc::max {*}$times($tap,macro)] : 0}]
    set all [concat $times($tap,buffer) $times($tap,gate)]
    lappend row [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
    puts [format "%-4d %11.1f %11.1f %11.1f %11.1f %11.1f %11.1f" {*}$row]
  }
}

utl::teeFileBegin $design(build)/6_cts.rpt
puts "clock tree, before timing repair"
report_taps
report_clock_arrival clk
report_macro_clock_arrival clk
report_clock_slew
utl::teeFileEnd

# setup repair with propagated clocks
# The constraints are read again for the register nearest the mean arrival
# of the balanced tree.
estimate_parasitics -placement
read_sdc $design(sdc)
estimate_parasitics -placement
repair_timing -setup -setup_margin $clock_tree(setup_margin) -max_passes $clock_tree(repair_passes)

# scan chains by leaf
source flow/scan_restitch.tcl
detailed_placement

# scan links between leaves
# A link between two leaves sees their skew, the 8 ps hold uncertainty and
# the difference between these estimates and extracted wires. Each such link
# whose hold slack is below clock_tree(link_hold_margin) gets delay cells in
# front of its SI pin, sized from their delay at FF, before the general hold
# repair.
estimate_parasitics -placement
set link_cells 0
set links 0
foreach pin [get_pins -hierarchical */SI] {
  set slack [get_property $pin slack_min]
  if {$slack >= $clock_tree(link_hold_margin)} {
    continue
  }
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects $pin]]]]
  }
  set source [net_driver [[$inst findITerm SI] getNet]]
  if {$source eq "NULL" || [[$source getInst] findITerm CLK] eq "NULL"} {
    continue
  }
  if {[[[$source getInst] findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
    continue
  }
  set deficit [expr {$clock_tree(link_hold_margin) - $slack}]
  set added 0
  while {$deficit > 0 && $added < $clock_tree(link_cells_max)} {
    set chosen ""
    foreach {cell delay} $clock_tree(link_delay_cells) {
      set chosen $cell
      set chosen_delay $delay
      if {$delay >= $deficit} {
        break
      }
    }
    insert_buffer -buffer_cell $chosen -load_pins $pin -buffer_name scan_link_$link_cells -net_name scan_link_$link_cells
    set deficit [expr {$deficit - $chosen_delay}]
    incr link_cells
    incr added
  }
  incr links
}
puts "scan links between leaves with delay cells: $links links, $link_cells cells"

# hold repair
estimate_parasitics -placement
repair_timing -hold -hold_margin $clock_tree(hold_margin)
detailed_placement

# Legalizing the repairs moves registers, so the gate leaves are checked
# again, and a branch that a new clone loads beyond clock_tree(leaf_slew) at SS
# takes the next size.
scan_enable_hold 0
split_gate_leaves
scan_enable_hold 1
set sizes $clock_tree(balance_sizes)
for {set pass 0} {$pass < 2} {incr pass} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set upsized 0
  foreach inst [dict get $levels branch] {
    set slew [tcl::mathfunc::max 0.0 {*}[lmap name [load_pins $inst] {pin_slew [get_pins $name]}]]
    set size [lsearch -exact $sizes [[$inst getMaster] getName]]
    if {$slew > $clock_tree(leaf_slew) && $size >= 0 && $size < [llength $sizes] - 1} {
      replace_cell [get_cells [$inst getName]] [lindex $sizes [expr {$size + 1}]]
      incr upsized
    }
  }
  puts "branches upsized for slew after the repairs, pass $pass: $upsized"
  if {!$upsized} {
    break
  }
  detailed_placement
}
# The hold repair and the slew upsizing move registers and load branches, so
# the mean balance runs again over the branches and leaves, and hold is
# repaired once more after it.
if {$clock_tree(balance) eq "mean"} {
  utl::teeFileAppendBegin $design(build)/6_cts.balance.rpt
  clock_balance placement {branch leaf}
  utl::teeFileEnd
  estimate_parasitics -placement
  repair_timing -hold -hold_margin $clock_tree(hold_margin)
  detailed_placement
}
global_connect
check_placement -verbose
set counts [dict create scan_link 0 hold 0]
foreach inst [$block getInsts] {
  foreach prefix {scan_link hold} {
    if {[string match ${prefix}* [$inst getName]]} {
      dict incr counts $prefix
    }
  }
}
puts "hold cells after the clock tree stage: [dict get $counts scan_link] scan link delay cells, [dict get $counts hold] hold buffers"

utl::teeFileAppendBegin $design(build)/6_cts.rpt
puts "after timing repair, placement parasitics"
estimate_parasitics -placement
report_stage
report_scan_enable "placement parasitics"
utl::teeFileEnd

write_db $design(build)/6_cts.odb
