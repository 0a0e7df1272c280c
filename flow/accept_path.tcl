source flow/settings.tcl

# head accept path of one revision at SS, on the finish stage's extraction
set revision $::env(ACCEPT_REVISION)
set database $::env(ACCEPT_DATABASE)
set spef [file rootname $database].spef
read_db $database
set corners slow
source flow/corners.tcl
set ::clock_tree_built 1
read_spef $spef
read_sdc $design(sdc)
read_spef $spef

# The ECO stage lists the accept path's pins in both revisions: the
# three-entry compare of revision A, which revision B keeps, and the gate that
# revision B puts in front of its loads.
set pins [dict create]
set stream [open $::env(ACCEPT_PINS)]
while {[gets $stream line] >= 0} {
  dict set pins [lindex $line 0] [lrange $line 1 end]
}
close $stream

proc worst_through {objects} {
  set paths [find_timing_paths -path_delay max -through $objects -group_path_count 1]
  if {![llength $paths]} {
    error "no timed path through [get_full_name $objects]"
  }
  return [get_property [lindex $paths 0] slack]
}

if {$revision eq "a"} {
  set through [get_nets [dict get $pins revision_a]]
  set terms {}
} else {
  set through [get_pins [dict get $pins revision_b]]
  set terms [dict get $pins terms]
}

utl::teeFileBegin $::env(ACCEPT_REPORT)
puts "revision [string toupper $revision], [file tail $database], slow corner, [file tail $spef]"
report_checks -path_delay max -through $through -format full_clock_expanded -fields {slew cap fanout} -digits 1
foreach term $terms {
  puts "through $term"
  report_checks -path_delay max -through [get_pins $term] -format full_clock_expanded -fields {slew cap fanout} -digits 1
}
puts [format "accept path setup slack %.1f ps" [worst_through $through]]
foreach term $terms {
  puts [format "through %s %.1f ps" $term [worst_through [get_pins $term]]]
}
puts [format "worst setup slack %.1f ps" [sta::worst_slack -max]]
report_parasitic_annotation
utl::teeFileEnd
