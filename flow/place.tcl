source flow/settings.tcl

# Stitching and repair start in a session of their own. In the session of the
# timing-driven global placement, OpenSTA kept stale pins from the resizer's
# edits and crashed (signal 11) once the chains were stitched.
read_db $design(build)/5_1_global_place.odb
source $kit(dir)/liberty_suppressions.tcl
foreach lib $kit(libs_SS) {
  read_liberty $lib
}
read_liberty $kit(macro_lib)
read_sdc $design(sdc)
source $kit(rc)
set_routing_layers -signal $placement(min_layer)-$placement(max_layer) -clock $placement(min_layer)-$placement(max_layer)
set_dont_use $placement(dont_use)
set block [ord::get_db_block]

# scan chains
source flow/scan_stitch.tcl

# port buffers
# Every signal port gets a buffer of its own, placed at its pin. The functional
# constraints hold scan_en low by case analysis, and buffer_ports and
# repair_design leave such a net alone. The case is lifted for both, so that
# the enable gets its port buffer and its buffer tree for shift.
unset_case_analysis [get_ports $scan(enable)]
buffer_ports -inputs -outputs -buffer_cell $placement(port_buffer)
set core [$block getCoreArea]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND CLOCK} || $net eq "NULL"} {
    continue
  }
  set buffer ""
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $placement(port_buffer)} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || [llength [$net getITerms]] != 1} {
    continue
  }
  set pin [$bterm getBBox]
  set width [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2 - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2 - $height / 2, [$core yMin]), [$core yMax] - $height)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
puts "port buffers placed at their pins: $port_buffers"

# electrical repair
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports $scan(enable)]
global_connect

# free sites around the front queue's read enable
# The change order adds logic to the head's accept path, which ends on the
# front queue's read enable and address pins. Its cells are padded, so that
# free sites remain beside them for the engineering change.
set cone {}
set frontier {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[[$inst getMaster] getName] ne $kit(macro) || ![string match $floorplan(front_queue) $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[regexp {^(ren_in|raddr_in)} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
}
for {set level 0} {$level < $placement(read_enable_depth)} {incr level} {
  set next {}
  foreach net [lsort -unique $frontier] {
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if {![$iterm isOutputSignal] || [[$driver getMaster] isBlock] || [$driver findITerm CLK] ne "NULL"} {
        continue
      }
      if {[lsearch -exact $cone $driver] < 0} {
        lappend cone $driver
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
  }
  set frontier $next
}
set padded [get_cells [lmap inst $cone {$inst getName}]]
set_placement_padding -instances $padded -left $placement(read_enable_padding) -right $placement(read_enable_padding)
puts "padding [llength $padded] of [llength $cone] cells in the fan-in of the front queue's read enable and address"

# legalization
detailed_placement

# setup repair at the slow corner
# Sizing and threshold swaps only close what the placement leaves; long paths
# are fixed in the RTL. Placement parasitics read the lanes' bypass nets about
# 70 ps faster than global routes do, so the repair works to a margin. A second
# repair on global-route parasitics stopped in the incremental router
# (GRT-0228, edge usage 65535). SLVT cells are kept out of placement, because
# with SLVT swaps in the netlist the global router stopped the same way
# (GRT-0229), in the same session and in a new one.
estimate_parasitics -placement
repair_timing -setup -setup_margin $placement(setup_margin) -max_passes $placement(repair_passes)
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# reports at the slow corner, placement parasitics
utl::teeFileBegin $design(build)/5_place.rpt
puts "timing with placement parasitics"
estimate_parasitics -placement
report_tns -digits 1
report_wns -digits 1

# reports at the slow corner, global-route parasitics
foreach {layer adjustment} $placement(layer_adjustment) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose -allow_congestion -congestion_report_file $design(build)/5_place.congestion.rpt
estimate_parasitics -global_routing
puts "timing with global-route parasitics"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
if {[llength $padded]} {
  puts "accept path: fan-in of the front queue's read enable and address"
  report_checks -path_delay max -through [get_pins -of_objects $padded] -format full_clock_expanded -digits 1
}
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
proc median_x {pattern} {
  global block
  set xs {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [string map {\\ ""} [$inst getName]]]} {
      set box [$inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    }
  }
  set xs [lsort -real $xs]
  set middle [expr {[llength $xs] / 2}]
  return [expr {([lindex $xs $middle] + [lindex $xs end-$middle]) / 2}]
}
puts [format "reorder control at x = %.1f um, head register at x = %.1f um (medians)" \
  [median_x $placement(reorder_control)] [median_x $placement(head_register)]]
set flavours [dict create]
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
puts "cells by threshold voltage: $flavours"
utl::teeFileEnd

write_db $design(build)/5_place.odb
write_def $design(build)/5_place.def
