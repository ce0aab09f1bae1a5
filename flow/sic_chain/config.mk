# ----------------------------------------------------------------------------
# config.mk  Flow settings of the sic_chain partition
# ----------------------------------------------------------------------------

export DESIGN_NAME         = sic_chain
export DESIGN_NICKNAME     = sic_chain
export LEVEL_DIR           = $(PROJECT_ROOT)/flow/sic_chain

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
export VERILOG_FILES       = $(DESIGN_RTL)
export FLOW_SDC            = $(PROJECT_ROOT)/constraints/sic_chain/flow.sdc
export SDC_FILE            = $(FLOW_SDC)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The frozen outline holds the first routed partition's area at 54%
# (Melfi-SIC Specification, section 8.1). Its height is a whole number of
# rows that also puts the memories' M4 pins, flush with the top edge, on M4
# tracks, and its width a whole number of sites.
export DIE_AREA            = 0 0 122.58 122.04
export CORE_AREA           = 1.08 1.08 121.5 120.96
export FOOTPRINT_TCL       = $(LEVEL_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_LIBRARY)/scan_replace.tcl
export PDN_TCL             = $(LEVEL_DIR)/pdn.tcl
# M5 strap pitch, the length of each supply pin piece in the abstract
export SUPPLY_PIECE_UM     = 5.4
export POST_PDN_TCL        = $(FLOW_LIBRARY)/power_check.tcl

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M6
export MIN_CLK_ROUTING_LAYER = M4

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The density follows the measured cell area, so that the placer spreads
# the cells a fifth of the way from their packed density towards the full
# core, whatever the netlist's size.
export PLACE_DENSITY_LB_ADDON = 0.20
export POST_GLOBAL_PLACE_TCL = $(FLOW_LIBRARY)/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The memories' clock pins are hung on the register tree after it is built,
# and the repair follows in the same hook, once the port budgets can count
# from the tree's mean arrival.
export PRE_CTS_TCL         = $(LEVEL_DIR)/clock.tcl
export POST_CTS_TCL        = $(LEVEL_DIR)/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST        = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export HOLD_SLACK_MARGIN   = 10
