source flow/settings.tcl
source flow/eco_route.tcl
source flow/taps.tcl

# revision B mapped onto the placed spares of revision A's global-route
# database, and timed with both revisions' wires estimated alike
set database $design(build)/7_global_route.odb
set report $design(build)/7_spare_trial.rpt
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corners $routing(corners)
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $design(sdc)

source flow/eco_patch.tcl

proc worst_through {objects} {
  set paths [find_timing_paths -path_delay max -through $objects -group_path_count 1 -corner slow]
  if {![llength $paths]} {
    error "no timed path through [get_full_name $objects]"
  }
  return [get_property [lindex $paths 0] slack]
}

proc worst {kind corner} {
  return [sta::worst_slack -$kind -corner $corner]
}

set accept_a [get_nets [lmap {net loads} $accept_nets {$net getName}]]
set figures [dict create]
proc measure {revision parasitics through} {
  global figures
  estimate_parasitics -$parasitics
  dict set figures $revision,$parasitics accept [worst_through $through]
  dict set figures $revision,$parasitics setup [worst max slow]
  dict set figures $revision,$parasitics hold_fast [worst min fast]
  dict set figures $revision,$parasitics hold_slow [worst min slow]
}

foreach {layer adjustment} $placement(layer_adjustment) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose
measure a placement $accept_a
measure a global_routing $accept_a

# revision B on the spares
lassign [snapshot] cells_before nets_before
global_route -start_incremental
source flow/spare_map.tcl
global_route -end_incremental -verbose
lassign [snapshot] cells_after nets_after
if {[dict size [changed_cells $cells_before $cells_after]] || [dict size $cells_before] != [dict size $cells_after]} {
  error "the mapping added, removed or moved a cell"
}

set accept_b [get_pins [lmap inst $accept_cells {string cat [$inst getName] /Y}]]
measure b placement $accept_b
measure b global_routing $accept_b

# tap sizes
# Every tap takes each candidate size in turn on the same global routes, for
# the accept path and the tapped registers' own setup slack.
set tap_sizes {}
set taps [dict keys [tap_pairs $block]]
foreach cell $metal(tap_trial_cells) {
  foreach tap_inst $taps {
    replace_cell [get_cells [$tap_inst getName]] $cell
  }
  estimate_parasitics -global_routing
  set register_slack [tcl::mathfunc::min {*}[lmap tap_inst $taps {
    driver_slack [[$tap_inst findITerm A] getNet]
  }]]
  lappend tap_sizes [list $cell [worst_through $accept_b] [worst max slow] $register_slack]
}
foreach tap_inst $taps {
  replace_cell [get_cells [$tap_inst getName]] $spares(tap_cell)
}
estimate_parasitics -global_routing

set channel [open $design(build)/7_spare_trial.map w]
foreach entry $spare_map {
  lassign $entry name type spare distance
  puts $channel [format "%s %s %s %.2f" $name $type [string map {\\ ""} $spare] $distance]
}
close $channel

utl::teeFileBegin $report
puts "revision B mapped onto the spares of $database"
puts [format "%-28s %-22s %-30s %8s %8s" gate type spare "from" "wire"]
foreach entry $spare_map {
  lassign $entry name type spare distance
  set net [$block findNet eco_$name]
  set box [$net getTermBBox]
  puts [format "%-28s %-22s %-30s %8.1f %8.1f" $name $type [string map {\\ ""} $spare] $distance \
    [expr {([$box dx] + [$box dy]) / double($dbu)}]]
}
puts "from: um between the spare and the mean of its sources (and loads for the accept gate)"
puts "wire: half perimeter of the output net, um"
puts ""
puts [format "%-34s %10s %10s %10s %10s" "slack, ps" "A place" "B place" "A groute" "B groute"]
foreach {label key} {"accept path, setup at SS" accept "worst setup at SS" setup "worst hold at FF" hold_fast "worst hold at SS" hold_slow} {
  puts [format "%-34s %10.1f %10.1f %10.1f %10.1f" $label [dict get $figures a,placement $key] [dict get $figures b,placement $key] \
    [dict get $figures a,global_routing $key] [dict get $figures b,global_routing $key]]
}
puts ""
puts "tap sizes on global-route parasitics (revision B; setup at SS, ps)"
puts [format "%-22s %10s %10s %16s" cell accept worst "tapped registers"]
foreach entry $tap_sizes {
  puts [format "%-22s %10.1f %10.1f %16.1f" {*}$entry]
}
puts "built with $spares(tap_cell)"
puts ""
puts "accept path of revision B, global-route parasitics"
report_checks -path_delay max -through $accept_b -corner slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
puts "shortest path through the new gates, global-route parasitics"
report_checks -path_delay min -through [get_pins [lmap entry $spare_map {string cat [lindex $entry 2] /Y}]] -corner fast -digits 1
utl::teeFileEnd
