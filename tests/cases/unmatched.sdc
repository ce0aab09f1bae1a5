# ----------------------------------------------------------------------------
# unmatched.sdc  A constraint that names a missing port
# ----------------------------------------------------------------------------

create_clock -name clk -period 813.8 [get_ports clk]
set_input_delay 300 -clock clk [get_ports data_input]
