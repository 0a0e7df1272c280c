# scan_en figures at SS, TT and FF on a global-routed database
source flow/settings.tcl

set input $design(build)/7_global_route.odb
if {[info exists ::env(SCAN_ENABLE_DATABASE)]} {
  set input $::env(SCAN_ENABLE_DATABASE)
}
read_db $input
set block [ord::get_db_block]
set corners $finish(corners)
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $design(sdc)
source flow/scan_enable_report.tcl

estimate_parasitics -global_routing
report_scan_enable "global-route parasitics, $input"

# insertion of the tree
# Both modes hold scan_en by case analysis. The case is lifted here to read
# the latest path from the port to an SE pin of the core clock at SS, whose
# arrival less the port's is the tree's insertion delay. Its slack has no
# meaning.
unset_case_analysis [get_ports $scan(enable)]
report_checks -from [get_ports $scan(enable)] -to [get_clocks clk] -path_delay max -scenes slow -digits 1
