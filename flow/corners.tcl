# corners of the stages after placement, from the stage's own list
source $kit(dir)/liberty_suppressions.tcl
array set kit_corner {slow SS typical TT fast FF}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $kit(libs_$kit_corner($corner)) {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $kit(macro_lib)
}

source $kit(rc)
# The platform's clock wire estimate (51 ohm/um) is far above the M5 that
# carries the tree.
set_wire_rc -clock -layer $clock_tree(wire_layer)
# The clock keeps to the low-resistance upper layers, as its estimate assumes.
set_routing_layers -signal $placement(min_layer)-$placement(max_layer) -clock $clock_tree(min_layer)-$placement(max_layer)

# registers on the core clock's port paths
proc port_registers {} {
  global clock_tree
  set registers [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set registers [get_full_name [$pin instance]] $pin
  }
  set found [dict create]
  foreach port [get_ports $clock_tree(port_patterns)] {
    if {[get_property $port direction] eq "input"} {
      set cells [get_fanout -from $port -endpoints_only -only_cells]
    } else {
      set cells [get_fanin -to $port -startpoints_only -only_cells]
    }
    foreach cell $cells {
      set name [get_full_name $cell]
      if {[dict exists $registers $name]} {
        dict set found $name [dict get $registers $name]
      }
    }
  }
  return [dict values $found]
}

# clock arrival by corner
# Rising-edge latency at each register's clock pin, midway between early and
# late, as the port budgets count it. The port registers are held to a window
# around the mean of every register of the clock.
proc report_clock_arrival {clock} {
  global corners
  sta::worst_slack_cmd max
  set all [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock]
  set port [dict create]
  foreach pin [port_registers] {
    dict set port [get_full_name $pin] 1
  }
  set arrivals {}
  dict for {pin latencies} $all {
    set name [get_full_name $pin]
    dict for {corner time} $latencies {
      dict lappend arrivals $corner,all $time
      if {[dict exists $port $name]} {
        dict lappend arrivals $corner,port $time
      }
    }
  }
  set slow {}
  dict for {pin latencies} $all {
    if {[dict exists $latencies slow]} {
      lappend slow [list [dict get $latencies slow] [get_full_name $pin]]
    }
  }
  set slow [lsort -real -index 0 $slow]
  foreach entry [concat [lrange $slow 0 2] [lrange $slow end-4 end]] {
    puts [format "  %7.1f ps at the slow corner: %s" [expr {[lindex $entry 0] * 1e12}] [lindex $entry 1]]
  }
  puts "clock arrival at $clock registers ([dict size $all], [dict size $port] on port paths), ps"
  puts [format "%-8s %7s %7s %7s %9s %9s %9s %9s" corner min max mean port_min port_max port_span from_mean]
  foreach corner $corners {
    if {![dict exists $arrivals $corner,all]} {
      continue
    }
    set times [dict get $arrivals $corner,all]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set ports [expr {[dict exists $arrivals $corner,port] ? [dict get $arrivals $corner,port] : [list $mean]}]
    set low [tcl::mathfunc::min {*}$ports]
    set high [tcl::mathfunc::max {*}$ports]
    puts [format "%-8s %7.1f %7.1f %7.1f %9.1f %9.1f %9.1f %9.1f" $corner \
      [expr {[tcl::mathfunc::min {*}$times] * 1e12}] [expr {[tcl::mathfunc::max {*}$times] * 1e12}] [expr {$mean * 1e12}] \
      [expr {$low * 1e12}] [expr {$high * 1e12}] [expr {($high - $low) * 1e12}] \
      [expr {max($high - $mean, $mean - $low) * 1e12}]]
  }
}

# clock arrival at the macros, by corner
proc report_macro_clock_arrival {clock} {
  global kit
  set arrivals {}
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $kit(macro)"] -filter "direction == input && name =~ *clk"] {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {[dict exists $found $clock]} {
      dict for {corner time} [dict get $found $clock] {
        dict lappend arrivals $corner $time
      }
    }
  }
  dict for {corner times} $arrivals {
    puts [format "macro clock pins at the %s corner: %.1f to %.1f ps" $corner \
      [expr {[tcl::mathfunc::min {*}$times] * 1e12}] [expr {[tcl::mathfunc::max {*}$times] * 1e12}]]
  }
}

# clock pin slew, at the typical corner where it is loaded
proc report_clock_slew {} {
  global kit corners
  set corner [expr {"typical" in $corners ? "typical" : [lindex $corners 0]}]
  set scene [list [sta::find_scene $corner]]
  set pins [concat [all_registers -clock_pins] [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name == $kit(macro)"] -filter "direction == input && name =~ *clk"]]
  set worst 0.0
  set where ""
  foreach pin $pins {
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set slew [$vertex slew_scenes_string $edge $scene max false 3]
        if {$slew > $worst} {
          set worst $slew
          set where [get_full_name $pin]
        }
      }
    }
  }
  puts "worst clock pin slew at the $corner corner: [format %.1f $worst] ps at $where ([llength $pins] pins)"
}

proc report_stage {} {
  global block
  puts "setup at the slow corner"
  report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1
  puts "hold at the fast corner"
  report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1
  report_tns -digits 1
  report_wns -digits 1
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_clock_arrival clk
  report_macro_clock_arrival clk
  report_clock_slew
  report_clock_skew -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_design_area
  set flavours [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavour]} {
      dict incr flavours $flavour
    }
  }
  puts "cells by threshold voltage: $flavours"
}
