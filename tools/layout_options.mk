# ============================================================================
# layout_options.mk : the router's own options used by the flow
# ============================================================================

# Hold repair pads only the ends that miss the hold margin. By default the
# router also pads ends that meet it narrowly, which put 2,484 buffers on 92
# failing ends in the routed repair of run r57.
HOLD_REPAIR_ARGS = -hold_missed_only

LAYOUT_OPTIONS = tools/layout_options.mk
