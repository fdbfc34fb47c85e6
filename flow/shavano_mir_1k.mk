# ============================================================================
# shavano_mir_1k.mk : layout settings of shavano_mir_1k (1,024 contexts)
# ============================================================================

include flow/common.mk

export DESIGN_NAME           = shavano_mir_1k

# ============================================================================
# Floorplan
# ============================================================================

# Derived from CORE_UTILIZATION until the RTL is frozen
export DIE_HEIGHT           ?=

export MACRO_PLAN            = shavano_mir_1k
export MACRO_COUNTS          = fakeram_256x128 18 fakeram7_128x64 1 fakeram7_64x256 1 fakeram7_256x34 8

# ============================================================================
# Clock tree and routing
# ============================================================================

# Repair keeps 5% of the 1,111 ps period in hand before routing.
export SETUP_SLACK_MARGIN    = 56
