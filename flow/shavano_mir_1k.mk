# ============================================================================
# shavano_mir_1k.mk : layout settings of shavano_mir_1k (1,024 contexts)
# ============================================================================

include flow/common.mk

export DESIGN_NAME           = shavano_mir_1k

# ============================================================================
# Floorplan
# ============================================================================

# The outline height in um, frozen with the RTL (commit 676e499) at the
# height that 52% starting utilization gave (227.45 um rounded up to four
# rows). It is set here rather than defaulted, because a make call from the
# 768 block's flow passes that block's height down in the environment.
export DIE_HEIGHT            = 227.88

export MACRO_PLAN            = shavano_mir_1k
export MACRO_COUNTS          = fakeram_256x128 18 fakeram7_128x64 1 fakeram7_64x256 1 fakeram7_256x34 8

# ============================================================================
# Clock tree and routing
# ============================================================================

# Repair keeps 5% of the 1,111 ps period in hand before routing.
export SETUP_SLACK_MARGIN    = 56

# The ring_clk tree arrives in two groups at global route, 128 registers 2
# to 5 ps before the mean and the 32 behind the access_data gate 11 to 13 ps
# after it, so no register lies within 1 ps of the mean at both corners.
# The nearest, in_data[10], is 0.6 ps early at SS and 1.5 ps at FF.
# Sign-off picks its reference by the same rule, and the ring ports keep
# 2.25 ns budgets, so the limit is 2 ps here.
export PORT_REFERENCE_LIMIT  = 2

# Decap before detailed routing, in fF. The 768 block's 137.4 pF holds its
# clock nets' charge per edge at 35 mV (specification 13.1). The charge
# scales with the clock nets' capacitance, which make clock-load-report puts
# at 12.87 pF here and 10.70 pF for the 768 block on their first
# placements, so 137.4 pF x 1.203 = 165.2 pF, rounded up to 170 pF.
export DECAP_TARGET_FF       = 170000
