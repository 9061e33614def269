# ----------------------------------------------------------------------------
# shift.sdc    Scan shift at 100 MHz
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester drives clk and tck from one edge, so the two clocks are timed
# together and the lockup latches between them are checked.
set clk_period 10000
set tck_period 10000

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name tck -period $tck_period [get_ports tck]

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------

# Scan mode selects the reset bypass and holds the TAP reset inactive.
set_case_analysis 1 [get_ports scan_mode]

# Shift is held on, so every SE pin selects SI.
set_case_analysis 1 [get_ports scan_en]

source flow/constraints/xsf_common.sdc
source flow/constraints/reset_scan.sdc
