# ------------------------------------------------------------------------------
# fpc_shift.sdc : sign-off constraints, scan shift mode
# ------------------------------------------------------------------------------
# Times are in ps and loads in fF, the units of the ASAP7 libraries.
source /opt/signoff/sdc.tcl

# Scan enable is held high for the whole of shift mode.
set_case_analysis 1 [get_ports scan_en]

# ==============================================================================
# clk and cfg_clk (100 MHz shift clocks)
# ==============================================================================
# The tester drives both clocks in phase during shift. Chain 0 passes from the
# cfg_clk flops to the core flops through a lockup latch, so the two clocks are
# timed as one domain here.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 40  [get_clocks clk]
set_clock_uncertainty -hold  10  [get_clocks clk]
set_clock_uncertainty -setup 250 [get_clocks cfg_clk]
set_clock_uncertainty -hold  10  [get_clocks cfg_clk]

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
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ==============================================================================
# ports on clk
# ==============================================================================
set at_clk [at_mean_arrival clk]

set clk_inputs [get_ports {rst_n issue_tvalid issue_tdata* issue_tlast issue_tkeep* issue_tag* issue_opcode* issue_mode* ret_tvalid ret_tdata* scan_en scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set clk_outputs [get_ports {issue_tready ret_tready vrd_* scan_out*}]
set_input_delay  {*}$at_clk -max 2500 $clk_inputs
set_input_delay  {*}$at_clk -min 0    $clk_inputs
set_output_delay {*}$at_clk -max 2500 $clk_outputs
set_output_delay {*}$at_clk -min 0    $clk_outputs

# ==============================================================================
# ports on cfg_clk
# ==============================================================================
set at_cfg_clk [at_mean_arrival cfg_clk]

set cfg_inputs  [get_ports {cfg_rst_n cfg_req cfg_we cfg_addr* cfg_wdata* scan_in[0]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata*}]
set_input_delay  {*}$at_cfg_clk -max 2500 $cfg_inputs
set_input_delay  {*}$at_cfg_clk -min 0    $cfg_inputs
set_output_delay {*}$at_cfg_clk -max 2500 $cfg_outputs
set_output_delay {*}$at_cfg_clk -min 0    $cfg_outputs
