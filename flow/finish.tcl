source flow/settings.tcl

read_db $design(build)/8_eco.odb
set block [ord::get_db_block]
set corners $finish(corners)
source flow/corners.tcl
set ::clock_tree_built 1
set sdc $design(sdc)
if {[info exists ::env(FINISH_SDC)]} {
  set sdc $::env(FINISH_SDC)
}

# fill check
filler_placement $finish(fill_cells)
global_connect
check_placement -verbose

# net names
# Verilog gives a module's instances and nets one name space.
set clashes [lmap net [$block getNets] {
  if {[$block findInst [$net getName]] eq "NULL"} continue
  $net getName
}]
if {[llength $clashes]} {
  error "[llength $clashes] nets are named like instances, such as [lindex $clashes 0]"
}

# views
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $design(build)/9_final.odb
write_def $design(build)/9_final.def
write_verilog -remove_cells $finish(physical_cells) $design(build)/9_final.v

# timing on extracted parasitics
extract_parasitics -ext_model_file $finish(rc_rules)
write_spef $design(build)/9_final.spef
foreach corner {slow typical fast} {
  read_spef -corner $corner $design(build)/9_final.spef
}

# Port budgets count from the register nearest the mean clock arrival, picked
# when the constraints are read, so they follow the extracted wires, and the
# SPEF is read again for the loads that they set.
read_sdc $sdc
foreach corner {slow typical fast} {
  read_spef -corner $corner $design(build)/9_final.spef
}

utl::teeFileBegin $design(build)/9_final.rpt
puts "final timing with extracted parasitics"
report_stage
check_antennas
utl::teeFileEnd
