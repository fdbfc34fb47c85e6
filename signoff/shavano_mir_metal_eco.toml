include = ["signoff/shavano_mir.limits.toml", "signoff/shavano_mir_common.toml", "signoff/shavano_mir_power.toml"]
name    = "shavano_mir_metal_eco"

# Release 1.2 (commit bba3681): the owner-field change made in the metal
# layers of release 1.1's routed database. Its sources are taken from that
# commit into build/release_1.2/src, where its own make files build release
# 1.1's database, the patched copy of the sources and the metal-only change
# (make release-1.2); build/release_1.2/design.json is the patched copy's
# design description with every source path moved into the build folder.
design = "build/release_1.2/design.json"

[vars]
src = "build/release_1.2/src"

[files]
synth = "build/release_1.2/build/shavano_mir_metal/synth/shavano_mir.v"
def   = "build/release_1.2/build/shavano_mir_metal/final/shavano_mir.def"
gds   = "build/release_1.2/build/shavano_mir_metal/final/shavano_mir.gds"

# The same cells in the same places, fill and decap included, with the
# outline, pins, pin order and clock tree of release 1.1. The power grid's
# top layers and their vias keep every shape.
[frozen]
start  = "build/release_1.1/build/shavano_mir/eco/shavano_mir.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
reason = "a metal-only change: spare cells are rewired and only the changed nets are routed again"

# Committed hand-off views of this database, written by make handoff. The
# abstract and pin order equal release 1.1's.
[[rebuilt]]
committed = "views/shavano_mir_metal/*.lef"
built     = "build/release_1.2/build/handoff/shavano_mir_metal/*.lef"

[[rebuilt]]
committed = "views/shavano_mir_metal/*.csv"
built     = "build/release_1.2/build/handoff/shavano_mir_metal/*.csv"

[[rebuilt]]
committed = "views/shavano_mir_metal/*.lib"
built     = "build/release_1.2/build/handoff/shavano_mir_metal/*.lib"
