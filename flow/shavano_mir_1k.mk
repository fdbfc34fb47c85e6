# ============================================================================
# shavano_mir_1k.mk : layout settings of shavano_mir_1k (1,024 contexts)
# ============================================================================

include flow/common.mk

export DESIGN_NAME           = shavano_mir_1k

# ============================================================================
# Floorplan
# ============================================================================

# Derived from CORE_UTILIZATION until the RTL is frozen. It is set here
# rather than defaulted, because a make call from the 768 block's flow passes
# that block's height down in the environment.
export DIE_HEIGHT            =

export MACRO_PLAN            = shavano_mir_1k
export MACRO_COUNTS          = fakeram_256x128 18 fakeram7_128x64 1 fakeram7_64x256 1 fakeram7_256x34 8

# ============================================================================
# Clock tree and routing
# ============================================================================

# Repair keeps 5% of the 1,111 ps period in hand before routing.
export SETUP_SLACK_MARGIN    = 56

# Decap before detailed routing, in fF. The 768 block's 137.4 pF holds its
# clock nets' charge per edge at 35 mV (specification 13.1). The charge
# scales with the clock nets' capacitance, which make clock-load-report puts
# at 12.87 pF here and 10.70 pF for the 768 block on their first
# placements, so 137.4 pF x 1.203 = 165.2 pF, rounded up to 170 pF.
export DECAP_TARGET_FF       = 170000
