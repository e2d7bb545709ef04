`timescale 1ns/1ps

// Four-state reset check of lpm_cluster
module lpm_reset_x_tb;

  localparam int PORTS = 4;
  localparam int TILES = 8;
  localparam int FALL_EDGES = 5;
  localparam int MAX_REPORTS = 30;

  // pins, every input at its idle value
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic        req_valid = 1'b0;
  logic        req_ipv6 = 1'b0;
  logic [23:0] req_vpc = 24'h0;
  logic [63:0] req_addr = 64'h0;
  logic [9:0]  req_tag = 10'h0;
  wire  [3:0]  req_ready;
  wire  [3:0]  res_valid;
  wire  [23:0] res_nexthop [PORTS];
  wire  [1:0]  res_status  [PORTS];
  wire  [9:0]  res_tag     [PORTS];

  logic        ring_in_valid = 1'b0;
  logic        ring_in_first = 1'b0;
  logic        ring_in_last = 1'b0;
  logic [31:0] ring_in_data = 32'h0;
  wire         ring_in_ready;
  wire         ring_out_valid;
  wire         ring_out_first;
  wire         ring_out_last;
  wire  [31:0] ring_out_data;
  logic        ring_out_ready = 1'b1;

  logic        scan_enable = 1'b0;
  logic        test_mode = 1'b0;
  logic [67:0] scan_in = 68'h0;
  wire  [67:0] scan_out;

  lpm_cluster dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .req0_valid     (req_valid),
    .req0_ipv6      (req_ipv6),
    .req0_vpc       (req_vpc),
    .req0_addr      (req_addr),
    .req0_tag       (req_tag),
    .req0_ready     (req_ready[0]),
    .req1_valid     (req_valid),
    .req1_ipv6      (req_ipv6),
    .req1_vpc       (req_vpc),
    .req1_addr      (req_addr),
    .req1_tag       (req_tag),
    .req1_ready     (req_ready[1]),
    .req2_valid     (req_valid),
    .req2_ipv6      (req_ipv6),
    .req2_vpc       (req_vpc),
    .req2_addr      (req_addr),
    .req2_tag       (req_tag),
    .req2_ready     (req_ready[2]),
    .req3_valid     (req_valid),
    .req3_ipv6      (req_ipv6),
    .req3_vpc       (req_vpc),
    .req3_addr      (req_addr),
    .req3_tag       (req_tag),
    .req3_ready     (req_ready[3]),
    .res0_valid     (res_valid[0]),
    .res0_nexthop   (res_nexthop[0]),
    .res0_status    (res_status[0]),
    .res0_tag       (res_tag[0]),
    .res1_valid     (res_valid[1]),
    .res1_nexthop   (res_nexthop[1]),
    .res1_status    (res_status[1]),
    .res1_tag       (res_tag[1]),
    .res2_valid     (res_valid[2]),
    .res2_nexthop   (res_nexthop[2]),
    .res2_status    (res_status[2]),
    .res2_tag       (res_tag[2]),
    .res3_valid     (res_valid[3]),
    .res3_nexthop   (res_nexthop[3]),
    .res3_status    (res_status[3]),
    .res3_tag       (res_tag[3]),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_in_last   (ring_in_last),
    .ring_in_data   (ring_in_data),
    .ring_in_ready  (ring_in_ready),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_out_last  (ring_out_last),
    .ring_out_data  (ring_out_data),
    .ring_out_ready (ring_out_ready),
    .scan_enable    (scan_enable),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Tile pins on the spine, the same names at RTL and gate level:
  // core {req_valid, req_credit, res_valid, core_rst_n},
  // ring {ring_in_valid, ring_in_ready, ring_out_valid, ring_out_ready, ring_rst_n}
  wire [3:0] tile_core [TILES];
  wire [4:0] tile_ring [TILES];

  assign tile_core[0] = {dut.u_tile0.req_valid, dut.u_tile0.req_credit, dut.u_tile0.res_valid, dut.u_tile0.core_rst_n};
  assign tile_core[1] = {dut.u_tile1.req_valid, dut.u_tile1.req_credit, dut.u_tile1.res_valid, dut.u_tile1.core_rst_n};
  assign tile_core[2] = {dut.u_tile2.req_valid, dut.u_tile2.req_credit, dut.u_tile2.res_valid, dut.u_tile2.core_rst_n};
  assign tile_core[3] = {dut.u_tile3.req_valid, dut.u_tile3.req_credit, dut.u_tile3.res_valid, dut.u_tile3.core_rst_n};
  assign tile_core[4] = {dut.u_tile4.req_valid, dut.u_tile4.req_credit, dut.u_tile4.res_valid, dut.u_tile4.core_rst_n};
  assign tile_core[5] = {dut.u_tile5.req_valid, dut.u_tile5.req_credit, dut.u_tile5.res_valid, dut.u_tile5.core_rst_n};
  assign tile_core[6] = {dut.u_tile6.req_valid, dut.u_tile6.req_credit, dut.u_tile6.res_valid, dut.u_tile6.core_rst_n};
  assign tile_core[7] = {dut.u_tile7.req_valid, dut.u_tile7.req_credit, dut.u_tile7.res_valid, dut.u_tile7.core_rst_n};

  assign tile_ring[0] = {dut.u_tile0.ring_in_valid, dut.u_tile0.ring_in_ready, dut.u_tile0.ring_out_valid, dut.u_tile0.ring_out_ready, dut.u_tile0.ring_rst_n};
  assign tile_ring[1] = {dut.u_tile1.ring_in_valid, dut.u_tile1.ring_in_ready, dut.u_tile1.ring_out_valid, dut.u_tile1.ring_out_ready, dut.u_tile1.ring_rst_n};
  assign tile_ring[2] = {dut.u_tile2.ring_in_valid, dut.u_tile2.ring_in_ready, dut.u_tile2.ring_out_valid, dut.u_tile2.ring_out_ready, dut.u_tile2.ring_rst_n};
  assign tile_ring[3] = {dut.u_tile3.ring_in_valid, dut.u_tile3.ring_in_ready, dut.u_tile3.ring_out_valid, dut.u_tile3.ring_out_ready, dut.u_tile3.ring_rst_n};
  assign tile_ring[4] = {dut.u_tile4.ring_in_valid, dut.u_tile4.ring_in_ready, dut.u_tile4.ring_out_valid, dut.u_tile4.ring_out_ready, dut.u_tile4.ring_rst_n};
  assign tile_ring[5] = {dut.u_tile5.ring_in_valid, dut.u_tile5.ring_in_ready, dut.u_tile5.ring_out_valid, dut.u_tile5.ring_out_ready, dut.u_tile5.ring_rst_n};
  assign tile_ring[6] = {dut.u_tile6.ring_in_valid, dut.u_tile6.ring_in_ready, dut.u_tile6.ring_out_valid, dut.u_tile6.ring_out_ready, dut.u_tile6.ring_rst_n};
  assign tile_ring[7] = {dut.u_tile7.ring_in_valid, dut.u_tile7.ring_in_ready, dut.u_tile7.ring_out_valid, dut.u_tile7.ring_out_ready, dut.u_tile7.ring_rst_n};

`ifndef GATE_LEVEL
  // control state inside the tiles and the ring master, RTL names only:
  // core {queue in_valid, hold_valid, out_valid, out_ring, wait_count},
  // ring {node state, request, output buffer valid0, valid1, space}
  wire [8:0] tile_core_state [TILES];
  wire [6:0] tile_ring_state [TILES];

  assign tile_core_state[0] = {dut.u_tile0.u_queue.in_valid, dut.u_tile0.u_queue.hold_valid, dut.u_tile0.u_queue.out_valid, dut.u_tile0.u_queue.out_ring, dut.u_tile0.u_queue.wait_count};
  assign tile_core_state[1] = {dut.u_tile1.u_queue.in_valid, dut.u_tile1.u_queue.hold_valid, dut.u_tile1.u_queue.out_valid, dut.u_tile1.u_queue.out_ring, dut.u_tile1.u_queue.wait_count};
  assign tile_core_state[2] = {dut.u_tile2.u_queue.in_valid, dut.u_tile2.u_queue.hold_valid, dut.u_tile2.u_queue.out_valid, dut.u_tile2.u_queue.out_ring, dut.u_tile2.u_queue.wait_count};
  assign tile_core_state[3] = {dut.u_tile3.u_queue.in_valid, dut.u_tile3.u_queue.hold_valid, dut.u_tile3.u_queue.out_valid, dut.u_tile3.u_queue.out_ring, dut.u_tile3.u_queue.wait_count};
  assign tile_core_state[4] = {dut.u_tile4.u_queue.in_valid, dut.u_tile4.u_queue.hold_valid, dut.u_tile4.u_queue.out_valid, dut.u_tile4.u_queue.out_ring, dut.u_tile4.u_queue.wait_count};
  assign tile_core_state[5] = {dut.u_tile5.u_queue.in_valid, dut.u_tile5.u_queue.hold_valid, dut.u_tile5.u_queue.out_valid, dut.u_tile5.u_queue.out_ring, dut.u_tile5.u_queue.wait_count};
  assign tile_core_state[6] = {dut.u_tile6.u_queue.in_valid, dut.u_tile6.u_queue.hold_valid, dut.u_tile6.u_queue.out_valid, dut.u_tile6.u_queue.out_ring, dut.u_tile6.u_queue.wait_count};
  assign tile_core_state[7] = {dut.u_tile7.u_queue.in_valid, dut.u_tile7.u_queue.hold_valid, dut.u_tile7.u_queue.out_valid, dut.u_tile7.u_queue.out_ring, dut.u_tile7.u_queue.wait_count};

  assign tile_ring_state[0] = {dut.u_tile0.u_ring_node.state, dut.u_tile0.u_ring_node.request, dut.u_tile0.u_ring_node.u_out.valid0, dut.u_tile0.u_ring_node.u_out.valid1, dut.u_tile0.u_ring_node.u_out.space};
  assign tile_ring_state[1] = {dut.u_tile1.u_ring_node.state, dut.u_tile1.u_ring_node.request, dut.u_tile1.u_ring_node.u_out.valid0, dut.u_tile1.u_ring_node.u_out.valid1, dut.u_tile1.u_ring_node.u_out.space};
  assign tile_ring_state[2] = {dut.u_tile2.u_ring_node.state, dut.u_tile2.u_ring_node.request, dut.u_tile2.u_ring_node.u_out.valid0, dut.u_tile2.u_ring_node.u_out.valid1, dut.u_tile2.u_ring_node.u_out.space};
  assign tile_ring_state[3] = {dut.u_tile3.u_ring_node.state, dut.u_tile3.u_ring_node.request, dut.u_tile3.u_ring_node.u_out.valid0, dut.u_tile3.u_ring_node.u_out.valid1, dut.u_tile3.u_ring_node.u_out.space};
  assign tile_ring_state[4] = {dut.u_tile4.u_ring_node.state, dut.u_tile4.u_ring_node.request, dut.u_tile4.u_ring_node.u_out.valid0, dut.u_tile4.u_ring_node.u_out.valid1, dut.u_tile4.u_ring_node.u_out.space};
  assign tile_ring_state[5] = {dut.u_tile5.u_ring_node.state, dut.u_tile5.u_ring_node.request, dut.u_tile5.u_ring_node.u_out.valid0, dut.u_tile5.u_ring_node.u_out.valid1, dut.u_tile5.u_ring_node.u_out.space};
  assign tile_ring_state[6] = {dut.u_tile6.u_ring_node.state, dut.u_tile6.u_ring_node.request, dut.u_tile6.u_ring_node.u_out.valid0, dut.u_tile6.u_ring_node.u_out.valid1, dut.u_tile6.u_ring_node.u_out.space};
  assign tile_ring_state[7] = {dut.u_tile7.u_ring_node.state, dut.u_tile7.u_ring_node.request, dut.u_tile7.u_ring_node.u_out.valid0, dut.u_tile7.u_ring_node.u_out.valid1, dut.u_tile7.u_ring_node.u_out.space};

  wire [3:0] master_state = {dut.u_ring_master.state, dut.u_ring_master.map_req};
`endif

  // clocks, the ring clock off the core clock's grid
  real ring_phase = 0.35;

  always #0.5 core_clk = ~core_clk;

  initial begin
    #(ring_phase);
    forever #5.0 ring_clk = ~ring_clk;
  end

  // Both pins are low from power-up. Release order from +release=together|core_first|ring_first.
  string release_order;
  real reset_ns = 80.2;
  real stagger_ns = 30.0;
  int after_cycles = 400;
  bit core_up = 1'b0;
  bit ring_up = 1'b0;
  int core_edges = 0;
  int ring_edges = 0;
  int failures = 0;
  int checks = 0;

  always @(posedge core_clk)
    core_edges <= core_edges + 1;

  always @(posedge ring_clk)
    ring_edges <= ring_edges + 1;

  // first failure of each signal, and how often it failed
  string failed_name [MAX_REPORTS];
  int failed_count [MAX_REPORTS];
  int failed_names = 0;

  task automatic report(input string name, input logic [31:0] value, input int width, input string need);
    int index;
    string bits;
    failures++;
    index = 0;
    while (index < failed_names && failed_name[index] != name)
      index++;
    if (index < failed_names) begin
      failed_count[index]++;
    end else if (failed_names < MAX_REPORTS) begin
      failed_name[index] = name;
      failed_count[index] = 1;
      failed_names++;
      bits = $sformatf("%32b", value);
      $display("FAIL %0.1f ns %0s = %0s (%0s)", $realtime, name, bits.substr(32 - width, 31), need);
    end
  endtask

  task automatic known(input string name, input logic [31:0] value, input int width);
    logic [31:0] mask;
    mask = (64'd1 << width) - 1;
    checks++;
    if ((^(value & mask)) === 1'bx)
      report(name, value, width, "unknown");
  endtask

  task automatic low(input string name, input logic value);
    checks++;
    if (value !== 1'b0)
      report(name, {31'd0, value}, 1, "must be 0 in reset");
  endtask

  // Samples at the falling edge of each clock, half a period after the last update. The
  // result fields (res<p>_nexthop, res<p>_status, res<p>_tag), ring_out_data and scan_out are
  // not checked. They come from payload registers without reset that load only with their
  // valid, so they mean something only while res<p>_valid or ring_out_valid is 1, and scan_out
  // only in shift mode.
  always @(negedge core_clk) begin
    if (!core_up && core_edges >= FALL_EDGES) begin
      for (int p = 0; p < PORTS; p++) begin
        low($sformatf("req%0d_ready", p), req_ready[p]);
        low($sformatf("res%0d_valid", p), res_valid[p]);
      end
    end
    if (core_up) begin
      for (int p = 0; p < PORTS; p++) begin
        known($sformatf("req%0d_ready", p), req_ready[p], 1);
        known($sformatf("res%0d_valid", p), res_valid[p], 1);
      end
      for (int t = 0; t < TILES; t++)
        known($sformatf("u_tile%0d core pins {req_valid, req_credit, res_valid, core_rst_n}", t), tile_core[t], 4);
`ifndef GATE_LEVEL
      for (int t = 0; t < TILES; t++)
        known($sformatf("u_tile%0d queue {in_valid, hold_valid, out_valid, out_ring, wait_count}", t), tile_core_state[t], 9);
`endif
    end
  end

  always @(negedge ring_clk) begin
    if (!ring_up && ring_edges >= FALL_EDGES) begin
      low("ring_in_ready", ring_in_ready);
      low("ring_out_valid", ring_out_valid);
    end
    if (ring_up) begin
      known("ring_in_ready", ring_in_ready, 1);
      known("ring_out_valid", ring_out_valid, 1);
      known("ring_out_first", ring_out_first, 1);
      known("ring_out_last", ring_out_last, 1);
      for (int t = 0; t < TILES; t++)
        known($sformatf("u_tile%0d ring pins {ring_in_valid, ring_in_ready, ring_out_valid, ring_out_ready, ring_rst_n}", t), tile_ring[t], 5);
`ifndef GATE_LEVEL
      for (int t = 0; t < TILES; t++)
        known($sformatf("u_tile%0d ring node {state, request, valid0, valid1, space}", t), tile_ring_state[t], 7);
      known("u_ring_master {state, map_req}", master_state, 4);
`endif
    end
  end

  // reset sequence
  initial begin
    if (!$value$plusargs("release=%s", release_order))
      release_order = "together";
    if (release_order != "together" && release_order != "core_first" && release_order != "ring_first") begin
      $display("FAIL unknown release order %0s", release_order);
      $finish;
    end
    $display("release %0s after %0.1f ns", release_order, reset_ns);

    #(reset_ns);
    if (release_order == "ring_first") begin
      ring_rst_n = 1'b1;
      ring_up = 1'b1;
      #(stagger_ns);
    end
    core_rst_n = 1'b1;
    core_up = 1'b1;
    if (release_order == "core_first")
      #(stagger_ns);
    ring_rst_n = 1'b1;
    ring_up = 1'b1;

    repeat (after_cycles) @(posedge core_clk);
    @(negedge ring_clk);
    #0.1;

    // idle values once out of reset
    checks++;
    if (req_ready !== 4'hf || res_valid !== 4'h0 || ring_in_ready !== 1'b1 || ring_out_valid !== 1'b0) begin
      failures++;
      $display("FAIL idle outputs req_ready %b res_valid %b ring_in_ready %b ring_out_valid %b",
               req_ready, res_valid, ring_in_ready, ring_out_valid);
    end

    for (int index = 0; index < failed_names; index++)
      $display("failed %0d times: %0s", failed_count[index], failed_name[index]);
    $display("%0d checks, %0d failures, %0d core and %0d ring cycles", checks, failures, core_edges, ring_edges);
    if (failures == 0)
      $display("RESET X PASS");
    else
      $display("RESET X FAIL");
    $finish;
  end

endmodule
