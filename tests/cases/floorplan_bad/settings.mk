# ============================================================================
# settings.mk
# Flow settings that route on M8
# ============================================================================
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M8
