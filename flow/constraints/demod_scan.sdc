# demod scan ports and shift mode

# Mode
# signoff names the mode in SIGNOFF_MODE. The flow leaves it unset, so that
# scan_en and test_mode stay free and the shift paths get hold repair.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# Shift clocks
# The tester shifts both domains at 40 ns. create_clock on an existing name
# keeps the uncertainty, port delays and exceptions that refer to it.
if {$mode eq "shift"} {
  create_clock -name clk_core -period 40.0 [get_ports clk_core]
  create_clock -name clk_cfg -period 40.0 [get_ports clk_cfg]
}

# Test controls
if {$mode eq "shift"} {
  # shift holds the scan muxes and the reset bypass
  set_case_analysis 1 [get_ports {test_mode scan_en}]
} elseif {$mode eq "func"} {
  # functional use keeps both test controls low
  set_case_analysis 0 [get_ports {test_mode scan_en}]
}

# Functional ports in shift
# The functional ports carry no traffic while the chains shift, and the
# specification gives them no shift budget. They keep their functional delays,
# and with them their hold checks, but setup is bounded by one shift period.
if {$mode eq "shift"} {
  # shift-mode bound on functional inputs
  set_max_delay 40.0 -from [get_ports {s_sym_tdata[*] s_sym_tvalid s_own_tdata[*] s_own_tvalid m_llr_tready cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
  # shift-mode bound on functional outputs
  set_max_delay 40.0 -to [get_ports {s_sym_tready s_own_tready m_llr_tdata[*] m_llr_tuser[*] m_llr_tvalid cfg_ack cfg_err cfg_rdata[*]}]
}

# Scan ports
# Chains 0 to 6 shift on clk_core and chain 7 on clk_cfg.
set core [at_mean_arrival clk_core]
set cfg [at_mean_arrival clk_cfg]
set_input_delay {*}$core -max 3.0 [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$cfg -max 3.0 [get_ports scan_in[7]]
set_input_delay {*}$cfg -min 0.0 [get_ports scan_in[7]]
set_input_delay {*}$cfg -max 3.0 -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$cfg -min 0.0 -add_delay [get_ports {scan_en test_mode}]
set_output_delay {*}$core -max 3.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$cfg -max 3.0 [get_ports scan_out[7]]
set_output_delay {*}$cfg -min 0.0 [get_ports scan_out[7]]

# Scan bounds
# The scan ports move only while the chains shift, and the specification gives
# them no budget. In every mode their setup is bounded by the 40 ns shift
# period, and their delays stay for the hold check.
# shift-period bound on scan inputs
set_max_delay 40.0 -from [get_ports {scan_en test_mode scan_in[*]}]
# shift-period bound on scan outputs
set_max_delay 40.0 -to [get_ports scan_out[*]]
