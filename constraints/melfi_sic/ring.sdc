# ----------------------------------------------------------------------------
# ring.sdc  Register ring clock, ports and crossings
# ----------------------------------------------------------------------------
# Sourced after interface.sdc in the modes that run the ring on ring_clk.

# ----------------------------------------------------------------------------
# North edge
# ----------------------------------------------------------------------------
set ring_clock   [at_mean_arrival ring_clk]
set ring_inputs  [get_ports {ring_in_data[*] ring_in_frame}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]

set_input_delay  {*}$ring_clock -max 4500 $ring_inputs
set_input_delay  {*}$ring_clock -min 0    $ring_inputs
set_output_delay {*}$ring_clock -max 4500 $ring_outputs
set_output_delay {*}$ring_clock -min 0    $ring_outputs

# ----------------------------------------------------------------------------
# Ring crossings
# ----------------------------------------------------------------------------
# The ring node and the register file meet through a toggle handshake with
# two-flop synchronizers. Fields are held until their toggle is seen, so
# each crossing is bounded to one sample period and has no hold check.
set_max_delay 813.8 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Acknowledge, read data and status back to the ring node.
set_max_delay 813.8 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
