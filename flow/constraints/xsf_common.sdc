# ----------------------------------------------------------------------------
# xsf_common.sdc    Port budgets, drive, load and derates for every mode
# ----------------------------------------------------------------------------
# Units are ps and fF. The mode file sets clk_period and tck_period, creates
# both clocks and sets its case analysis before sourcing this file, and then
# sources reset_async.sdc (scan_mode 0) or reset_scan.sdc (scan_mode 1) for
# rst_n.

source /opt/signoff/sdc.tcl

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

set core_clock [at_mean_arrival clk]

set data_inputs [get_ports {s_data_tdata[*] s_data_tkeep[*] s_data_tlast s_data_tuser[*] s_data_tvalid m_data_tready}]
set_input_delay {*}$core_clock -max 420 $data_inputs
set_input_delay {*}$core_clock -min 0   $data_inputs

set data_outputs [get_ports {m_data_tdata[*] m_data_tkeep[*] m_data_tlast m_data_tuser[*] m_data_tvalid s_data_tready}]
set_output_delay {*}$core_clock -max 470 $data_outputs
set_output_delay {*}$core_clock -min 0   $data_outputs

# ----------------------------------------------------------------------------
# Metadata stream ports (clk)
# ----------------------------------------------------------------------------

set meta_inputs [get_ports {s_meta_tdata[*] s_meta_tkeep[*] s_meta_tlast s_meta_tvalid m_meta_tready}]
set_input_delay {*}$core_clock -max 380 $meta_inputs
set_input_delay {*}$core_clock -min 0   $meta_inputs

set meta_outputs [get_ports {m_meta_tdata[*] m_meta_tkeep[*] m_meta_tlast m_meta_tvalid s_meta_tready}]
set_output_delay {*}$core_clock -max 380 $meta_outputs
set_output_delay {*}$core_clock -min 0   $meta_outputs

# ----------------------------------------------------------------------------
# Scan ports (clk)
# ----------------------------------------------------------------------------

set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$core_clock -max [expr {0.4 * $clk_period}] $scan_inputs
set_input_delay {*}$core_clock -min 0                          $scan_inputs

set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -max [expr {0.4 * $clk_period}] $scan_outputs
set_output_delay {*}$core_clock -min 0                          $scan_outputs

# ----------------------------------------------------------------------------
# TAP ports (tck)
# ----------------------------------------------------------------------------

set test_clock [at_mean_arrival tck]

set tap_inputs [get_ports {tms tdi}]
set_input_delay {*}$test_clock -max [expr {0.4 * $tck_period}] $tap_inputs
set_input_delay {*}$test_clock -min 0                          $tap_inputs

set_output_delay {*}$test_clock -max [expr {0.4 * $tck_period}] [get_ports tdo]
set_output_delay {*}$test_clock -min 0                          [get_ports tdo]

# ----------------------------------------------------------------------------
# TAP reset
# ----------------------------------------------------------------------------

# trst_n clears the TAP asynchronously and its release is synchronized to tck,
# so its delay is bounded to a tenth of the TAP period and hold is not checked.
set_max_delay [expr {0.1 * $tck_period}] -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]
