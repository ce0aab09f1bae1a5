# ----------------------------------------------------------------------------
# flow.sdc  melfi_sic implementation constraints
# ----------------------------------------------------------------------------
# Functional timing with scan_en free, so that placement and repair see the
# shift paths too. test_mode stays low: with it free, the ring clock mux
# would put both clocks on every ring-domain flop.

set clk_period 813.8

set_case_analysis 0 [get_ports test_mode]

# Register ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [get_clocks ring_clk]
set_clock_uncertainty -hold  8  [get_clocks ring_clk]

source constraints/melfi_sic/interface.sdc
source constraints/melfi_sic/ring.sdc

# South edge
set_input_delay  {*}$sample_clock -max [expr {$clk_period / 2.0}] [get_ports scan_en]
set_input_delay  {*}$sample_clock -min 0   [get_ports scan_en]
set_input_delay  {*}$sample_clock -max 330 [get_ports {scan_in[*]}]
set_input_delay  {*}$sample_clock -min 0   [get_ports {scan_in[*]}]
set_output_delay {*}$sample_clock -max 410 [get_ports {scan_out[*]}]
set_output_delay {*}$sample_clock -min 0   [get_ports {scan_out[*]}]

# scan_en changes only between shift and capture, while clk runs at the
# 10 ns shift period, so its setup check gets twelve sample periods (9.77 ns)
# and its hold check stays on the launch edge.
set_multicycle_path -setup 12 -from [get_ports scan_en]
# Hold check returned to the launch edge of the twelve-cycle setup above.
set_multicycle_path -hold 11 -from [get_ports scan_en]

# The ring-domain flops shift on clk through the clock mux, and scan_en is
# held low whenever ring_clk runs them, so paths from scan_en to ring_clk
# are not real. Shift is timed in the scan mode.
set_false_path -from [get_ports scan_en] -to [get_clocks ring_clk]
