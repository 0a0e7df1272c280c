read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The first macro by name moves one site to the east.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [$inst getName] $inst]
  }
}
if {![llength $macros]} {
  error "no macro"
}
set macro [lindex [lsort -index 0 $macros] 0 1]
lassign [$macro getLocation] x y
set step [[[lindex [$block getRows] 0] getSite] getWidth]
$macro setPlacementStatus PLACED
$macro setLocation [expr {$x + $step}] $y
puts "moved [$macro getName] by [expr {double($step) / $dbu}] um"
write_db $::env(CHECK_OUTPUT_MACRO)
$macro setLocation $x $y

# The first M5 strap of VDD by position moves 0.108 um to the east.
set straps {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
      lappend straps [list [$box xMin] [$box yMin] $box $swire]
    }
  }
}
if {![llength $straps]} {
  error "no M5 strap on VDD"
}
lassign [lindex [lsort -integer -index 1 [lsort -integer -index 0 $straps]] 0] x_min y_min box swire
set shift [expr {round(0.108 * $dbu)}]
set layer [$box getTechLayer]
set shape [$box getWireShapeType]
set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
odb::dbSBox_destroy $box
set moved [odb::dbSBox_create $swire $layer [expr {[lindex $rect 0] + $shift}] [lindex $rect 1] [expr {[lindex $rect 2] + $shift}] [lindex $rect 3] $shape]
puts "moved the VDD strap at ([expr {double($x_min) / $dbu}], [expr {double($y_min) / $dbu}]) on M5 by 0.108 um"
write_db $::env(CHECK_OUTPUT_STRAP)
odb::dbSBox_destroy $moved
odb::dbSBox_create $swire $layer {*}$rect $shape

# wire as a list of steps, with the first horizontal segment's two points
# Only the opcodes of a detailed route's flat paths are taken; junctions,
# shorts and virtual wires stop the script.
proc wire_steps {net} {
  set wire [$net getWire]
  set steps {}
  set segment {}
  set segment_layer {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH} {
      lappend steps [list path [$decoder getLayer] [$decoder getWireType]]
    } elseif {$op == $odb::dbWireDecoder_RULE} {
      if {[lindex $steps end 0] ne "path"} {
        error "rule inside a path of [$net getName]"
      }
      lset steps end end+1 [$decoder getRule]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      if {$op == $odb::dbWireDecoder_POINT} {
        set point [list {*}[$decoder getPoint] {}]
      } else {
        set point [$decoder getPoint_ext]
      }
      set last [lindex $steps end]
      if {![llength $segment] && [lindex $last 0] eq "point" && [lindex $last 2] == [lindex $point 1]
          && [lindex $last 1] != [lindex $point 0] && [[$decoder getLayer] getType] eq "ROUTING"} {
        set segment [list [expr {[llength $steps] - 1}] [llength $steps]]
        set segment_layer [[$decoder getLayer] getName]
      }
      lappend steps [list point {*}$point]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      lappend steps [list via [$decoder getVia]]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      lappend steps [list tech_via [$decoder getTechVia]]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      set index [$decoder getJunctionId]
      lappend steps [list rect {*}[lmap i {0 1 2 3} {$wire getData [expr {$index + $i}]}]]
    } elseif {$op == $odb::dbWireDecoder_ITERM} {
      lappend steps [list iterm [$decoder getITerm]]
    } elseif {$op == $odb::dbWireDecoder_BTERM} {
      lappend steps [list bterm [$decoder getBTerm]]
    } else {
      error "decoder opcode $op of [$net getName] not taken"
    }
  }
  $decoder -delete
  return [list $steps $segment $segment_layer]
}

# the net's wire written again from its steps, the segment's points moved
# shift database units to the north
proc encode_steps {net steps segment shift} {
  set encoder [odb::dbWireEncoder]
  $encoder begin [$net getWire]
  for {set i 0} {$i < [llength $steps]} {incr i} {
    set step [lindex $steps $i]
    switch [lindex $step 0] {
      path {
        $encoder newPath {*}[lrange $step 1 end]
      }
      point {
        lassign $step - x y ext
        if {$i in $segment} {
          incr y $shift
        }
        if {$ext eq ""} {
          $encoder addPoint $x $y
        } else {
          $encoder addPoint $x $y $ext
        }
      }
      via {
        $encoder addVia [lindex $step 1]
      }
      tech_via {
        $encoder addTechVia [lindex $step 1]
      }
      rect {
        $encoder addRect {*}[lrange $step 1 4]
      }
      iterm {
        $encoder addITerm [lindex $step 1]
      }
      bterm {
        $encoder addBTerm [lindex $step 1]
      }
    }
  }
  $encoder end
  $encoder -delete
}

# The first horizontal segment of the first net by name with a wire and such
# a segment, of signal type CLOCK or of another type, moves 0.036 um to the
# north; the database is written, and the wire is put back.
proc move_segment {block clock output} {
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || ([$net getSigType] eq "CLOCK") != $clock} {
      continue
    }
    lappend nets [list [$net getName] $net]
  }
  foreach entry [lsort -index 0 $nets] {
    set net [lindex $entry 1]
    lassign [wire_steps $net] steps segment segment_layer
    if {[llength $segment]} {
      break
    }
  }
  if {![info exists segment] || ![llength $segment]} {
    error "no net with a wire and a horizontal segment"
  }
  set shift [expr {round(0.036 * $dbu)}]
  encode_steps $net $steps $segment $shift
  lassign [lindex $steps [lindex $segment 0]] - x_start y
  set x_end [lindex $steps [lindex $segment 1] 1]
  puts "moved the $segment_layer segment of [$net getName] from ([expr {double($x_start) / $dbu}], [expr {double($y) / $dbu}]) to ([expr {double($x_end) / $dbu}], [expr {double($y) / $dbu}]) by 0.036 um to the north"
  write_db $output
  encode_steps $net $steps $segment 0
}

move_segment $block 1 $::env(CHECK_OUTPUT_CLOCK)
