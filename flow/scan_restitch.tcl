# scan chains by clock leaf
# The chains of placement are cut again once the core clock's leaves exist:
# flops of one leaf follow each other, leaves follow each other along the
# chain's band, and the chains keep their ports, their lengths and chain 0's
# register-port flops and lockup latch.
proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# chains as they stand
# Each chain is traced in the database from its scan input, through buffers,
# from SI pin to SI pin, so that the stage can run again on its own input.
proc clock_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set input [expr {[$inst findITerm CLK] ne "NULL" ? [$inst findITerm CLK] : [lindex [single_input $inst] 0]}]
    set net [$input getNet]
  }
}

proc buffer_like {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$inst findITerm Y] ne "NULL" && [llength [single_input $inst]] == 1 && [regexp {^(BUF|HB)} [$master getName]]}]
}

# scan inputs and latch inputs behind a net, through buffers
proc scan_sinks {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match "$::scan(out)*" [$bterm getName]]} {
      lappend found $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" || ($pin eq "D" && [string match DLL* [[$inst getMaster] getName]])} {
      lappend found $iterm
    } elseif {[buffer_like $inst]} {
      set found [concat $found [scan_sinks [[$inst findITerm Y] getNet]]]
    }
  }
  return $found
}

set restitch_chains [dict create]
set domain [dict create]
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
  set net [[$block findBTerm "$scan(in)\[$chain\]"] getNet]
  set cells {}
  while {1} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      error "chain $chain: [llength $sinks] scan sinks behind net [$net getName]"
    }
    set sink [lindex $sinks 0]
    if {[string match *BTerm* $sink]} {
      if {[$sink getName] ne "$scan(out)\[$chain\]"} {
        error "chain $chain ends at [$sink getName]"
      }
      break
    }
    set inst [$sink getInst]
    set clock [clock_root [[$inst findITerm CLK] getNet]]
    lappend cells [list [$inst getName] $clock]
    dict set domain [$inst getName] $clock
    set output [expr {[$inst findITerm QN] ne "NULL" ? [$inst findITerm QN] : [$inst findITerm Q]}]
    set net [$output getNet]
    if {[llength $cells] > 100000} {
      error "chain $chain does not end"
    }
  }
  dict set restitch_chains $chain $cells
}

# A flop whose D cone reaches a reset port or another clock's register is the
# first stage of a synchronizer, and no chain may end on it.
set reset_ports [exec jq -r {[.reset.port] + [.more_resets[].port] | .[]} design.json]
proc first_stage {inst} {
  global domain reset_ports
  set clock [dict get $domain [$inst getName]]
  foreach start [get_fanin -to [get_pins "[$inst getName]/D"] -startpoints_only] {
    set name [get_full_name $start]
    if {[get_property -quiet $start is_port] ne "" && [get_property $start is_port]} {
      if {$name in $reset_ports} {
        return 1
      }
      continue
    }
    set cell [string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects $start]]]
    if {[dict exists $domain $cell] && [dict get $domain $cell] ne $clock} {
      return 1
    }
  }
  return 0
}

set main_clock clk
set prefix [dict create]
set heads [dict create]
set tails [dict create]
set leaf_flops [dict create]
foreach chain [lsort -integer [dict keys $restitch_chains]] {
  set cells [dict get $restitch_chains $chain]
  set kept {}
  set first ""
  foreach cell $cells {
    lassign $cell name clock
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "scan cell $name is not in the database"
    }
    if {$clock ne $main_clock} {
      lappend kept $inst
      continue
    }
    if {$first eq ""} {
      set first $inst
    }
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict lappend leaf_flops $leaf $inst
  }
  dict set prefix $chain $kept
  dict set heads $chain [[$first findITerm SI] getNet]

  # The chain ends at its port through buffers only.
  set bterm [$block findBTerm "$scan(out)\[$chain\]"]
  set sink $bterm
  set net [$bterm getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      error "$scan(out)\[$chain\] has no driving register"
    }
    set inst [$driver getInst]
    if {[$inst findITerm SI] ne "NULL"} {
      break
    }
    set inputs [single_input $inst]
    if {[llength $inputs] != 1} {
      error "$scan(out)\[$chain\] is driven through [$inst getName], which is not a buffer"
    }
    set sink [lindex $inputs 0]
    set net [$sink getNet]
  }
  dict set tails $chain $sink
}

# leaves in bands
# Leaves are taken from south to north and their flops cut into chains of the
# lengths of placement; the chains keep the order of their scan inputs.
set lengths [dict create]
set total 0
foreach chain [dict keys $restitch_chains] {
  set count [expr {[llength [dict get $restitch_chains $chain]] - [llength [dict get $prefix $chain]]}]
  dict set lengths $chain $count
  incr total $count
}
set leaves {}
dict for {leaf flops} $leaf_flops {
  set x 0.0
  set y 0.0
  foreach inst $flops {
    lassign [$inst getLocation] fx fy
    set x [expr {$x + $fx}]
    set y [expr {$y + $fy}]
  }
  lappend leaves [list $leaf [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]
}
set sequence {}
foreach entry [lsort -real -index 2 $leaves] {
  foreach inst [dict get $leaf_flops [lindex $entry 0]] {
    lappend sequence $inst
  }
}
if {[llength $sequence] != $total} {
  error "leaves hold [llength $sequence] flops, the chains $total"
}
set pins {}
foreach chain [dict keys $restitch_chains] {
  set box [[$block findBTerm "$scan(in)\[$chain\]"] getBBox]
  lappend pins [list $chain [$box yMin]]
}
set start 0
foreach pin [lsort -integer -index 1 $pins] {
  set chain [lindex $pin 0]
  set count [dict get $lengths $chain]
  set members [lrange $sequence $start [expr {$start + $count - 1}]]
  incr start $count

  # east along the northern leaves, back west along the southern ones
  set by_leaf [dict create]
  foreach inst $members {
    dict lappend by_leaf [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set units {}
  dict for {leaf flops} $by_leaf {
    set x 0.0
    set y 0.0
    foreach inst $flops {
      lassign [$inst getLocation] fx fy
      set x [expr {$x + $fx}]
      set y [expr {$y + $fy}]
    }
    lappend units [list $flops [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]
  }
  set units [lsort -real -index 2 $units]
  set half [expr {[llength $units] / 2}]
  set south [lsort -real -decreasing -index 1 [lrange $units 0 [expr {$half - 1}]]]
  set north [lsort -real -index 1 [lrange $units $half end]]
  set order [dict get $prefix $chain]
  set here {0 0}
  if {[llength $order]} {
    set here [[lindex $order end] getLocation]
  }
  foreach unit [concat $north $south] {
    set left [lindex $unit 0]
    while {[llength $left]} {
      set best 0
      set best_distance -1
      set index 0
      foreach inst $left {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set inst [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend order $inst
      set here [$inst getLocation]
    }
  }

  # no chain ends on a crossing's first register
  for {set position [expr {[llength $order] - 1}]} {$position >= 0} {incr position -1} {
    set inst [lindex $order $position]
    if {[string match SDFH* [[$inst getMaster] getName]] && [dict get $domain [$inst getName]] eq $main_clock && ![first_stage $inst]} {
      break
    }
  }
  if {$position < 0} {
    error "chain $chain has no flop that may end it"
  }
  dict set new_order $chain [concat [lreplace $order $position $position] [list [lindex $order $position]]]
}

# stitch
set relinked 0
dict for {chain order} $new_order {
  set kept [llength [dict get $prefix $chain]]
  set previous [dict get $heads $chain]
  set position 0
  foreach inst $order {
    if {$position >= $kept} {
      set si [$inst findITerm SI]
      if {[$si getNet] ne $previous} {
        $si disconnect
        $si connect $previous
        incr relinked
      }
    }
    if {[$inst findITerm QN] ne "NULL"} {
      set previous [[$inst findITerm QN] getNet]
    } else {
      set previous [[$inst findITerm Q] getNet]
    }
    incr position
  }
  set tail [dict get $tails $chain]
  if {[$tail getNet] ne $previous} {
    $tail disconnect
    $tail connect $previous
  }
}

# buffers left without loads
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst findITerm Y] eq "NULL" || [llength [single_input $inst]] != 1 || ![string match BUF* [$master getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set again 1
    }
  }
}

# chain list
set chain_list [open $design(build)/6_cts.scan_chains.txt w]
set links_between_leaves 0
dict for {chain order} $new_order {
  set flops 0
  foreach inst $order {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr flops
    }
  }
  puts $chain_list "chain $chain $scan(in)\[$chain\] $scan(out)\[$chain\] flops $flops latches [expr {[llength $order] - $flops}] inverted [expr {$flops % 2}]"
  set position 0
  set previous_leaf ""
  foreach inst $order {
    set flop [string match SDFH* [[$inst getMaster] getName]]
    set clock [dict get $domain [$inst getName]]
    puts $chain_list "cell $chain $position [string map {\\ ""} [$inst getName]] [[$inst getMaster] getName] $clock $flop"
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$position > 0 && $flop && $clock eq $main_clock && $leaf ne $previous_leaf} {
      incr links_between_leaves
    }
    set previous_leaf $leaf
    incr position
  }
}
close $chain_list
puts "scan restitched by leaf: $relinked links changed, $links_between_leaves links between leaves, $removed buffers without loads removed"
