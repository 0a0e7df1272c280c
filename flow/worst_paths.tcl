source flow/settings.tcl

# worst setup paths at SS with the clock skew on each
# On the final database and its extraction by default, or with
# PATHS_PARASITICS global_routing on a global-route database.
set database [expr {[info exists ::env(PATHS_DATABASE)] ? $::env(PATHS_DATABASE) : "$design(build)/9_final.odb"}]
set spef [expr {[info exists ::env(PATHS_SPEF)] ? $::env(PATHS_SPEF) : "$design(build)/9_final.spef"}]
set parasitics [expr {[info exists ::env(PATHS_PARASITICS)] ? $::env(PATHS_PARASITICS) : "spef"}]
set count [expr {[info exists ::env(PATHS_COUNT)] ? $::env(PATHS_COUNT) : 5}]
if {$parasitics ni {spef global_routing}} {
  error "PATHS_PARASITICS is $parasitics, not spef or global_routing"
}
read_db $database
set block [ord::get_db_block]
set corners slow
source flow/corners.tcl
set ::clock_tree_built 1
if {$parasitics eq "spef"} {
  read_spef $spef
  read_sdc $design(sdc)
  read_spef $spef
} else {
  estimate_parasitics -global_routing
  read_sdc $design(sdc)
  estimate_parasitics -global_routing
}

# Launch is the late clock arrival at the launching register's clock pin,
# capture the capture clock's network delay, and skew launch less capture, so
# a positive skew works against setup. Path times are in seconds, pin
# properties in ps.
puts "worst setup paths at the slow corner, $parasitics parasitics, from $database"
puts [format "%-4s %8s %8s %8s %8s  %-s" rank slack launch capture skew "startpoint -> endpoint"]

# The path ends are read out before any pin is asked for its arrival, which
# would update the timing and free them.
set rows {}
foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
  set start [get_full_name [[[$path_end path] start_path] pin]]
  lappend rows [list [expr {[$path_end slack] * 1e12}] [expr {[$path_end target_clk_delay] * 1e12}] \
    $start [get_full_name [$path_end pin]]]
  if {[llength $rows] >= $count} {
    break
  }
}
set rank 0
foreach row $rows {
  lassign $row slack capture start end
  incr rank
  set clock_pin [get_pins -quiet [regsub {/[^/]+$} $start {}]/CLK]
  if {![llength $clock_pin]} {
    puts [format "%-4d %8.1f %8s %8s %8s  %s -> %s" $rank $slack - - - $start $end]
    continue
  }
  set launch [get_property $clock_pin arrival_max_rise]
  puts [format "%-4d %8.1f %8.1f %8.1f %8.1f  %s -> %s" $rank $slack $launch $capture \
    [expr {$launch - $capture}] $start $end]
}
