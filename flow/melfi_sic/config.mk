# ----------------------------------------------------------------------------
# config.mk  Flow settings of the melfi_sic top level
# ----------------------------------------------------------------------------

export DESIGN_NAME         = melfi_sic
export DESIGN_NICKNAME     = melfi_sic
export LEVEL_DIR           = $(PROJECT_ROOT)/flow/melfi_sic

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
# The partitions are hardened on their own, so synthesis keeps sic_chain as
# a black box with the ports of its RTL. Yosys's own reader is used here,
# because slang writes the black box's parameters onto each instance, which
# the netlist reader of OpenROAD rejects.
export VERILOG_FILES       = $(DESIGN_RTL)
export SYNTH_BLACKBOXES    = sic_chain
export SYNTH_HDL_FRONTEND  =
export FLOW_SDC            = $(PROJECT_ROOT)/constraints/melfi_sic/flow.sdc
export SDC_FILE            = $(FLOW_SDC)

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------
# One timing model per corner, so each corner list takes its own.
export PARTITION_VIEWS     = $(PROJECT_ROOT)/build/views/sic_chain
export ADDITIONAL_LEFS    += $(PARTITION_VIEWS)/sic_chain.lef
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PARTITION_VIEWS)/sic_chain_SS.lib
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PARTITION_VIEWS)/sic_chain_FF.lib
export LAYER_PARASITICS_FILE = $(LEVEL_DIR)/layer_rc.tcl
export ADDITIONAL_GDS      = $(PROJECT_ROOT)/build/sic_chain/results/asap7/sic_chain/eco/6_final.gds

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The die is two partitions wide with the channel between them, and two
# partitions high with the spine band between them, inside a core margin
# of four rows. The partition's outline comes from its abstract. Two sites
# of width are added, because place_macro shifts each copy by up to one M5
# pitch to put its pins on the tracks.
export SPINE_UM            = 20.25
export CHANNEL_UM          = 10.8
CORE_MARGIN_UM             = 1.08
TRACK_ALLOWANCE_UM         = 0.108
PARTITION_SIZE            := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(PARTITION_VIEWS)/sic_chain.lef 2>/dev/null)
export DIE_AREA            = $(shell echo $(PARTITION_SIZE) | awk '{ \
  printf "0 0 %.3f %.3f", 2 * $(CORE_MARGIN_UM) + 2 * $$1 + $(CHANNEL_UM) + $(TRACK_ALLOWANCE_UM), \
  2 * $(CORE_MARGIN_UM) + 2 * $$2 + $(SPINE_UM) }')
export CORE_AREA           = $(shell echo $(DIE_AREA) | awk '{ \
  printf "%.3f %.3f %.3f %.3f", $(CORE_MARGIN_UM), $(CORE_MARGIN_UM), $$3 - $(CORE_MARGIN_UM), $$4 - $(CORE_MARGIN_UM) }')
export FOOTPRINT_TCL       = $(LEVEL_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_LIBRARY)/scan_replace.tcl
export PDN_TCL             = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_LIBRARY)/power_check.tcl

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7
export MIN_CLK_ROUTING_LAYER = M4

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY_LB_ADDON = 0.20
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/scan_stitch.tcl

# Global placement leaves the north and south port buffers by their pins,
# in the channel or over a partition, more than the legalizer's default
# 100 rows from the spine band. The legalizer may move cells that far.
export DETAIL_PLACEMENT_ARGS = -max_displacement {500 600}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The repair follows the tree in the same hook, once the port budgets can
# count from the tree's mean arrival.
export PRE_CTS_TCL         = $(LEVEL_DIR)/clock.tcl
export POST_CTS_TCL        = $(LEVEL_DIR)/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST        = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export HOLD_SLACK_MARGIN   = 10
