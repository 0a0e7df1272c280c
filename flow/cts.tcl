source flow/settings.tcl

read_db $design(build)/5_place.odb
set block [ord::get_db_block]
set corners $clock_tree(corners)
source flow/corners.tcl
read_sdc $design(sdc)
set_dont_use $placement(dont_use)

# macro clock pins
# The tree builder would put the macros on a tree of their own, clocked well
# apart from the registers. Their clock pins are taken off the clock before
# the tree is built and hung on register leaves after it.
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $kit(macro)} {
    continue
  }
  foreach name $clock_tree(macro_clock_pins) {
    set iterm [$inst findITerm $name]
    lappend macro_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

# clock tree
repair_clock_inverters
clock_tree_synthesis \
  -root_buf $clock_tree(root_buffer) \
  -buf_list $clock_tree(buffers) \
  -sink_clustering_enable \
  -sink_clustering_size $clock_tree(cluster_size) \
  -sink_clustering_max_diameter $clock_tree(cluster_diameter) \
  -dont_use_dummy_load \
  -repair_clock_nets

# macro clock pins
# A macro's two clock pins weigh as much as a hundred flops, too much for a
# leaf. Each macro gets a buffer of its own, fed from the net that feeds the
# nearest register leaf buffer, so that it sits at the leaves' depth. The tree
# builder splits a clock net that also feeds clock gates and names the
# register half ROOT_regs.
proc leaf_buffers {root} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {![string match "clknet_*_$root" $name] && ![string match "clknet_*_${root}_regs" $name]} {
      continue
    }
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers && $driver ne "" && [[$driver findITerm A] getNet] ne "NULL"} {
      lappend leaves $driver
    }
  }
  return $leaves
}

set macro_clock_master [[ord::get_db] findMaster $clock_tree(macro_buffer)]
set macro_index 0
foreach {iterm root} [join $macro_pins] {
  set macro [$iterm getInst]
  if {![info exists macro_buffer($macro)]} {
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach leaf [leaf_buffers $root] {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    set feed [[$best findITerm A] getNet]
    set buffer [odb::dbInst_create $block $macro_clock_master clkbuf_macro_$macro_index]
    set net [odb::dbNet_create $block clknet_macro_$macro_index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set macro_buffer($macro) $net
    puts "[$macro getName]: clkbuf_macro_$macro_index fed from [$feed getName], beside [$best getName]"
    incr macro_index
  }
  $iterm connect $macro_buffer($macro)
}

detailed_placement
estimate_parasitics -placement

# clock leaf slew
# The specification holds clock pins to 60 ps at TT, and this stage loads SS
# and FF only. A tree net whose sinks see more than clock_tree(leaf_slew) at SS
# on placement parasitics gets the next larger buffer, up to two steps. Run 06
# read about 0.85 times this figure at TT after global routing.
set sizes [concat $clock_tree(buffers) $clock_tree(root_buffer)]
set scene [list [sta::find_scene slow]]
set upsized 0
for {set step 0} {$step < 2} {incr step} {
  set changed 0
  foreach net [get_nets clknet_*] {
    set driver ""
    set worst 0.0
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] eq "output"} {
        set driver [get_cells -of_objects $pin]
        continue
      }
      foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
          set worst [expr {max($worst, [$vertex slew_scenes_string $edge $scene max false 3])}]
        }
      }
    }
    if {$driver eq "" || $worst <= $clock_tree(leaf_slew)} {
      continue
    }
    set size [lsearch -exact $sizes [get_property $driver ref_name]]
    if {$size < 0 || $size == [llength $sizes] - 1} {
      puts [format "clock net %s: %.1f ps at SS, driver %s not upsized" [get_full_name $net] $worst [get_property $driver ref_name]]
      continue
    }
    replace_cell $driver [lindex $sizes [expr {$size + 1}]]
    incr changed
  }
  if {!$changed} {
    break
  }
  incr upsized $changed
  detailed_placement
  estimate_parasitics -placement
}
puts "clock buffers upsized for leaf slew: $upsized"

utl::teeFileBegin $design(build)/6_cts.rpt
puts "clock tree, before timing repair"
report_clock_arrival clk
report_macro_clock_arrival clk
report_clock_slew
report_cts
utl::teeFileEnd

# timing repair with propagated clocks
# The constraints switch to propagated clocks and take the port budgets from
# the built tree when they are read again.
# The constraints set a load on every port, the supply ports too, and
# OpenSTA stops with signal 11 on those once its timing graph exists. The
# graph is dropped before the constraints are read again.
set ::clock_tree_built 1
sta::network_changed
read_sdc $design(sdc)
estimate_parasitics -placement
repair_timing -setup -setup_margin $clock_tree(setup_margin) -max_passes $clock_tree(repair_passes)

# scan shift hold
# Each chain link runs straight from a flop output to the next SI pin, and
# with the clock propagated most links miss hold at the fast corner by a few
# ps. A buffer goes in front of every such SI pin at once; the hold repair
# then takes the rest, which it would otherwise do one endpoint at a time.
set links 0
foreach pin [get_pins -hierarchical */SI] {
  if {[get_property $pin slack_min] < $clock_tree(hold_margin)} {
    insert_buffer -buffer_cell $clock_tree(hold_buffer) -load_pins $pin -buffer_name scan_hold_$links -net_name scan_hold_$links
    incr links
  }
}
puts "scan links buffered for hold: $links"
repair_timing -hold -hold_margin $clock_tree(hold_margin)
detailed_placement
global_connect
check_placement -verbose

utl::teeFileAppendBegin $design(build)/6_cts.rpt
puts "after timing repair, placement parasitics"
estimate_parasitics -placement
report_stage
utl::teeFileEnd

write_db $design(build)/6_cts.odb
