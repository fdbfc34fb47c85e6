include = ["signoff/shavano_mir_1k.limits.toml", "signoff/shavano_mir_common.toml", "signoff/shavano_mir_1k_power.toml"]
name    = "shavano_mir_1k"

# The derivative with 1,024 mirrored contexts, built by the flow of this
# checkout from the same sources as the 768-context block, sized by the
# defines of its design description.
design = "designs/shavano_mir_1k.json"

[vars]
src = "."

[files]
synth = "build/shavano_mir_1k/synth/shavano_mir_1k.v"
def   = "build/shavano_mir_1k/eco/shavano_mir_1k.def"
gds   = "build/shavano_mir_1k/eco/shavano_mir_1k.gds"

# Committed hand-off views of this database (run r62), written by
# make handoff LEVEL=shavano_mir_1k
[[rebuilt]]
committed = "views/shavano_mir_1k/*.lef"
built     = "build/handoff/shavano_mir_1k/*.lef"

[[rebuilt]]
committed = "views/shavano_mir_1k/*.csv"
built     = "build/handoff/shavano_mir_1k/*.csv"

[[rebuilt]]
committed = "views/shavano_mir_1k/*.lib"
built     = "build/handoff/shavano_mir_1k/*.lib"
