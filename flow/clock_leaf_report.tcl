source flow/settings.tcl

# core clock by leaf, on the final database, at one corner a session
# Every register and macro clock pin of clk is listed under the leaf that
# drives it, and each leaf under its branch and tap. A leaf is one of:
#   ungated  a leaf buffer whose registers have no port path
#   port     a leaf buffer with at least one port register
#   clone    a clock gate or gate clone (port registers counted in its row)
#   macro    a leaf buffer of macro clock pins
# CLOCK_PARASITICS = spef (default) reads the final extraction, placement
# estimates the wires from placement as the clock tree stage does, so that the
# two tables show what the balance misjudges.
set database [expr {[info exists ::env(CLOCK_DATABASE)] ? $::env(CLOCK_DATABASE) : "$design(build)/9_final.odb"}]
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : "$design(build)/9_final.spef"}]
set parasitics [expr {[info exists ::env(CLOCK_PARASITICS)] ? $::env(CLOCK_PARASITICS) : "spef"}]
set corner $::env(CORNER)
set output $::env(CLOCK_LEAF_REPORT)
if {$parasitics ni {spef placement}} {
  error "CLOCK_PARASITICS is $parasitics, not spef or placement"
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corners [list $corner]
source flow/corners.tcl
set ::clock_tree_built 1
if {$parasitics eq "spef"} {
  read_spef $spef
  read_sdc $design(sdc)
  read_spef $spef
} else {
  estimate_parasitics -placement
  read_sdc $design(sdc)
  estimate_parasitics -placement
}
sta::worst_slack_cmd max
set scene [sta::find_scene $corner]


proc ff {farads} {
  return [expr {$farads * 1e15}]
}
proc pin_of {iterm} {
  return [get_pins [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]]
}
proc arrival {iterm} {
  # get_property gives times in the constraints' unit, ps
  return [get_property [pin_of $iterm] arrival_max_rise]
}
proc output_iterm {inst} {
  foreach name {GCLK Y} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "[$inst getName] has no clock output"
}
proc input_iterm {inst} {
  foreach name {CLK A} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "[$inst getName] has no clock input"
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}
# half-perimeter of the net's pins and the farthest load from the driver, um
proc span {net} {
  global dbu
  set xs {}
  set ys {}
  set reach 0
  set driver [output_iterm [driver_of $net]]
  lassign [$driver getAvgXY] found x0 y0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
    set reach [expr {max($reach, abs($x - $x0) + abs($y - $y0))}]
  }
  return [list [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                     + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}] \
               [expr {double($reach) / $dbu}]]
}
proc mean {values} {
  return [expr {[llength $values] ? [tcl::mathop::+ 0.0 {*}$values] / [llength $values] : 0.0}]
}

set port [dict create]
foreach pin [port_registers] {
  dict set port [get_full_name [$pin instance]] 1
}

# sinks of clk: register and macro clock pins, grouped by the cell that drives
# their clock net
set sinks [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
  set inst [$block findInst [get_full_name [$pin instance]]]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name [$pin instance]]]]
  }
  if {$inst eq "NULL"} {
    error "no instance [get_full_name [$pin instance]]"
  }
  set cell [[$inst getMaster] getName]
  if {[string match ICG* $cell] || $cell eq $kit(macro)} {
    continue
  }
  set iterm [$inst findITerm [get_name [$pin port]]]
  set leaf [driver_of [$iterm getNet]]
  dict lappend sinks $leaf $iterm
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $kit(macro)} {
    foreach name $clock_tree(macro_clock_pins) {
      set iterm [$inst findITerm $name]
      dict lappend sinks [driver_of [$iterm getNet]] $iterm
    }
  }
}

set rows {}
set branches [dict create]
dict for {leaf iterms} $sinks {
  if {$leaf eq "NULL"} {
    error "[llength $iterms] clock pins of clk have no driver"
  }
  set master [[$leaf getMaster] getName]
  set ports 0
  set macro 0
  foreach iterm $iterms {
    if {[dict exists $port [string map {\\ {}} [[$iterm getInst] getName]]]} {
      incr ports
    }
    if {[[[$iterm getInst] getMaster] getName] eq $kit(macro)} {
      incr macro
    }
  }
  if {[string match ICG* $master]} {
    set kind clone
  } elseif {$macro} {
    set kind macro
  } elseif {$ports} {
    set kind port
  } else {
    set kind ungated
  }
  set net [[output_iterm $leaf] getNet]
  # pad buffers of the balance stand between a leaf or branch and its driver
  set pads 0
  set branch [driver_of [[input_iterm $leaf] getNet]]
  while {[string match clk_pad_* [$branch getName]]} {
    incr pads
    set branch [driver_of [[input_iterm $branch] getNet]]
  }
  set tap [driver_of [[input_iterm $branch] getNet]]
  while {[string match clk_pad_* [$tap getName]]} {
    set tap [driver_of [[input_iterm $tap] getNet]]
  }
  dict set branches [$branch getName] [list $branch $tap]
  set times [lmap iterm $iterms {arrival $iterm}]
  set input [arrival [input_iterm $leaf]]
  set drive [arrival [output_iterm $leaf]]
  set sta_net [get_nets [$net getName]]
  lassign [span $net] hpwl reach
  lappend rows [list [$leaf getName] $kind $master [llength $iterms] $ports $pads \
    [ff [$sta_net pin_capacitance $scene max]] [ff [$sta_net wire_capacitance $scene max]] $hpwl $reach \
    [$branch getName] [$tap getName] $input [expr {$drive - $input}] \
    [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times]]
}
set rows [lsort -real -index 15 $rows]

set report [open $output w]
puts $report "# core clock by leaf at the $corner corner, parasitics: $parasitics, from $database"
puts $report "# written by flow/clock_leaf_report.tcl; times in ps (late, rising), capacitance in fF, lengths in um"
puts $report "leaf,kind,cell,fanout,port_registers,pads,pin_cap,wire_cap,hpwl,reach,branch,tap,input,leaf_delay,sink_min,sink_mean,sink_max"
foreach row $rows {
  puts $report [join [lmap value $row {
    expr {[string is double -strict $value] && ![string is integer -strict $value] ? [format %.2f $value] : $value}
  }] ,]
}
close $report

# branches and taps
set branch_rows {}
dict for {name entry} $branches {
  lassign $entry branch tap
  set input [arrival [input_iterm $branch]]
  set drive [arrival [output_iterm $branch]]
  set net [[output_iterm $branch] getNet]
  set sta_net [get_nets [$net getName]]
  lassign [span $net] hpwl reach
  lappend branch_rows [list $name [[$branch getMaster] getName] [$tap getName] $input [expr {$drive - $input}] \
    [llength [$net getITerms]] [ff [$sta_net wire_capacitance $scene max]] $reach]
}
set branch_report [open [file rootname $output]_branches.csv w]
puts $branch_report "# branches of the core clock at the $corner corner, parasitics: $parasitics; written by flow/clock_leaf_report.tcl"
puts $branch_report "branch,cell,tap,input,branch_delay,pins,wire_cap,reach"
foreach row [lsort -index 0 $branch_rows] {
  puts $branch_report [join [lmap value $row {
    expr {[string is double -strict $value] && ![string is integer -strict $value] ? [format %.2f $value] : $value}
  }] ,]
}
close $branch_report

# summary by kind
puts "core clock by kind of leaf at the $corner corner, parasitics $parasitics"
puts [format "%-8s %6s %6s %7s %7s %7s %7s %7s %7s %8s %8s %8s %8s" kind leaves sinks fanout pin_ff wire_ff reach input delay sink_min sink_mean sink_max span]
set all {}
set port_times {}
foreach kind {ungated port clone macro} {
  set selected [lsearch -all -inline -index 1 $rows $kind]
  if {![llength $selected]} {
    continue
  }
  set sink_count [tcl::mathop::+ {*}[lmap row $selected {lindex $row 3}]]
  puts [format "%-8s %6d %6d %7.1f %7.2f %7.2f %7.1f %7.1f %7.1f %8.1f %8.1f %8.1f %8.1f" $kind [llength $selected] $sink_count \
    [mean [lmap row $selected {lindex $row 3}]] [mean [lmap row $selected {lindex $row 6}]] [mean [lmap row $selected {lindex $row 7}]] \
    [mean [lmap row $selected {lindex $row 9}]] [mean [lmap row $selected {lindex $row 12}]] [mean [lmap row $selected {lindex $row 13}]] \
    [tcl::mathfunc::min {*}[lmap row $selected {lindex $row 14}]] [mean [lmap row $selected {lindex $row 15}]] \
    [tcl::mathfunc::max {*}[lmap row $selected {lindex $row 16}]] \
    [expr {[tcl::mathfunc::max {*}[lmap row $selected {lindex $row 16}]] - [tcl::mathfunc::min {*}[lmap row $selected {lindex $row 14}]]}]]
}
# skew over every register and macro clock pin, and the port registers' span
set times {}
dict for {leaf iterms} $sinks {
  foreach iterm $iterms {
    set time [arrival $iterm]
    lappend times $time
    if {[dict exists $port [string map {\\ {}} [[$iterm getInst] getName]]]} {
      lappend port_times $time
    }
  }
}
puts [format "clock pins %d: %.1f to %.1f ps, skew %.1f ps, mean %.1f ps; port registers %d: %.1f to %.1f ps, span %.1f ps" \
  [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
  [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] [mean $times] \
  [llength $port_times] [tcl::mathfunc::min {*}$port_times] [tcl::mathfunc::max {*}$port_times] \
  [expr {[tcl::mathfunc::max {*}$port_times] - [tcl::mathfunc::min {*}$port_times]}]]
puts "leaves written to $output"
