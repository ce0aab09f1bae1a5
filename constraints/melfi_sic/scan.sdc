# ----------------------------------------------------------------------------
# scan.sdc  melfi_sic scan shift at 100 MHz
# ----------------------------------------------------------------------------
# In test_mode the clock mux feeds the ring-domain flops from clk, so shift
# has one clock and the ring ports count from it.

set clk_period 10000

# Both test pins high
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/melfi_sic/interface.sdc

# North edge
set ring_inputs  [get_ports {ring_in_data[*] ring_in_frame}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]
set_input_delay  {*}$sample_clock -max 4500 $ring_inputs
set_input_delay  {*}$sample_clock -min 0    $ring_inputs
set_output_delay {*}$sample_clock -max 4500 $ring_outputs
set_output_delay {*}$sample_clock -min 0    $ring_outputs

# South edge
set_input_delay  {*}$sample_clock -max 3000 [get_ports {scan_in[*]}]
set_input_delay  {*}$sample_clock -min 0    [get_ports {scan_in[*]}]
set_output_delay {*}$sample_clock -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$sample_clock -min 0    [get_ports {scan_out[*]}]
