# tap buffers on the reorder head
# Each tap carries the name of its register's instance and the box of the
# free sites on its output side as properties, since repair and
# legalization may resize the register or move both.
proc tap_pairs {block} {
  set pairs {}
  foreach inst [$block getInsts] {
    set property [odb::dbStringProperty_find $inst tap_register]
    if {$property eq "NULL"} {
      continue
    }
    set register [$block findInst [$property getValue]]
    if {$register eq "NULL"} {
      error "tap [$inst getName]: no register [$property getValue]"
    }
    lappend pairs $inst $register
  }
  return $pairs
}

proc tap_output_net {register} {
  foreach iterm [$register getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[$register getName] has no output"
}

# A tap behind a buffer would read its register through a repair buffer's
# delay, and the change would load that buffer, so the flow stops there.
proc taps_check {block label} {
  set count 0
  foreach {tap register} [tap_pairs $block] {
    set net [[$tap findITerm A] getNet]
    set output [tap_output_net $register]
    if {$net eq "NULL" || $output eq "NULL" || [$net getId] != [$output getId]} {
      set found [expr {$net eq "NULL" ? "no net" : [$net getName]}]
      error "$label: tap [$tap getName] reads $found, not the output of [$register getName]"
    }
    incr count
  }
  if {$count} {
    puts "$label: $count taps on their registers' own outputs"
  }
  return $count
}

proc tap_free_box {tap} {
  set property [odb::dbStringProperty_find $tap tap_free]
  if {$property eq "NULL"} {
    return {}
  }
  return [$property getValue]
}

proc taps_free_remove {block} {
  set boxes [dict create]
  foreach {tap register} [tap_pairs $block] {
    set box [tap_free_box $tap]
    if {[llength $box]} {
      dict set boxes $box 1
    }
  }
  set removed 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[dict exists $boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
      odb::dbBlockage_destroy $blockage
      incr removed
    }
  }
  return $removed
}

proc taps_free_create {block} {
  set created 0
  foreach {tap register} [tap_pairs $block] {
    set box [tap_free_box $tap]
    if {[llength $box]} {
      odb::dbBlockage_create $block {*}$box
      incr created
    }
  }
  return $created
}

# Each tap stands against its register's output side, in the same row and
# orientation, with spares(tap_free_sites) sites kept free beyond its
# output. The pairs are placed one at a time and held while the others are
# legalized around them, since the reorder head's registers abut each other
# and a held register can stand where the next tap goes.
proc tap_boxes {tap register free} {
  set box [$register getBBox]
  set width [[$tap getMaster] getWidth]
  if {[$register getOrient] in {R0 MX}} {
    set x [$box xMax]
    set free_box [list [expr {$x + $width}] [$box yMin] [expr {$x + $width + $free}] [$box yMax]]
    set all [list [$box xMin] [$box yMin] [lindex $free_box 2] [$box yMax]]
  } else {
    set x [expr {[$box xMin] - $width}]
    set free_box [list [expr {$x - $free}] [$box yMin] $x [$box yMax]]
    set all [list [lindex $free_box 0] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [list $x [$box yMin] $free_box $all]
}

proc boxes_overlap {first second} {
  lassign $first x1 y1 x2 y2
  lassign $second u1 v1 u2 v2
  return [expr {$x1 < $u2 && $x2 > $u1 && $y1 < $v2 && $y2 > $v1}]
}

proc taps_pair {block} {
  global spares
  set pairs [tap_pairs $block]
  if {![llength $pairs]} {
    return
  }
  taps_free_remove $block
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set free [expr {$spares(tap_free_sites) * $site}]
  set held {}
  set moved 0
  foreach {tap register} $pairs {
    for {set attempt 0} {1} {incr attempt} {
      lassign [tap_boxes $tap $register $free] x y free_box all
      set clash {}
      foreach box $held {
        if {[boxes_overlap $all $box]} {
          set clash $box
        }
      }
      if {$clash eq ""} {
        break
      }
      if {$attempt >= 10} {
        error "tap [$tap getName] finds no place beside [$register getName]"
      }
      lassign [$register getLocation] register_x register_y
      $register setLocation [expr {$register_x + [lindex $clash 2] - [lindex $all 0]}] $register_y
    }
    lassign [$tap getLocation] tap_x tap_y
    if {$tap_x != $x || $tap_y != $y || [$tap getOrient] ne [$register getOrient]} {
      $tap setOrient [$register getOrient]
      $tap setLocation $x $y
      incr moved
    }
    set property [odb::dbStringProperty_find $tap tap_free]
    if {$property eq "NULL"} {
      odb::dbStringProperty_create $tap tap_free $free_box
    } else {
      $property setValue $free_box
    }
    odb::dbBlockage_create $block {*}$free_box
    $tap setPlacementStatus FIRM
    $register setPlacementStatus FIRM
    detailed_placement
    lappend held $all
  }
  foreach {tap register} $pairs {
    $tap setPlacementStatus PLACED
    $register setPlacementStatus PLACED
  }
  puts "taps: [expr {[llength $pairs] / 2}] against their registers, $moved moved"
  taps_report $block
}

# distance from register to tap, and anything placed in the free sites
proc taps_report {block {strict 1}} {
  set dbu [$block getDbUnitsPerMicron]
  set misses {}
  foreach {tap register} [tap_pairs $block] {
    set tap_box [$tap getBBox]
    set box [$register getBBox]
    set gap [expr {max([$tap_box xMin] - [$box xMax], [$box xMin] - [$tap_box xMax])}]
    set row [expr {[$tap_box yMin] == [$box yMin]}]
    set others {}
    set free_box [tap_free_box $tap]
    if {[llength $free_box]} {
      lassign $free_box x1 y1 x2 y2
      foreach inst [$block getInsts] {
        set other [$inst getBBox]
        if {[$inst getPlacementStatus] ne "NONE" && [[$inst getMaster] getType] ne "CORE_SPACER"
            && [$other xMin] < $x2 && [$other xMax] > $x1 && [$other yMin] < $y2 && [$other yMax] > $y1} {
          lappend others [$inst getName]
        }
      }
    }
    puts [format "  %-28s %-20s against %-48s gap %.3f um, same row %d, in its free sites: %s" [$tap getName] \
      [[$tap getMaster] getName] [$register getName] [expr {$gap / double($dbu)}] $row \
      [expr {[llength $others] ? [join $others] : "fill only"}]]
    if {$gap != 0 || !$row || [llength $others]} {
      lappend misses [$tap getName]
    }
  }
  if {$strict && [llength $misses]} {
    error "taps not against their registers or with cells in their free sites: $misses"
  }
  return $misses
}
