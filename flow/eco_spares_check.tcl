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
# Each miss on the change is repaired at its cause on this database, and the
# next round routes the nets that the repairs unroute: a miss at a pin of a
# spare that the change uses moves that spare's connections to the nearest
# free spare of its type; a miss against an untouched signal net releases that
# net into the route, where the router sees both nets as ordinary; any other
# miss (against a clock or supply wire, or at a fixed cell's pin) blocks its
# box on its layer, widened by metal(block_margin) um. After metal(rounds)
# rounds a miss stops the flow.
set output $::env(REVISION_B)
set round $::env(METAL_ROUND)
file delete -force $output/8_eco.odb $output/8_eco.round.def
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
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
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
$grid resetGrid
$grid addGridPatternX [lindex $grid_x 0] [llength $grid_x] [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
$grid addGridPatternY [lindex $grid_y 0] [llength $grid_y] [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]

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
set repairs_done {}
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

  # The next round routes only the nets that these repairs unroute, beside
  # every wire that this round left clean.
  set unrouted [dict create]
  foreach miss $touched_misses {
    foreach name [lindex $miss 1] {
      if {[dict exists $touched $name]} {
        dict set unrouted $name 1
      }
    }
  }

  # given-up spares: their connections move to the nearest free spare of the
  # same type, and their inputs go back to their group's tie
  set given_up [read_list $output/8_eco.excluded]
  set renames {}
  set added_touched {}
  dict for {name -} $exclude {
    set old [$block findInst $name]
    lappend given_up $name
    set type [[$old getMaster] getName]
    lassign [$old getLocation] old_x old_y
    set best ""
    set best_distance 0
    foreach inst [$block getInsts] {
      set candidate [$inst getName]
      if {[[$inst getMaster] getName] ne $type || ![string match $spares(prefix)* $candidate]
          || [string match $spares(prefix)tap_* $candidate] || $candidate in $given_up} {
        continue
      }
      set free 1
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
          set free 0
        }
        if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match $spares(prefix)*_low [$net getName]])} {
          set free 0
        }
      }
      if {!$free} {
        continue
      }
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $old_x) + abs($y - $old_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      write_db $output/8_eco.failed.odb
      error "no free $type to take over from $name"
    }
    set old_tie [$block findNet [regsub {_[0-9]+$} $name ""]_low]
    if {$old_tie eq "NULL"} {
      error "no tie net for $name"
    }
    $old setDoNotTouch 0
    $best setDoNotTouch 0
    foreach iterm [$old getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set target [$best findITerm [[$iterm getMTerm] getName]]
      $iterm disconnect
      set tie [$target getNet]
      if {$tie ne "NULL"} {
        $tie setDoNotTouch 0
        $target disconnect
        $tie setDoNotTouch 1
        dict set unrouted [$tie getName] 1
        lappend added_touched [$tie getName]
      }
      $target connect $net
      dict set unrouted [$net getName] 1
      if {[$iterm isInputSignal]} {
        $old_tie setDoNotTouch 0
        $iterm connect $old_tie
        $old_tie setDoNotTouch 1
        dict set unrouted [$old_tie getName] 1
        lappend added_touched [$old_tie getName]
      }
    }
    $old setDoNotTouch 1
    lappend renames $name [$best getName]
    lappend repairs_done "$name to [$best getName], [format %.2f [expr {$best_distance / double($dbu)}]] um away"
  }

  # released nets and the touched nets beside them lose their wires
  dict for {name -} $release {
    dict set unrouted $name 1
  }
  foreach name [dict keys $unrouted] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  # blocked access points
  foreach entry $block_boxes {
    lassign $entry layer x1 y1 x2 y2
    odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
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
  set channel [open $output/8_eco.touched a]
  foreach name [lsort -unique $added_touched] {
    if {![dict exists $touched $name]} {
      puts $channel $name
    }
  }
  close $channel
  foreach view {map accept} {
    set stream [open $output/8_eco.$view]
    set text [read $stream]
    close $stream
    set lines {}
    foreach line [split $text \n] {
      lappend lines [join [lmap token [split $line " "] {
        foreach {from to} $renames {
          if {$token eq $from || [string match $from/* $token]} {
            set token $to[string range $token [string length $from] end]
          }
        }
        set token
      }] " "]
    }
    set channel [open $output/8_eco.$view w]
    puts -nonewline $channel [join $lines \n]
    close $channel
  }
  set channel [open $output/8_eco.rounds.txt a]
  foreach line $repairs_done {
    puts $channel "  spare moved: $line"
  }
  puts $channel "  [dict size $unrouted] nets unrouted for round [expr {$round + 1}]"
  close $channel
  write_def $output/8_eco.round.def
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
