source flow/settings.tcl

read_db $design(build)/4_pdn.odb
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
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# ties
repair_tie_fanout -separation 1.0 [join $kit(tie_low) /]
repair_tie_fanout -separation 1.0 [join $kit(tie_high) /]

# density screens
# Partial blockages keep most logic out of the macro channels and thin it out
# below their mouths, which leaves room for hold buffers at the macro inputs
# later. The detailed placer takes them as hard, so they are removed after
# global placement.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $kit(macro)} {
    lappend macros [list $inst [[$inst getBBox] xMin]]
  }
}
set macros [lmap entry [lsort -integer -index 1 $macros] {lindex $entry 0}]
set escape $floorplan(escape)
set screens {}
foreach west [lrange $macros 0 end-1] east [lrange $macros 1 end] {
  if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
    continue
  }
  set left [expr {[[$west getBBox] xMax] / $dbu}]
  set right [expr {[[$east getBBox] xMin] / $dbu}]
  set bottom [expr {[[$west getBBox] yMin] / $dbu}]
  set top [expr {[[$west getBBox] yMax] / $dbu}]
  lappend screens [create_blockage -max_density $placement(channel_density) \
    -region [list [expr {$left + $escape}] $bottom [expr {$right - $escape}] $top]]
  lappend screens [create_blockage -max_density $placement(reserve_density) \
    -region [list $left [expr {$bottom - $placement(reserve_depth)}] $right $bottom]]
}

# global placement
global_placement -timing_driven -density $placement(density)
foreach screen $screens {
  odb::dbBlockage_destroy $screen
}

write_db $design(build)/5_1_global_place.odb
