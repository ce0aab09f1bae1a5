# ----------------------------------------------------------------------------
# bist.sdc  melfi_sic memory BIST at the sample clock
# ----------------------------------------------------------------------------

set clk_period 813.8

# Test pins low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Register ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [get_clocks ring_clk]
set_clock_uncertainty -hold  8  [get_clocks ring_clk]

source constraints/melfi_sic/interface.sdc
source constraints/melfi_sic/ring.sdc

# South edge
# Outside shift the scan ports only reach or leave the ends of the chains,
# and they get the budgets of the sample ports.
set_input_delay  {*}$sample_clock -max 330 [get_ports {scan_in[*]}]
set_input_delay  {*}$sample_clock -min 0   [get_ports {scan_in[*]}]
set_output_delay {*}$sample_clock -max 410 [get_ports {scan_out[*]}]
set_output_delay {*}$sample_clock -min 0   [get_ports {scan_out[*]}]
