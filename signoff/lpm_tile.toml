include = "signoff/lpm_tile.limits.toml"
design = "designs/lpm_tile.json"

[files]
synth = "build/lpm_tile/synth.v"
odb = "build/lpm_tile/final.odb"
gds = "build/lpm_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lpm_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpm_tile.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# Port budgets against the top's registers: half the core period each way,
# 4 ns on the ring, 4 ns for everything in scan shift.
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from core_clk to ring_clk, added with the chains"

[[allow]]
what = "constant_output"
names = ["res_status[1]"]
reason = "a tile answers a lookup with status 0 (hit) or 1 (miss); 2 and 3 are never produced"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "kept with the scan ports of the tile's interface; the reset bypass that test_mode drives sits in the top's synchronizers"
