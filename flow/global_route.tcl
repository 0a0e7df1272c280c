source flow/settings.tcl

read_db $design(build)/6_cts.odb
set block [ord::get_db_block]
set corners $routing(corners)
source flow/corners.tcl
set ::clock_tree_built 1
set_dont_use $placement(dont_use)
source flow/scan_enable_report.tcl

# global route
foreach {layer adjustment} $placement(layer_adjustment) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose -congestion_report_file $design(build)/7_global_route.congestion.rpt

# clock balance on global-route wires
# The levels in routing(clock_balance) are balanced again on the wires of
# the global routes (flow/clock_balance.tcl), which read as extraction does
# where placement estimates misjudge the trunk and tap wires. The balance
# routes its own edits again, and the wires are estimated again after it.
if {[llength $routing(clock_balance)]} {
  source flow/clock_balance.tcl
  estimate_parasitics -global_routing
  read_sdc $design(sdc)
  utl::teeFileBegin $design(build)/7_global_route.balance.rpt
  clock_balance global_routing $routing(clock_balance)
  utl::teeFileEnd
}

# constraints
# Port budgets count from the register nearest the mean clock arrival, picked
# when the constraints are read, so they are read on global-route wires, and
# the wires are estimated again for the loads that they set.
estimate_parasitics -global_routing
read_sdc $design(sdc)

utl::teeFileBegin $design(build)/7_global_route.rpt
puts "global route, before timing repair"
estimate_parasitics -global_routing
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
utl::teeFileEnd

# timing repair on global-route parasitics
# Slew and capacitance are repaired with a margin, because extraction reads
# long nets slower than these estimates. The scan_en structure of the clock
# tree stage is dont_touch, so the repair leaves it alone.
repair_design -slew_margin $routing(slew_margin) -cap_margin $routing(cap_margin)
repair_timing -setup -setup_margin $routing(setup_margin) -max_passes $routing(repair_passes)
repair_timing -hold -hold_margin $routing(hold_margin)
global_route -start_incremental
detailed_placement
global_connect
global_route -end_incremental -verbose -congestion_report_file $design(build)/7_global_route.congestion.rpt

# antennas
repair_antennas -iterations $routing(antenna_iterations)
check_placement -verbose

utl::teeFileAppendBegin $design(build)/7_global_route.rpt
puts "after timing repair, global-route parasitics"
estimate_parasitics -global_routing
report_stage
check_antennas
utl::teeFileEnd

utl::teeFileBegin $design(build)/7_global_route.scan_enable.rpt
report_scan_enable "global-route parasitics"
utl::teeFileEnd

write_db $design(build)/7_global_route.odb
