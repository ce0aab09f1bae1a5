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
# The core is the plan's first estimate. It is fixed from the first routed
# partition at 54% utilization.
export DIE_AREA            = 0 0 102.06 97.2
export CORE_AREA           = 1.08 1.08 100.98 96.12
export FOOTPRINT_TCL       = $(LEVEL_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_LIBRARY)/scan_replace.tcl
export PDN_TCL             = $(LEVEL_DIR)/pdn.tcl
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
