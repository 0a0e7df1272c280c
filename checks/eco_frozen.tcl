set start $::env(CHECK_START)
set final $::env(CHECK_DATABASE)
foreach file [list $start $final] {
  if {![file readable $file]} {
    puts "eco_frozen: FAIL no database $file"
    exit 1
  }
}

# macros and supply wires of one database
# A via is compared by its name and bounding box, a wire by its layer and
# rectangle.
proc frozen_objects {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set chip [$db getChip]
  if {$chip eq "NULL"} {
    error "$file holds no block"
  }
  set block [$chip getBlock]
  set macros [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set macros [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  set wires [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set shape "via [$via getName]"
        } else {
          set shape [[$box getTechLayer] getName]
        }
        dict incr wires [list [$net getName] $shape [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  odb::dbDatabase_destroy $db
  return [list $macros $wires]
}

lassign [frozen_objects $start] start_macros start_wires
lassign [frozen_objects $final] final_macros final_wires
set misses {}

# macro placement
dict for {name state} $start_macros {
  if {![dict exists $final_macros $name]} {
    lappend misses "macro $name is missing"
  } elseif {[dict get $final_macros $name] ne $state} {
    lappend misses "macro $name ([lindex $state 0]) moved from [lrange $state 1 3] to [lrange [dict get $final_macros $name] 1 3]"
  }
}
dict for {name state} $final_macros {
  if {![dict exists $start_macros $name]} {
    lappend misses "macro $name is new"
  }
}

# supply wires
set lost {}
set gained {}
dict for {wire count} $start_wires {
  set left [expr {[dict exists $final_wires $wire] ? [dict get $final_wires $wire] : 0}]
  if {$left < $count} {
    lappend lost $wire
  }
}
dict for {wire count} $final_wires {
  set before [expr {[dict exists $start_wires $wire] ? [dict get $start_wires $wire] : 0}]
  if {$before < $count} {
    lappend gained $wire
  }
}
foreach wire [lrange $lost 0 9] {
  lappend misses "supply shape of the start is gone: $wire"
}
foreach wire [lrange $gained 0 9] {
  lappend misses "supply shape not in the start: $wire"
}
if {[llength $lost]} {
  lappend misses "[llength $lost] supply shapes of the start changed or removed"
}
if {[llength $gained]} {
  lappend misses "[llength $gained] supply shapes added or changed"
}

# An empty comparison proves nothing.
if {![dict size $start_macros]} {
  lappend misses "the start holds no macro"
}
if {![dict size $start_wires]} {
  lappend misses "the start holds no supply wire"
}

puts "eco_frozen: [dict size $start_macros] macros and [dict size $start_wires] supply shapes of $start compared with $final"
foreach miss $misses {
  puts "eco_frozen: FAIL $miss"
}
if {[llength $misses]} {
  exit 1
}
puts "eco_frozen: PASS"
