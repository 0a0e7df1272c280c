source flow/settings.tcl

# core clock by tap, on the final database and its extracted wires, at one
# corner a session
set database [expr {[info exists ::env(CLOCK_DATABASE)] ? $::env(CLOCK_DATABASE) : "$design(build)/9_final.odb"}]
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : "$design(build)/9_final.spef"}]
set corner $::env(CORNER)
read_db $database
set block [ord::get_db_block]
set corners [list $corner]
source flow/corners.tcl
set ::clock_tree_built 1
read_spef $spef
read_sdc $design(sdc)
read_spef $spef
sta::worst_slack_cmd max

proc pin_slew {pin} {
  global corner
  set scene [list [sta::find_scene $corner]]
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set worst [expr {max($worst, [$vertex slew_scenes_string $edge $scene max false 3])}]
    }
  }
  return $worst
}

proc pin_of {iterm} {
  return [get_pins [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]]
}

# registers below each tap, gated or not
proc walk {inst tap gated} {
  global sinks gate_pins
  set output [expr {[$inst findITerm GCLK] ne "NULL" ? "GCLK" : "Y"}]
  foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[string match ICG* [[$load getMaster] getName]]} {
      lappend gate_pins $iterm
      walk $load $tap 1
    } elseif {[string match clk_* [$load getName]]} {
      walk $load $tap $gated
    } elseif {[$load findITerm SI] ne "NULL"} {
      lappend sinks($tap,[expr {$gated ? "gated" : "ungated"}]) $iterm
    } else {
      lappend sinks($tap,macro) $iterm
    }
  }
}
set gate_pins {}
set taps {}
foreach inst [$block getInsts] {
  if {[regexp {^clk_tap_(\d+)$} [$inst getName] -> tap]} {
    lappend taps $tap
    foreach kind {ungated gated macro} {
      set sinks($tap,$kind) {}
    }
    walk $inst $tap 0
  }
}
if {![llength $taps]} {
  error "no clk_tap_ buffer in $database"
}

set report [open $design(build)/clock_report_$corner.txt w]
puts $report "core clock arrival (late, rising) and slew at the $corner corner, extracted wires, ps"
puts $report [format "%-4s %8s %8s %8s %8s %8s %8s %9s %8s" tap ungated min max gated min max mean_diff slew]
set all {}
set worst_slew 0.0
foreach tap [lsort -integer $taps] {
  set row [list $tap]
  set means {}
  set slew 0.0
  foreach kind {ungated gated} {
    set times [lmap iterm $sinks($tap,$kind) {get_property [pin_of $iterm] arrival_max_rise}]
    foreach iterm $sinks($tap,$kind) {
      set slew [expr {max($slew, [pin_slew [pin_of $iterm]])}]
    }
    set all [concat $all $times]
    if {[llength $times]} {
      set mean [expr {[tcl::mathop::+ 0.0 {*}$times] / [llength $times]}]
      lappend means $mean
      lappend row [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
    } else {
      lappend row 0 0 0
    }
  }
  lappend row [expr {[llength $means] == 2 ? [lindex $means 1] - [lindex $means 0] : 0.0}] $slew
  set worst_slew [expr {max($worst_slew, $slew)}]
  puts $report [format "%-4d %8d %8.1f %8.1f %8d %8.1f %8.1f %9.1f %8.1f" {*}$row]
}
set gate_slew 0.0
set gate_worst ""
foreach iterm $gate_pins {
  set slew [pin_slew [pin_of $iterm]]
  if {$slew > $gate_slew} {
    set gate_slew $slew
    set gate_worst [[$iterm getInst] getName]
  }
}
set macro_slew 0.0
foreach tap $taps {
  foreach iterm $sinks($tap,macro) {
    set macro_slew [expr {max($macro_slew, [pin_slew [pin_of $iterm]])}]
  }
}
puts $report [format "registers: %d, insertion %.1f to %.1f ps, mean %.1f ps" [llength $all] \
  [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [expr {[tcl::mathop::+ 0.0 {*}$all] / [llength $all]}]]
puts $report [format "worst clock pin slew: registers %.1f ps, clock gate CLK pins %.1f ps (%s, %d pins), macro clock pins %.1f ps" \
  $worst_slew $gate_slew $gate_worst [llength $gate_pins] $macro_slew]
close $report
puts [exec cat $design(build)/clock_report_$corner.txt]
