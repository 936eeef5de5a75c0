# =============================================================================
# mgt_slice_bad.mk
# Flow settings, wrong routing layer
# =============================================================================

export DESIGN_NAME       = mgt_slice
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
