include = ["signoff/shavano_mir_1100.limits.toml", "signoff/shavano_mir_common.toml", "signoff/shavano_mir_power.toml"]

# The 768-context block of this checkout, the 1,100 MHz grade: core_clk at
# 909 ps, built by the flow of this checkout (make grade). Release 2.0 was
# signed off with this file at commit e2e616d, where release=build/release_2.0
# and src=build/release_2.0/src named its tree.
design = "$release/design.json"

[vars]
release = "."
src     = "."

[files]
synth = "$release/build/shavano_mir/synth/shavano_mir.v"
def   = "$release/build/shavano_mir/eco/shavano_mir.def"
gds   = "$release/build/shavano_mir/eco/shavano_mir.gds"

# The grade drops in where releases 1.0 to 2.0 sit at the chip top: its
# ports, pin shapes, pin order and outline are those of the release 1.0 ECO
# database (views/release_1.0, written by scripts/frame_def; make
# release-1.0 rebuilds 1.0 and compares it).
[frozen]
start  = "views/release_1.0/shavano_mir_eco_frame.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the 1,100 MHz grade replaces releases 1.0 to 2.0 at the chip top without a change to its floorplan"

# Committed hand-off views of this database, written by make handoff
[[rebuilt]]
committed = "views/shavano_mir_1100/*.lef"
built     = "$release/build/handoff/shavano_mir/*.lef"

[[rebuilt]]
committed = "views/shavano_mir_1100/*.csv"
built     = "$release/build/handoff/shavano_mir/*.csv"

[[rebuilt]]
committed = "views/shavano_mir_1100/*.lib"
built     = "$release/build/handoff/shavano_mir/*.lib"
