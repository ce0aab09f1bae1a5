# ----------------------------------------------------------------------------
# tiny_block.sdc  Constraints that leave data_out untimed
# ----------------------------------------------------------------------------

create_clock -name clk -period 813.8 [get_ports clk]
set_input_delay 300 -clock clk [get_ports {data_in scan_en scan_in}]
set_output_delay 300 -clock clk [get_ports scan_out]
