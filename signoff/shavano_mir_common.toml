# ============================================================================
# shavano_mir_common.toml : modes, macros, ports and crossings
# ============================================================================
#
# Shared by release 1.1, its metal-only change (release 1.2), the 1,100 MHz
# grade (release 2.0) and the derivative with 1,024 contexts. Each
# configuration names the folder of its sources in [vars] src (the project's
# root, or a release's own sources taken from its commit into the build
# folder) and includes the supply bumps of its outline.

[[mode]]
name = "func"
sdc  = ["$src/constraints/shavano_mir_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["$src/constraints/shavano_mir_shift.sdc"]

[[macro]]
name  = "fakeram_256x128"
model = ["$src/tb/sram/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["$src/tb/sram/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["$src/tb/sram/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_256x34"
model = ["$src/tb/sram/fakeram7_256x34.sv"]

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
