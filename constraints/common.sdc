set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# clocks stay ideal until the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
# The macro has only a typical view, so it carries twice the standard cells' derate:
# on its clock-to-output arcs, and on its setup checks (50 ps to 55 ps). Its hold
# checks keep the library's 50 ps, since an early check derate would shorten them.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeregfile_32x46]

# port drive and load
# Hand-off timing views leave the driver out, because write_timing_model
# counts the clock port's driver into every arc of the view.
if {![info exists ::handoff_view] || !$::handoff_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [concat [all_inputs] [all_outputs]]
