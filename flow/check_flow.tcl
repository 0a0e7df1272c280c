source flow/settings.tcl

set failures 0
proc miss {item message} {
  global failures
  puts "FAIL $item: $message"
  incr failures
}

read_db $design(build)/5_place.odb
source $kit(dir)/liberty_suppressions.tcl
foreach lib $kit(libs_SS) {
  read_liberty $lib
}
read_liberty $kit(macro_lib)
set block [ord::get_db_block]

# constraints
# Every warning while the SDC is read names an object that matches nothing,
# and every warning of check_setup an unconstrained or unclocked point.
utl::redirectStringBegin
read_sdc $design(sdc)
check_setup -verbose
set text [utl::redirectStringEnd]
puts $text
foreach line [split $text \n] {
  if {[regexp {^\[WARNING|^\[ERROR|^Warning|^Error} $line]} {
    miss constraints $line
  }
}

# placement
if {[catch {check_placement -verbose} message]} {
  miss placement $message
}

# macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    miss macros "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    miss macros "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    miss macros "$name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] &&
        [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      miss macros "$name overlaps [$other getName]"
    }
  }
}

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      miss supplies "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  if {$supply eq "NULL"} {
    miss supplies "$net is missing"
    continue
  }
  set pins 0
  foreach bterm [$supply getBTerms] {
    incr pins [llength [$bterm getBPins]]
  }
  if {$pins == 0} {
    miss supplies "$net has no block pins"
  }
  if {[catch {check_power_grid -net $net} message]} {
    miss supplies "$net: $message"
  }
}

if {$failures} {
  puts "check_flow: $failures misses"
  exit 1
}
puts "check_flow: constraints, placement, macros and supplies clean"
