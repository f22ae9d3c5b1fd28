# Every path between reg_clk and clk passes the four-phase handshake, whose synchronizers give the data at least two
# clk cycles to settle. The paths are bounded to one clk period, without clock latency, and hold is not checked.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# The resets are asserted asynchronously and released through the reset synchronizers. A zero delay gives each port
# a clock to start from, the bound below stands in for the period on every path from the port, and hold is not
# checked.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
