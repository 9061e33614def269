# ----------------------------------------------------------------------------
# bist.sdc    Memory BIST at 1.06 GHz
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

# The shift enable is low, so the SE pins and clock gate test enables are static.
set_case_analysis 0 [get_ports scan_en]

# The wrappers sit on their BIST port. The select is the flop
# u_mbist.bist_port, held here at its output pin (QN, so 0 selects the BIST port).
set_case_analysis 0 [get_pins -of_objects [get_cells {u_mbist.bist_port*}] -filter "direction == output"]

source flow/constraints/xsf_common.sdc
source flow/constraints/reset_async.sdc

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
