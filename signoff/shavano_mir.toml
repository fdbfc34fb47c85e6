include = ["signoff/shavano_mir.limits.toml", "signoff/shavano_mir_common.toml", "signoff/shavano_mir_power.toml"]
name    = "shavano_mir"

# Release 1.1 (commit 2c5d0f0). Its sources are taken from that commit into
# build/release_1.1/src, and its database is built there by its own make
# files (make release-1.1); build/release_1.1/design.json is its design
# description with every source path moved into that folder.
design = "build/release_1.1/design.json"

[vars]
src = "build/release_1.1/src"

# Bits 5:4 of a capture beat belong to no field of any update kind in
# release 1.1 and are ignored, so synthesis leaves their ports unread.
[[allow]]
what   = "unread_input"
names  = ["cap_data[4]", "cap_data[5]"]
reason = "capture beat bits 5:4 are in no field of any update kind and are ignored"

[files]
synth = "build/release_1.1/build/shavano_mir/synth/shavano_mir.v"
def   = "build/release_1.1/build/shavano_mir/eco/shavano_mir.def"
gds   = "build/release_1.1/build/shavano_mir/eco/shavano_mir.gds"

# Release 1.1 is a drop-in for release 1.0 at the chip top: its ports, pin
# shapes, pin order and outline are those of the 1.0 ECO database. The frame
# holds that database's outline, rows, SRAMs and pins (scripts/frame_def;
# make release-1.0 rebuilds 1.0 and compares it).
[frozen]
start  = "views/release_1.0/shavano_mir_eco_frame.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.1 replaces release 1.0 at the chip top without a change to its floorplan"

# Committed hand-off views of this database, written by make handoff
[[rebuilt]]
committed = "views/shavano_mir/*.lef"
built     = "build/release_1.1/build/handoff/shavano_mir/*.lef"

[[rebuilt]]
committed = "views/shavano_mir/*.csv"
built     = "build/release_1.1/build/handoff/shavano_mir/*.csv"

[[rebuilt]]
committed = "views/shavano_mir/*.lib"
built     = "build/release_1.1/build/handoff/shavano_mir/*.lib"
