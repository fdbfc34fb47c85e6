include = ["signoff/shavano_mir_1k.limits.toml", "signoff/shavano_mir_common.toml"]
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
