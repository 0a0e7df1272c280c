source flow/settings.tcl
source flow/eco_route.tcl
source flow/wire_hold.tcl

# one route of the metal-only revision B
# The route reads a DEF, since on a database read from an .odb the router
# crashed writing its access points back (signal 11 in
# dbITerm::setAccessPoint) after it had routed clean: the mapped change's in
# round 0, and the check's after its repairs in the later rounds. Only the
# nets without wires are routed. It writes 8_eco.routed.odb for
# flow/eco_spares_check.tcl.
set output $::env(REVISION_B)
set round $::env(METAL_ROUND)
set input [expr {$round == 0 ? "$output/8_eco.mapped.def" : "$output/8_eco.round.def"}]
read_lef $kit(tech_lef)
foreach lef $kit(cell_lefs) {
  read_lef $lef
}
read_lef $kit(macro_lef)
read_def $input
set block [ord::get_db_block]
set_routing_layers -signal $placement(min_layer)-$placement(max_layer) -clock $clock_tree(min_layer)-$placement(max_layer)
file delete -force $output/8_eco.routed.odb

lassign [snapshot] cells_before nets_before

# guides
# Every net is routed globally, so that the touched nets' guides see the
# demand of the others; the held nets' guides are cleared with their hold.
foreach {layer adjustment} $placement(layer_adjustment) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose -congestion_report_file $output/8_eco.congestion_$round.rpt

# detailed route of the nets without wires, with every other wire held
# The supply nets are special already; every other routed net is held, so
# that the router sees the nets to route alone and cannot move a wire of the
# base.
set held [hold_wires $block]
set held_clock 0
foreach entry $held {
  if {[[lindex $entry 0] getSigType] eq "CLOCK"} {
    incr held_clock
  }
}
set routed [lmap net [$block getNets] {
  expr {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
        ? [$net getName] : [continue]}
}]
set drc_report $output/8_eco.drc_$round.rpt
file delete -force $drc_report
set route_start [clock seconds]
utl::teeFileBegin $output/8_eco.route_$round.log
detailed_route \
  -output_drc $drc_report \
  -droute_end_iter $metal(end_iteration) \
  -drc_report_iter_step 1 \
  -verbose 1
utl::teeFileEnd
set route_minutes [expr {([clock seconds] - $route_start) / 60.0}]
if {![file exists $drc_report]} {
  error "detailed route wrote no report $drc_report"
}
set stream [open $drc_report]
set violations [regexp -all -line {^violation type} [read $stream]]
close $stream
release_wires $held
set unrouted [lmap name $routed {expr {[[$block findNet $name] getWire] eq "NULL" ? $name : [continue]}}]

lassign [snapshot] cells_final nets_final
if {[dict size [changed_cells $cells_before $cells_final]] || [dict size $cells_before] != [dict size $cells_final]} {
  error "the route added, removed, moved or resized a cell"
}
set channel [open $output/8_eco.rounds.txt a]
set released 0
if {[file exists $output/8_eco.released]} {
  set released [llength [split [string trim [exec cat $output/8_eco.released]] \n]]
}
puts $channel [format "round %d: %d nets held as special wires (clock %d), %d nets routed (%d of them released) in %.1f min, %d router violations, %d nets left without wires" \
  $round [llength $held] $held_clock [llength $routed] $released $route_minutes $violations [llength $unrouted]]
close $channel
if {[llength $unrouted]} {
  write_db $output/8_eco.failed.odb
  error "[llength $unrouted] nets left without wires: [lrange $unrouted 0 9]"
}
write_db $output/8_eco.routed.odb
