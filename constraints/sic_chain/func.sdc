# ----------------------------------------------------------------------------
# func.sdc  sic_chain functional mode
# ----------------------------------------------------------------------------

set clk_period 813.8

# Test pins low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/sic_chain/interface.sdc
