set database $::env(CHECK_DATABASE)
set netlist $::env(CHECK_NETLIST)
set chain_file $::env(CHECK_CHAINS)

if {![file exists $database]} {
  error "no database $database"
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "$database holds no block"
}

# netlist without physical cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $netlist

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

# chain loads behind buffers and inverters
proc chain_loads {net} {
  set found {}
  set nets [list [list $net 0]]
  set seen [dict create]
  while {[llength $nets]} {
    lassign [lindex $nets end] net inversions
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match "scan_out\\\[*" [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [master_of $inst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [$inst findITerm SE] ne "NULL"} {
        lappend found [list flop $inst $inversions]
      } elseif {$pin eq "D" && [regexp {^D[HL]L} $master]} {
        lappend found [list latch $inst $inversions]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend nets [list [[$inst findITerm Y] getNet] $inversions]
      } elseif {[regexp {^INV} $master]} {
        lappend nets [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
      }
    }
  }
  return $found
}

# scan ports
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
if {$chains == 0} {
  error "no scan_in port"
}

# follow each chain from scan_in to scan_out
set faults 0
set on_chain [dict create]
set out [open $chain_file w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops 0
  set latches 0
  set inversions 0
  set status ok
  while {1} {
    if {$net eq "NULL"} {
      set status "unconnected after $flops flops"
      break
    }
    set loads [chain_loads $net]
    if {[llength $loads] == 0} {
      set status "stops at net [$net getName] after $flops flops"
      break
    }
    if {[llength $loads] > 1} {
      set names {}
      foreach load $loads {
        lassign $load kind object
        lappend names [expr {$kind eq "port" ? $object : [$object getName]}]
      }
      set status "forks at net [$net getName] after $flops flops into [join [lrange $names 0 3] {, }]"
      break
    }
    lassign [lindex $loads 0] kind object path_inversions
    incr inversions $path_inversions
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        set status "ends on $object"
      }
      break
    }
    if {[dict exists $on_chain $object]} {
      set status "[$object getName] is reached twice"
      break
    }
    dict set on_chain $object $chain
    if {$kind eq "flop"} {
      incr flops
      incr inversions
      set net [[$object findITerm QN] getNet]
    } else {
      incr latches
      set net [[$object findITerm Q] getNet]
    }
  }
  set inverted [expr {$inversions % 2}]
  puts $out "$chain [expr {$status eq "ok" ? $flops : -1}] $inverted"
  puts [format "chain %d: %4d flops %d latches inverted %d %s" $chain $flops $latches $inverted $status]
  if {$status ne "ok"} {
    incr faults
  }
}
close $out

# every scan flop on a chain
set left_out 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL" && ![dict exists $on_chain $inst]} {
    if {$left_out < 5} {
      puts "[$inst getName] is on no chain"
    }
    incr left_out
  }
}
puts "scan flops on no chain: $left_out"
if {$left_out} {
  incr faults
}

if {$faults} {
  puts "scan_chains: $faults faults"
  exit 1
}
puts "scan_chains: $chains chains traced"
