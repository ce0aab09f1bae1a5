# ----------------------------------------------------------------------------
# interface.sdc  Sample clock, sample ports and resets of melfi_sic
# ----------------------------------------------------------------------------
# Times are in ps and capacitances in fF. The mode file sets clk_period, the
# case analysis and any ring clock before it sources this file.

# ----------------------------------------------------------------------------
# Sample clock
# ----------------------------------------------------------------------------
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memories have a typical view only, so they get twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Board drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set sample_clock [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# West edge
# ----------------------------------------------------------------------------
set west_inputs [get_ports {in_rx[*] in_tx[*] in_strobe in_symbol in_beam[*]}]
set_input_delay {*}$sample_clock -max 330 $west_inputs
set_input_delay {*}$sample_clock -min 0   $west_inputs

# ----------------------------------------------------------------------------
# East edge
# ----------------------------------------------------------------------------
set east_outputs [get_ports {out_residual[*] out_strobe out_symbol}]
set_output_delay {*}$sample_clock -max 410 $east_outputs
set_output_delay {*}$sample_clock -min 0   $east_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Both resets are asynchronous to their clocks and enter through two-flop
# synchronizers. Bound them to one sample period and drop the hold check,
# which the synchronizer makes meaningless.
set_max_delay 813.8 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The ring reset enters the ring-domain synchronizer.
set_max_delay 813.8 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]
