# scan chains by placed location
set block [ord::get_db_block]
set clock_ports [exec jq -r {.clocks[].port} design.json]
set reset_ports [exec jq -r {[.reset.port] + [.more_resets[].port] | .[]} design.json]
set main_clock [lindex $clock_ports 0]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_port_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_center {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  if {![llength [$bterm getBPins]] || [[lindex [$bterm getBPins] 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    error "port $name is not placed"
  }
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clock port behind a clock pin, through clock gates and single-input cells
proc clock_port {net} {
  while {1} {
    set port [input_port_of $net]
    if {$port ne ""} {
      return $port
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      error "clock net [$net getName] is driven by [$inst getName], neither a clock gate nor a buffer"
    }
  }
}

# flops by clock
set domain [dict create]
set flops [dict create]
foreach clock $clock_ports {
  dict set flops $clock {}
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    error "[$inst getName] is not placed"
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $clock]} {
    error "[$inst getName] is clocked from $clock, which is no clock of the design"
  }
  dict set domain $inst $clock
  dict lappend flops $clock $inst
}
set total [dict size $domain]
if {$total == 0} {
  error "no scan flop in the design"
}

# A flop whose D cone reaches another clock's register or a reset pin is the first stage of a
# synchronizer or a register that samples held words. No chain may end on one, because its
# output would then reach a port.
proc crossing_endpoint {inst} {
  global domain reset_ports
  set clock [dict get $domain $inst]
  set nets [list [[$inst findITerm D] getNet]]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {[input_port_of $net] in $reset_ports} {
      return 1
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set source [$driver getInst]
    if {[dict exists $domain $source]} {
      if {[dict get $domain $source] ne $clock} {
        return 1
      }
      continue
    }
    if {[[$source getMaster] isBlock]} {
      continue
    }
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal]} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return 0
}

# chain lengths, within one flop of each other
set chains $scan(chains)
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend lengths [expr {$total / $chains + ($chain < $total % $chains)}]
}

# Flops of other clocks start chain 0, in a nearest-neighbour walk from its scan input, and
# hand over to the core clock's flops through a lockup latch.
set chain_order [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
  dict set chain_order $chain {}
}
set here [pin_center "$scan(in)\[0\]"]
foreach clock [lrange $clock_ports 1 end] {
  set left [dict get $flops $clock]
  while {[llength $left]} {
    set best -1
    set best_distance 0
    set index 0
    foreach inst $left {
      lassign [center $inst] x y
      set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $left $best]
    set left [lreplace $left $best $best]
    dict lappend chain_order 0 $inst
    set here [center $inst]
  }
  dict lappend chain_order 0 [list lockup $clock]
}
set other_flops [expr {[llength [dict get $chain_order 0]] - ([llength $clock_ports] - 1)}]
lset lengths 0 [expr {[lindex $lengths 0] - $other_flops}]
if {[lindex $lengths 0] <= 0} {
  error "chain 0 holds only flops of other clocks"
}

# The core clock's flops are cut into horizontal bands, one per chain, with bands and scan
# inputs in the same order from south to north. Each chain runs east along the north half of
# its band and back west along the south half, so that both ends lie by the west pins.
set pins {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend pins [list $chain [lindex [pin_center "$scan(in)\[$chain\]"] 1]]
}
set by_height {}
foreach inst [dict get $flops $main_clock] {
  lappend by_height [list $inst {*}[center $inst]]
}
set by_height [lsort -integer -index 2 $by_height]
set start 0
foreach pin [lsort -integer -index 1 $pins] {
  set chain [lindex $pin 0]
  set band [lrange $by_height $start [expr {$start + [lindex $lengths $chain] - 1}]]
  incr start [lindex $lengths $chain]
  set half [expr {[llength $band] / 2}]
  set south [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set north [lsort -integer -index 1 [lrange $band $half end]]
  foreach entry [concat $north $south] {
    dict lappend chain_order $chain [lindex $entry 0]
  }
}
if {$start != [llength $by_height]} {
  error "bands hold $start of [llength $by_height] flops"
}

# no chain ends on a crossing's first register: move the nearest other flop to the end
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [dict get $chain_order $chain]
  for {set position [expr {[llength $order] - 1}]} {$position >= 0} {incr position -1} {
    set inst [lindex $order $position]
    if {[llength $inst] == 1 && [dict get $domain $inst] eq $main_clock && ![crossing_endpoint $inst]} {
      break
    }
  }
  if {$position < 0} {
    error "chain $chain has no flop that may end it"
  }
  dict set chain_order $chain [concat [lreplace $order $position $position] [list [lindex $order $position]]]
}

# stitch
proc reconnect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

set lockup_master [[ord::get_db] findMaster $scan(lockup_latch)]
if {$lockup_master eq "NULL"} {
  error "no master $scan(lockup_latch)"
}
set chain_list [open $design(build)/scan_chains.txt w]
set lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set scan_in [[$block findBTerm "$scan(in)\[$chain\]"] getNet]
  set previous $scan_in
  set previous_inst ""
  set cells {}
  foreach inst [dict get $chain_order $chain] {
    if {[llength $inst] == 2} {
      set clock_net [[$previous_inst findITerm CLK] getNet]
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$lockups"]
      set output [odb::dbNet_create $block "scan_lockup_${lockups}_q"]
      lassign [center $previous_inst] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect $clock_net
      [$latch findITerm Q] connect $output
      lappend cells [list $latch [lindex $inst 1] 0]
      set previous $output
      incr lockups
      continue
    }
    reconnect [$inst findITerm SI] $previous
    lappend cells [list $inst [dict get $domain $inst] 1]
    set previous [[$inst findITerm QN] getNet]
    set previous_inst $inst
  }

  # The port was tied low in the RTL, through a buffer or directly.
  set scan_out [$block findBTerm "$scan(out)\[$chain\]"]
  set out_net [$scan_out getNet]
  set driver [driver_of $out_net]
  if {$driver eq "NULL"} {
    error "$scan(out)\[$chain\] has no driver"
  }
  set driver_inst [$driver getInst]
  if {[string match TIE* [[$driver_inst getMaster] getName]]} {
    set tie $driver_inst
    set tie_net $out_net
    $scan_out disconnect
    $scan_out connect $previous
  } else {
    set inputs {}
    foreach iterm [$driver_inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    set tie_net [[lindex $inputs 0] getNet]
    set tie [[driver_of $tie_net] getInst]
    if {[llength $inputs] != 1 || ![string match TIE* [[$tie getMaster] getName]]} {
      error "$scan(out)\[$chain\] is driven by [$driver_inst getName], not by a tie"
    }
    reconnect [lindex $inputs 0] $previous
  }
  if {[llength [$tie_net getITerms]] + [llength [$tie_net getBTerms]] == 1} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  set flop_count [llength [lsearch -all -index 2 $cells 1]]
  set inverted [expr {$flop_count % 2}]
  puts $chain_list "chain $chain $scan(in)\[$chain\] $scan(out)\[$chain\] flops $flop_count latches [expr {[llength $cells] - $flop_count}] inverted $inverted"
  set position 0
  foreach cell $cells {
    lassign $cell inst clock inverting
    puts $chain_list "cell $chain $position [string map {\\ ""} [$inst getName]] [[$inst getMaster] getName] $clock $inverting"
    incr position
  }
  dict set chain_length $chain $flop_count
}
close $chain_list

# checks
set stitched 0
foreach inst [dict keys $domain] {
  set si [[$inst findITerm SI] getNet]
  if {$si eq "NULL" || $si eq [[$inst findITerm QN] getNet]} {
    error "[$inst getName] is left out of every chain"
  }
  incr stitched
}
set shortest [tcl::mathfunc::min {*}[dict values $chain_length]]
set longest [tcl::mathfunc::max {*}[dict values $chain_length]]
if {$longest > (1 + $scan(balance)) * $shortest} {
  error "chains of $shortest to $longest flops are not balanced within $scan(balance)"
}
puts "scan: $stitched flops in $chains chains of $shortest to $longest, $lockups lockup latches"

# the constraints name the lockup latches
read_sdc $design(sdc)
