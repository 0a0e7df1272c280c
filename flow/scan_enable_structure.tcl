# scan_en distribution
# The port buffer stays at the pin and drives a trunk that runs east along
# the strip, one buffer per clock tap region. Each trunk buffer drives the
# next one and the branch buffers of its region, and each branch drives leaf
# buffers for groups of nearby SE pins.
source flow/scan_enable_report.tcl

lassign [scan_enable_tree] scan_enable_port old_buffers se_loads
set port_net [[$scan_enable_port findITerm Y] getNet]

# buffers of earlier stages
set old_nets [lmap inst $old_buffers {[$inst findITerm Y] getNet}]
foreach iterm $se_loads {
  $iterm disconnect
}
foreach inst $old_buffers {
  odb::dbInst_destroy $inst
}
foreach net $old_nets {
  odb::dbNet_destroy $net
}
$port_net rename net_scan_enable_port
puts "scan_en buffers removed: [llength $old_buffers]"

proc scan_enable_cell {level index input x y} {
  global block scan_enable scan_enable_nets scan_enable_buffers
  set net [odb::dbNet_create $block net_scan_enable_${level}_$index]
  set inst [add_cell $scan_enable(${level}_buffer) scan_enable_${level}_$index $input $net $x $y]
  lappend scan_enable_nets $net
  lappend scan_enable_buffers $inst
  return $net
}

# leaves and branches by tap region
for {set tap 0} {$tap < $clock_tree(taps)} {incr tap} {
  set region($tap) {}
}
foreach iterm $se_loads {
  lassign [$iterm getAvgXY] found x y
  lappend region([tap_of $x]) [list $iterm $x $y]
}
set scan_enable_nets [list $port_net]
set scan_enable_buffers {}
set trunk_input $port_net
set counts [dict create trunk 0 branch 0 leaf 0]
for {set tap 0} {$tap < $clock_tree(taps)} {incr tap} {
  if {![llength $region($tap)]} {
    continue
  }
  set leaves {}
  foreach group [split_groups $region($tap) $scan_enable(leaf_loads) [expr {round($scan_enable(leaf_diameter) * $dbu)}]] {
    lappend leaves [list $group {*}[centroid $group]]
  }
  set branches {}
  foreach group [split_groups $leaves $scan_enable(branch_fanout) [expr {round($scan_enable(branch_diameter) * $dbu)}]] {
    lappend branches [list $group {*}[centroid $group]]
  }

  lassign [centroid $branches] x y
  set trunk_net [scan_enable_cell trunk $tap $trunk_input $x $y]
  set trunk_input $trunk_net
  dict incr counts trunk
  foreach branch $branches {
    lassign $branch leaves x y
    set branch_net [scan_enable_cell branch [dict get $counts branch] $trunk_net $x $y]
    dict incr counts branch
    foreach leaf $leaves {
      lassign $leaf group x y
      set leaf_net [scan_enable_cell leaf [dict get $counts leaf] $branch_net $x $y]
      dict incr counts leaf
      foreach item $group {
        [lindex $item 0] connect $leaf_net
      }
    }
  }
}
puts [format "scan_en structure: %d trunk, %d branch and %d leaf buffers for %d SE pins" \
  [dict get $counts trunk] [dict get $counts branch] [dict get $counts leaf] [llength $se_loads]]
detailed_placement

# sizes
# Each buffer steps up one size while the worst slew at its loads at SS is
# above scan_enable(slew_target) on placement estimates. The target leaves
# room for extraction, which reads long nets slower than these estimates.
unset_case_analysis [get_ports $scan(enable)]
set sizes $scan_enable(sizes)
for {set pass 0} {$pass < $scan_enable(sizing_passes)} {incr pass} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set upsized 0
  foreach inst $scan_enable_buffers {
    set slew 0.0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set slew [expr {max($slew, [scan_enable_slew [scan_enable_pin $iterm] slow])}]
      }
    }
    set size [lsearch -exact $sizes [[$inst getMaster] getName]]
    if {$slew > $scan_enable(slew_target) && $size >= 0 && $size < [llength $sizes] - 1} {
      replace_cell [get_cells [$inst getName]] [lindex $sizes [expr {$size + 1}]]
      incr upsized
    }
  }
  puts "scan_en buffers upsized for slew, pass $pass: $upsized"
  if {!$upsized} {
    break
  }
}
set_case_analysis 0 [get_ports $scan(enable)]
detailed_placement

# Later repairs must not rebuffer the structure, so its nets are marked
# dont_touch, which the resizer honours and which is kept in the database.
# The database then refuses new connections to these nets, so the mark is
# lifted while gate clones are split and their SE pins are joined to a leaf.
proc scan_enable_hold {hold} {
  global scan_enable_nets
  foreach net $scan_enable_nets {
    $net setDoNotTouch $hold
  }
}
scan_enable_hold 1
