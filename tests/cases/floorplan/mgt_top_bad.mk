# =============================================================================
# mgt_top_bad.mk
# Flow settings, wrong routing layer
# =============================================================================

export DESIGN_NAME       = mgt_top
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
