# demod functional constraints

source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 7.407 [get_ports clk_core]
set_clock_uncertainty -setup 0.22 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_cfg
create_clock -name clk_cfg -period 20.0 [get_ports clk_cfg]
set_clock_uncertainty -setup 0.22 [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_cfg]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Received symbols
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 3.0 [get_ports {s_sym_tdata[*] s_sym_tvalid}]
set_input_delay {*}$core -min 0.0 [get_ports {s_sym_tdata[*] s_sym_tvalid}]
set_output_delay {*}$core -max 3.0 [get_ports s_sym_tready]
set_output_delay {*}$core -min 0.0 [get_ports s_sym_tready]

# Own symbols
set_input_delay {*}$core -max 3.7 [get_ports {s_own_tdata[*] s_own_tvalid}]
set_input_delay {*}$core -min 0.0 [get_ports {s_own_tdata[*] s_own_tvalid}]
set_output_delay {*}$core -max 3.7 [get_ports s_own_tready]
set_output_delay {*}$core -min 0.0 [get_ports s_own_tready]

# LLRs
set_output_delay {*}$core -max 3.3 [get_ports {m_llr_tdata[*] m_llr_tuser[*] m_llr_tvalid}]
set_output_delay {*}$core -min 0.0 [get_ports {m_llr_tdata[*] m_llr_tuser[*] m_llr_tvalid}]
set_input_delay {*}$core -max 3.3 [get_ports m_llr_tready]
set_input_delay {*}$core -min 0.0 [get_ports m_llr_tready]

# Register port
set cfg [at_mean_arrival clk_cfg]
set_input_delay {*}$cfg -max 10.0 [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$cfg -min 0.0 [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$cfg -max 10.0 [get_ports {cfg_ack cfg_err cfg_rdata[*]}]
set_output_delay {*}$cfg -min 0.0 [get_ports {cfg_ack cfg_err cfg_rdata[*]}]

# Register handshake crossing
# Request and acknowledge pass two-flop synchronizers, and address, data and
# read data stay still while they cross. Paths between the clocks are bounded
# to one clk_core period from the launching register, with no hold check,
# because the clocks have no fixed phase.
set_max_delay 7.407 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# the same bound from clk_core to clk_cfg
set_max_delay 7.407 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
# no hold check between unrelated clocks
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# no hold check between unrelated clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]

# Reset pins
# Both resets are asserted asynchronously and released through synchronizers,
# so their pins belong to no clock. They get the crossing's bound.
set_max_delay 7.407 -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
# no removal check at an asynchronous pin
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]
