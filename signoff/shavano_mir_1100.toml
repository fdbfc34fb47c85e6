include = ["signoff/shavano_mir_1100.limits.toml", "signoff/shavano_mir_common.toml", "signoff/shavano_mir_power.toml"]

# Release 2.0 (commit 86fcf42), the 1,100 MHz grade: release 1.2's function
# with core_clk at 909 ps. Its sources are taken from that commit into
# build/release_2.0/src and built there by its own make files (make
# release-2.0); build/release_2.0/design.json is its design description with
# every source path moved into that folder. With -D release=. -D src=. the
# same checks judge the 768-context block of this checkout, whose bench and
# design CI runs.
design = "$release/design.json"

[vars]
release = "build/release_2.0"
src     = "build/release_2.0/src"

[files]
synth = "$release/build/shavano_mir/synth/shavano_mir.v"
def   = "$release/build/shavano_mir/eco/shavano_mir.def"
gds   = "$release/build/shavano_mir/eco/shavano_mir.gds"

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
built     = "$release/build/handoff/shavano_mir/*.lef"

[[rebuilt]]
committed = "views/shavano_mir_1100/*.csv"
built     = "$release/build/handoff/shavano_mir/*.csv"

[[rebuilt]]
committed = "views/shavano_mir_1100/*.lib"
built     = "$release/build/handoff/shavano_mir/*.lib"
