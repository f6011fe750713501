# ------------------------------------------------------------------------------
# fpc_flow.sdc : layout constraints, scan enable left free
# ------------------------------------------------------------------------------
# Times are in ps and loads in fF, the units of the ASAP7 libraries.
source /opt/signoff/sdc.tcl

# ==============================================================================
# clk (core clock)
# ==============================================================================
# The release runs clk at 800 MHz. A speed grade's constraints set
# ::clk_period (ps) before they read this file.
if {![info exists ::clk_period]} {
  set ::clk_period 1250
}
create_clock -name clk -period $::clk_period [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# ==============================================================================
# cfg_clk (100 MHz register port clock)
# ==============================================================================
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 250 [get_clocks cfg_clk]
set_clock_uncertainty -hold  10  [get_clocks cfg_clk]

# ==============================================================================
# clk and cfg_clk crossing
# ==============================================================================
# The two clocks are asynchronous. Every path between them enters a two-flop
# synchronizer or is held stable by the four-phase handshake, so each direction
# is bounded by a maximum delay of one core period and has no hold check.
set_max_delay $::clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay $::clk_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# ==============================================================================
# on-chip variation
# ==============================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they take a wider derate.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ==============================================================================
# port electrical
# ==============================================================================
# Timing views of the block leave the drivers to the parent's netlist, because
# a driving cell here would be counted into every arc of the view.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# ==============================================================================
# issue and retirement ports (clk, west edge)
# ==============================================================================
set at_clk [at_mean_arrival clk]

set stream_inputs  [get_ports {issue_tvalid issue_tdata* issue_tlast issue_tkeep* issue_tag* issue_opcode* issue_mode* ret_tvalid ret_tdata*}]
set stream_outputs [get_ports {issue_tready ret_tready}]
set_input_delay  {*}$at_clk -max 500 $stream_inputs
set_input_delay  {*}$at_clk -min 0   $stream_inputs
set_output_delay {*}$at_clk -max 500 $stream_outputs
set_output_delay {*}$at_clk -min 0   $stream_outputs

# ==============================================================================
# verdict port (clk, south edge)
# ==============================================================================
set verdict_outputs [get_ports {vrd_valid vrd_data*}]
set_output_delay {*}$at_clk -max 625 $verdict_outputs
set_output_delay {*}$at_clk -min 0   $verdict_outputs

# ==============================================================================
# core reset and scan (clk)
# ==============================================================================
set core_inputs [get_ports {rst_n scan_en scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_input_delay  {*}$at_clk -max 500 $core_inputs
set_input_delay  {*}$at_clk -min 0   $core_inputs
set_output_delay {*}$at_clk -max 625 [get_ports scan_out*]
set_output_delay {*}$at_clk -min 0   [get_ports scan_out*]

# ==============================================================================
# register port (cfg_clk, south edge)
# ==============================================================================
set at_cfg_clk [at_mean_arrival cfg_clk]

set cfg_inputs  [get_ports {cfg_rst_n cfg_req cfg_we cfg_addr* cfg_wdata*}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata*}]
set_input_delay  {*}$at_cfg_clk -max 4000 $cfg_inputs
set_input_delay  {*}$at_cfg_clk -min 0    $cfg_inputs
set_output_delay {*}$at_cfg_clk -max 4000 $cfg_outputs
set_output_delay {*}$at_cfg_clk -min 0    $cfg_outputs

# Scan chain 0 starts in the cfg_clk segment, so its input is timed on cfg_clk.
set_input_delay  {*}$at_cfg_clk -max 500 [get_ports {scan_in[0]}]
set_input_delay  {*}$at_cfg_clk -min 0   [get_ports {scan_in[0]}]
