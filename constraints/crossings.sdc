# every crossing is bounded by one core period
set crossing_delay 1066.667

proc registers {pattern} {
  set found [get_cells $pattern]
  if {![llength $found]} {
    error "no register matches $pattern"
  }
  return $found
}

# resets
# rst_n and cfg_rst_n are asynchronous and each is sampled by a two-stage synchronizer in its
# own domain. The path from the pin to the first stage is bounded instead of budgeted, and
# hold is not checked because the synchronizer absorbs any arrival.
set resets [get_ports {rst_n cfg_rst_n}]
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock cfg_clk [get_ports cfg_rst_n]
set_max_delay $crossing_delay -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# register port, cfg_clk to clk
# The request crosses through a two-stage synchronizer, and the write flag, word address and
# write data are held from the request until the acknowledge and are read only after the
# synchronized request. The bound lets the held words settle before the request is seen,
# and hold is not checked on these paths.
set request [registers {u_register_port.request$*}]
set held [concat [registers {u_register_port.request_write$*}] [registers {u_register_port.request_word*}] [registers {u_register_port.request_data*}]]
set_max_delay $crossing_delay -ignore_clock_latency -from $request -to [registers {u_register_port.request_sync.first_stage*}]
set_false_path -hold -from $request -to [get_clocks clk]
set_max_delay $crossing_delay -ignore_clock_latency -from $held -to [get_clocks clk]
set_false_path -hold -from $held -to [get_clocks clk]

# register port, clk to cfg_clk
# The acknowledge crosses through a two-stage synchronizer, and the core's read data register
# is loaded before the acknowledge rises and is not changed until the next request. Bounded
# like the other direction, without hold checks.
set acknowledge [registers {u_register_port.acknowledge$*}]
set read_data [registers {u_register_port.read_data*}]
set_max_delay $crossing_delay -ignore_clock_latency -from $acknowledge -to [registers {u_register_port.acknowledge_sync.first_stage*}]
set_false_path -hold -from $acknowledge -to [get_clocks cfg_clk]
set_max_delay $crossing_delay -ignore_clock_latency -from $read_data -to [registers {u_register_port.cfg_rdata*}]
set_false_path -hold -from $read_data -to [get_clocks cfg_clk]
