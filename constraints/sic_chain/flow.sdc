# ----------------------------------------------------------------------------
# flow.sdc  sic_chain implementation constraints
# ----------------------------------------------------------------------------
# The test pins stay free, so that placement and repair see the shift paths
# and the clock gates' test enable together with the functional paths.

set clk_period 813.8

source constraints/sic_chain/interface.sdc
