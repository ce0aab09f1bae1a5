# ----------------------------------------------------------------------------
# interface.sdc  Clock and port budgets of sic_chain
# ----------------------------------------------------------------------------
# Times are in ps and capacitances in fF. The mode file sets clk_period and
# any case analysis before it sources this file.

# ----------------------------------------------------------------------------
# Sample clock
# ----------------------------------------------------------------------------
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Memory bypass registers
# The bypass registers' clock gate has its enable tied low and opens on
# test_mode alone. OpenSTA evaluates the gate's output to a constant 0 from
# the tied enable whatever test_mode is, which leaves the 128 bypass
# registers and the scan inputs after them untimed even in scan mode. The
# output is declared unknown in every mode. In scan mode that is the gate's
# real state, and in func and bist it times a stopped clock as running,
# which can only add paths.
set_logic_dc [get_pins *.u_bypass_gate.u_icg/GCLK]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memory has a typical view only, so it gets twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Spine drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Partition pins
# ----------------------------------------------------------------------------
# The spine registers the far end of every pin, so the top-to-pin and
# pin-to-register halves get half a period each, counted from the mean
# arrival of the partition's own tree.
source /opt/signoff/sdc.tcl
set half_period [expr {$clk_period / 2.0}]
set spine       [at_mean_arrival clk]
set pin_inputs  [all_inputs -no_clocks]

set_input_delay  {*}$spine -max $half_period $pin_inputs
set_input_delay  {*}$spine -min 0            $pin_inputs
set_output_delay {*}$spine -max $half_period [all_outputs]
set_output_delay {*}$spine -min 0            [all_outputs]
