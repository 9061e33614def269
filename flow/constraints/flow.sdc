# ----------------------------------------------------------------------------
# flow.sdc    Implementation constraints, scan controls left free
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# tck runs at twenty core periods (18.86 ns, slightly faster than its 20 ns)
# so that the two clocks share a period and hold between them is checked on
# one edge, as in shift and capture.
set clk_period 943
set tck_period [expr {20 * $clk_period}]

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name tck -period $tck_period [get_ports tck]

# ----------------------------------------------------------------------------
# Scan controls
# ----------------------------------------------------------------------------

# scan_en and scan_mode are left free, so placement, the clock tree and hold
# repair see the shift paths and lockup latches, and both nets get a buffer
# tree. Sign-off holds them in each mode.

# The wrapper port select is left free, so both the functional and the BIST
# ports of the SRAM wrappers are repaired.

source flow/constraints/xsf_common.sdc
source flow/constraints/reset_scan.sdc

# ----------------------------------------------------------------------------
# Scan enable, scan mode and the core reset in scan mode
# ----------------------------------------------------------------------------

# scan_en changes only in shift and capture, at 100 MHz, where the capture
# mode gives it 6 ns after its 40% input budget, and scan_mode is static in
# every mode. rst_n is timed as a clk input only with scan_mode 1, that is in
# shift and capture, where it has the same budget; with scan_mode 0 it
# reaches only its synchronizer, whose first flop the func mode bounds to
# one core period. Here their paths get seven core periods (6.6 ns) instead
# of one, so the trees to the 11,000 SE pins, to the synchronous resets and
# to the reset and scan muxes are built and hold-repaired without being
# sized for 943 ps. Sign-off times them in shift and capture at their real
# period.
# Into the TAP the paths keep the plain hold check on the common edge, since
# a hold multicycle counted in core periods against the twenty-period tck
# would ask for 107 ns.
set_multicycle_path 7 -setup -from [get_ports {scan_en scan_mode rst_n}] -to [get_clocks clk]
set_multicycle_path 6 -hold  -from [get_ports {scan_en scan_mode rst_n}] -to [get_clocks clk]
set_max_delay 6000 -from [get_ports {scan_en scan_mode}] -to [get_clocks tck]

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# Every crossing is a synchronizer or a register loaded under a synchronized
# qualifier, so its delay is bounded to one core period. Hold between the
# clocks stays checked on the common edge, because shift and capture clock
# both from one tester edge and the run bit, the done flag and the chain
# links between the clocks must then hold.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]

# Same bound on the way back (done and the pass flags into the TAP).
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]

# ----------------------------------------------------------------------------
# Scan input hold margin
# ----------------------------------------------------------------------------

# Routing added up to 24 ps of hold on the paths from the scan_in ports to
# the chain heads after the last repair, so those paths are repaired here
# against a minimum delay 30 ps below the specification's 0.
set_input_delay {*}$core_clock -min -30 [get_ports {scan_in[*]}]
