# ==============================================================================
# max_layer_topmetal1.mk  Routing settings with signals on TopMetal1
# ==============================================================================

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
