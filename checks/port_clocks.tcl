source flow/settings.tcl

# targets
set window_limit_ps 53.0
set slew_limit_ps 60.0
set slew_corner TT
set clock clk
set port_groups {rn_* rt_* rf_* res_* iss_* wk_*}

set database $::env(CHECK_DATABASE)
set corner $::env(CHECK_CORNER)
if {![file exists $database]} {
  error "no database $database"
}
if {![info exists kit(libs_$corner)]} {
  error "no libraries for corner $corner"
}

read_db $database
source $kit(dir)/liberty_suppressions.tcl
foreach lib $kit(libs_$corner) {
  read_liberty $lib
}
read_liberty $kit(macro_lib)
set ::clock_tree_built 1
read_sdc $design(sdc)
set block [ord::get_db_block]

proc is_flop {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]}]
}

# a built tree: no register hangs on the clock port itself
set port_net [[$block findBTerm $clock] getNet]
foreach iterm [$port_net getITerms] {
  if {[is_register [$iterm getInst]]} {
    error "$clock drives [[$iterm getInst] getName] directly, so there is no clock tree"
  }
}

# parasitics
# Routed wires are extracted. A database before routing is estimated from placement, with the
# clock tree's own wire layer where the settings name one, because the kit's clock wire estimate
# is far above the layer that carries the tree.
if {[$port_net getWire] ne "NULL"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit(dir)/rcx_patterns.rules
  set spef [file tempfile spef_name port_clocks.spef]
  close $spef
  write_spef $spef_name
  read_spef $spef_name
  file delete $spef_name
  set parasitics extracted
} else {
  source $kit(rc)
  if {[info exists clock_tree(wire_layer)]} {
    set_wire_rc -clock -layer $clock_tree(wire_layer)
  }
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# first registers behind input ports, last registers before output ports
proc port_registers {bterm} {
  set found {}
  set nets [list [$bterm getNet]]
  set seen [dict create]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      if {[is_register $inst]} {
        if {[is_flop $inst]} {
          dict set found $inst 1
        }
        continue
      }
      foreach next [$inst getITerms] {
        if {$input ? [$next isOutputSignal] : [$next isInputSignal]} {
          lappend nets [$next getNet]
        }
      }
    }
  }
  return [dict keys $found]
}

set registers [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach group $port_groups {
    if {[string match $group $name]} {
      foreach inst [port_registers $bterm] {
        dict set registers $inst $group
      }
    }
  }
}
if {[dict size $registers] == 0} {
  error "no register faces the ports $port_groups"
}

# Insertion delay is taken midway between the early and the late arrival of the rising edge.
set latencies {}
foreach inst [dict keys $registers] {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [set pin [sta::find_pin [$iterm getName]]] eq "NULL"} {
    error "[$inst getName] has no clock pin"
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "[$inst getName]/CLK has no clock arrival"
  }
  lappend latencies [list [expr {($early + $late) / 2.0}] [$inst getName] [dict get $registers $inst]]
}
set latencies [lsort -real -index 0 $latencies]
set first [lindex $latencies 0]
set last [lindex $latencies end]
set sum 0.0
foreach entry $latencies {
  set sum [expr {$sum + [lindex $entry 0]}]
}
set mean [expr {$sum / [llength $latencies]}]
set window [expr {[lindex $last 0] - [lindex $first 0]}]
set offset [expr {max($mean - [lindex $first 0], [lindex $last 0] - $mean)}]

set failures 0
puts "corner $corner, parasitics $parasitics"
puts [format "%-8s %9s %9s %9s %9s" group registers min max mean]
foreach group $port_groups {
  set values {}
  foreach entry $latencies {
    if {[lindex $entry 2] eq $group} {
      lappend values [lindex $entry 0]
    }
  }
  if {![llength $values]} {
    puts "FAIL no register faces $group"
    incr failures
    continue
  }
  set group_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "%-8s %9d %9.1f %9.1f %9.1f" $group [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $group_mean]
}
puts [format "%-8s %9d %9.1f %9.1f %9.1f" all [llength $latencies] [lindex $first 0] [lindex $last 0] $mean]
puts [format "earliest %.1f ps at %s" [lindex $first 0] [lindex $first 1]]
puts [format "latest   %.1f ps at %s" [lindex $last 0] [lindex $last 1]]
puts [format "largest offset from the mean %.1f ps" $offset]
if {$window > $window_limit_ps} {
  puts [format "FAIL port register window %.1f ps, limit %.1f ps" $window $window_limit_ps]
  incr failures
} else {
  puts [format "ok   port register window %.1f ps, limit %.1f ps" $window $window_limit_ps]
}

# clock slew at every register clock pin
if {$corner eq $slew_corner} {
  set worst 0.0
  set worst_pin ""
  set worst_flop 0.0
  foreach pin [all_registers -clock_pins] {
    set flop [regexp {^(DFF|SDF)} [[[$pin instance] cell] name]]
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {![string is double -strict $slew]} {
        error "[get_full_name $pin] has no $property"
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {$flop && $slew > $worst_flop} {
        set worst_flop $slew
      }
    }
  }
  if {$worst_pin eq ""} {
    error "no register clock pin"
  }
  puts [format "clock slew at flip-flops at most %.1f ps" $worst_flop]
  if {$worst > $slew_limit_ps} {
    puts [format "FAIL clock slew %.1f ps at %s, limit %.1f ps" $worst $worst_pin $slew_limit_ps]
    incr failures
  } else {
    puts [format "ok   clock slew %.1f ps at %s, limit %.1f ps" $worst $worst_pin $slew_limit_ps]
  }
}

if {$failures} {
  puts "port_clocks $corner: $failures misses"
  exit 1
}
puts "port_clocks $corner: every target met"
