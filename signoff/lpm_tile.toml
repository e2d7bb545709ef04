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

# Clock-domain crossings
# The tile's netlist of its signed-off run names most flip-flops after the
# logic around them (synthesis's autoname), so each entry below names the RTL
# register that it stands for. The cluster's synthesis names every flop after
# its RTL register bit (rtl_register_names in its configuration); the tile takes
# the same names when it is next rebuilt, and these entries with it.

# scan_out[7], end of chain 7 (ring_out_first)
[[crossing]]
scheme = "other"
from = ["ring_out_first_INVx1_ASAP7_75t_R_Y_A_DFFHQNx1_ASAP7_75t_L_QN"]
to = ["scan_out"]
modes = ["func"]
reason = "chain 7 ends on the ring_clk flop of the ring output's first-flit flag. scan_out is read only by the tester in shift mode, where one clock drives both trees, and nothing samples it in functional mode"

# u_ring_node.request into u_ring_access.u_sync_req
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.out_flit[32]_AO21x1_ASAP7_75t_R_Y_A2_AND2x2_ASAP7_75t_R_A_Y_OAI22x1_ASAP7_75t_R_B1_Y_AO21x1_ASAP7_75t_R_B_A2_OA211x2_ASAP7_75t_R_A1_Y_BUFx2_ASAP7_75t_R_A_Y_DFFHQNx1_ASAP7_75t_L_D"]
to = ["u_queue.hold_load_AOI21x1_ASAP7_75t_R_Y_A2_OA211x2_ASAP7_75t_R_B_A2_AND4x1_ASAP7_75t_R_Y_A_INVx1_ASAP7_75t_R_Y_A_DFFHQNx1_ASAP7_75t_L_QN_D_NOR2x1_ASAP7_75t_R_Y_B_DFFHQNx1_ASAP7_75t_L_QN"]
reason = "access request of the four-phase handshake, a level from a ring_clk register into the two-flop lpm_sync of the core side"

# u_ring_access.ack into u_ring_node.u_sync_ack
[[crossing]]
scheme = "synchroniser"
from = ["u_queue.hold_load_AOI21x1_ASAP7_75t_R_Y_A2_OA211x2_ASAP7_75t_R_B_A2_AND4x1_ASAP7_75t_R_Y_D_DFFHQNx1_ASAP7_75t_L_QN"]
to = ["u_queue.hold_load_AOI21x1_ASAP7_75t_R_Y_A2_OA211x2_ASAP7_75t_R_B_A2_AND4x1_ASAP7_75t_R_Y_D_INVx1_ASAP7_75t_R_A_Y_AND2x2_ASAP7_75t_R_A_Y_DFFHQNx1_ASAP7_75t_L_D"]
reason = "access acknowledge of the four-phase handshake, a level from a core_clk register into the two-flop lpm_sync of the ring node"

# core_rst_n into u_ring_node.u_sync_core_rst
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
to = ["u_nexthop.bank_rdata[63]_AO32x1_ASAP7_75t_R_A1_A3_INVx1_ASAP7_75t_R_Y_A_OAI22x1_ASAP7_75t_R_A2_Y_OR3x1_ASAP7_75t_R_C_A_INVx1_ASAP7_75t_R_Y_A_DFFHQNx1_ASAP7_75t_L_QN_D_NOR2x1_ASAP7_75t_R_Y_A_DFFHQNx1_ASAP7_75t_L_QN"]
reason = "the core reset, already synchronous to core_clk, is read by the ring node as a status level through its own two-flop lpm_sync and resets nothing there"

# u_ring_node.header[23:20], access_bank
[[crossing]]
scheme = "qualified"
from = [
  "g_level[3].u_level.bank_address[0]_AOI22x1_ASAP7_75t_R_Y_B1_OA211x2_ASAP7_75t_R_Y_B_OA222x2_ASAP7_75t_R_Y_B2_OR3x1_ASAP7_75t_R_Y_C_OR3x1_ASAP7_75t_R_C_A_INVx1_ASAP7_75t_R_Y_A_DFFHQNx1_ASAP7_75t_L_QN",
  "u_ring_node.forward_data[21]_DFFHQNx1_ASAP7_75t_L_D",
  "u_ring_node.out_flit[32]_AO21x1_ASAP7_75t_R_Y_A2_AND3x1_ASAP7_75t_R_Y_B_AO21x1_ASAP7_75t_R_Y_A1_OR2x2_ASAP7_75t_R_Y_B_NAND2x1_ASAP7_75t_R_Y_B_DFFHQNx1_ASAP7_75t_L_QN",
  "u_ring_node.out_flit[32]_AO21x1_ASAP7_75t_R_Y_A2_AND3x1_ASAP7_75t_R_Y_B_AO21x1_ASAP7_75t_R_Y_A1_OR2x2_ASAP7_75t_R_Y_B_NAND2x1_ASAP7_75t_R_Y_A_DFFHQNx1_ASAP7_75t_L_QN",
]
reason = "bank of the access, held by the ring side from raising the request until it sees the acknowledge. The core decodes it only together with the ring marker of the slot that the synchronized request obtained, and the read data capture is clock-gated by that decode"

# u_ring_node.header[15:8], access_index
[[crossing]]
scheme = "qualified"
from = [
  "u_nexthop.u_bank.addr[0]_OAI22x1_ASAP7_75t_R_Y_A1_BUFx2_ASAP7_75t_SL_Y_A_DFFHQNx1_ASAP7_75t_L_QN",
  "u_nexthop.u_bank.addr[1]_OAI22x1_ASAP7_75t_R_Y_A1_BUFx2_ASAP7_75t_SL_Y_A_DFFHQNx1_ASAP7_75t_L_QN",
  "u_nexthop.u_bank.addr[2]_OAI22x1_ASAP7_75t_R_Y_A1_BUFx2_ASAP7_75t_SL_Y_A_DFFHQNx1_ASAP7_75t_L_QN",
  "u_nexthop.u_bank.addr[3]_OAI22x1_ASAP7_75t_R_Y_A1_BUFx2_ASAP7_75t_SL_Y_A_DFFHQNx1_ASAP7_75t_L_QN",
  "g_level[9].u_level.bank_address[4]_OAI22x1_ASAP7_75t_R_Y_A1_BUFx2_ASAP7_75t_SL_Y_A_DFFHQNx1_ASAP7_75t_L_QN",
  "u_bucket.u_bank0.addr[5]_AO21x1_ASAP7_75t_R_Y_B_NOR2x1_ASAP7_75t_R_Y_A_BUFx2_ASAP7_75t_SL_Y_A_DFFHQNx1_ASAP7_75t_L_QN",
  "g_level[0].u_level.bank_address[6]_AOI21x1_ASAP7_75t_R_Y_A1_DFFHQNx1_ASAP7_75t_L_QN",
  "u_bucket.u_bank0.addr[7]_AO21x1_ASAP7_75t_R_Y_B_NOR2x1_ASAP7_75t_R_Y_A_BUFx2_ASAP7_75t_SL_Y_A_DFFHQNx1_ASAP7_75t_L_QN",
]
reason = "word index of the access, held with the request. Each bank's address mux selects it only in the cycle in which the bank's ring hit is set"

# u_ring_node.header[31:28], access_we
[[crossing]]
scheme = "qualified"
from = [
  "u_ring_node.out_flit[28]_AO21x1_ASAP7_75t_R_Y_B_OAI22x1_ASAP7_75t_R_Y_A1_DFFHQNx1_ASAP7_75t_L_QN",
  "u_ring_node.out_flit[29]_AO21x1_ASAP7_75t_R_Y_B_OAI22x1_ASAP7_75t_R_Y_A1_DFFHQNx1_ASAP7_75t_L_QN",
  "u_ring_node.out_flit[30]_AO21x1_ASAP7_75t_R_Y_B_OAI22x1_ASAP7_75t_R_Y_B2_DFFHQNx1_ASAP7_75t_L_QN",
  "u_ring_node.out_flit[29]_AO21x1_ASAP7_75t_R_Y_B_OAI22x1_ASAP7_75t_R_Y_A1_INVx1_ASAP7_75t_R_A_Y_AND4x1_ASAP7_75t_SL_D_A_DFFHQNx1_ASAP7_75t_L_QN",
]
reason = "opcode of the access, held with the request. The write enable that it gives is ANDed with the bank's ring hit, and the read capture gate with the capture cycle"

# u_ring_node.g_word[*].word, access_wdata
[[crossing]]
scheme = "qualified"
from = ["access_wdata[*]_INVx1_ASAP7_75t_R_Y_A_DFFHQNx1_ASAP7_75t_L_QN"]
reason = "write data, held with the request. A bank takes it only when its ring hit and the write enable are set"

# u_ring_access.read_data into the ring node's output buffer
[[crossing]]
scheme = "qualified"
from = ["u_ring_access.read_word[*]_DFFHQNx1_ASAP7_75t_L_D"]
reason = "read data, captured before the acknowledge rises and held until the next access. The ring node's output buffer loads it only in the response state, which it enters on the synchronized acknowledge"

# The tile's ring ports driven directly, with back-to-back flits and a stalled ring_out,
# so that the ring node's input buffer fills. The cluster's ring master never does this.
[[extra_bench]]
top = "lpm_tile_ring_tb"
files = ["tb/lpm_tile_ring_tb.sv"]
plusargs = ["+test=back_to_back", "+test=backpressure", "+test=random +seed=1", "+test=random +seed=2"]

# The sustained run at the signed-off ring period: table loads then take the
# real 10 ns per ring cycle instead of the bench's faster preload clock.
[power]
workload = "test=workload +load_ring_ns=10"
from_ns = "power_window_start_ns"
to_ns = "power_window_end_ns"
