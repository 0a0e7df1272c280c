source flow/settings.tcl

# hold paths to named endpoints at FF, under one reading
# A reading is a database, its parasitics and the corners loaded in the
# session. HOLD_SPEF names a SPEF, or is "extract" to extract the database
# here into HOLD_EXTRACTED. HOLD_CORNERS is "fast", as each sign-off session
# loads one corner, or "slow typical fast", as the ECO round measures. The
# port budgets' reference register is picked when the constraints are read,
# so it can differ between readings; each path shows it as the launch clock
# pin. The report reads and writes no checkpoint.
foreach name {HOLD_DATABASE HOLD_SPEF HOLD_CORNERS HOLD_ENDPOINTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set corners $::env(HOLD_CORNERS)
if {"fast" ni $corners} {
  error "HOLD_CORNERS ($corners) does not hold the fast corner"
}
read_db $::env(HOLD_DATABASE)
set block [ord::get_db_block]
source flow/corners.tcl
set ::clock_tree_built 1
set spef $::env(HOLD_SPEF)
if {$spef eq "extract"} {
  if {![info exists ::env(HOLD_EXTRACTED)]} {
    error "HOLD_SPEF is extract and HOLD_EXTRACTED is not set"
  }
  extract_parasitics -ext_model_file $finish(rc_rules)
  set spef $::env(HOLD_EXTRACTED)
  write_spef $spef
  foreach net [$block getNets] {
    $net destroyParasitics
  }
}
foreach corner $corners {
  read_spef -corner $corner $spef
}
read_sdc $design(sdc)
foreach corner $corners {
  read_spef -corner $corner $spef
}

puts "hold at the fast corner, [file tail $::env(HOLD_DATABASE)], [file tail $spef], corners $corners"
report_worst_slack -min -digits 2
foreach endpoint $::env(HOLD_ENDPOINTS) {
  set pins [get_pins -quiet $endpoint]
  if {![llength $pins]} {
    error "no pin $endpoint"
  }
  report_checks -path_delay min -to $pins -scenes fast -format full_clock_expanded -fields {slew cap fanout} -digits 2
}
puts "five worst hold endpoints at the fast corner"
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -format end -digits 2
