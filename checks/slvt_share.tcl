# target
set share_limit 0.25

set database $::env(CHECK_DATABASE)
if {![file exists $database]} {
  error "no database $database"
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "$database holds no block"
}

# Taps, fillers and decaps are not counted, because they contain no logic.
set counts [dict create L 0 R 0 SL 0]
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr physical
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
    error "[$inst getName]: [$master getName] is no kit cell of a known threshold voltage"
  }
  dict incr counts $flavor
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$cells == 0} {
  error "no standard cell in $database"
}
set share [expr {double([dict get $counts SL]) / $cells}]
puts [format "cells %d: LVT %d, RVT %d, SLVT %d; %d physical cells left out" \
  $cells [dict get $counts L] [dict get $counts R] [dict get $counts SL] $physical]
if {$share > $share_limit} {
  puts [format "FAIL SLVT share %.2f%%, limit %.0f%%" [expr {100 * $share}] [expr {100 * $share_limit}]]
  exit 1
}
puts [format "ok   SLVT share %.2f%%, limit %.0f%%" [expr {100 * $share}] [expr {100 * $share_limit}]]
