set core_period 1066.667
set register_port_period 10000

# clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name cfg_clk -period $register_port_period [get_ports cfg_clk]

# scan shift is off in functional operation
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_port [at_mean_arrival cfg_clk]

# north: rename bus, credit, retirement
set north_in [get_ports {rn_valid* rn_slot*}]
set north_out [get_ports {rn_credit rt_*}]
set_input_delay {*}$core -max 425 $north_in
set_input_delay {*}$core -min 0 $north_in
set_output_delay {*}$core -max 425 $north_out
set_output_delay {*}$core -min 0 $north_out

# south: operands, results, issue, completion
set south_in [get_ports {rf_operand* wk_*}]
set south_out [get_ports {rf_src_* res_* iss_*}]
set_input_delay {*}$core -max 535 $south_in
set_input_delay {*}$core -min 0 $south_in
set_output_delay {*}$core -max 480 $south_out
set_output_delay {*}$core -min 0 $south_out

# west: register port
set cfg_in [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set cfg_out [get_ports {cfg_ack cfg_rdata*}]
set_input_delay {*}$register_port -max [expr {0.45 * $register_port_period}] $cfg_in
set_input_delay {*}$register_port -min 0 $cfg_in
set_output_delay {*}$register_port -max [expr {0.45 * $register_port_period}] $cfg_out
set_output_delay {*}$register_port -min 0 $cfg_out

# west: scan
# Chain 0 starts in the register port's cfg_clk flops. The other chains, and the ends of all
# eight, are in core clock flops.
set scan_core_in [get_ports {scan_en scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_out [get_ports scan_out*]
set_input_delay {*}$register_port -max [expr {0.45 * $register_port_period}] [get_ports {scan_in[0]}]
set_input_delay {*}$register_port -min 0 [get_ports {scan_in[0]}]
set_input_delay {*}$core -max [expr {0.45 * $core_period}] $scan_core_in
set_input_delay {*}$core -min 0 $scan_core_in
set_output_delay {*}$core -max [expr {0.45 * $core_period}] $scan_out
set_output_delay {*}$core -min 0 $scan_out

source [file join [file dirname [info script]] crossings.sdc]

# scan lockup latches
# Chain 0 passes from the register port's cfg_clk flops to core clock flops through a lockup
# latch. With scan_en low that hop carries no data, so it is bounded like the register port's
# crossings, without hold checks. The latches exist once the chains are stitched.
set lockups [get_cells -quiet scan_lockup_*]
if {[llength $lockups]} {
  set_max_delay $crossing_delay -ignore_clock_latency -from $lockups -to [get_clocks clk]
  set_false_path -hold -from $lockups -to [get_clocks clk]
}
