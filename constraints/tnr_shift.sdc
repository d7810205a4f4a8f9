# ============================================================================
# tnr_shift.sdc : scan shift mode constraints (ps, fF)
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The SoC bypasses its divider while scan_mode is high, so both clocks shift
# at 100 MHz. Both are primary clocks on their ports with the same source
# latency.
create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name axil_clk -period 10000 [get_ports axil_clk]
set_clock_latency -source 0 [get_clocks {clk axil_clk}]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan enable is held high while shifting, so every flop takes SI and every
# clock gate is open through its test enable.
set_case_analysis 1 [get_ports scan_en]

# Scan mode is held high while shifting, so the reset synchronizers are
# bypassed and the reset ports drive the logic directly.
set_case_analysis 1 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Environment
# ----------------------------------------------------------------------------
set input_ports  [all_inputs]
set output_ports [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $input_ports
set_load 5 $output_ports
set_max_fanout 24 [current_design]

# Cells are derated 5% early and late. The SRAMs have only a typical view, so
# their own delays take 10%.
set_timing_derate -early 0.95
set_timing_derate -late  1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axil_clock [at_mean_arrival axil_clk]

set core_inputs [get_ports {pix_* ref_* scan_in[*]}]
set_input_delay {*}$core_clock -max 2000 $core_inputs
set_input_delay {*}$core_clock -min 0    $core_inputs

set core_outputs [get_ports {out_* scan_out[*]}]
set_output_delay {*}$core_clock -max 2000 $core_outputs
set_output_delay {*}$core_clock -min 0    $core_outputs

set axil_inputs [get_ports {axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*] axil_bready axil_arvalid axil_araddr[*] axil_rready}]
set_input_delay {*}$axil_clock -max 2000 $axil_inputs
set_input_delay {*}$axil_clock -min 0    $axil_inputs

set axil_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready axil_rvalid axil_rdata[*] axil_rresp[*]}]
set_output_delay {*}$axil_clock -max 2000 $axil_outputs
set_output_delay {*}$axil_clock -min 0    $axil_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$axil_clock 0 [get_ports axil_rst_n]

# With scan_mode high the reset ports bypass their synchronizers, and the
# tester holds them inactive while it shifts, so they do not change within a
# shift cycle. The paths from them are bounded to one shift period without
# clock latency, and their hold checks are dropped, as for any asynchronous
# input.
set reset_ports [get_ports {rst_n axil_rst_n}]
set_max_delay 10000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
