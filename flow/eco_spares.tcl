source flow/settings.tcl
source flow/eco_route.tcl

# revision B as a metal-only change on revision A's spare cells
set input $design(build)/9_final.odb
set output $::env(REVISION_B)
file mkdir $output
foreach view {odb cells accept rpt drc.rpt route.log failed.odb congestion.rpt map mapped.def mapped.txt touched routed.odb
              round.def rounds.txt excluded released blocks} {
  file delete -force $output/8_eco.$view
}
foreach view {excluded released blocks} {
  close [open $output/8_eco.$view w]
}

read_db $input
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# The stage reads cell functions, and the setup slack of the compare's
# sources at SS on revision A's extraction, so one corner is enough.
set corners slow
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $design(sdc)
read_spef [file rootname $input].spef
set report $output/8_eco.rpt

source flow/eco_patch.tcl

lassign [snapshot] cells_before nets_before
foreach {layer adjustment} $placement(layer_adjustment) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
source flow/spare_map.tcl

# wires of the nets whose pins changed
lassign [snapshot] cells_after nets_after
if {[dict size [changed_cells $cells_before $cells_after]] || [dict size $cells_before] != [dict size $cells_after]} {
  error "the change added, removed, moved or resized a cell"
}
set rerouted 0
set touched_names {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [dict get $nets_after $name]} {
    continue
  }
  if {[$net getSigType] eq "CLOCK"} {
    error "the change touches the clock net $name"
  }
  incr rerouted
  lappend touched_names $name
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -verbose -congestion_report_file $output/8_eco.congestion.rpt

# spares used, with their distance to the mean of their sources
set channel [open $output/8_eco.map w]
foreach entry $spare_map {
  lassign $entry name type spare distance
  puts $channel [format "%s %s %s %.2f" $name $type [string map {\\ ""} $spare] $distance]
}
close $channel

# no cell added or moved
set channel [open $output/8_eco.cells w]
puts $channel "total added 0 moved 0"
close $channel

set channel [open $output/8_eco.accept w]
puts $channel "revision_a [lmap {net loads} $accept_nets {$net getName}]"
puts $channel "revision_b [lmap inst $accept_cells {string cat [$inst getName] /Y}]"
puts $channel "terms [lmap net [list $head_holds_oldest $five_free] {string cat [[[$net getFirstOutput] getInst] getName] /Y}]"
close $channel

# The route runs in a session of its own on the written DEF: on the database
# read back from the .odb, the router crashed writing its access points
# (signal 11 in dbITerm::setAccessPoint) after it had routed clean.
set channel [open $output/8_eco.mapped.txt w]
foreach {net loads} $accept_nets {
  puts $channel "three-entry compare [$net getName], [llength $loads] loads moved to the accept gate"
}
puts $channel "spare cells used [llength $spare_map]"
foreach entry $compare_taps {
  lassign $entry source net
  puts $channel "compare source $source read from $net"
}
puts $channel "nets routed again $rerouted"
close $channel
# the nets that the change touches, for the route's check
set channel [open $output/8_eco.touched w]
foreach name [lsort $touched_names] {
  puts $channel $name
}
close $channel
write_def $output/8_eco.mapped.def
