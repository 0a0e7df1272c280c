source flow/settings.tcl
source flow/eco_route.tcl
source flow/clock_clear.tcl

set input $design(build)/9_final.odb
set output [file join [file dirname $design(build)] $design(name)_b]
if {[info exists ::env(REVISION_B)]} {
  set output $::env(REVISION_B)
}
file mkdir $output
foreach view {odb cells accept rpt drc.rpt route.log failed.odb congestion.rpt} {
  file delete -force $output/8_eco.$view
}

read_db $input
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# The stage reads cell functions only, so one corner is enough.
set corners slow
source flow/corners.tcl
set report $output/8_eco.rpt

source flow/eco_patch.tcl

lassign [snapshot] cells_before nets_before

foreach {layer adjustment} $placement(layer_adjustment) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# new cells
# A new cell u_NAME drives the net NAME. The netlist writer gives a net and a
# cell of one name the same Verilog identifier, which Yosys refuses.
set added {}
proc add_cell {name master connections} {
  global block added
  foreach taken [list [$block findInst u_$name] [$block findNet $name]] {
    if {$taken ne "NULL"} {
      error "$name is taken in the database"
    }
  }
  set library_master [[ord::get_db] findMaster $master]
  if {$library_master eq "NULL"} {
    error "no master $master"
  }
  set inst [odb::dbInst_create $block $library_master u_$name]
  set net [odb::dbNet_create $block $name]
  foreach {pin connected} $connections {
    [$inst findITerm $pin] connect $connected
  }
  [$inst findITerm Y] connect $net
  lappend added $inst
  return $net
}

# true value of an inverted register output, from an inverter that
# synthesis already hangs on it where one exists
proc true_value {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [combinational $inst] && [$inst findITerm Y] ne "NULL"
        && [function_of [[$inst getMaster] getName] Y] eq "!A"} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return [add_cell [string map {\\ "" [ _ ] "" . _} [$net getName]]_true $revision_b(inverter) [list A $net]]
}

# reorder head against the head group
# A head register bit and a reorder head bit are both read inverted, so
# their XOR is the difference of the true values. Each slot's compare sits
# at its head register bit. Every reorder head bit gets a buffer beside its
# register, so that the compares and their wires do not load the register's
# own paths into the reorder control and the counters, and a repeater at each
# slot bit that lies further than revision_b(buffer_distance) beyond the last
# buffer. No new wire is then much longer than that distance.
set placed_at [dict create]
proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}
set limit [expr {$revision_b(buffer_distance) * $dbu}]
for {set bit 0} {$bit < $revision_b(rob_id_bits)} {incr bit} {
  set node [lindex $rob_head_qn $bit]
  set node_at [lrange [[$node getFirstOutput] getAvgXY] 1 2]
  set register_at $node_at
  set node [add_cell rob_head_buffer_$bit $revision_b(buffer) [list A $node]]
  dict set placed_at [lindex $added end] $register_at
  set loads {}
  foreach slot {0 1 2} {
    set load_at [lrange [[[lindex $slot_qn $slot $bit] getFirstOutput] getAvgXY] 1 2]
    lappend loads [list $slot $load_at [distance $register_at $load_at]]
  }
  foreach load [lsort -integer -index 2 $loads] {
    lassign $load slot load_at
    if {[distance $node_at $load_at] > $limit} {
      set node [add_cell rob_head_repeater_${bit}_$slot $revision_b(buffer) [list A $node]]
      dict set placed_at [lindex $added end] $load_at
      set node_at $load_at
    }
    set tap($bit,$slot) $node
  }
}

set holds {}
for {set slot 0} {$slot < 3} {incr slot} {
  set differs {}
  for {set bit 0} {$bit < $revision_b(rob_id_bits)} {incr bit} {
    lappend differs [add_cell rob_differs_${slot}_$bit XOR2x2_ASAP7_75t_L \
      [list A [lindex $slot_qn $slot $bit] B $tap($bit,$slot)]]
  }
  set low [add_cell rob_differs_${slot}_low OR4x2_ASAP7_75t_L \
    [list A [lindex $differs 0] B [lindex $differs 1] C [lindex $differs 2] D [lindex $differs 3]]]
  set high [add_cell rob_differs_${slot}_high OR3x2_ASAP7_75t_L \
    [list A [lindex $differs 4] B [lindex $differs 5] C [lindex $differs 6]]]
  lappend holds [add_cell head_holds_oldest_$slot NOR3x2_ASAP7_75t_L \
    [list A [lindex $valid_qn $slot] B $low C $high]]
}
set head_holds_oldest [add_cell head_holds_oldest OR3x2_ASAP7_75t_L \
  [list A [lindex $holds 0] B [lindex $holds 1] C [lindex $holds 2]]]

# five free entries after the claimed ones
# free >= 8, or free[2] with the low bits that claimed + 5 asks for:
# free[1] or free[0] at claimed 0, free[1] at 1, both at 2, never at 3.
set free {}
foreach net $free_qn {
  lappend free [true_value $net]
}
lassign $claimed_qn claimed_low_qn claimed_high_qn
set low_pair [add_cell accept_five_low OA21x2_ASAP7_75t_L \
  [list A1 $claimed_high_qn A2 [lindex $free 1] B [lindex $free 0]]]
set low_bits [add_cell accept_five_bits AO22x2_ASAP7_75t_L \
  [list A1 $claimed_high_qn A2 [lindex $free 1] B1 $claimed_low_qn B2 $low_pair]]
set five_free [add_cell accept_entries_free AO211x2_ASAP7_75t_L \
  [list A1 [lindex $free 2] A2 $low_bits B [lindex $free 3] C [lindex $free 4]]]

lassign [truth_tables $count_inputs] tables
if {[dict get $tables $five_free] != [count_compare $count_inputs $count_bits 5]} {
  error "the five-entry compare built here differs from free >= claimed + 5"
}

# accept
# Five free entries imply three, so the accept becomes
# five_free || (head_holds_oldest && three_free), one gate on each net that
# carries the three-entry compare into the accept logic.
set accept_cells {}
set index 0
foreach {net loads} $accept_nets {
  set gated [add_cell head_accept_entries_$index AO21x2_ASAP7_75t_L \
    [list A1 $head_holds_oldest A2 $net B $five_free]]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $gated
  }
  lappend accept_cells [lindex $added end]
  incr index
}

# targets
# The reorder head buffers and repeaters aim where they were put, and the
# accept gates at their loads, beside the front queue's read-enable logic. A
# cell that reads nets that existed before aims at the mean of their drivers,
# so that those nets only get a short branch. The others aim at the mean of
# the other pins on their nets.
set fixed [dict create]
dict for {inst point} $placed_at {
  dict set fixed $inst [list $point]
}
foreach inst $accept_cells {
  set points {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend points [lrange [$iterm getAvgXY] 1 2]
    }
  }
  dict set fixed $inst $points
}
foreach inst $added {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [dict exists $nets_before [$net getName]]} {
      lappend points [lrange [[$net getFirstOutput] getAvgXY] 1 2]
    }
  }
  if {![dict exists $fixed $inst] && [llength $points]} {
    dict set fixed $inst $points
  }
}

proc mean {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

set target [dict create]
dict for {inst points} $fixed {
  dict set target $inst [mean $points]
}
set start [mean [dict values $target]]
foreach inst $added {
  if {![dict exists $target $inst]} {
    dict set target $inst $start
  }
}
for {set pass 0} {$pass < $revision_b(target_passes)} {incr pass} {
  foreach inst $added {
    if {[dict exists $fixed $inst]} {
      continue
    }
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $target $other_inst]} {
          lappend points [dict get $target $other_inst]
        } else {
          lappend points [lrange [$other getAvgXY] 1 2]
        }
      }
    }
    dict set target $inst [mean $points]
  }
}

# free sites
# After the finish stage every free site holds a filler or decap cell, so
# the free sites are the runs of those cells in each row. A new cell takes
# the nearest run as wide as itself, so that no filler has to be added, and
# cuts into a longer run only where the nearest exact run lies more than
# revision_b(split_cost) um further away. It takes only sites whose pin
# access is clear of clock wires on M1 to M3 (flow/clock_clear.tcl), so that
# the route leaves every clock wire as revision A has it.
set blocked [clock_blocked_rows $block $revision_b(clock_clearance)]
set runs_near_clock 0
set spacers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lassign [$inst getLocation] x y
    dict lappend spacers $y [list $x [[$inst getMaster] getWidth] $inst]
  }
}
dict for {y row} $spacers {
  dict set spacers $y [lsort -integer -index 0 $row]
}

proc free_site {width height target_x target_y window} {
  global spacers revision_b dbu blocked runs_near_clock
  set best {}
  set best_cost {}
  dict for {y row} $spacers {
    if {abs($y + $height / 2 - $target_y) > $window} {
      continue
    }
    set count [llength $row]
    for {set first 0} {$first < $count} {incr first} {
      lassign [lindex $row $first] x spacer_width
      if {abs($x + $width / 2 - $target_x) > $window} {
        continue
      }
      set end [expr {$x + $spacer_width}]
      set last $first
      while {$end - $x < $width && $last + 1 < $count} {
        lassign [lindex $row [expr {$last + 1}]] next_x next_width
        if {$next_x != $end} {
          break
        }
        incr last
        set end [expr {$next_x + $next_width}]
      }
      if {$end - $x < $width} {
        continue
      }
      if {![clock_clear_span $blocked $y $x [expr {$x + $width}]]} {
        incr runs_near_clock
        continue
      }
      set cost [expr {abs($x + $width / 2 - $target_x) + abs($y + $height / 2 - $target_y)}]
      if {$end - $x > $width} {
        set cost [expr {$cost + $revision_b(split_cost) * $dbu}]
      }
      if {$best_cost eq "" || $cost < $best_cost} {
        set best_cost $cost
        set best [list $x $y [[lindex $row $first 2] getOrient]]
      }
    }
  }
  return $best
}

# Filler and decap cells under a new cell are removed. The refill after
# routing covers what is left of a run.
set spacers_removed 0
proc clear_under {inst} {
  global spacers spacers_removed
  set box [$inst getBBox]
  set y [$box yMin]
  if {![dict exists $spacers $y]} {
    return
  }
  set kept {}
  foreach spacer [dict get $spacers $y] {
    lassign $spacer x width spacer_inst
    if {$x < [$box xMax] && $x + $width > [$box xMin]} {
      odb::dbInst_destroy $spacer_inst
      incr spacers_removed
    } else {
      lappend kept $spacer
    }
  }
  dict set spacers $y $kept
}

foreach inst $added {
  set master [$inst getMaster]
  lassign [dict get $target $inst] target_x target_y
  set site {}
  for {set window [expr {$revision_b(site_window) * $dbu}]} {$site eq ""} {set window [expr {$window * 2}]} {
    set site [free_site [$master getWidth] [$master getHeight] $target_x $target_y $window]
    if {$site eq "" && $window > [[$block getDieArea] dx]} {
      error "no free site for [$inst getName]"
    }
  }
  lassign $site x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  clear_under $inst
  puts [format "%s (%s) at (%.3f, %.3f), %.1f um from its target" [$inst getName] [$master getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [expr {(abs($x + [$master getWidth] / 2 - $target_x) + abs($y + [$master getHeight] / 2 - $target_y)) / double($dbu)}]]
}

# legalization
# Only the new cells may move. Every other placed cell is locked for the
# legalizer and released after it.
set new_cells [dict create]
foreach inst $added {
  dict set new_cells $inst 1
}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $new_cells $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $added {
  clear_under $inst
}
set near_clock {}
foreach inst $added {
  set box [$inst getBBox]
  if {![clock_clear_span $blocked [$box yMin] [$box xMin] [$box xMax]]} {
    lappend near_clock [$inst getName]
  }
}

# wires of the touched nets
lassign [snapshot] cells_after nets_after
set changed [changed_cells $cells_before $cells_after]
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [dict get $nets_after $name]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $changed [[$iterm getInst] getName]]} {
      set touched 1
      break
    }
  }
  if {!$touched} {
    continue
  }
  incr rerouted
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -verbose -congestion_report_file $output/8_eco.congestion.rpt

# fill
# The fill stays where it was, except under the new cells. filler_placement
# covers what is left of a run, and global_connect ties the new cells'
# supply pins.
filler_placement $finish(fill_cells)
global_connect
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}
check_placement -verbose

# detailed route
set route_start [clock seconds]
lassign [route_changed_nets $output] violations boundary_count
set route_minutes [expr {([clock seconds] - $route_start) / 60.0}]

# cells added and moved
lassign [snapshot] cells_final nets_final
set channel [open $output/8_eco.cells w]
set count(added) 0
set count(moved) 0
set count(fill) 0
dict for {name state} $cells_final {
  lassign $state master x y
  if {![dict exists $cells_before $name]} {
    set kind added
    if {[[[$block findInst $name] getMaster] getType] eq "CORE_SPACER"} {
      incr count(fill)
    }
  } elseif {[dict get $cells_before $name] ne $state} {
    set kind moved
  } else {
    continue
  }
  incr count($kind)
  puts $channel [format "%s %s %s %.3f %.3f" $kind [string map {\\ ""} $name] $master [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts $channel "total added $count(added) moved $count(moved)"
close $channel
set removed 0
dict for {name state} $cells_before {
  if {![dict exists $cells_final $name]} {
    incr removed
  }
}

# accept path pins for the timing report of both revisions
set channel [open $output/8_eco.accept w]
puts $channel "revision_a [lmap {net loads} $accept_nets {$net getName}]"
puts $channel "revision_b [lmap inst $accept_cells {string cat [$inst getName] /Y}]"
puts $channel "terms u_head_holds_oldest/Y u_accept_entries_free/Y"
close $channel

utl::teeFileBegin $report
puts "revision B by engineering change on $input"
foreach {net loads} $accept_nets {
  puts "  three-entry compare [$net getName], [llength $loads] loads moved to the accept gate"
}
puts "  cells added                            $count(added), of them $count(fill) fill"
puts "  cells moved                            $count(moved)"
puts "  new cells within clearance of a clock  [llength $near_clock] [join $near_clock { }]"
puts "  free runs passed over near a clock     $runs_near_clock"
puts "  fill cells removed                     $removed"
puts "  nets routed again                      $rerouted, and $boundary_count with wires cut inside a pin"
puts [format "  detailed route                         %.1f min" $route_minutes]
puts "  detailed route violations              $violations"
check_antennas
utl::teeFileEnd

if {$violations} {
  write_db $output/8_eco.failed.odb
  error "detailed route left $violations violations"
}
write_db $output/8_eco.odb
