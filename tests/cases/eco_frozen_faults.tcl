read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The first macro by name moves one site to the east.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [$inst getName] $inst]
  }
}
if {![llength $macros]} {
  error "no macro"
}
set macro [lindex [lsort -index 0 $macros] 0 1]
lassign [$macro getLocation] x y
set step [[[lindex [$block getRows] 0] getSite] getWidth]
$macro setPlacementStatus PLACED
$macro setLocation [expr {$x + $step}] $y
puts "moved [$macro getName] by [expr {double($step) / $dbu}] um"
write_db $::env(CHECK_OUTPUT_MACRO)
$macro setLocation $x $y

# The first M5 strap of VDD by position moves 0.108 um to the east.
set straps {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
      lappend straps [list [$box xMin] [$box yMin] $box $swire]
    }
  }
}
if {![llength $straps]} {
  error "no M5 strap on VDD"
}
lassign [lindex [lsort -integer -index 1 [lsort -integer -index 0 $straps]] 0] x_min y_min box swire
set shift [expr {round(0.108 * $dbu)}]
set layer [$box getTechLayer]
set shape [$box getWireShapeType]
set rect [list [expr {[$box xMin] + $shift}] [$box yMin] [expr {[$box xMax] + $shift}] [$box yMax]]
odb::dbSBox_destroy $box
odb::dbSBox_create $swire $layer {*}$rect $shape
puts "moved the VDD strap at ([expr {double($x_min) / $dbu}], [expr {double($y_min) / $dbu}]) on M5 by 0.108 um"
write_db $::env(CHECK_OUTPUT_STRAP)
