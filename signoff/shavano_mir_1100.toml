include = ["signoff/shavano_mir_1100.limits.toml", "signoff/shavano_mir_common.toml"]

# Release 2.0, the 1,100 MHz grade: release 1.2's function with core_clk at
# 909 ps (design.json), built by the flow of this checkout.
design = "design.json"

[vars]
src = "."

[files]
synth = "build/shavano_mir/synth/shavano_mir.v"
def   = "build/shavano_mir/eco/shavano_mir.def"
gds   = "build/shavano_mir/eco/shavano_mir.gds"

# The grade drops in where releases 1.0 to 1.2 sit at the chip top: its
# ports, pin shapes, pin order and outline are those of the release 1.0 ECO
# database (views/release_1.0, written by scripts/frame_def; make
# release-1.0 rebuilds 1.0 and compares it).
[frozen]
start  = "views/release_1.0/shavano_mir_eco_frame.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the 1,100 MHz grade replaces releases 1.0 to 1.2 at the chip top without a change to its floorplan"

# Committed hand-off views of this database, written by make handoff
[[rebuilt]]
committed = "views/shavano_mir_1100/*.lef"
built     = "build/handoff/shavano_mir/*.lef"

[[rebuilt]]
committed = "views/shavano_mir_1100/*.csv"
built     = "build/handoff/shavano_mir/*.csv"

[[rebuilt]]
committed = "views/shavano_mir_1100/*.lib"
built     = "build/handoff/shavano_mir/*.lib"
