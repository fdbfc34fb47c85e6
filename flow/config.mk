# ============================================================================
# config.mk : layout settings of shavano_mir (768 contexts)
# ============================================================================

include flow/common.mk

export DESIGN_NAME           = shavano_mir

# ============================================================================
# Floorplan
# ============================================================================

# The outline height in um, frozen with the RTL at the height that 52%
# starting utilization gave. Empty derives it from CORE_UTILIZATION.
export DIE_HEIGHT           ?= 201.96

export MACRO_PLAN            = shavano_mir
export MACRO_COUNTS          = fakeram_256x128 14 fakeram7_128x64 1 fakeram7_64x256 1 fakeram7_256x34 4

# ============================================================================
# Clock tree and routing
# ============================================================================

# Repair keeps 45 ps of setup in hand, 5% of the 909 ps period, for what
# detailed routing and sign-off's extraction may take (up to 15 ps), and
# because repair sizes met paths back down to its margin before routing.
export SETUP_SLACK_MARGIN    = 45

# The ring_clk tree gives no register within 1 ps of the mean at both
# corners. The nearest, held_data[39], is 1.1 ps early at SS and 0.7 ps at FF
# after the tree (run r75). Sign-off picks its reference by the same rule,
# and the ring ports keep 2.25 ns budgets, so the limit is 2 ps here, as for
# the derivative.
export PORT_REFERENCE_LIMIT  = 2

# Decap before detailed routing, in fF (specification 13.1)
export DECAP_TARGET_FF       = 140000
