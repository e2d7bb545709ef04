include = "signoff/lpm_cluster.limits.toml"
design = "designs/lpm_cluster.json"

[files]
synth = "build/lpm_cluster/synth.v"
odb = "build/lpm_cluster/final.odb"
gds = "build/lpm_cluster/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lpm_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpm_cluster.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "lpm_tile"
lef = "build/lpm_tile/views/lpm_tile.lef"
gds = "build/lpm_tile/final.gds"
lib = { slow = "build/lpm_tile/views/lpm_tile_slow.lib", fast = "build/lpm_tile/views/lpm_tile_fast.lib", typical = "build/lpm_tile/views/lpm_tile_typical.lib" }

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that the tester controls reset"

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# Scan ports in functional mode, held or ignored by the chip, and every
# port in scan shift at 100 MHz
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from core_clk to ring_clk, added with the chains"
