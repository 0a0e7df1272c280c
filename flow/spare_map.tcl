# revision B's change order on the spare cells
# Needs the registers and accept nets that flow/eco_patch.tcl finds. Each
# gate of the patch takes the nearest free spare of its type to the mean of
# its sources' places, in the order of the logic, and the accept gate counts
# its loads too.
set tie_master_name [lindex $kit(tie_low) 0]

proc tie_net {net} {
  global tie_master_name
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $tie_master_name} {
      return 1
    }
  }
  return 0
}

set free_spares [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match $spares(prefix)* [string map {\\ ""} [$inst getName]]]
      || [$master getName] eq $tie_master_name || [$inst findITerm CLK] ne "NULL"} {
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![tie_net [$iterm getNet]]} {
      set free 0
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set free 0
    }
  }
  if {$free} {
    dict lappend free_spares [$master getName] $inst
  }
}
if {![dict size $free_spares]} {
  error "no free spare cell in the database"
}

proc point_of {object} {
  if {[string match *dbNet* $object]} {
    set driver [$object getFirstOutput]
    if {$driver eq "NULL"} {
      error "[$object getName] has no driver"
    }
    return [lrange [$driver getAvgXY] 1 2]
  }
  return [lrange [$object getAvgXY] 1 2]
}

proc mean_point {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# The spare's inputs leave the tie net, whose dont_touch is lifted for the
# change, because the database refuses to disconnect a pin of a dont_touch
# instance or net.
set spare_map {}
set spare_nets {}
proc spare_gate {name type connections {extra_points {}}} {
  global block free_spares spare_map spare_nets dbu
  if {![dict exists $free_spares $type] || ![llength [dict get $free_spares $type]]} {
    error "no free spare $type for $name"
  }
  set points $extra_points
  foreach {pin net} $connections {
    lappend points [point_of $net]
  }
  lassign [mean_point $points] target_x target_y
  set best -1
  set best_distance 0
  set index 0
  foreach inst [dict get $free_spares $type] {
    lassign [lrange [[$inst findITerm Y] getAvgXY] 1 2] x y
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set inst [lindex [dict get $free_spares $type] $best]
  dict set free_spares $type [lreplace [dict get $free_spares $type] $best $best]

  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set tie [$iterm getNet]
      $tie setDoNotTouch 0
      $iterm disconnect
      $tie setDoNotTouch 1
    }
  }
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  if {[$block findNet eco_$name] ne "NULL"} {
    error "net eco_$name is taken"
  }
  set output [odb::dbNet_create $block eco_$name]
  [$inst findITerm Y] connect $output
  lappend spare_map [list $name $type [$inst getName] [expr {$best_distance / double($dbu)}]]
  lappend spare_nets $output
  return $output
}

proc spare_true_value {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [combinational $inst] && [$inst findITerm Y] ne "NULL"
        && [function_of [[$inst getMaster] getName] Y] eq "!A"} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return [spare_gate [string map {\\ "" [ _ ] "" . _} [$net getName]]_true INVx1_ASAP7_75t_L [list A $net]]
}

# compare sources
# A register output that carries a tap (flow/taps.tcl) feeds its XORs from
# the tap's output, and the register keeps its own load: three XORs on the
# register's QN cost rob_head[2] 25 ps at SS (run 22). Any other source with
# under metal(tap_slack) ps of setup slack is read from the buffered copy
# with the most slack (a tie goes to the buffer). Slack is read from the
# session's timing before any spare is connected; compare_taps lists each
# source not taken from its register.
proc driver_slack {net} {
  set pins [get_pins -quiet -of_objects [get_nets -quiet [$net getName]] -filter "direction==output"]
  if {[llength $pins] != 1} {
    error "no single timed driver of [$net getName]"
  }
  set slack [get_property $pins slack_max]
  if {![string is double -strict $slack]} {
    error "no setup slack at the driver of [$net getName]: $slack"
  }
  return $slack
}
proc tap_of {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [odb::dbStringProperty_find $inst tap_register] ne "NULL"} {
      return $inst
    }
  }
  return ""
}
proc compare_source {net} {
  global metal block spare_map spare_nets
  set tap [tap_of $net]
  if {$tap ne ""} {
    set output [[$tap findITerm Y] getNet]
    if {$output eq "NULL"} {
      $tap setDoNotTouch 0
      set name eco_[string map {spare_ ""} [$tap getName]]
      if {[$block findNet $name] ne "NULL"} {
        error "net $name is taken"
      }
      set output [odb::dbNet_create $block $name]
      [$tap findITerm Y] connect $output
      lappend spare_map [list [string map {eco_ ""} $name] [[$tap getMaster] getName] [$tap getName] 0.0]
      lappend spare_nets $output
    }
    return $output
  }
  set best $net
  set best_slack [driver_slack $net]
  if {$best_slack >= $metal(tap_slack)} {
    return $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![combinational $inst] || [$inst findITerm Y] eq "NULL"
        || [function_of [[$inst getMaster] getName] Y] ne "A"} {
      continue
    }
    set copy [[$inst findITerm Y] getNet]
    if {$copy eq "NULL"} {
      continue
    }
    set slack [driver_slack $copy]
    if {$slack >= $best_slack} {
      set best $copy
      set best_slack $slack
    }
  }
  return $best
}
set compare_taps {}
for {set bit 0} {$bit < $revision_b(rob_id_bits)} {incr bit} {
  set head_source($bit) [compare_source [lindex $rob_head_qn $bit]]
  if {$head_source($bit) ne [lindex $rob_head_qn $bit]} {
    lappend compare_taps [list rob_head\[$bit\] [$head_source($bit) getName]]
  }
  for {set slot 0} {$slot < 3} {incr slot} {
    set slot_source($slot,$bit) [compare_source [lindex $slot_qn $slot $bit]]
    if {$slot_source($slot,$bit) ne [lindex $slot_qn $slot $bit]} {
      lappend compare_taps [list "slot $slot rob_id\[$bit\]" [$slot_source($slot,$bit) getName]]
    }
  }
}

# reorder head against the head group
# Both bits are read inverted at their registers, so their XOR is the
# difference of the true values. A reorder head bit that runs further than
# revision_b(buffer_distance) from a slot's bit reaches it through a spare
# buffer.
set limit [expr {$revision_b(buffer_distance) * $dbu}]
for {set bit 0} {$bit < $revision_b(rob_id_bits)} {incr bit} {
  set node $head_source($bit)
  lassign [point_of $node] node_x node_y
  foreach slot {0 1 2} {
    lassign [point_of $slot_source($slot,$bit)] load_x load_y
    if {abs($load_x - $node_x) + abs($load_y - $node_y) > $limit} {
      set tap($bit,$slot) [spare_gate rob_head_repeater_${bit}_$slot BUFx2_ASAP7_75t_L [list A $node] \
        [list [list $load_x $load_y]]]
    } else {
      set tap($bit,$slot) $node
    }
  }
}

set holds {}
for {set slot 0} {$slot < 3} {incr slot} {
  set differs {}
  for {set bit 0} {$bit < $revision_b(rob_id_bits)} {incr bit} {
    lappend differs [spare_gate rob_differs_${slot}_$bit XOR2x2_ASAP7_75t_L \
      [list A $slot_source($slot,$bit) B $tap($bit,$slot)]]
  }
  set low [spare_gate rob_differs_${slot}_low OR4x2_ASAP7_75t_L \
    [list A [lindex $differs 0] B [lindex $differs 1] C [lindex $differs 2] D [lindex $differs 3]]]
  set high [spare_gate rob_differs_${slot}_high OR3x2_ASAP7_75t_L \
    [list A [lindex $differs 4] B [lindex $differs 5] C [lindex $differs 6]]]
  lappend holds [spare_gate head_holds_oldest_$slot NOR3x2_ASAP7_75t_L \
    [list A [lindex $valid_qn $slot] B $low C $high]]
}
set head_holds_oldest [spare_gate head_holds_oldest OR3x2_ASAP7_75t_L \
  [list A [lindex $holds 0] B [lindex $holds 1] C [lindex $holds 2]]]

# five free entries after the claimed ones
# free >= 8, or free[2] with the low bits that claimed + 5 asks for:
# free[1] or free[0] at claimed 0, free[1] at 1, both at 2, never at 3.
set free {}
foreach net $free_qn {
  lappend free [spare_true_value $net]
}
lassign $claimed_qn claimed_low_qn claimed_high_qn
set low_pair [spare_gate accept_five_low OA21x2_ASAP7_75t_L \
  [list A1 $claimed_high_qn A2 [lindex $free 1] B [lindex $free 0]]]
set low_bits [spare_gate accept_five_bits AO22x2_ASAP7_75t_L \
  [list A1 $claimed_high_qn A2 [lindex $free 1] B1 $claimed_low_qn B2 $low_pair]]
set five_free [spare_gate accept_entries_free AO211x2_ASAP7_75t_L \
  [list A1 [lindex $free 2] A2 $low_bits B [lindex $free 3] C [lindex $free 4]]]

lassign [truth_tables $count_inputs] tables
if {[dict get $tables $five_free] != [count_compare $count_inputs $count_bits 5]} {
  error "the five-entry compare on the spares differs from free >= claimed + 5"
}

# slot match, checked over its own registers
for {set slot 0} {$slot < 3} {incr slot} {
  set inputs [concat [lindex $slot_qn $slot] $rob_head_qn [list [lindex $valid_qn $slot]]]
  lassign [truth_tables $inputs] tables
  set width $revision_b(rob_id_bits)
  set expected 0
  for {set combination 0} {$combination < (1 << [llength $inputs])} {incr combination} {
    set slot_bits [expr {$combination & ((1 << $width) - 1)}]
    set head_bits [expr {($combination >> $width) & ((1 << $width) - 1)}]
    set valid_low [expr {($combination >> (2 * $width)) & 1}]
    if {$slot_bits == $head_bits && !$valid_low} {
      set expected [expr {$expected | (1 << $combination)}]
    }
  }
  if {[dict get $tables [lindex $holds $slot]] != $expected} {
    error "slot $slot's match on the spares differs from a valid slot whose rob_id equals the reorder head"
  }
}

# accept
set accept_cells {}
set index 0
foreach {net loads} $accept_nets {
  set gated [spare_gate head_accept_entries_$index AO21x2_ASAP7_75t_L \
    [list A1 $head_holds_oldest A2 $net B $five_free] [lmap iterm $loads {lrange [$iterm getAvgXY] 1 2}]]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $gated
  }
  lappend accept_cells [[$gated getFirstOutput] getInst]
  incr index
}
