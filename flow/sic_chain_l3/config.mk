# ----------------------------------------------------------------------------
# config.mk  Flow settings of the sic_chain_l3 partition
# ----------------------------------------------------------------------------

export DESIGN_NAME         = sic_chain_l3
export DESIGN_NICKNAME     = sic_chain_l3
export LEVEL_DIR           = $(PROJECT_ROOT)/flow/sic_chain_l3
BASE_DIR                   = $(PROJECT_ROOT)/flow/sic_chain

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
export VERILOG_FILES       = $(DESIGN_RTL)
export FLOW_SDC            = $(PROJECT_ROOT)/constraints/sic_chain_l3/flow.sdc
export SDC_FILE            = $(FLOW_SDC)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The frozen outline holds the first routed partition's area at 54%
# (Melfi-SIC Specification, section 13.9). The core's top edge lies a
# whole number of 2.16 um steps above the base partition's, which keeps
# the memories' M4 pins on M4 tracks, and its width is a whole number of
# sites.
export DIE_AREA            = 0 0 142.722 141.48
export CORE_AREA           = 1.08 1.08 141.642 140.4
export FOOTPRINT_TCL       = $(BASE_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_LIBRARY)/scan_replace.tcl
export PDN_TCL             = $(BASE_DIR)/pdn.tcl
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
export PLACE_DENSITY_LB_ADDON = 0.20
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/scan_stitch.tcl

# Repair before routing keeps every pin 20% under the 320 ps transition
# limit. At 10%, one enable net of 61 loads passed on estimated parasitics
# and reached 339 ps once routed.
export SLEW_MARGIN         = 20

# Spare clusters go in on a grid before detailed placement, so that they
# count in the utilization and the placer legalizes them with the rest.
# The flow clears the macro halo's setting before this stage, so the hook
# gets it under a name of its own.
export PRE_DETAIL_PLACE_TCL = $(LEVEL_DIR)/spares.tcl
export SPARE_HALO_UM       = $(MACRO_ROWS_HALO_X)

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
export PRE_CTS_TCL         = $(BASE_DIR)/clock.tcl
export POST_CTS_TCL        = $(LEVEL_DIR)/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN   = 10

# The tree builder's dummy loads (607 inverters, 74 um2) left the skew
# within 1 ps of a tree without them, and the frozen outline has no room
# for them.
export CTS_ARGS            = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
                             -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
