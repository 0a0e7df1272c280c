source flow/settings.tcl

read_db $design(build)/7_global_route.odb
set block [ord::get_db_block]
set corners $routing(corners)
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $design(sdc)

# fill
# Filler and decap cells go in ahead of the router, so that its own checks
# count their rails and outlines.
filler_placement $finish(fill_cells)
global_connect
check_placement -verbose

# detailed route
detailed_route \
  -output_drc $design(build)/8_detail_route.drc.rpt \
  -droute_end_iter $routing(end_iteration) \
  -drc_report_iter_step 1 \
  -verbose 1

utl::teeFileBegin $design(build)/8_detail_route.rpt
set violations 0
if {[file exists $design(build)/8_detail_route.drc.rpt]} {
  set stream [open $design(build)/8_detail_route.drc.rpt]
  set violations [regexp -all -line {^violation type} [read $stream]]
  close $stream
}
puts "detailed route violations: $violations"
check_antennas
puts "timing with global-route parasitics"
estimate_parasitics -global_routing
report_stage
utl::teeFileEnd

if {$violations} {
  write_db $design(build)/8_detail_route.failed.odb
  error "detailed route left $violations violations"
}
write_db $design(build)/8_detail_route.odb
