source flow/settings.tcl
source flow/clock_clear.tcl

# free sites clear of clock wires on the final database
# The free sites are those under filler and decap cells. Each is counted
# over the core and over the kept strips below the macro channels (the
# region that global placement holds at placement(reserve_density) to keep
# free sites for revision B), and a site is clear when flow/clock_clear.tcl
# finds no clock shape on M1 to M3 within revision_b(clock_clearance) um.
# Clear sites are also counted by the run of adjacent clear sites that they
# lie in, since a new cell needs a run as wide as itself.
set database [expr {[info exists ::env(CLEAR_DATABASE)] ? $::env(CLEAR_DATABASE) : "$design(build)/9_final.odb"}]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set blocked [clock_blocked_rows $block $revision_b(clock_clearance)]

# kept strips, as flow/global_place.tcl draws them
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $kit(macro)} {
    lappend macros [list $inst [[$inst getBBox] xMin]]
  }
}
set macros [lmap entry [lsort -integer -index 1 $macros] {lindex $entry 0}]
set strips {}
foreach west [lrange $macros 0 end-1] east [lrange $macros 1 end] {
  if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
    continue
  }
  set bottom [[$west getBBox] yMin]
  lappend strips [list [[$west getBBox] xMax] [expr {$bottom - round($placement(reserve_depth) * $dbu)}] \
                    [[$east getBBox] xMin] $bottom]
}
if {![llength $strips]} {
  error "clock_clear_report: no kept strip found below the macro channels"
}

proc in_strip {x y width height} {
  global strips
  foreach strip $strips {
    lassign $strip x0 y0 x1 y1
    if {$x >= $x0 && $x + $width <= $x1 && $y >= $y0 && $y + $height <= $y1} {
      return 1
    }
  }
  return 0
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
# free sites of each row, by x
set free [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_width} {
    dict lappend free [$box yMin] $x
  }
}

foreach region {core strips} {
  set count($region,free) 0
  set count($region,clear) 0
  foreach bin {1 4 8 16} {
    set count($region,run$bin) 0
  }
}
proc bin_of {length} {
  foreach bin {16 8 4} {
    if {$length >= $bin} {
      return $bin
    }
  }
  return 1
}
proc close_run {region run} {
  global count
  if {$run} {
    incr count($region,run[bin_of $run]) $run
  }
}
dict for {y xs} $free {
  foreach region {core strips} {
    set run($region) 0
    set last($region) {}
  }
  foreach x [lsort -integer $xs] {
    set clear [clock_clear_span $blocked $y $x [expr {$x + $site_width}]]
    set regions [list core]
    if {[in_strip $x $y $site_width $site_height]} {
      lappend regions strips
    }
    foreach region {core strips} {
      if {$region ni $regions || !$clear || $last($region) ne "" && $last($region) != $x - $site_width} {
        close_run $region $run($region)
        set run($region) 0
      }
    }
    foreach region $regions {
      incr count($region,free)
      if {$clear} {
        incr count($region,clear)
        incr run($region)
        set last($region) $x
      }
    }
  }
  foreach region {core strips} {
    close_run $region $run($region)
  }
}

set site_area [expr {double($site_width) * $site_height / $dbu / $dbu}]
puts "free sites clear of clock wires on M1 to M3 ($database)"
puts [format "  clearance %.3f um, site %.3f x %.3f um, %d kept strips of %.1f um below the macro channels" \
  $revision_b(clock_clearance) [expr {double($site_width) / $dbu}] [expr {double($site_height) / $dbu}] \
  [llength $strips] $placement(reserve_depth)]
foreach region {core strips} name {"core" "kept strips"} {
  set free_count $count($region,free)
  set clear_count $count($region,clear)
  if {!$free_count} {
    error "clock_clear_report: no free site in the $name"
  }
  puts [format "  %-12s free %8d sites %9.1f um2, clear %8d sites %9.1f um2 (%.1f%%)" $name \
    $free_count [expr {$free_count * $site_area}] $clear_count [expr {$clear_count * $site_area}] \
    [expr {100.0 * $clear_count / $free_count}]]
  puts [format "  %-12s clear sites in runs of 1-3: %d, 4-7: %d, 8-15: %d, 16 or more: %d" $name \
    $count($region,run1) $count($region,run4) $count($region,run8) $count($region,run16)]
}
