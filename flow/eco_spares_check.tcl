source flow/settings.tcl

# the router's check of one route of the metal-only revision B
# The router does not check the corner-to-corner rules of M2 to M4 against
# special wires, and every held net is special during the route: run 22's
# first metal-only route counted no violation and left 15 corner spacing
# misses between routed and held wires, which sign-off found. The router's
# own check, in a session of its own on the routed database with every wire
# ordinary, finds them (20 on that route); in the route's own session it read
# the held nets as special still and found none. Misses between two nets that
# the change neither touches nor releases are revision A's and are not counted.
#
# Each miss on the change is repaired at its cause for the next round, which
# maps and routes the change afresh (flow/eco_spares.tcl): a miss at a pin of
# a spare that the change uses gives that spare up, so that the gate takes
# another of its type; a miss against an untouched signal net releases that
# net into the route, where the router sees both nets as ordinary; any other
# miss (against a clock or supply wire, or at a fixed cell's pin) blocks its
# box on its layer, widened by metal(block_margin) um. After metal(rounds)
# rounds a miss stops the flow.
set output $::env(REVISION_B)
set round $::env(METAL_ROUND)
file delete -force $output/8_eco.odb
read_db $output/8_eco.routed.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round($metal(block_margin) * $dbu)}]
set_routing_layers -signal $placement(min_layer)-$placement(max_layer) -clock $clock_tree(min_layer)-$placement(max_layer)

proc read_list {file} {
  if {![file exists $file]} {
    return {}
  }
  set stream [open $file]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  return [lmap line $lines {expr {$line eq "" ? [continue] : $line}}]
}
set touched [dict create]
foreach name [read_list $output/8_eco.touched] {
  dict set touched $name 1
}
if {![dict size $touched]} {
  error "no touched net listed in $output/8_eco.touched"
}
set released [read_list $output/8_eco.released]
foreach name $released {
  dict set touched $name 1
}
set blocks [read_list $output/8_eco.blocks]

# the touched nets' pins, widened by 2 um
set xs {}
set ys {}
dict for {name -} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "touched net $name is not in the database"
  }
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set area [list [expr {[lindex $xs 0] - 2 * $dbu}] [expr {[lindex $ys 0] - 2 * $dbu}] \
               [expr {[lindex $xs end] + 2 * $dbu}] [expr {[lindex $ys end] + 2 * $dbu}]]

# misses on the change: type, nets, box in um, layer, other sources
proc touched_misses {report} {
  global touched
  if {![file exists $report]} {
    error "the router's check wrote no report $report"
  }
  set misses {}
  set kind ""
  set sources {}
  set others {}
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> kind]} {
      set sources {}
      set others {}
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> text]} {
      foreach item [split [string trim $text] " "] {
        if {[string match net:* $item]} {
          lappend sources [string range $item 4 end]
        } elseif {$item ne ""} {
          lappend others $item
        }
      }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
      lappend misses [list $kind $sources [list $x1 $y1 $x2 $y2] $layer $others]
    } elseif {[string trim $line] ne ""} {
      error "unread line in $report: $line"
    }
  }
  close $stream
  set found {}
  foreach miss $misses {
    foreach name [lindex $miss 1] {
      if {[dict exists $touched $name]} {
        lappend found $miss
        break
      }
    }
  }
  return [list [llength $misses] $found]
}

# The check cuts the area into tiles of 7 global-route cells, and a via pad
# on a tile line reads as a shape of its own: all four corner spacing
# markers of run 22's revision A were of that kind, and none came back with
# other cells. A miss counts only when it recurs with the default cells and
# with cells of 500 and 650 nm, as in sign-off's routing check.
set grid [$block getGCellGrid]
set die [$block getDieArea]
set counts {}
set found {}
foreach step {default 500 650} {
  if {$step ne "default"} {
    $grid resetGrid
    $grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
    $grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
  }
  set report $output/8_eco.check_${round}_$step.rpt
  file delete -force $report
  drt::check_drc -box $area -output_file $report
  lassign [touched_misses $report] count misses
  lappend counts $count
  lappend found $misses
}
proc miss_key {miss} {
  lassign $miss kind sources box layer
  return [list $kind [lsort $sources] $box $layer]
}
set misses [lindex $found 0]
set touched_misses {}
foreach miss $misses {
  set key [miss_key $miss]
  set recurs 1
  foreach other [lrange $found 1 end] {
    if {[lsearch -exact [lmap item $other {miss_key $item}] $key] < 0} {
      set recurs 0
    }
  }
  if {$recurs} {
    lappend touched_misses $miss
  }
}
set tile_only [expr {[llength $misses] - [llength $touched_misses]}]

# spares that the change uses, taps aside, since a tap has no twin
set used {}
foreach entry [read_list $output/8_eco.map] {
  set name [lindex $entry 2]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "spare $name of the map is not in the database"
  }
  if {![string match $spares(prefix)tap_* $name]} {
    lappend used $inst
  }
}
set near [expr {round(0.02 * $dbu)}]
proc spare_at {box} {
  global used dbu near
  lassign $box x1 y1 x2 y2
  set x [expr {round(($x1 + $x2) / 2.0 * $dbu)}]
  set y [expr {round(($y1 + $y2) / 2.0 * $dbu)}]
  foreach inst $used {
    set cell [$inst getBBox]
    if {$x >= [$cell xMin] - $near && $x <= [$cell xMax] + $near && $y >= [$cell yMin] - $near && $y <= [$cell yMax] + $near} {
      return $inst
    }
  }
  return ""
}

# repairs, in order of cause
set exclude [dict create]
set release [dict create]
set block_boxes {}
set repairs {}
foreach miss $touched_misses {
  lassign $miss kind sources box layer others
  set spare [spare_at $box]
  set neighbours {}
  foreach name $sources {
    if {[dict exists $touched $name]} {
      continue
    }
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {CLOCK POWER GROUND}} {
      lappend neighbours $name
    }
  }
  if {$spare ne ""} {
    dict set exclude [$spare getName] 1
    lappend repairs "$kind on $layer at ([join $box {, }]) um: [join $sources {, }]: spare [$spare getName] given up"
  } elseif {[llength $neighbours]} {
    foreach name $neighbours {
      dict set release $name 1
    }
    lappend repairs "$kind on $layer at ([join $box {, }]) um: [join $sources {, }]: released [join $neighbours {, }]"
  } else {
    lassign $box x1 y1 x2 y2
    lappend block_boxes [list $layer [expr {round($x1 * $dbu) - $margin}] [expr {round($y1 * $dbu) - $margin}] \
                                     [expr {round($x2 * $dbu) + $margin}] [expr {round($y2 * $dbu) + $margin}]]
    lappend repairs "$kind on $layer at ([join $box {, }]) um: [join [concat $sources $others] {, }]: access blocked"
  }
}

set channel [open $output/8_eco.rounds.txt a]
puts $channel "round $round: the router's check found [join $counts /] misses over the touched nets' area (cells of 570, 500 and 650 nm), [llength $touched_misses] on touched or released nets in all three, $tile_only more with the default cells only"
foreach repair $repairs {
  puts $channel "  $repair"
}
close $channel

if {[llength $touched_misses]} {
  if {$round + 1 >= $metal(rounds)} {
    write_db $output/8_eco.failed.odb
    error "[llength $touched_misses] misses on the change after round $round, the last of $metal(rounds)"
  }
  if {[dict size $release] > $metal(release_limit)} {
    write_db $output/8_eco.failed.odb
    error "round $round would release [dict size $release] nets, over metal(release_limit) $metal(release_limit)"
  }
  set channel [open $output/8_eco.excluded a]
  foreach name [dict keys $exclude] {
    puts $channel $name
  }
  close $channel
  set channel [open $output/8_eco.released a]
  foreach name [dict keys $release] {
    puts $channel $name
  }
  close $channel
  set channel [open $output/8_eco.blocks a]
  foreach entry $block_boxes {
    puts $channel $entry
  }
  close $channel
  exit
}

# no miss on the change: the blocks go, and the route is the ECO's result
set ours [dict create]
foreach entry $blocks {
  dict set ours $entry 1
}
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set key [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[dict exists $ours $key]} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
if {$removed != [dict size $ours]} {
  error "removed $removed of the route's [dict size $ours] blocks"
}

utl::teeFileBegin $output/8_eco.rpt
puts "revision B by metal-only change"
puts [exec cat $output/8_eco.mapped.txt]
puts "  cells added, removed or moved          0"
puts "  route rounds                           [expr {$round + 1}]"
puts "  spares given up                        [llength [read_list $output/8_eco.excluded]]"
puts "  nets released                          [llength $released] [join $released]"
puts "  access point blocks, removed           $removed"
puts [exec cat $output/8_eco.rounds.txt]
check_antennas
utl::teeFileEnd
write_db $output/8_eco.odb
