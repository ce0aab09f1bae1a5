# ----------------------------------------------------------------------------
# floorplan_bad.mk  Flow settings that route above the partition's layers
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7
