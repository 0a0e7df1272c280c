# design
set design(name) $::env(DESIGN)
set design(build) $::env(BUILD_DIR)
set design(queue_depth) $::env(QUEUE_DEPTH)
set design(sdc) constraints/func.sdc

# kit
set kit(dir) $::env(PLATFORM_DIR)
set kit(tech_lef) $kit(dir)/lef/asap7_tech_1x_201209.lef
set kit(vt) {LVT RVT SLVT}
set kit(cell_lefs) [list \
  $kit(dir)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $kit(dir)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $kit(dir)/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
foreach corner {SS TT FF} {
  set kit(libs_$corner) {}
  foreach vt $kit(vt) {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      lappend kit(libs_$corner) $kit(dir)/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
    }
  }
}
set kit(macro) fakeregfile_32x46
set kit(macro_lef) $kit(dir)/lef/fakeregfile_32x46.lef
set kit(macro_lib) $kit(dir)/lib/NLDM/fakeregfile_32x46.lib
set kit(site) asap7sc7p5t
set kit(tracks) $kit(dir)/openRoad/make_tracks.tcl
set kit(rc) $kit(dir)/setRC.tcl
set kit(tap_cell) TAPCELL_ASAP7_75t_R
set kit(tie_high) {TIEHIx1_ASAP7_75t_R H}
set kit(tie_low) {TIELOx1_ASAP7_75t_R L}

# synthesis
set synthesis(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFASRHQN* DFFL* SDF* ICG*}
set synthesis(flops) {DFFHQNx1 DFFHQNx2 DFFHQNx3}
set synthesis(slvt_share) 0.25

# scan
set scan(chains) 8
set scan(balance) 0.10
set scan(enable) scan_en
set scan(in) scan_in
set scan(out) scan_out
set scan(flops) {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan(lockup_latch) DLLx1_ASAP7_75t_R

# floorplan
set floorplan(utilization) 0.48
set floorplan(aspect_ratio) 4.5
set floorplan(margin) 1.08
set floorplan(front_queue) *front_queue*
set floorplan(reorder) *reorder_buffer*
set floorplan(channel) 12.096
set floorplan(escape) 2.4
set floorplan(tap_distance) 25
set floorplan(pin_layer_ns) M5
set floorplan(pin_layer_we) M4
set floorplan(lanes) {0.03 0.69}
set floorplan(south_control) {0.69 0.75}
set floorplan(issue) {0.76 0.99}

# power grid
set pdn(rail_width) 0.018
set pdn(m5) {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set pdn(macro_m5) {width 0.12 spacing 0.072 pitch 2.4 offset 0.8}
set pdn(m6) {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set pdn(m7) {width 0.544 spacing 0.128 pitch 10.8 offset 2.0}
set pdn(m6_m7_cut_pitch) {0.34 0.08}

# placement
set placement(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFASRHQN* *_ASAP7_75t_SL}
set placement(density) 0.55
set placement(channel_density) 30
set placement(reserve_depth) 6.0
set placement(reserve_density) 60
set placement(reorder_control) {^u_reorder_buffer\.(rob_head|record_read|reset_hold|flush|flush_previous|rt_valid|rt_dst_valid|rt_flush_rob_id|rt_flush_cause)(\[|$)}
set placement(head_register) {^u_front_queue\.head_slot\[}
set placement(read_enable_padding) 5
set placement(read_enable_depth) 3
set placement(setup_margin) 100
set placement(repair_passes) 100
set placement(port_buffer) BUFx2_ASAP7_75t_L
set placement(min_layer) M2
set placement(max_layer) M7
set placement(layer_adjustment) {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.1 M7 0.1}

# clock tree
set clock_tree(corners) {slow fast}
set clock_tree(wire_layer) M5
set clock_tree(min_layer) M4
set clock_tree(buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_tree(root_buffer) BUFx16f_ASAP7_75t_L
set clock_tree(cluster_size) 20
set clock_tree(cluster_diameter) 40
set clock_tree(macro_buffer) BUFx12f_ASAP7_75t_L
set clock_tree(taps) 8
set clock_tree(trunk_buffer) BUFx16f_ASAP7_75t_L
set clock_tree(tap_buffer) BUFx16f_ASAP7_75t_L
set clock_tree(branch_buffer) BUFx8_ASAP7_75t_L
set clock_tree(gate_branch_buffer) BUFx12f_ASAP7_75t_L
set clock_tree(branch_fanout) 10
set clock_tree(gate_cell) ICGx1_ASAP7_75t_L
set clock_tree(leaf_buffer) BUFx4_ASAP7_75t_L
set clock_tree(balance_sizes) {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_tree(balance_samples) 40
set clock_tree(leaf_loads) 20
set clock_tree(leaf_diameter) 30
set clock_tree(gate_loads) 6
set clock_tree(gate_diameter) 18
set clock_tree(branch_diameter) 60
set clock_tree(balance_tolerance) 3
set clock_tree(balance_passes) 4
set clock_tree(split_passes) 3
set clock_tree(leaf_slew) 66
set clock_tree(gate_slew) 80
set clock_tree(macro_clock_pins) {wclk rclk}
set clock_tree(port_patterns) {rn_* rt_* rf_* res_* iss_* wk_*}
set clock_tree(setup_margin) 50
set clock_tree(hold_margin) 5
set clock_tree(link_hold_margin) 20
set clock_tree(link_delay_cells) {HB1xp67_ASAP7_75t_R 14 HB2xp67_ASAP7_75t_R 21 HB3xp67_ASAP7_75t_R 28 HB4xp67_ASAP7_75t_R 36}
set clock_tree(link_cells_max) 3
set clock_tree(repair_passes) 100
# Balance of the core clock structure. legacy is release 1.0's balance
# (flow/cts.tcl): buffers step towards the median register arrival on
# placement estimates, port leaves judged by their port registers. mean is
# flow/clock_balance.tcl: every item judged by all its clock pins against
# the mean, to convergence, at the clock tree stage (and on global-route
# wires for the levels in routing(clock_balance)). gate_grouping tap groups a
# gate's registers tap by tap (release 1.0). strip groups them over the whole
# strip, gives each group the tap of its centroid and cuts no group for its
# diameter alone into parts of fewer than gate_smallest registers, so that
# no clone is left with one register. An empty gate_sizes keeps clock gates
# and clones at gate_cell. pad_max 0 adds no pad buffer. A BUFx2 pad adds
# about 30 ps ahead of a one-register clone at SS, so only items more than
# half that early are padded.
set clock_tree(balance) mean
set clock_tree(gate_grouping) strip
set clock_tree(gate_smallest) 2
set clock_tree(mean_passes) 10
set clock_tree(turn_back) 8
set clock_tree(gate_sizes) {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L}
set clock_tree(pad_cell) BUFx2_ASAP7_75t_L
set clock_tree(pad_threshold) 16
set clock_tree(pad_max) 2

# scan enable distribution
set scan_enable(trunk_buffer) BUFx16f_ASAP7_75t_L
set scan_enable(branch_buffer) BUFx8_ASAP7_75t_L
set scan_enable(leaf_buffer) BUFx4_ASAP7_75t_L
set scan_enable(sizes) {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set scan_enable(leaf_loads) 32
set scan_enable(leaf_diameter) 26
set scan_enable(branch_fanout) 8
set scan_enable(branch_diameter) 40
set scan_enable(slew_target) 180
set scan_enable(sizing_passes) 4

# routing
set routing(corners) {slow fast}
set routing(setup_margin) 20
set routing(hold_margin) 5
set routing(slew_margin) 20
set routing(cap_margin) 10
set routing(repair_passes) 50
set routing(antenna_iterations) 5
set routing(end_iteration) 64
# Levels of the core clock balanced again on global-route wires, and passes a
# level there. Empty balances nothing: on the first trial the balance there
# spread the clock pins from 33.6 to 40.1 ps at SS.
set routing(clock_balance) {}
set routing(clock_balance_passes) 4

# engineering change
# The stage reads setup as sign-off does and hold on ports up to 3 ps worse
# (one register nearest the mean for three corners, against one a corner).
# The margins cover the round's new nets, which are estimated until routed:
# their wires slow the setup paths and only add delay to the hold paths. With
# the clock balanced to the mean, a 10 ps setup margin ended 0.9 ps below
# release 1.0's +10.6 ps (run 17).
set eco(setup_margin) 20
set eco(hold_margin) 3
set eco(hold_cell) HB1xp67_ASAP7_75t_R
set eco(hold_cell_setup) 40
set eco(slew_margin) 5
set eco(cap_margin) 5
set eco(clock_slew_limit) 58
set eco(clock_split_distance) 15
set eco(clock_split_buffer) BUFx8_ASAP7_75t_L
set eco(route_retries) 3
# One round; its detailed route needs about 27 GB.
set eco(rounds) 1

# revision B
# The head register keeps each slot's rob_id in the low bits of its 92-bit
# field. New cells take a run of free sites within site_window um of their
# target, and cut into a longer run only when an exact fit lies more than
# split_cost um further away. A run is taken only where no clock shape on M1
# to M3 lies within clock_clearance um (two M2 pitches), so that the route
# can reach the new pins without moving a clock wire (flow/clock_clear.tcl).
set revision_b(rob_id_bits) 7
set revision_b(rob_id_lsb) 0
set revision_b(slot_bits) 92
set revision_b(inverter) INVx2_ASAP7_75t_L
set revision_b(buffer) BUFx4_ASAP7_75t_L
set revision_b(buffer_distance) 40
set revision_b(target_passes) 3
set revision_b(site_window) 5
set revision_b(split_cost) 2
set revision_b(clock_clearance) 0.072

# finish
set finish(corners) {slow typical fast}
set finish(fill_cells) {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend finish(fill_cells) ${cell}_ASAP7_75t_$flavour
  }
}
set finish(physical_cells) {TAPCELL_* FILLER* DECAP*}
set finish(rc_rules) $kit(dir)/rcx_patterns.rules
