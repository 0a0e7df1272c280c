source flow/settings.tcl
if {[info exists ::env(ECO_SETTINGS)]} {
  source $::env(ECO_SETTINGS)
}

set input $design(build)/8_detail_route.odb
if {[info exists ::env(ECO_DATABASE)]} {
  set input $::env(ECO_DATABASE)
}
read_db $input
set block [ord::get_db_block]
set corners $finish(corners)
source flow/corners.tcl
set ::clock_tree_built 1
set sdc $design(sdc)
if {[info exists ::env(ECO_SDC)]} {
  set sdc $::env(ECO_SDC)
}
set_dont_use $placement(dont_use)

set report $design(build)/8_eco.rpt
file delete -force $report $design(build)/8_eco.odb

# clock pin slews at the typical corner, in ps
proc clock_pin_slews {} {
  global kit
  set scene [list [sta::find_scene typical]]
  set macros [get_cells -quiet -hierarchical -filter "ref_name == $kit(macro)"]
  set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
  set pins [concat [all_registers -clock_pins] \
    [get_pins -quiet -of_objects $macros -filter "direction == input && name =~ *clk"] \
    [get_pins -quiet -of_objects $gates -filter "name == CLK"]]
  set slews {}
  foreach pin $pins {
    set worst 0.0
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set worst [expr {max($worst, [$vertex slew_scenes_string $edge $scene max false 3])}]
      }
    }
    lappend slews $pin $worst
  }
  return $slews
}

# extraction and figures
# Extraction rewrites the wires that it reads and drops the router's patches.
# It is run on copies. Once the SPEF is written, each net drops its extracted
# network and gets its routed wire back.
proc measure {title} {
  global block design finish corners eco report figures sdc
  set held {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && ![$net isSpecial]} {
      $wire detach
      [odb::dbWire_create $net] append $wire
      lappend held $net $wire
    }
  }
  extract_parasitics -ext_model_file $finish(rc_rules)
  write_spef $design(build)/8_eco.spef
  foreach {net wire} $held {
    $net destroyParasitics
    $wire attach $net
  }
  foreach corner $corners {
    read_spef -corner $corner $design(build)/8_eco.spef
  }

  # The port budgets count from the register nearest the mean clock arrival,
  # which the constraints pick when they are read. They are read once the
  # extracted wires are, as in sign-off, and the SPEF again after their loads.
  if {![info exists ::constraints_read]} {
    read_sdc $sdc
    foreach corner $corners {
      read_spef -corner $corner $design(build)/8_eco.spef
    }
    set ::constraints_read 1
  }

  set figures(setup) [sta::worst_slack -max -scene slow]
  set figures(hold) [sta::worst_slack -min -scene fast]
  set figures(slew) 0.0
  set figures(slew_pin) ""
  set figures(slow_pins) {}
  foreach {pin slew} [clock_pin_slews] {
    if {$slew > $figures(slew)} {
      set figures(slew) $slew
      set figures(slew_pin) [get_full_name $pin]
    }
    if {$slew > $eco(clock_slew_limit)} {
      lappend figures(slow_pins) $pin
    }
  }

  utl::teeFileAppendBegin $report
  puts "$title"
  puts [format "  worst setup slack at the slow corner  %8.1f ps" $figures(setup)]
  puts [format "  worst hold slack at the fast corner   %8.1f ps" $figures(hold)]
  puts [format "  worst clock pin slew at typical       %8.1f ps at %s" $figures(slew) $figures(slew_pin)]
  puts [format "  clock pins over %.0f ps                 %6d" $eco(clock_slew_limit) [llength $figures(slow_pins)]]
  report_parasitic_annotation
  utl::teeFileEnd

  return [expr {$figures(setup) < $eco(setup_margin) || $figures(hold) < $eco(hold_margin)
                || $figures(slew) > $eco(clock_slew_limit)}]
}

source flow/eco_route.tcl

set round 0
set edited 0
set repair [measure "figures before any round"]
set clock_sizes [concat $clock_tree(buffers) $clock_tree(root_buffer)]
while {$repair && $round < $eco(rounds)} {
  incr round

  # incremental global route
  remove_fillers
  lassign [snapshot] cells_before nets_before
  foreach {layer adjustment} $placement(layer_adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental

  # clock leaves
  # Slow clock pins that lie more than eco(clock_split_distance) from their
  # buffer get a buffer of their own beside them, since a larger driver does
  # not cure the wire. The tree builder left some leaves spanning 90 um.
  # Other slow leaves get the next larger buffer. Both come ahead of the
  # timing repair, so that it sees the clock arrivals that the round leaves.
  set leaves [dict create]
  foreach pin $figures(slow_pins) {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict lappend leaves $driver $pin
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set resized 0
  set split 0
  dict for {driver pins} $leaves {
    set leaf [$driver instance]
    lassign [[sta::sta_to_db_inst $leaf] getLocation] driver_x driver_y
    set far {}
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $eco(clock_split_distance) * $dbu} {
        lappend far $pin
        incr sum_x $x
        incr sum_y $y
      }
    }
    if {[llength $far]} {
      set x [expr {$sum_x / [llength $far] / double($dbu)}]
      set y [expr {$sum_y / [llength $far] / double($dbu)}]
      insert_buffer -load_pins $far -buffer_cell $eco(clock_split_buffer) -location [list $x $y] \
        -buffer_name clkbuf_eco_$round -net_name clknet_eco_$round
      set net [[sta::sta_to_db_pin [lindex $far 0]] getNet]
      $net setSigType CLOCK
      puts [format "clock leaf %s: %d pins moved to %s at (%.1f, %.1f)" [get_full_name $leaf] [llength $far] [$net getName] $x $y]
      incr split
      continue
    }
    set master [get_property $leaf ref_name]
    set size [lsearch -exact $clock_sizes $master]
    if {$size < 0 || $size == [llength $clock_sizes] - 1} {
      puts "clock leaf [get_full_name $leaf] ($master) is left as it is"
      continue
    }
    set larger [lindex $clock_sizes [expr {$size + 1}]]
    if {[replace_cell $leaf $larger]} {
      puts "clock leaf [get_full_name $leaf]: $master to $larger"
      incr resized
    }
  }

  # slew and capacitance on extracted wires
  # The case analysis on scan_en is lifted, so that its net is repaired for shift.
  unset_case_analysis [get_ports $scan(enable)]
  repair_design -slew_margin $eco(slew_margin) -cap_margin $eco(cap_margin)
  set_case_analysis 0 [get_ports $scan(enable)]

  # hold endpoints short on extracted wires
  # repair_timing -hold counted a macro data pin as mended that extraction
  # then read 1.9 ps short at FF (run 23). Every endpoint under the margin on
  # the extracted wires therefore gets a delay cell in front of its pin first,
  # where its setup slack at SS holds eco(hold_cell_setup) ps.
  set hold_cells 0
  set short {}
  foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $eco(hold_margin) \
                      -group_path_count 100 -endpoint_path_count 1] {
    lappend short [list [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}]]
  }
  foreach entry $short {
    lassign $entry name slack
    set pin [get_pins $name]
    set setup [get_property $pin slack_max]
    if {![string is double -strict $setup] || $setup < $eco(hold_cell_setup)} {
      puts "hold endpoint $name left alone: setup slack $setup ps"
      continue
    }
    insert_buffer -buffer_cell $eco(hold_cell) -load_pins $pin \
      -buffer_name hold_eco_${round}_$hold_cells -net_name net_hold_eco_${round}_$hold_cells
    puts [format "hold endpoint %s: %.1f ps at FF, %s in front of it" $name $slack $eco(hold_cell)]
    incr hold_cells
  }

  # timing repair
  # Rebuffering and buffer removal need a global route of the net, which the
  # routed nets lack (RSZ-0074), so setup is repaired by sizing, pin swaps and
  # cloning.
  repair_timing -setup -setup_margin $eco(setup_margin) -max_passes $routing(repair_passes) -skip_buffering -skip_buffer_removal
  repair_timing -hold -hold_margin $eco(hold_margin)

  # legalization
  # Every cell that the round left alone is locked, so that only new and
  # resized cells move.
  set changed [changed_cells $cells_before [lindex [snapshot] 0]]
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # wires of changed nets
  # The repair drops the wires of the nets that it edits, even of those whose
  # edit it takes back. The nets of moved and resized cells are unrouted here.
  lassign [snapshot] cells_after nets_after
  set changed [changed_cells $cells_before $cells_after]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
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
    if {$touched} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  set signal_nets 0
  set unrouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getTermCount] > 1} {
      incr signal_nets
      if {[$net getWire] eq "NULL"} {
        incr unrouted
      }
    }
  }
  global_route -end_incremental -verbose -congestion_report_file $design(build)/8_eco.congestion.rpt

  # fill
  # Filler and decap cells go back ahead of the detailed route, as in the
  # routing stage, so that the router checks against them. global_connect
  # also ties the new cells' supply pins, which the repair leaves open.
  filler_placement $finish(fill_cells)
  global_connect
  check_placement -verbose

  if {!$unrouted && ![dict size $changed]} {
    utl::teeFileAppendBegin $report
    puts "round $round changed nothing"
    utl::teeFileEnd
    break
  }
  set edited 1

  lassign [route_changed_nets $design(build)] violations boundary_count

  utl::teeFileAppendBegin $report
  puts "round $round"
  puts "  clock leaf buffers sized up           $resized"
  puts "  clock leaves split                    $split"
  puts "  cells added or changed                [dict size $changed]"
  puts "  nets routed again                     $unrouted of $signal_nets"
  puts "  wires cut inside a pin, rerouted      $boundary_count"
  puts "  detailed route violations             $violations"
  check_antennas
  utl::teeFileEnd

  if {$violations} {
    write_db $design(build)/8_eco.failed.odb
    error "detailed route of round $round left $violations violations"
  }

  set repair [measure "figures after round $round"]
}

utl::teeFileAppendBegin $report
if {$repair} {
  puts "still short of the margins after round $round"
}
if {$edited} {
  puts "the repaired database is written"
} else {
  puts "the routed database is kept as it is"
}
utl::teeFileEnd
if {$edited} {
  write_db $design(build)/8_eco.odb
} else {
  file copy $input $design(build)/8_eco.odb
  # file copy keeps the input's date, which make would read as out of date
  file mtime $design(build)/8_eco.odb [clock seconds]
}
