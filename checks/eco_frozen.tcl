set start $::env(CHECK_START)
set final $::env(CHECK_DATABASE)
foreach file [list $start $final] {
  if {![file readable $file]} {
    puts "eco_frozen: FAIL no database $file"
    exit 1
  }
}

# routed shapes of one net wire
# dbWirePathItr leaves out patches (RECT), so a second pass takes them from the
# decoder, whose junction id after a RECT is the index of its four deltas in
# the wire data.
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set step [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $step]} {
      set box [$step cget -shape]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getVia]
        }
        set shape "via [$via getName]"
      } else {
        set shape [[$box getTechLayer] getName]
      }
      lappend shapes [list $shape [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  $step -delete
  $path -delete
  $paths -delete

  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      set index [$decoder getJunctionId]
      lassign [lmap i {0 1 2 3} {$wire getData [expr {$index + $i}]}] x1 y1 x2 y2
      lappend shapes [list [[$decoder getLayer] getName] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    }
  }
  $decoder -delete
  return $shapes
}

# macros, supply wires and clock wires of one database
# A via is compared by its name and bounding box, a wire by its layer and
# rectangle. The clock nets are those of the start by signal type, looked up by
# name in the final database.
proc frozen_objects {file {clock_names {}}} {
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

  if {![llength $clock_names]} {
    foreach net [$block getNets] {
      if {[$net getSigType] eq "CLOCK"} {
        lappend clock_names [$net getName]
      }
    }
  }
  set clock_nets [dict create]
  set clock_wires [dict create]
  foreach name $clock_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set clock_nets $name 0
      continue
    }
    set shapes [wire_shapes $wire]
    dict set clock_nets $name [llength $shapes]
    foreach shape $shapes {
      dict incr clock_wires [list $name {*}$shape]
    }
  }
  odb::dbDatabase_destroy $db
  return [list $macros $wires $clock_nets $clock_wires]
}

# shapes of one multiset that the other lacks, once per missing copy
proc missing_shapes {from to} {
  set missing {}
  dict for {shape count} $from {
    set left [expr {[dict exists $to $shape] ? [dict get $to $shape] : 0}]
    for {set i $left} {$i < $count} {incr i} {
      lappend missing $shape
    }
  }
  return [lsort $missing]
}

lassign [frozen_objects $start] start_macros start_wires start_clock_nets start_clock_wires
lassign [frozen_objects $final [dict keys $start_clock_nets]] final_macros final_wires final_clock_nets final_clock_wires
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
set lost [missing_shapes $start_wires $final_wires]
set gained [missing_shapes $final_wires $start_wires]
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

# clock wires
# A net that is missing or has lost its whole wire is reported once, not shape
# by shape.
set start_clock_shapes 0
set gone {}
dict for {name count} $start_clock_nets {
  incr start_clock_shapes $count
  if {![dict exists $final_clock_nets $name]} {
    lappend misses "clock net $name is missing"
    lappend gone $name
  } elseif {$count && ![dict get $final_clock_nets $name]} {
    lappend misses "clock net $name has lost its wire"
    lappend gone $name
  }
}
set start_kept [dict filter $start_clock_wires script {shape count} {expr {[lindex $shape 0] ni $gone}}]
set lost [missing_shapes $start_kept $final_clock_wires]
set gained [missing_shapes $final_clock_wires $start_kept]
foreach shape [lrange $lost 0 9] {
  lappend misses "clock shape of the start is gone: $shape"
}
foreach shape [lrange $gained 0 9] {
  lappend misses "clock shape not in the start: $shape"
}
if {[llength $lost]} {
  lappend misses "[llength $lost] clock shapes of the start changed or removed"
}
if {[llength $gained]} {
  lappend misses "[llength $gained] clock shapes added or changed"
}
set changed [lsort -unique [lmap shape [concat $lost $gained] {lindex $shape 0}]]
if {[llength $changed]} {
  lappend misses "[llength $changed] clock nets with a changed wire, the first by name: [join [lrange $changed 0 9] {, }]"
}

# An empty comparison proves nothing.
if {![dict size $start_macros]} {
  lappend misses "the start holds no macro"
}
if {![dict size $start_wires]} {
  lappend misses "the start holds no supply wire"
}
if {!$start_clock_shapes} {
  lappend misses "the start holds no clock net wire"
}

puts "eco_frozen: [dict size $start_macros] macros, [dict size $start_wires] supply shapes, [dict size $start_clock_nets] clock nets and $start_clock_shapes clock shapes of $start compared with $final"
foreach miss $misses {
  puts "eco_frozen: FAIL $miss"
}
if {[llength $misses]} {
  exit 1
}
puts "eco_frozen: PASS"
