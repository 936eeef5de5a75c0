# =============================================================================
# mgt_slice_good.mk
# Flow settings, correct routing layer
# =============================================================================

export DESIGN_NAME       = mgt_slice
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
