include = "signoff/lpm_cluster.limits.toml"
design = "designs/lpm_cluster.json"

[files]
synth = "build/lpm_cluster/synth.v"
odb = "build/lpm_cluster/final.odb"
gds = "build/lpm_cluster/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lpm_cluster.func.sdc", "constraints/lpm_cluster.func_scan.sdc", "constraints/lpm_cluster.tile_ties.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpm_cluster.shift.sdc", "constraints/lpm_cluster.tile_ties.sdc"]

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

# reset pins into their synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into its own two-flop synchronizer"

# u_ring_master.map_req into u_ring_master.u_req_sync.meta
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_master.map_req_reg"]
to = ["u_ring_master.u_req_sync.meta_reg"]
reason = "shard map request of the four-phase handshake, a level from a ring_clk register into the two-flop lpm_sync of the core side"

# u_ring_master.map_ack into u_ring_master.u_ack_sync.meta
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_master.map_ack_reg"]
to = ["u_ring_master.u_ack_sync.meta_reg"]
reason = "shard map acknowledge of the four-phase handshake, a level from a core_clk register into the two-flop lpm_sync of the ring master"

# core_rst_top into u_ring_master.u_core_sync.meta
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_top_reg"]
to = ["u_ring_master.u_core_sync.meta_reg"]
reason = "the distributed core reset is read by the ring master as a status level through its own two-flop lpm_sync and resets nothing there"

# core_rst_tile[7:0] into the tiles' core_rst_n pins
[[crossing]]
scheme = "other"
from = ["core_rst_tile[*]_reg"]
to = ["u_tile*.core_rst_n"]
reason = "the pin is synchronous to core_clk and feeds the tile's core logic directly. Its ring_clk arc ends in the ring node's two-flop lpm_sync inside the hardened tile, which the tile's own crossings check verifies as a synchroniser"

# u_tile*.scan_out[7] into scan_out[11], [19], ... [67]
[[crossing]]
scheme = "other"
from = ["u_tile*.scan_out[7]"]
to = ["scan_out"]
modes = ["func"]
reason = "each tile's chain 7 ends on a ring_clk flop (the ring output's first-flit flag) and goes straight to a scan_out pin. scan_out is read only by the tester in shift mode, where one clock drives both trees, and nothing samples it in functional mode"

# The end of the top's chain 3 into scan_out[3]. The stitcher puts the core
# clock's flops first and the ring clock's last, and orders each domain by
# placement, so chain 3 always ends on a ring_clk flop but which one follows
# the placement (u_ring_master.gen_word[3].word[16] in run 32). The entry takes
# any flop into scan_out for that reason.
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func"]
reason = "the top's chain 3 ends on a ring_clk flop, chosen by placement, and goes straight to scan_out[3]. scan_out is read only by the tester in shift mode, where one clock drives both trees, and nothing samples it in functional mode"

# u_ring_master.map_we
[[crossing]]
scheme = "qualified"
from = ["u_ring_master.map_we_reg"]
reason = "write flag of the shard map access, held by the ring master from CHECK until it sees the acknowledge. The core side uses it only in map_write, which is ANDed with map_start from the synchronized request"

# u_ring_master.map_address[7:0] (header[15:8]), which synthesis names after
# the top-level net map_access_index that it drives
[[crossing]]
scheme = "qualified"
from = ["map_access_index[*]_reg"]
reason = "entry index of the shard map access, held with the request. Its decode reaches an entry's clock gate only together with map_write, and the maintenance read is captured into map_hold only on map_start"

# u_ring_master.map_data[2:0], which synthesis names after the top-level net
# map_wdata that it drives
[[crossing]]
scheme = "qualified"
from = ["map_wdata[*]_reg"]
reason = "tile number written into the shard map, held with the request. An entry loads it only through its clock gate, enabled by map_write and the index decode"

# u_ring_master.map_hold[2:0] into gen_word[0..3].word[2:0]
[[crossing]]
scheme = "qualified"
from = ["u_ring_master.map_hold[*]_reg"]
reason = "shard map read result, captured on map_start before the acknowledge rises and held until the next access. The ring master loads it into word 0 only in MAP on the synchronized acknowledge. Words 1 to 3 share the mux in RTL but are never loaded in MAP"

# The sustained run at the signed-off ring period: table loads then take the
# real 10 ns per ring cycle instead of the bench's faster preload clock.
[power]
workload = "test=workload +load_ring_ns=10"
from_ns = "power_window_start_ns"
to_ns = "power_window_end_ns"
