# scan_en tree from the port buffer
proc scan_enable_tree {} {
  global block scan
  set port_net [[$block findBTerm $scan(enable)] getNet]
  set port_loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend port_loads $iterm
    }
  }
  if {[llength $port_loads] != 1 || [[[lindex $port_loads 0] getInst] findITerm Y] eq "NULL"} {
    error "$scan(enable) does not drive exactly one port buffer"
  }
  set port_buffer [[lindex $port_loads 0] getInst]
  set buffers {}
  set loads {}
  set pending [list [[$port_buffer findITerm Y] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[llength [$net getBTerms]]} {
      error "scan_en net [$net getName] reaches a port"
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend buffers $inst
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "SE"} {
        lappend loads $iterm
      } else {
        error "scan_en reaches [$inst getName]/[[$iterm getMTerm] getName] ($master)"
      }
    }
  }
  return [list $port_buffer $buffers $loads]
}

proc scan_enable_pin {iterm} {
  return [get_pins [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]]
}

proc scan_enable_slew {pin corner} {
  set scene [list [sta::find_scene $corner]]
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set worst [expr {max($worst, [$vertex slew_scenes_string $edge $scene max false 3])}]
    }
  }
  return $worst
}

proc scan_enable_level {name} {
  foreach level {trunk branch leaf} {
    if {[string match scan_enable_${level}_* $name]} {
      return $level
    }
  }
  return other
}

proc report_scan_enable {title} {
  global block corners scan
  lassign [scan_enable_tree] port_buffer buffers loads
  set dbu [expr {double([$block getDbUnitsPerMicron])}]

  # buffers by level
  foreach level {port trunk branch leaf other} {
    set count($level) 0
    set fanout($level) 0
    set span($level) 0.0
    set widest($level) ""
  }
  foreach inst [concat [list $port_buffer] $buffers] {
    set level [expr {$inst eq $port_buffer ? "port" : [scan_enable_level [$inst getName]]}]
    set output [$inst findITerm Y]
    lassign [$output getAvgXY] found left bottom
    set right $left
    set top $bottom
    set driven 0
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set left [expr {min($left, $x)}]
      set right [expr {max($right, $x)}]
      set bottom [expr {min($bottom, $y)}]
      set top [expr {max($top, $y)}]
      incr driven
    }
    incr count($level)
    set fanout($level) [expr {max($fanout($level), $driven)}]
    set extent [expr {($right - $left + $top - $bottom) / $dbu}]
    if {$extent > $span($level)} {
      set span($level) $extent
      set widest($level) [$inst getName]
    }
  }
  puts "scan_en distribution, $title"
  puts [format "  %-7s %7s %11s %13s  %s" level buffers max_fanout max_span_um widest]
  foreach level {port trunk branch leaf other} {
    if {$count($level)} {
      puts [format "  %-7s %7d %11d %13.1f  %s" $level $count($level) $fanout($level) $span($level) $widest($level)]
    }
  }
  puts "  SE loads: [llength $loads]"

  # worst slews
  # A constant net has no slew, so the case analysis is lifted while they are
  # read.
  unset_case_analysis [get_ports $scan(enable)]
  sta::worst_slack_cmd max
  set tree_pins [lmap iterm $loads {scan_enable_pin $iterm}]
  foreach inst $buffers {
    lappend tree_pins [get_pins [$inst getName]/A]
  }
  set gate_se {}
  set gate_ena {}
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gate_se [scan_enable_pin $iterm]
      lappend gate_ena [get_pins [$inst getName]/ENA]
    }
  }
  puts [format "  %-8s %-14s %8s  %s" corner pins worst_ps pin]
  foreach corner $corners {
    foreach {label group} [list scan_en $tree_pins gate_SE $gate_se gate_ENA $gate_ena] {
      set worst 0.0
      set where ""
      foreach pin $group {
        set slew [scan_enable_slew $pin $corner]
        if {$slew > $worst} {
          set worst $slew
          set where [get_full_name $pin]
        }
      }
      puts [format "  %-8s %-14s %8.1f  %s" $corner $label $worst $where]
    }
  }
  set_case_analysis 0 [get_ports $scan(enable)]
}
