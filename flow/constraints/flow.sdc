# ----------------------------------------------------------------------------
# flow.sdc    Implementation constraints, scan enable left free
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set clk_period 943
set tck_period 20000

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name tck -period $tck_period [get_ports tck]

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------

# Scan is off in this mode, so the scan muxes, the reset bypass and the TAP
# reset hold are fixed to their functional inputs.
set_case_analysis 0 [get_ports scan_mode]

# scan_en is left free, so placement, the clock tree and hold repair see the
# shift paths and lockup latches too. Sign-off holds it in each mode.

# The wrapper port select is left free, so both the functional and the BIST
# ports of the SRAM wrappers are repaired.

source flow/constraints/xsf_common.sdc

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# scan_en changes only in shift and capture, at 100 MHz, where the capture
# mode gives it 6 ns after its 40% input budget. Here its paths get seven
# core periods (6.6 ns) instead of one, so the tree to the 11,000 SE pins is
# built and hold-repaired without being sized for 943 ps. Sign-off times it
# in capture mode at its real period.
set_multicycle_path 7 -setup -from [get_ports scan_en]
set_multicycle_path 6 -hold  -from [get_ports scan_en]
set_max_delay 6000 -from [get_ports scan_en] -to [get_clocks tck]

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# clk and tck are asynchronous here. Every crossing is a synchronizer or a
# register loaded under a synchronized qualifier, so its delay is bounded to
# one core period and hold between the clocks is not checked.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# Same bound on the way back (done and the pass flags into the TAP).
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
