source flow/settings.tcl

# hold and delay cells by cause
# Each cell is traced through buffers and delay cells: back to the first other
# driver, and forward to the pins that it feeds. A chain that starts at a port
# repairs an input port, one that ends on an SI pin a scan link, and any other
# a path between registers.
set database [expr {[info exists ::env(HOLD_DATABASE)] ? $::env(HOLD_DATABASE) : "$design(build)/9_final.odb"}]
read_db $database
set block [ord::get_db_block]

proc is_repeater {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc input_term {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_term {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc source_kind {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[input_term $inst] getNet]
    if {$net eq "NULL"} {
      return open
    }
    if {[llength [$net getBTerms]]} {
      return port
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![is_repeater $driver]} {
      return logic
    }
    set inst $driver
  }
  return logic
}

proc feeds_scan_input {inst} {
  set pending [list $inst]
  for {set depth 0} {$depth < 64 && [llength $pending]} {incr depth} {
    set next {}
    foreach cell $pending {
      set net [[output_term $cell] getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return 1
        }
        if {[is_repeater $load]} {
          lappend next $load
        }
      }
    }
    set pending $next
  }
  return 0
}

set counts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(hold|scan_link_)} $name]} {
    continue
  }
  if {[source_kind $inst] eq "port"} {
    set cause "input port"
  } elseif {[feeds_scan_input $inst]} {
    set cause "scan link"
  } else {
    set cause "register to register"
  }
  set kind [expr {[string match scan_link_* $name] ? "link delay cells" : "hold buffers"}]
  dict incr counts "$kind,$cause"
}

puts "hold and delay cells by cause in $database"
puts [format "%-18s %12s %12s %12s" cells "input port" "scan link" "register"]
foreach kind {"hold buffers" "link delay cells"} {
  set row [list $kind]
  foreach cause {"input port" "scan link" "register to register"} {
    lappend row [expr {[dict exists $counts "$kind,$cause"] ? [dict get $counts "$kind,$cause"] : 0}]
  }
  puts [format "%-18s %12d %12d %12d" {*}$row]
}
