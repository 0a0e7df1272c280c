source flow/settings.tcl

read_db $design(build)/5_1_global_place.odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set report $design(build)/5_2_spares.rpt

if {!$spares(enable)} {
  set channel [open $report w]
  puts $channel "no spare cells (spares(enable) 0)"
  close $channel
  write_db $design(build)/5_2_spares.odb
  exit
}

proc master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name"
  }
  return $master
}

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc centroid {points} {
  if {![llength $points]} {
    error "centroid of nothing"
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  return [list [expr {round($sum_x / [llength $points])}] [expr {round($sum_y / [llength $points])}]]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc register {name} {
  global registers
  if {![dict exists $registers $name]} {
    error "no register $name"
  }
  return [dict get $registers $name]
}

proc registers_like {pattern} {
  global registers
  set found {}
  dict for {name inst} $registers {
    if {[regexp $pattern $name]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "no register matches $pattern"
  }
  return $found
}

# head-side targets
# The accept gate of the change order goes between the three-entry compare
# and its loads in the front queue's read enable and address logic.
source $kit(dir)/liberty_suppressions.tcl
foreach lib $kit(libs_SS) {
  read_liberty $lib
}
source flow/eco_patch.tcl
set accept_points {}
foreach {net loads} $accept_nets {
  lappend accept_points [lrange [[$net getFirstOutput] getAvgXY] 1 2]
  foreach iterm $loads {
    lappend accept_points [lrange [$iterm getAvgXY] 1 2]
  }
}
set free_count [registers_like {^u_issue_queue\.free_count\[}]

set targets {}
set spares(accept_group) [concat $spares(group) $spares(accept_extra)]
lappend targets [list accept accept_group [centroid $accept_points]]
lappend targets [list free_count group [centroid [lmap inst $free_count {center $inst}]]]

# compare groups
# One stands at each pair of rob_id bits of a head slot, between the slot's
# bits and the reorder head's, and a reduction group at the middle of each
# slot.
for {set slot 0} {$slot < 3} {incr slot} {
  set slot_points {}
  for {set first 0} {$first < $revision_b(rob_id_bits)} {incr first 2} {
    set points {}
    foreach bit [list $first [expr {$first + 1}]] {
      if {$bit >= $revision_b(rob_id_bits)} {
        continue
      }
      set index [expr {$slot * $revision_b(slot_bits) + $revision_b(rob_id_lsb) + $bit}]
      lappend points [center [register u_front_queue.head_slot\[$index\]]]
      lappend points [center [register u_reorder_buffer.rob_head\[$bit\]]]
    }
    lappend targets [list compare_${slot}_[expr {$first / 2}] compare_group [centroid $points]]
    lappend slot_points {*}$points
  }
  lappend slot_points [center [register u_front_queue.head_slot_valid\[$slot\]]]
  lappend targets [list compare_${slot}_reduction reduction_group [centroid $slot_points]]
}

# head-side count against the patch
# Whatever the head-side groups lack of margin times the patch joins the free
# count group.
set have [dict create]
foreach target $targets {
  foreach {type count} $spares([lindex $target 1]) {
    dict incr have $type $count
  }
}
set extra {}
foreach {type count} $spares(patch) {
  set need [expr {int(ceil($count * $spares(margin)))}]
  set held [expr {[dict exists $have $type] ? [dict get $have $type] : 0}]
  if {$held < $need} {
    lappend extra $type [expr {$need - $held}]
  }
}
set spares(free_count_group) [concat $spares(group) $extra]
lset targets 1 1 free_count_group

# grid
# Grid points over a macro, or within channel_clearance of one or of the
# channel between two, are left out.
set keep_out {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
foreach box $macros {
  lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach other $macros {
    set gap [expr {[$other xMin] - [$box xMax]}]
    if {$gap > 0 && $gap <= round($floorplan(channel) * $dbu) + 1
        && [$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]} {
      lappend keep_out [list [$box xMax] [expr {max([$box yMin], [$other yMin])}] [$other xMin] [expr {min([$box yMax], [$other yMax])}]]
    }
  }
}
set clearance [expr {round($spares(channel_clearance) * $dbu)}]
proc kept_out {x_min y_min x_max y_max} {
  global keep_out clearance
  foreach box $keep_out {
    lassign $box box_x_min box_y_min box_x_max box_y_max
    if {$x_min < $box_x_max + $clearance && $x_max > $box_x_min - $clearance
        && $y_min < $box_y_max + $clearance && $y_max > $box_y_min - $clearance} {
      return 1
    }
  }
  return 0
}

proc group_width {contents} {
  global kit
  set width [[master [lindex $kit(tie_low) 0]] getWidth]
  foreach {type count} $contents {
    incr width [expr {$count * [[master $type] getWidth]}]
  }
  return $width
}

set core [$block getCoreArea]
set pitch [expr {round($spares(grid_pitch) * $dbu)}]
set grid_width [group_width $spares(group)]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows_y {}
for {set row 0} {$row < $spares(grid_rows)} {incr row} {
  lappend rows_y [expr {[$core yMin] + round(($row + 0.5) * [$core dy] / $spares(grid_rows))}]
}
set column 0
for {set x [expr {[$core xMin] + $pitch / 2}]} {$x + $grid_width / 2 < [$core xMax]} {incr x $pitch} {
  set row 0
  foreach y $rows_y {
    if {![kept_out [expr {$x - $grid_width / 2}] [expr {$y - $row_height}] [expr {$x + $grid_width / 2}] [expr {$y + $row_height}]]} {
      lappend targets [list grid_${row}_$column group [list $x $y]]
    }
    incr row
  }
  incr column
}

# rows by height, for the orientation of a placed group
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}

proc row_at {x y width} {
  global rows
  set best {}
  set best_distance {}
  dict for {row_y spans} $rows {
    foreach span $spans {
      lassign $span x_min x_max orient site
      if {$x_max - $x_min < $width} {
        continue
      }
      set left [expr {min(max($x - $width / 2, $x_min), $x_max - $width)}]
      set left [expr {$x_min + (($left - $x_min) / $site) * $site}]
      set distance [expr {abs($row_y - $y) + abs($left + $width / 2 - $x)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best [list $left $row_y $orient]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no row holds a group of width $width"
  }
  return $best
}

# groups
# Every input is tied low by the group's tie cell and outputs stay open. The
# flop's data input is tied too, and its clock, scan enable and scan output
# are connected, so that the tree builder and the scan stitch take it as a
# register. Combinational spares, ties and tie nets are dont_touch, so that
# repair leaves them alone.
set clock_net [[$block findBTerm [exec jq -r {.clocks[0].port} design.json]] getNet]
set enable_net [[$block findBTerm $scan(enable)] getNet]
set tie_master [master [lindex $kit(tie_low) 0]]
set tie_pin [lindex $kit(tie_low) 1]
set placed {}
set spare_cells {}
set untouched {}
set tie_nets {}
set by_type [dict create]
set area 0
foreach target $targets {
  lassign $target name kind point
  set contents $spares($kind)
  set width [group_width $contents]
  lassign [row_at {*}$point $width] x y orient
  set prefix $spares(prefix)$name

  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  set low [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm $tie_pin] connect $low
  set cells [list $tie]
  set index 0
  foreach {type count} $contents {
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block [master $type] ${prefix}_$index]
      if {[$inst findITerm CLK] ne "NULL"} {
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm D] connect $low
        [$inst findITerm SE] connect $enable_net
        [$inst findITerm QN] connect [odb::dbNet_create $block ${prefix}_scan_$index]
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $low
          }
        }
        lappend untouched $inst
      }
      lappend cells $inst
      dict incr by_type $type
      incr index
    }
  }
  lappend untouched $tie
  lappend tie_nets $low

  foreach inst $cells {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
    set area [expr {$area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
  }
  lappend spare_cells {*}$cells
  lappend placed [list $name $kind $point [llength $cells] $width]
}

# tap buffers
# The compare of a metal-only change reads each reorder head bit from a tap
# on its register's output (output open), never from the register itself.
# The tap starts on the register's place, and the placement stage puts it
# against the register (flow/taps.tcl).
set taps {}
foreach name $spares(tap_registers) {
  set register [register $name]
  regsub {^.*\.} $name "" short
  set tap [odb::dbInst_create $block [master $spares(tap_cell)] $spares(prefix)tap_[string map {[ _ ] ""} $short]]
  [$tap findITerm A] connect [[$register findITerm QN] getNet]
  odb::dbStringProperty_create $tap tap_register [$register getName]
  set box [$register getBBox]
  $tap setOrient [$register getOrient]
  $tap setLocation [$box xMax] [$box yMin]
  $tap setPlacementStatus PLACED
  set area [expr {$area + [[$tap getMaster] getWidth] * double([[$tap getMaster] getHeight])}]
  lappend untouched $tap
  lappend spare_cells $tap
  lappend taps $tap
}

# global_connect skips dont_touch instances, so the supplies are connected first.
global_connect
foreach inst $untouched {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}
foreach inst $spare_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}

# share of the standard-cell area
set logic_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && ![string match $spares(prefix)* [plain_name $inst]]} {
    set logic_area [expr {$logic_area + [$master getWidth] * double([$master getHeight])}]
  }
}
set share [expr {$area / $logic_area}]

set channel [open $report w]
puts $channel [format "%-24s %-18s %9s %9s %6s %8s" group kind x y cells width]
foreach entry $placed {
  lassign $entry name kind point cells width
  puts $channel [format "%-24s %-18s %9.2f %9.2f %6d %8.2f" $name $kind [expr {[lindex $point 0] / $dbu}] \
    [expr {[lindex $point 1] / $dbu}] $cells [expr {$width / $dbu}]]
}
puts $channel ""
puts $channel "accept gate: [llength $accept_points] pins of the three-entry compare and its loads"
puts $channel "head side against the patch (need = margin x patch):"
foreach {type count} $spares(patch) {
  set held [expr {[dict exists $have $type] ? [dict get $have $type] : 0}]
  foreach {extra_type extra_count} $extra {
    if {$extra_type eq $type} {
      incr held $extra_count
    }
  }
  puts $channel [format "  %-22s patch %3d need %3d head side %3d" $type $count [expr {int(ceil($count * $spares(margin)))}] $held]
}
puts $channel "tap buffers ([llength $taps], $spares(tap_cell)):"
foreach tap $taps {
  puts $channel "  [$tap getName] on [[[$tap findITerm A] getNet] getName]"
}
puts $channel "spare cells by type:"
dict for {type count} $by_type {
  puts $channel [format "  %-22s %4d" $type $count]
}
puts $channel [format "groups %d, spare cells %d, %d taps and %d ties, area %.2f um2, %.2f%% of the other standard cells (%.1f um2)" \
  [llength $placed] [tcl::mathop::+ {*}[dict values $by_type]] [llength $taps] [llength $placed] [expr {$area / $dbu / $dbu}] \
  [expr {100 * $share}] [expr {$logic_area / $dbu / $dbu}]]
close $channel
puts [exec cat $report]

if {$share > $spares(max_share)} {
  error [format "spare cells take %.2f%% of the standard-cell area, over %.2f%%" [expr {100 * $share}] [expr {100 * $spares(max_share)}]]
}

write_db $design(build)/5_2_spares.odb
