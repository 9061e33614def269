# ----------------------------------------------------------------------------
# reset_async.sdc    rst_n into its synchronizer, with scan_mode 0
# ----------------------------------------------------------------------------
# Sourced after xsf_common.sdc by the func, bist and jtag modes.

# ----------------------------------------------------------------------------
# Core reset
# ----------------------------------------------------------------------------

# With scan_mode 0, rst_n is asynchronous and reaches only the first flop of
# a two-flop synchronizer on clk, so its delay is bounded to one core period
# and hold is not checked.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
