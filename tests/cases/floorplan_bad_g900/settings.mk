# ============================================================================
# settings.mk
# Grade flow settings on M2 to M7
# ============================================================================
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
