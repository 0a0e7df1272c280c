set shift_period 10000

# clocks
# The tester drives both clocks from one source during shift, so they are timed together.
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name cfg_clk -period $shift_period [get_ports cfg_clk]

# scan enable held high, so every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# port budgets, 45% of the shift period on every port
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_port [at_mean_arrival cfg_clk]
set budget [expr {0.45 * $shift_period}]

# core clock ports
# Chain 0 starts in the register port's cfg_clk flops.
set core_in [get_ports {rn_valid* rn_slot* rf_operand* wk_* scan_en scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_out [get_ports {rn_credit rt_* rf_src_* res_* iss_* scan_out*}]
set_input_delay {*}$core -max $budget $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max $budget $core_out
set_output_delay {*}$core -min 0 $core_out

# register port
set cfg_in [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata* scan_in[0]}]
set cfg_out [get_ports {cfg_ack cfg_rdata*}]
set_input_delay {*}$register_port -max $budget $cfg_in
set_input_delay {*}$register_port -min 0 $cfg_in
set_output_delay {*}$register_port -max $budget $cfg_out
set_output_delay {*}$register_port -min 0 $cfg_out

source [file join [file dirname [info script]] crossings.sdc]
