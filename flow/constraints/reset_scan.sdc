# ----------------------------------------------------------------------------
# reset_scan.sdc    rst_n as a clk input, with scan_mode 1
# ----------------------------------------------------------------------------
# Sourced after xsf_common.sdc by the shift and capture modes and by the
# implementation constraints.

# ----------------------------------------------------------------------------
# Core reset
# ----------------------------------------------------------------------------

# With scan_mode 1 the reset synchronizer is bypassed: rst_n resets the clk
# domain at every clk edge at which it is low, through one mux into the
# synchronous reset of every control register, and it masks the four stream
# handshakes. It is therefore a clk input like scan_en, with the scan ports'
# budget, a minimum delay of 0, and its setup and hold checked.
set_input_delay {*}$core_clock -max [expr {0.4 * $clk_period}] [get_ports rst_n]
set_input_delay {*}$core_clock -min 0                          [get_ports rst_n]
