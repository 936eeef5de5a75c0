# =============================================================================
# mgt_top_good.mk
# Flow settings, correct routing layer
# =============================================================================

export DESIGN_NAME       = mgt_top
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
