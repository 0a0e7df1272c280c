# placement and pins of every cell and net
proc snapshot {} {
  global block
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

proc changed_cells {before after} {
  set changed [dict create]
  dict for {name state} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
      dict set changed $name 1
    }
  }
  return $changed
}

# kept wires that end inside a pin on a gcell line
# Clock nets are left out: the clock tree is frozen, and release 1.1's
# revision B routed four clock nets again only because their wires ended
# inside a pin (run 19 record).
proc pin_boundary_nets {block} {
  set grid [$block getGCellGrid]
  set lines_x [dict create]
  set lines_y [dict create]
  foreach x [$grid getGridX] {
    dict set lines_x $x 1
  }
  foreach y [$grid getGridY] {
    dict set lines_y $y 1
  }
  set found {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set ends {}
    set points {}
    $decoder begin $wire
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_POINT} {
        lappend points [$decoder getPoint]
        continue
      }
      if {$op == $odb::dbWireDecoder_POINT_EXT} {
        lappend points [lrange [$decoder getPoint_ext] 0 1]
        continue
      }
      if {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
        set points {}
        continue
      }
      if {[llength $points] > 1} {
        lappend ends [lindex $points 0] [lindex $points end]
      }
      set points {}
      if {$op == $odb::dbWireDecoder_END_DECODE} {
        break
      }
    }
    set hit 0
    foreach point $ends {
      lassign $point x y
      if {![dict exists $lines_x $x] && ![dict exists $lines_y $y]} {
        continue
      }
      foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          set hit 1
          break
        }
      }
      if {$hit} {
        break
      }
    }
    if {$hit} {
      lappend found $net
    }
  }
  return $found
}

# detailed route of the nets without wires, in a database whose fill is in
# place, with the report and log in folder
proc route_changed_nets {folder} {
  global block routing eco

  # wires cut inside a pin
  # The router ends its wires at the edges of its work areas, which lie on
  # gcell lines, so a kept wire can stop inside a pin short of the pin's
  # access points. A later pass with an edge there takes in the pin without
  # them and stops with DRT-1231 (D of r_slot[55] in lane 1, run 07). Such
  # nets are routed again with the changed ones, clock nets excepted.
  set boundary_nets [pin_boundary_nets $block]
  foreach net $boundary_nets {
    odb::dbWire_destroy [$net getWire]
  }

  # non-default rules of kept wires
  # The router tapers the rule at a net's pins but reads a kept wire back
  # untapered, so the pin vias of the clock root nets, 25 to 27 nm from the
  # rails, then break the rule's 36 nm spacing. The rule is lifted from every
  # net that keeps its wire and put back after the route.
  set lifted {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
      $net setNonDefaultRule NULL
      lappend lifted $net $rule
    }
  }

  # detailed route
  set drc_report $folder/8_eco.drc.rpt
  file delete -force $drc_report
  # Should the router still stop with DRT-1231, the signal nets of the named
  # cell are unrouted too and the route is run again; its clock net is unrouted
  # only where the named pin is the clock pin, and is then named in the log.
  # The router keeps the markers of the stopped call and reports them again at
  # the end, so after a retry the count can only be too high.
  set route_log $folder/8_eco.route.log
  for {set attempt 0} {1} {incr attempt} {
    utl::teeFileBegin $route_log
    set failed [catch {
      detailed_route \
        -output_drc $drc_report \
        -droute_end_iter $routing(end_iteration) \
        -drc_report_iter_step 1 \
        -verbose 1
    } message]
    utl::teeFileEnd
    if {!$failed} {
      break
    }
    set stream [open $route_log]
    set found [regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} [read $stream] -> cell_name pin_name]
    close $stream
    if {!$found || $attempt >= $eco(route_retries)} {
      error $message
    }
    set cell [$block findInst $cell_name]
    puts "route attempt $attempt stopped at $cell_name/$pin_name; its nets are unrouted"
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
      }
      if {[$net getSigType] eq "CLOCK"} {
        if {[[$iterm getMTerm] getName] ne $pin_name} {
          continue
        }
        puts "route attempt $attempt: clock net [$net getName] is unrouted at $cell_name/$pin_name"
      }
      odb::dbWire_destroy [$net getWire]
    }
  }
  foreach {net rule} $lifted {
    $net setNonDefaultRule $rule
  }
  if {![file exists $drc_report]} {
    error "detailed route wrote no report $drc_report"
  }
  set stream [open $drc_report]
  set violations [regexp -all -line {^violation type} [read $stream]]
  close $stream

  return [list $violations [llength $boundary_nets]]
}
