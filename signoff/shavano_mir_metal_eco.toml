include = ["signoff/shavano_mir.limits.toml", "signoff/shavano_mir_common.toml"]
name    = "shavano_mir_metal_eco"

# Release 1.2: the owner-field change made in the metal layers of release
# 1.1's routed database. The patched copy of the sources is written by make
# (tools/metal_eco.mk) from eco/*.patch.
design = "build/shavano_mir_metal/src/design.json"

[files]
synth = "build/shavano_mir_metal/synth/shavano_mir.v"
def   = "build/shavano_mir_metal/final/shavano_mir.def"
gds   = "build/shavano_mir_metal/final/shavano_mir.gds"

# The same cells in the same places, fill and decap included, with the
# outline, pins, pin order and clock tree of release 1.1. The power grid's
# top layers and their vias keep every shape.
[frozen]
start  = "build/shavano_mir/eco/shavano_mir.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
reason = "a metal-only change: spare cells are rewired and only the changed nets are routed again"

# Committed hand-off views of this database, written by make handoff. The
# abstract and pin order equal release 1.1's.
[[rebuilt]]
committed = "views/shavano_mir_metal/*.lef"
built     = "build/handoff/shavano_mir_metal/*.lef"

[[rebuilt]]
committed = "views/shavano_mir_metal/*.csv"
built     = "build/handoff/shavano_mir_metal/*.csv"

[[rebuilt]]
committed = "views/shavano_mir_metal/*.lib"
built     = "build/handoff/shavano_mir_metal/*.lib"
