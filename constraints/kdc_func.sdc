# -----------------------------------------------------------------------------
# kdc_func.sdc  functional mode constraints of the clusterer
# -----------------------------------------------------------------------------

# Times in ps and capacitances in fF, the units of the cell libraries.

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk     -period 937  [get_ports clk]
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# -----------------------------------------------------------------------------
# Variation
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view alone, so they take twice the cells' derate.
set sram_masters [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeram7_64x28 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_masters
set_timing_derate -late  1.10 -cell_delay $sram_masters

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Functional mode holds the test controls low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set clock_ports [get_ports {clk cfg_clk}]
set data_inputs [get_ports {rst_n cfg_rst_n pt_valid pt_last pt_data* lbl_ready cfg_req cfg_write cfg_addr* cfg_wdata* test_mode scan_en scan_in*}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load 4 [all_outputs]

# -----------------------------------------------------------------------------
# Point and label streams (clk)
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_edge [at_mean_arrival clk]

set stream_inputs  [get_ports {pt_valid pt_last pt_data* lbl_ready}]
set stream_outputs [get_ports {pt_ready lbl_valid lbl_last lbl_data*}]

set_input_delay  {*}$core_edge -max 375 $stream_inputs
set_input_delay  {*}$core_edge -min 0   $stream_inputs
set_output_delay {*}$core_edge -max 375 $stream_outputs
set_output_delay {*}$core_edge -min 0   $stream_outputs

# -----------------------------------------------------------------------------
# Register port (cfg_clk)
# -----------------------------------------------------------------------------

set port_edge [at_mean_arrival cfg_clk]

set register_inputs  [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set register_outputs [get_ports {cfg_ack cfg_rdata*}]

set_input_delay  {*}$port_edge -max 2200 $register_inputs
set_input_delay  {*}$port_edge -min 0    $register_inputs
set_output_delay {*}$port_edge -max 2200 $register_outputs
set_output_delay {*}$port_edge -min 0    $register_outputs

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------

# Chain 0 holds the cfg_clk registers and chains 1 to 7 the clk registers.
# Each chain begins and ends near the west edge, so the stream budget serves.
set_input_delay  {*}$port_edge -max 375 [get_ports {scan_in[0]}]
set_input_delay  {*}$port_edge -min 0   [get_ports {scan_in[0]}]
set_output_delay {*}$port_edge -max 375 [get_ports {scan_out[0]}]
set_output_delay {*}$port_edge -min 0   [get_ports {scan_out[0]}]

set core_scan_inputs  [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

set_input_delay  {*}$core_edge -max 375 $core_scan_inputs
set_input_delay  {*}$core_edge -min 0   $core_scan_inputs
set_output_delay {*}$core_edge -max 375 $core_scan_outputs
set_output_delay {*}$core_edge -min 0   $core_scan_outputs

# -----------------------------------------------------------------------------
# Crossings and asynchronous inputs
# -----------------------------------------------------------------------------

# clk and cfg_clk are asynchronous. Every crossing goes through a two-flop
# synchronizer of the four-phase handshake, so only its wire delay is bounded
# (one core period) and hold between the clocks has no meaning.
set_max_delay 937 -ignore_clock_latency -from [get_clocks clk]     -to [get_clocks cfg_clk]
set_max_delay 937 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]     -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# The resets assert asynchronously and are released through the reset
# synchronizers, so their paths are bounded by one core period without a hold check.
set reset_ports [get_ports {rst_n cfg_rst_n}]
set_max_delay 937 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# cfg_ack is forced low while cfg_rst_n is asserted. The hub that drives the
# reset ignores the acknowledge until it releases it, so the 2.2 ns output
# budget, which would leave this path less than nothing, does not apply.
set_false_path -from [get_ports cfg_rst_n] -to [get_ports cfg_ack]
