# free sites clear of clock wires
# The clock tree is frozen, so revision B's route must leave every clock
# net's wires as revision A has them. A new cell whose pins the router can
# reach only across a clock wire on M1 to M3 makes it move that wire. A site
# is clear when no clock shape on M1, M2 or M3, or via with its lower layer
# there (V1, V2, V3), lies within revision_b(clock_clearance) um of it. The
# clock nets are the nets of signal type CLOCK.

# blocked x intervals of each row, in database units, keyed by the row's
# lower y, each list sorted and merged
proc clock_blocked_rows {block margin_um} {
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round($margin_um * $dbu)}]
  set rows [dict create]
  set row_height 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows [$box yMin] {}
    set row_height [expr {[$box yMax] - [$box yMin]}]
  }
  set row_ys [lsort -integer [dict keys $rows]]
  if {![llength $row_ys]} {
    error "clock_clear: the block has no rows"
  }
  set first_y [lindex $row_ys 0]
  set layers {M1 M2 M3}
  set shapes 0
  set nets 0
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set step [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    incr nets
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $step]} {
        set box [$step cget -shape]
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getVia]
          }
          set layer [[$via getBottomLayer] getName]
        } else {
          set layer [[$box getTechLayer] getName]
        }
        if {$layer ni $layers} {
          continue
        }
        incr shapes
        set x0 [expr {[$box xMin] - $margin}]
        set x1 [expr {[$box xMax] + $margin}]
        set y0 [expr {[$box yMin] - $margin}]
        set y1 [expr {[$box yMax] + $margin}]
        # rows whose span meets [y0, y1)
        set index [expr {max(0, ($y0 - $first_y) / $row_height)}]
        for {} {$index < [llength $row_ys]} {incr index} {
          set row_y [lindex $row_ys $index]
          if {$row_y >= $y1} {
            break
          }
          if {$row_y + $row_height <= $y0} {
            continue
          }
          dict lappend rows $row_y [list $x0 $x1]
        }
      }
    }
  }
  $step -delete
  $path -delete
  $paths -delete
  if {!$nets || !$shapes} {
    error "clock_clear: no clock wire on M1 to M3 ($nets clock nets with wires)"
  }
  dict for {row_y intervals} $rows {
    set merged {}
    foreach interval [lsort -integer -index 0 $intervals] {
      lassign $interval x0 x1
      if {[llength $merged] && $x0 <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max([lindex $merged end 1], $x1)}]
      } else {
        lappend merged [list $x0 $x1]
      }
    }
    dict set rows $row_y $merged
  }
  puts "clock_clear: $shapes clock shapes on M1 to M3 of $nets clock nets, clearance $margin_um um"
  return $rows
}

# Is [x0, x1) of the row at y clear?
proc clock_clear_span {blocked y x0 x1} {
  if {![dict exists $blocked $y]} {
    return 1
  }
  foreach interval [dict get $blocked $y] {
    lassign $interval b0 b1
    if {$b0 >= $x1} {
      return 1
    }
    if {$b1 > $x0} {
      return 0
    }
  }
  return 1
}

# length of [x0, x1) of the row at y that no blocked interval covers
proc clock_clear_length {blocked y x0 x1} {
  set length [expr {$x1 - $x0}]
  if {![dict exists $blocked $y]} {
    return $length
  }
  foreach interval [dict get $blocked $y] {
    lassign $interval b0 b1
    if {$b0 >= $x1} {
      break
    }
    set overlap [expr {min($x1, $b1) - max($x0, $b0)}]
    if {$overlap > 0} {
      incr length -$overlap
    }
  }
  return $length
}
