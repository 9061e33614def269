# ----------------------------------------------------------------------------
# oeiras_xsf_jtag.sdc    TAP access with the core clock running
# ----------------------------------------------------------------------------
# Hand-off constraints of mode jtag, written by scripts/handoff_sdc.py
# from flow/constraints/jtag.sdc, xsf_common.sdc and reset_async.sdc, so edit those instead.
# Units are ps and fF, as in the ASAP7 Liberty.

set_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk -period 943   [get_ports clk]
create_clock -name tck -period 20000 [get_ports tck]

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------

# Scan is off in this mode, so the scan muxes, the reset bypass and the TAP
# reset hold are fixed to their functional inputs.
set_case_analysis 0 [get_ports scan_mode]

# The shift enable is low, so the SE pins and clock gate test enables are static.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Clock uncertainty
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 30 [get_clocks {clk tck}]
set_clock_uncertainty -hold  8  [get_clocks {clk tck}]

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Both SRAM masters have a typical view only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# ----------------------------------------------------------------------------
# Data stream ports (clk)
# ----------------------------------------------------------------------------

# Sign-off counted these budgets from the mean clock arrival at the port
# registers. Here they count from the clock at the clk pin, so they differ
# by that insertion delay, which is given in section 3.2 of the
# Oeiras-XSF Integration Notes and included in the arcs of the func-mode
# Liberty models.

set_input_delay -clock clk -max 420 [get_ports {s_data_tdata[*] s_data_tkeep[*] s_data_tlast s_data_tuser[*] s_data_tvalid m_data_tready}]
set_input_delay -clock clk -min 0   [get_ports {s_data_tdata[*] s_data_tkeep[*] s_data_tlast s_data_tuser[*] s_data_tvalid m_data_tready}]

set_output_delay -clock clk -max 470 [get_ports {m_data_tdata[*] m_data_tkeep[*] m_data_tlast m_data_tuser[*] m_data_tvalid s_data_tready}]
set_output_delay -clock clk -min 0   [get_ports {m_data_tdata[*] m_data_tkeep[*] m_data_tlast m_data_tuser[*] m_data_tvalid s_data_tready}]

# ----------------------------------------------------------------------------
# Metadata stream ports (clk)
# ----------------------------------------------------------------------------

set_input_delay -clock clk -max 380 [get_ports {s_meta_tdata[*] s_meta_tkeep[*] s_meta_tlast s_meta_tvalid m_meta_tready}]
set_input_delay -clock clk -min 0   [get_ports {s_meta_tdata[*] s_meta_tkeep[*] s_meta_tlast s_meta_tvalid m_meta_tready}]

set_output_delay -clock clk -max 380 [get_ports {m_meta_tdata[*] m_meta_tkeep[*] m_meta_tlast m_meta_tvalid s_meta_tready}]
set_output_delay -clock clk -min 0   [get_ports {m_meta_tdata[*] m_meta_tkeep[*] m_meta_tlast m_meta_tvalid s_meta_tready}]

# ----------------------------------------------------------------------------
# Scan ports (clk)
# ----------------------------------------------------------------------------

set_input_delay -clock clk -max 377.2 [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay -clock clk -min 0     [get_ports {scan_en scan_mode scan_in[*]}]

set_output_delay -clock clk -max 377.2 [get_ports {scan_out[*]}]
set_output_delay -clock clk -min 0     [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# TAP ports (tck)
# ----------------------------------------------------------------------------

# Counted from the clock at the tck pin, not from the mean arrival at the
# TAP registers as in sign-off (see the clk ports above).

set_input_delay -clock tck -max 8000 [get_ports {tms tdi}]
set_input_delay -clock tck -min 0    [get_ports {tms tdi}]

set_output_delay -clock tck -max 8000 [get_ports tdo]
set_output_delay -clock tck -min 0    [get_ports tdo]

# ----------------------------------------------------------------------------
# TAP reset
# ----------------------------------------------------------------------------

# trst_n clears the TAP asynchronously and its release is synchronized to tck,
# so its delay is bounded to a tenth of the TAP period and hold is not checked.
set_max_delay 2000 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# ----------------------------------------------------------------------------
# Core reset
# ----------------------------------------------------------------------------

# With scan_mode 0, rst_n is asynchronous and reaches only the first flop of
# a two-flop synchronizer on clk, so its delay is bounded to one core period
# and hold is not checked.
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# clk and tck are asynchronous here. Every crossing is a synchronizer or a
# register loaded under a synchronized qualifier, so its delay is bounded to
# one core period and hold between the clocks is not checked.
set_max_delay 943 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# Same bound on the way back (done and the pass flags into the TAP).
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
