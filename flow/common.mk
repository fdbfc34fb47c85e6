# ============================================================================
# common.mk : layout settings shared by every level
# ============================================================================

export PLATFORM_DIR         ?= $(FLOW_HOME)/platforms/asap7
export SDC_FILE              = constraints/shavano_mir_func.sdc

# ============================================================================
# Floorplan
# ============================================================================

export CORE_UTILIZATION      = 52
export CORE_MARGIN           = 1.08
export PLACE_SITE            = asap7sc7p5t

export MACRO_HALO            = 2
export MACRO_CHANNEL         = 12
export MACRO_EDGE_GAP        = 20
export FILTER_PAIR_GAP       = 20
export TAP_CELL_NAME         = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE          = 25

# Supply bumps: 16 um pads on a 50 um grid per rail, VDD and VSS offset by
# half a pitch in x and y
export BUMP_PITCH            = 50.0
export BUMP_START_VDD        = 25.0
export BUMP_START_VSS        = 50.0
export BUMP_PAD              = 16.0

export IO_PLACER_H           = M4
export IO_PLACER_V           = M5
export IO_PIN_LENGTH         = 0.384
export IO_PIN_NOTCH_GAP      = 0.1

# ============================================================================
# Scan
# ============================================================================

export SCAN_CORE_CHAINS      = 16
export SCAN_EXCLUDE          = u_core_rst.* u_ring_rst.*
export SCAN_EN_FANOUT        = 24

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY         = 0.62
export DONT_USE_CELLS        = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*

# Clock gates that a ready input reaches, each with its port and the way
# into the core from the pin, stand READY_GATE_INSET um inside that pin
# (DR-18). Their trees then span from the pin to their registers, so their
# clocks come 85 to 173 ps before the mean register arrival, against 68 to
# 75 ps among the registers, which the enables' budget counts in.
export READY_GATES           = u_sender.u_skid0_gate.u_icg ltx_ready south \
                               u_sender.u_out_gate.u_icg   ltx_ready south \
                               u_walker.u_skid_gate.u_icg  rpl_ready north \
                               u_walker.u_out_gate.u_icg   rpl_ready north
export READY_GATE_INSET      = 4

# Spare cell islands on a square grid (specification 12.6)
export SPARE_PITCH           = 24

# ============================================================================
# Clock tree and routing
# ============================================================================

# The tree is built in SLVT, because RVT buffers gave core_clk 460 ps of
# insertion at SS.
export CTS_BUF_CELL          = BUFx12_ASAP7_75t_SL
export CTS_CLUSTER_SIZE      = 24

# Margins in ps, the time unit of the ASAP7 libraries
# On routed wires only sign-off's extraction is left to differ (up to 15 ps),
# so the routed repair and the ECO keep 25 ps.
export ROUTED_SETUP_SLACK_MARGIN = 25

# The ECO stage repeats on its own result while hold misses its margin or
# setup fails, at most this many rounds. The router's wires to the weak
# delay cells can come out shorter than the repair estimated, which left one
# round 1.6 ps under the margin (run r62).
export ECO_ROUNDS            = 3

# Hold keeps 15 ps, because a flat top reads hold a few ps worse than the
# block alone. Sign-off also read an input port's hold 4.5 ps below the flow
# in run r35, a gap that came from the port reference (run r54).
export HOLD_SLACK_MARGIN     = 15

# Delay cells for hold repair alone. The platform bars every xp cell, these
# too, but at FF they give 12 to 34 ps for the area of one to one and a half
# BUFx2, whose 13 ps each took ports that miss hold by 50 ps four to six
# buffers (run r62).
export HOLD_CELLS            = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# Each clock's port budgets count from one register, which must stay within
# this many ps of the mean register arrival at both corners from the moment
# the constraints are read to the stage's reports.
export PORT_REFERENCE_LIMIT  = 1

# Threshold plan (specification 19): the cones of these classes are deep
# muxes and compares, mostly RVT, where sizing gains little. Their cells on
# paths under VT_PLAN_SLACK ps at global route take SLVT ahead of repair.
# Each entry is a class, its launch pins and its capture pins.
export VT_PLAN_SLACK         = 60
export VT_PLAN               = filter_occupancy {u_filter.bank_addr_q*/CLK u_filter.lookup_addr_q*/CLK \
                                 u_filter.queue_key_q*/CLK u_filter.query_key_q*/CLK} u_filter.*/D \
                               receiver_mark {u_receiver.flit*/CLK u_receiver.port_flit*/CLK} u_receiver.*/D \
                               walker_beat u_walker.g_entry*.stored*/CLK u_walker.rpl_data*/D \
                               replay_write {u_sender.stage*/CLK} u_sender.g_replay*.u_ram/*_in* \
                               sender_sequence {u_sender.next_q*/CLK u_sender.base_q*/CLK} u_sender.*/D

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# Clock nets above the leaves run on M5 to M7 from the tree on. Placement
# keeps the setting above, because a higher one changed its result.
export CLOCK_TRUNK_LAYERS    = M5-M7

# Decap cells and their capacitance at TT in fF (specification 13.1,
# scripts/decap_cells)
export DECAP_CELLS           = DECAPx10_ASAP7_75t_R 5.359 DECAPx6_ASAP7_75t_R 3.248 \
                               DECAPx4_ASAP7_75t_R 2.191 DECAPx2_ASAP7_75t_R 1.134 \
                               DECAPx1_ASAP7_75t_R 0.560
