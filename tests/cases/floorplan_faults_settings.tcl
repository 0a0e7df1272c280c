source flow/settings.tcl

set floorplan(aspect_ratio) 4.0
set placement(max_layer) M8
array unset pdn
