include = "signoff/shavano_mir.limits.toml"
design = "design.json"

[files]
synth = "build/shavano_mir/synth/shavano_mir.v"
def   = "build/shavano_mir/final/shavano_mir.def"
gds   = "build/shavano_mir/final/shavano_mir.gds"

[[mode]]
name = "func"
sdc  = ["constraints/shavano_mir_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shavano_mir_shift.sdc"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/sram/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/sram/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_256x34"
model = ["tb/sram/fakeram7_256x34.sv"]

# Supply bumps are 16 um pads on the M9 straps, 50 um apart along each strap.
# VDD starts 25 um and VSS 50 um up the core, and no strap runs over the
# notch. Each pad feeds its strap at five points along its 16 um.
[power]
sources.VDD = [
  ["M9", 5.680, 17.000],
  ["M9", 5.680, 21.000],
  ["M9", 5.680, 25.000],
  ["M9", 5.680, 29.000],
  ["M9", 5.680, 33.000],
  ["M9", 5.680, 67.000],
  ["M9", 5.680, 71.000],
  ["M9", 5.680, 75.000],
  ["M9", 5.680, 79.000],
  ["M9", 5.680, 83.000],
  ["M9", 5.680, 117.000],
  ["M9", 5.680, 121.000],
  ["M9", 5.680, 125.000],
  ["M9", 5.680, 129.000],
  ["M9", 5.680, 133.000],
  ["M9", 5.680, 167.000],
  ["M9", 5.680, 171.000],
  ["M9", 5.680, 175.000],
  ["M9", 5.680, 179.000],
  ["M9", 5.680, 183.000],
  ["M9", 48.880, 17.000],
  ["M9", 48.880, 21.000],
  ["M9", 48.880, 25.000],
  ["M9", 48.880, 29.000],
  ["M9", 48.880, 33.000],
  ["M9", 48.880, 67.000],
  ["M9", 48.880, 71.000],
  ["M9", 48.880, 75.000],
  ["M9", 48.880, 79.000],
  ["M9", 48.880, 83.000],
  ["M9", 48.880, 117.000],
  ["M9", 48.880, 121.000],
  ["M9", 48.880, 125.000],
  ["M9", 48.880, 129.000],
  ["M9", 48.880, 133.000],
  ["M9", 48.880, 167.000],
  ["M9", 48.880, 171.000],
  ["M9", 48.880, 175.000],
  ["M9", 48.880, 179.000],
  ["M9", 48.880, 183.000],
  ["M9", 92.080, 17.000],
  ["M9", 92.080, 21.000],
  ["M9", 92.080, 25.000],
  ["M9", 92.080, 29.000],
  ["M9", 92.080, 33.000],
  ["M9", 92.080, 67.000],
  ["M9", 92.080, 71.000],
  ["M9", 92.080, 75.000],
  ["M9", 92.080, 79.000],
  ["M9", 92.080, 83.000],
  ["M9", 92.080, 117.000],
  ["M9", 92.080, 121.000],
  ["M9", 92.080, 125.000],
  ["M9", 92.080, 129.000],
  ["M9", 92.080, 133.000],
  ["M9", 92.080, 167.000],
  ["M9", 92.080, 171.000],
  ["M9", 92.080, 175.000],
  ["M9", 92.080, 179.000],
  ["M9", 92.080, 183.000],
  ["M9", 135.280, 17.000],
  ["M9", 135.280, 21.000],
  ["M9", 135.280, 25.000],
  ["M9", 135.280, 29.000],
  ["M9", 135.280, 33.000],
  ["M9", 135.280, 67.000],
  ["M9", 135.280, 71.000],
  ["M9", 135.280, 75.000],
  ["M9", 135.280, 79.000],
  ["M9", 135.280, 83.000],
  ["M9", 135.280, 117.000],
  ["M9", 135.280, 121.000],
  ["M9", 135.280, 125.000],
  ["M9", 135.280, 129.000],
  ["M9", 135.280, 133.000],
  ["M9", 135.280, 167.000],
  ["M9", 135.280, 171.000],
  ["M9", 135.280, 175.000],
  ["M9", 135.280, 179.000],
  ["M9", 135.280, 183.000],
  ["M9", 178.480, 17.000],
  ["M9", 178.480, 21.000],
  ["M9", 178.480, 25.000],
  ["M9", 178.480, 29.000],
  ["M9", 178.480, 33.000],
  ["M9", 178.480, 67.000],
  ["M9", 178.480, 71.000],
  ["M9", 178.480, 75.000],
  ["M9", 178.480, 79.000],
  ["M9", 178.480, 83.000],
  ["M9", 178.480, 117.000],
  ["M9", 178.480, 121.000],
  ["M9", 178.480, 125.000],
  ["M9", 178.480, 129.000],
  ["M9", 178.480, 133.000],
  ["M9", 178.480, 167.000],
  ["M9", 178.480, 171.000],
  ["M9", 178.480, 175.000],
  ["M9", 178.480, 179.000],
  ["M9", 178.480, 183.000],
  ["M9", 221.680, 17.000],
  ["M9", 221.680, 21.000],
  ["M9", 221.680, 25.000],
  ["M9", 221.680, 29.000],
  ["M9", 221.680, 33.000],
  ["M9", 221.680, 67.000],
  ["M9", 221.680, 71.000],
  ["M9", 221.680, 75.000],
  ["M9", 221.680, 79.000],
  ["M9", 221.680, 83.000],
  ["M9", 264.880, 17.000],
  ["M9", 264.880, 21.000],
  ["M9", 264.880, 25.000],
  ["M9", 264.880, 29.000],
  ["M9", 264.880, 33.000],
  ["M9", 264.880, 67.000],
  ["M9", 264.880, 71.000],
  ["M9", 264.880, 75.000],
  ["M9", 264.880, 79.000],
  ["M9", 264.880, 83.000],
  ["M9", 308.080, 17.000],
  ["M9", 308.080, 21.000],
  ["M9", 308.080, 25.000],
  ["M9", 308.080, 29.000],
  ["M9", 308.080, 33.000],
  ["M9", 308.080, 67.000],
  ["M9", 308.080, 71.000],
  ["M9", 308.080, 75.000],
  ["M9", 308.080, 79.000],
  ["M9", 308.080, 83.000],
  ["M9", 351.280, 17.000],
  ["M9", 351.280, 21.000],
  ["M9", 351.280, 25.000],
  ["M9", 351.280, 29.000],
  ["M9", 351.280, 33.000],
  ["M9", 351.280, 67.000],
  ["M9", 351.280, 71.000],
  ["M9", 351.280, 75.000],
  ["M9", 351.280, 79.000],
  ["M9", 351.280, 83.000],
  ["M9", 394.480, 17.000],
  ["M9", 394.480, 21.000],
  ["M9", 394.480, 25.000],
  ["M9", 394.480, 29.000],
  ["M9", 394.480, 33.000],
  ["M9", 394.480, 67.000],
  ["M9", 394.480, 71.000],
  ["M9", 394.480, 75.000],
  ["M9", 394.480, 79.000],
  ["M9", 394.480, 83.000],
]
sources.VSS = [
  ["M9", 3.080, 42.000],
  ["M9", 3.080, 46.000],
  ["M9", 3.080, 50.000],
  ["M9", 3.080, 54.000],
  ["M9", 3.080, 58.000],
  ["M9", 3.080, 92.000],
  ["M9", 3.080, 96.000],
  ["M9", 3.080, 100.000],
  ["M9", 3.080, 104.000],
  ["M9", 3.080, 108.000],
  ["M9", 3.080, 142.000],
  ["M9", 3.080, 146.000],
  ["M9", 3.080, 150.000],
  ["M9", 3.080, 154.000],
  ["M9", 3.080, 158.000],
  ["M9", 3.080, 192.000],
  ["M9", 3.080, 196.000],
  ["M9", 3.080, 200.000],
  ["M9", 46.280, 42.000],
  ["M9", 46.280, 46.000],
  ["M9", 46.280, 50.000],
  ["M9", 46.280, 54.000],
  ["M9", 46.280, 58.000],
  ["M9", 46.280, 92.000],
  ["M9", 46.280, 96.000],
  ["M9", 46.280, 100.000],
  ["M9", 46.280, 104.000],
  ["M9", 46.280, 108.000],
  ["M9", 46.280, 142.000],
  ["M9", 46.280, 146.000],
  ["M9", 46.280, 150.000],
  ["M9", 46.280, 154.000],
  ["M9", 46.280, 158.000],
  ["M9", 46.280, 192.000],
  ["M9", 46.280, 196.000],
  ["M9", 46.280, 200.000],
  ["M9", 89.480, 42.000],
  ["M9", 89.480, 46.000],
  ["M9", 89.480, 50.000],
  ["M9", 89.480, 54.000],
  ["M9", 89.480, 58.000],
  ["M9", 89.480, 92.000],
  ["M9", 89.480, 96.000],
  ["M9", 89.480, 100.000],
  ["M9", 89.480, 104.000],
  ["M9", 89.480, 108.000],
  ["M9", 89.480, 142.000],
  ["M9", 89.480, 146.000],
  ["M9", 89.480, 150.000],
  ["M9", 89.480, 154.000],
  ["M9", 89.480, 158.000],
  ["M9", 89.480, 192.000],
  ["M9", 89.480, 196.000],
  ["M9", 89.480, 200.000],
  ["M9", 132.680, 42.000],
  ["M9", 132.680, 46.000],
  ["M9", 132.680, 50.000],
  ["M9", 132.680, 54.000],
  ["M9", 132.680, 58.000],
  ["M9", 132.680, 92.000],
  ["M9", 132.680, 96.000],
  ["M9", 132.680, 100.000],
  ["M9", 132.680, 104.000],
  ["M9", 132.680, 108.000],
  ["M9", 132.680, 142.000],
  ["M9", 132.680, 146.000],
  ["M9", 132.680, 150.000],
  ["M9", 132.680, 154.000],
  ["M9", 132.680, 158.000],
  ["M9", 132.680, 192.000],
  ["M9", 132.680, 196.000],
  ["M9", 132.680, 200.000],
  ["M9", 175.880, 42.000],
  ["M9", 175.880, 46.000],
  ["M9", 175.880, 50.000],
  ["M9", 175.880, 54.000],
  ["M9", 175.880, 58.000],
  ["M9", 175.880, 92.000],
  ["M9", 175.880, 96.000],
  ["M9", 175.880, 100.000],
  ["M9", 175.880, 104.000],
  ["M9", 175.880, 108.000],
  ["M9", 175.880, 142.000],
  ["M9", 175.880, 146.000],
  ["M9", 175.880, 150.000],
  ["M9", 175.880, 154.000],
  ["M9", 175.880, 158.000],
  ["M9", 175.880, 192.000],
  ["M9", 175.880, 196.000],
  ["M9", 175.880, 200.000],
  ["M9", 219.080, 42.000],
  ["M9", 219.080, 46.000],
  ["M9", 219.080, 50.000],
  ["M9", 219.080, 54.000],
  ["M9", 219.080, 58.000],
  ["M9", 262.280, 42.000],
  ["M9", 262.280, 46.000],
  ["M9", 262.280, 50.000],
  ["M9", 262.280, 54.000],
  ["M9", 262.280, 58.000],
  ["M9", 305.480, 42.000],
  ["M9", 305.480, 46.000],
  ["M9", 305.480, 50.000],
  ["M9", 305.480, 54.000],
  ["M9", 305.480, 58.000],
  ["M9", 348.680, 42.000],
  ["M9", 348.680, 46.000],
  ["M9", 348.680, 50.000],
  ["M9", 348.680, 54.000],
  ["M9", 348.680, 58.000],
  ["M9", 391.880, 42.000],
  ["M9", 391.880, 46.000],
  ["M9", 391.880, 50.000],
  ["M9", 391.880, 54.000],
  ["M9", 391.880, 58.000],
]

# Scan ports in functional mode, where the chains hold still
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# Scan shift: every port is driven and strobed by the tester at 10 ns
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Bits 5:4 of a capture beat belong to no field of any update kind and are
# ignored, so synthesis leaves their ports unread.
[[allow]]
what   = "unread_input"
names  = ["cap_data[4]", "cap_data[5]"]
reason = "capture beat bits 5:4 are in no field of any update kind and are ignored"

# Scan chains, stitched after the first placement, hold still while scan_en
# is low
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"

# Ring access request into the core domain
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_ring.access_request"]
reason = "two-flop synchronizer u_regs.u_core.u_request_sync"

# Address, operation and write data, held from the request until the
# acknowledge returns
[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_ring.access_address", "u_regs.u_ring.access_write", "u_regs.u_ring.access_data"]
reason = "captured through u_capture_gate, whose enable follows the synchronized request"

# Core acknowledge back into the ring domain
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_core.reply_ack"]
reason = "two-flop synchronizer u_regs.u_ring.u_ack_sync"

# Reply status and data, held until the request falls
[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_core.reply_status", "u_regs.u_core.reply_data"]
reason = "captured through u_data_gate, whose enable follows the synchronized acknowledge"

# Core reset state seen by the ring node
[[crossing]]
scheme = "synchroniser"
from   = ["u_core_rst.stage2_n"]
reason = "two-flop synchronizer u_regs.u_ring.u_core_reset_sync"

# Raw resets, asserted asynchronously and released through their own
# synchronizers
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "two-flop reset synchronizers u_core_rst and u_ring_rst"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "the reset synchronizers stay outside the chains and have no bypass in shift"
