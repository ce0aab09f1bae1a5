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
# Routing layers
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7
export MIN_CLK_ROUTING_LAYER = M4
