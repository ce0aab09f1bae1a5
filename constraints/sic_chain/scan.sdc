# ----------------------------------------------------------------------------
# scan.sdc  sic_chain scan shift at 100 MHz
# ----------------------------------------------------------------------------

set clk_period 10000

# Both test pins high
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/sic_chain/interface.sdc
