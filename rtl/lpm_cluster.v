// Steering top of the route-lookup cluster: four request ports, the shard map,
// the request and result crossbars, the ring master and eight lookup tiles.
module lpm_cluster (
  input          core_clk,
  input          ring_clk,
  input          core_rst_n,
  input          ring_rst_n,

  input          req0_valid,
  input          req0_ipv6,
  input  [23:0]  req0_vpc,
  input  [63:0]  req0_addr,
  input  [9:0]   req0_tag,
  output         req0_ready,

  input          req1_valid,
  input          req1_ipv6,
  input  [23:0]  req1_vpc,
  input  [63:0]  req1_addr,
  input  [9:0]   req1_tag,
  output         req1_ready,

  input          req2_valid,
  input          req2_ipv6,
  input  [23:0]  req2_vpc,
  input  [63:0]  req2_addr,
  input  [9:0]   req2_tag,
  output         req2_ready,

  input          req3_valid,
  input          req3_ipv6,
  input  [23:0]  req3_vpc,
  input  [63:0]  req3_addr,
  input  [9:0]   req3_tag,
  output         req3_ready,

  output         res0_valid,
  output [23:0]  res0_nexthop,
  output [1:0]   res0_status,
  output [9:0]   res0_tag,

  output         res1_valid,
  output [23:0]  res1_nexthop,
  output [1:0]   res1_status,
  output [9:0]   res1_tag,

  output         res2_valid,
  output [23:0]  res2_nexthop,
  output [1:0]   res2_status,
  output [9:0]   res2_tag,

  output         res3_valid,
  output [23:0]  res3_nexthop,
  output [1:0]   res3_status,
  output [9:0]   res3_tag,

  input          ring_in_valid,
  input          ring_in_first,
  input          ring_in_last,
  input  [31:0]  ring_in_data,
  output         ring_in_ready,

  output         ring_out_valid,
  output         ring_out_first,
  output         ring_out_last,
  output [31:0]  ring_out_data,
  input          ring_out_ready,

  input          scan_enable,
  input          test_mode,
  input  [67:0]  scan_in,
  output [67:0]  scan_out
);

  // reset synchronizers and distribution
  wire       core_rst_sync;
  wire       ring_rst_sync;
  reg        core_rst_top;
  reg        ring_rst_top;
  reg  [7:0] core_rst_tile;
  reg  [7:0] ring_rst_tile;

  lpm_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_pin (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_sync)
  );

  lpm_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_pin (ring_rst_n),
    .test_mode (test_mode),
    .rst_n     (ring_rst_sync)
  );

  always @(posedge core_clk) begin
    core_rst_top <= core_rst_sync;
    core_rst_tile <= {8{core_rst_sync}};
  end

  always @(posedge ring_clk) begin
    ring_rst_top <= ring_rst_sync;
    ring_rst_tile <= {8{ring_rst_sync}};
  end

  // request ports
  wire [3:0]   port_valid;
  wire [3:0]   port_ipv6;
  wire [95:0]  port_vpc;
  wire [255:0] port_addr;
  wire [39:0]  port_tag;
  wire [3:0]   port_ready;
  wire [31:0]  map_index;
  wire [11:0]  map_tile;
  wire [31:0]  entry_request;
  wire [255:0] tile_order;
  wire [31:0]  take_tile;
  wire [395:0] issue_data;

  assign port_valid[0] = req0_valid;
  assign port_ipv6[0] = req0_ipv6;
  assign port_vpc[23:0] = req0_vpc;
  assign port_addr[63:0] = req0_addr;
  assign port_tag[9:0] = req0_tag;
  assign req0_ready = port_ready[0];

  assign port_valid[1] = req1_valid;
  assign port_ipv6[1] = req1_ipv6;
  assign port_vpc[47:24] = req1_vpc;
  assign port_addr[127:64] = req1_addr;
  assign port_tag[19:10] = req1_tag;
  assign req1_ready = port_ready[1];

  assign port_valid[2] = req2_valid;
  assign port_ipv6[2] = req2_ipv6;
  assign port_vpc[71:48] = req2_vpc;
  assign port_addr[191:128] = req2_addr;
  assign port_tag[29:20] = req2_tag;
  assign req2_ready = port_ready[2];

  assign port_valid[3] = req3_valid;
  assign port_ipv6[3] = req3_ipv6;
  assign port_vpc[95:72] = req3_vpc;
  assign port_addr[255:192] = req3_addr;
  assign port_tag[39:30] = req3_tag;
  assign req3_ready = port_ready[3];

  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : gen_port
      lpm_req_port u_port (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_top),
        .core_rst_early_n (core_rst_sync),
        .scan_enable   (scan_enable),
        .req_valid     (port_valid[g]),
        .req_ipv6      (port_ipv6[g]),
        .req_vpc       (port_vpc[24*g+23:24*g]),
        .req_addr      (port_addr[64*g+63:64*g]),
        .req_tag       (port_tag[10*g+9:10*g]),
        .req_ready     (port_ready[g]),
        .map_index     (map_index[8*g+7:8*g]),
        .map_tile      (map_tile[3*g+2:3*g]),
        .entry_request (entry_request[8*g+7:8*g]),
        .tile_order    (tile_order[64*g+63:64*g]),
        .take_tile     (take_tile[8*g+7:8*g]),
        .issue_data    (issue_data[99*g+98:99*g])
      );
    end
  endgenerate

  // shard map
  wire       map_write;
  wire [7:0] map_access_index;
  wire [2:0] map_wdata;
  wire [2:0] map_rdata;

  lpm_shard_map u_shard_map (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_top),
    .scan_enable  (scan_enable),
    .read_index   (map_index),
    .read_tile    (map_tile),
    .access_write (map_write),
    .access_index (map_access_index),
    .access_wdata (map_wdata),
    .access_rdata (map_rdata)
  );

  // request crossbar and spine
  wire [7:0]   tile_req_valid;
  wire [791:0] tile_req_data;
  wire [15:0]  tile_req_port;
  wire [7:0]   tile_credit;

  lpm_req_xbar u_req_xbar (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_top),
    .scan_enable   (scan_enable),
    .entry_request (entry_request),
    .tile_order    (tile_order),
    .take_tile     (take_tile),
    .issue_data    (issue_data),
    .tile_valid    (tile_req_valid),
    .tile_data     (tile_req_data),
    .tile_port     (tile_req_port),
    .tile_credit   (tile_credit)
  );

  // tiles on the internal ring in the order 0, 1, 2, 3, 7, 6, 5, 4; link k enters ring position k
  wire [7:0]   tile_res_valid;
  wire [191:0] tile_res_nexthop;
  wire [15:0]  tile_res_status;
  wire [79:0]  tile_res_tag;
  wire [15:0]  tile_res_port;
  wire [8:0]   link_valid;
  wire [8:0]   link_first;
  wire [8:0]   link_last;
  wire [287:0] link_data;
  wire [8:0]   link_ready;

  lpm_tile u_tile0 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_tile[0]),
    .ring_rst_n     (ring_rst_tile[0]),
    .req_valid      (tile_req_valid[0]),
    .req_ipv6       (tile_req_data[98]),
    .req_vpc        (tile_req_data[97:74]),
    .req_addr       (tile_req_data[73:10]),
    .req_tag        (tile_req_data[9:0]),
    .req_port       (tile_req_port[1:0]),
    .req_credit     (tile_credit[0]),
    .res_valid      (tile_res_valid[0]),
    .res_nexthop    (tile_res_nexthop[23:0]),
    .res_status     (tile_res_status[1:0]),
    .res_tag        (tile_res_tag[9:0]),
    .res_port       (tile_res_port[1:0]),
    .ring_in_valid  (link_valid[0]),
    .ring_in_first  (link_first[0]),
    .ring_in_last   (link_last[0]),
    .ring_in_data   (link_data[31:0]),
    .ring_in_ready  (link_ready[0]),
    .ring_out_valid (link_valid[1]),
    .ring_out_first (link_first[1]),
    .ring_out_last  (link_last[1]),
    .ring_out_data  (link_data[63:32]),
    .ring_out_ready (link_ready[1]),
    .scan_in        (scan_in[11:4]),
    .scan_out       (scan_out[11:4]),
    .scan_enable    (scan_enable),
    .test_mode      (test_mode)
  );

  lpm_tile u_tile1 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_tile[1]),
    .ring_rst_n     (ring_rst_tile[1]),
    .req_valid      (tile_req_valid[1]),
    .req_ipv6       (tile_req_data[197]),
    .req_vpc        (tile_req_data[196:173]),
    .req_addr       (tile_req_data[172:109]),
    .req_tag        (tile_req_data[108:99]),
    .req_port       (tile_req_port[3:2]),
    .req_credit     (tile_credit[1]),
    .res_valid      (tile_res_valid[1]),
    .res_nexthop    (tile_res_nexthop[47:24]),
    .res_status     (tile_res_status[3:2]),
    .res_tag        (tile_res_tag[19:10]),
    .res_port       (tile_res_port[3:2]),
    .ring_in_valid  (link_valid[1]),
    .ring_in_first  (link_first[1]),
    .ring_in_last   (link_last[1]),
    .ring_in_data   (link_data[63:32]),
    .ring_in_ready  (link_ready[1]),
    .ring_out_valid (link_valid[2]),
    .ring_out_first (link_first[2]),
    .ring_out_last  (link_last[2]),
    .ring_out_data  (link_data[95:64]),
    .ring_out_ready (link_ready[2]),
    .scan_in        (scan_in[19:12]),
    .scan_out       (scan_out[19:12]),
    .scan_enable    (scan_enable),
    .test_mode      (test_mode)
  );

  lpm_tile u_tile2 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_tile[2]),
    .ring_rst_n     (ring_rst_tile[2]),
    .req_valid      (tile_req_valid[2]),
    .req_ipv6       (tile_req_data[296]),
    .req_vpc        (tile_req_data[295:272]),
    .req_addr       (tile_req_data[271:208]),
    .req_tag        (tile_req_data[207:198]),
    .req_port       (tile_req_port[5:4]),
    .req_credit     (tile_credit[2]),
    .res_valid      (tile_res_valid[2]),
    .res_nexthop    (tile_res_nexthop[71:48]),
    .res_status     (tile_res_status[5:4]),
    .res_tag        (tile_res_tag[29:20]),
    .res_port       (tile_res_port[5:4]),
    .ring_in_valid  (link_valid[2]),
    .ring_in_first  (link_first[2]),
    .ring_in_last   (link_last[2]),
    .ring_in_data   (link_data[95:64]),
    .ring_in_ready  (link_ready[2]),
    .ring_out_valid (link_valid[3]),
    .ring_out_first (link_first[3]),
    .ring_out_last  (link_last[3]),
    .ring_out_data  (link_data[127:96]),
    .ring_out_ready (link_ready[3]),
    .scan_in        (scan_in[27:20]),
    .scan_out       (scan_out[27:20]),
    .scan_enable    (scan_enable),
    .test_mode      (test_mode)
  );

  lpm_tile u_tile3 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_tile[3]),
    .ring_rst_n     (ring_rst_tile[3]),
    .req_valid      (tile_req_valid[3]),
    .req_ipv6       (tile_req_data[395]),
    .req_vpc        (tile_req_data[394:371]),
    .req_addr       (tile_req_data[370:307]),
    .req_tag        (tile_req_data[306:297]),
    .req_port       (tile_req_port[7:6]),
    .req_credit     (tile_credit[3]),
    .res_valid      (tile_res_valid[3]),
    .res_nexthop    (tile_res_nexthop[95:72]),
    .res_status     (tile_res_status[7:6]),
    .res_tag        (tile_res_tag[39:30]),
    .res_port       (tile_res_port[7:6]),
    .ring_in_valid  (link_valid[3]),
    .ring_in_first  (link_first[3]),
    .ring_in_last   (link_last[3]),
    .ring_in_data   (link_data[127:96]),
    .ring_in_ready  (link_ready[3]),
    .ring_out_valid (link_valid[4]),
    .ring_out_first (link_first[4]),
    .ring_out_last  (link_last[4]),
    .ring_out_data  (link_data[159:128]),
    .ring_out_ready (link_ready[4]),
    .scan_in        (scan_in[35:28]),
    .scan_out       (scan_out[35:28]),
    .scan_enable    (scan_enable),
    .test_mode      (test_mode)
  );

  lpm_tile u_tile4 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_tile[4]),
    .ring_rst_n     (ring_rst_tile[4]),
    .req_valid      (tile_req_valid[4]),
    .req_ipv6       (tile_req_data[494]),
    .req_vpc        (tile_req_data[493:470]),
    .req_addr       (tile_req_data[469:406]),
    .req_tag        (tile_req_data[405:396]),
    .req_port       (tile_req_port[9:8]),
    .req_credit     (tile_credit[4]),
    .res_valid      (tile_res_valid[4]),
    .res_nexthop    (tile_res_nexthop[119:96]),
    .res_status     (tile_res_status[9:8]),
    .res_tag        (tile_res_tag[49:40]),
    .res_port       (tile_res_port[9:8]),
    .ring_in_valid  (link_valid[7]),
    .ring_in_first  (link_first[7]),
    .ring_in_last   (link_last[7]),
    .ring_in_data   (link_data[255:224]),
    .ring_in_ready  (link_ready[7]),
    .ring_out_valid (link_valid[8]),
    .ring_out_first (link_first[8]),
    .ring_out_last  (link_last[8]),
    .ring_out_data  (link_data[287:256]),
    .ring_out_ready (link_ready[8]),
    .scan_in        (scan_in[43:36]),
    .scan_out       (scan_out[43:36]),
    .scan_enable    (scan_enable),
    .test_mode      (test_mode)
  );

  lpm_tile u_tile5 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_tile[5]),
    .ring_rst_n     (ring_rst_tile[5]),
    .req_valid      (tile_req_valid[5]),
    .req_ipv6       (tile_req_data[593]),
    .req_vpc        (tile_req_data[592:569]),
    .req_addr       (tile_req_data[568:505]),
    .req_tag        (tile_req_data[504:495]),
    .req_port       (tile_req_port[11:10]),
    .req_credit     (tile_credit[5]),
    .res_valid      (tile_res_valid[5]),
    .res_nexthop    (tile_res_nexthop[143:120]),
    .res_status     (tile_res_status[11:10]),
    .res_tag        (tile_res_tag[59:50]),
    .res_port       (tile_res_port[11:10]),
    .ring_in_valid  (link_valid[6]),
    .ring_in_first  (link_first[6]),
    .ring_in_last   (link_last[6]),
    .ring_in_data   (link_data[223:192]),
    .ring_in_ready  (link_ready[6]),
    .ring_out_valid (link_valid[7]),
    .ring_out_first (link_first[7]),
    .ring_out_last  (link_last[7]),
    .ring_out_data  (link_data[255:224]),
    .ring_out_ready (link_ready[7]),
    .scan_in        (scan_in[51:44]),
    .scan_out       (scan_out[51:44]),
    .scan_enable    (scan_enable),
    .test_mode      (test_mode)
  );

  lpm_tile u_tile6 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_tile[6]),
    .ring_rst_n     (ring_rst_tile[6]),
    .req_valid      (tile_req_valid[6]),
    .req_ipv6       (tile_req_data[692]),
    .req_vpc        (tile_req_data[691:668]),
    .req_addr       (tile_req_data[667:604]),
    .req_tag        (tile_req_data[603:594]),
    .req_port       (tile_req_port[13:12]),
    .req_credit     (tile_credit[6]),
    .res_valid      (tile_res_valid[6]),
    .res_nexthop    (tile_res_nexthop[167:144]),
    .res_status     (tile_res_status[13:12]),
    .res_tag        (tile_res_tag[69:60]),
    .res_port       (tile_res_port[13:12]),
    .ring_in_valid  (link_valid[5]),
    .ring_in_first  (link_first[5]),
    .ring_in_last   (link_last[5]),
    .ring_in_data   (link_data[191:160]),
    .ring_in_ready  (link_ready[5]),
    .ring_out_valid (link_valid[6]),
    .ring_out_first (link_first[6]),
    .ring_out_last  (link_last[6]),
    .ring_out_data  (link_data[223:192]),
    .ring_out_ready (link_ready[6]),
    .scan_in        (scan_in[59:52]),
    .scan_out       (scan_out[59:52]),
    .scan_enable    (scan_enable),
    .test_mode      (test_mode)
  );

  lpm_tile u_tile7 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_tile[7]),
    .ring_rst_n     (ring_rst_tile[7]),
    .req_valid      (tile_req_valid[7]),
    .req_ipv6       (tile_req_data[791]),
    .req_vpc        (tile_req_data[790:767]),
    .req_addr       (tile_req_data[766:703]),
    .req_tag        (tile_req_data[702:693]),
    .req_port       (tile_req_port[15:14]),
    .req_credit     (tile_credit[7]),
    .res_valid      (tile_res_valid[7]),
    .res_nexthop    (tile_res_nexthop[191:168]),
    .res_status     (tile_res_status[15:14]),
    .res_tag        (tile_res_tag[79:70]),
    .res_port       (tile_res_port[15:14]),
    .ring_in_valid  (link_valid[4]),
    .ring_in_first  (link_first[4]),
    .ring_in_last   (link_last[4]),
    .ring_in_data   (link_data[159:128]),
    .ring_in_ready  (link_ready[4]),
    .ring_out_valid (link_valid[5]),
    .ring_out_first (link_first[5]),
    .ring_out_last  (link_last[5]),
    .ring_out_data  (link_data[191:160]),
    .ring_out_ready (link_ready[5]),
    .scan_in        (scan_in[67:60]),
    .scan_out       (scan_out[67:60]),
    .scan_enable    (scan_enable),
    .test_mode      (test_mode)
  );

  assign scan_out[3:0] = 4'b0000;

  // ring master
  lpm_ring_master u_ring_master (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_top),
    .ring_rst_early_n (ring_rst_sync),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_top),
    .scan_enable    (scan_enable),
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
    .node_out_valid (link_valid[0]),
    .node_out_first (link_first[0]),
    .node_out_last  (link_last[0]),
    .node_out_data  (link_data[31:0]),
    .node_out_ready (link_ready[0]),
    .node_in_valid  (link_valid[8]),
    .node_in_first  (link_first[8]),
    .node_in_last   (link_last[8]),
    .node_in_data   (link_data[287:256]),
    .node_in_ready  (link_ready[8]),
    .map_write      (map_write),
    .map_index      (map_access_index),
    .map_wdata      (map_wdata),
    .map_rdata      (map_rdata)
  );

  // result crossbar
  wire [3:0]  res_valid;
  wire [95:0] res_nexthop;
  wire [7:0]  res_status;
  wire [39:0] res_tag;

  lpm_res_xbar u_res_xbar (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_top),
    .scan_enable  (scan_enable),
    .tile_valid   (tile_res_valid),
    .tile_nexthop (tile_res_nexthop),
    .tile_status  (tile_res_status),
    .tile_tag     (tile_res_tag),
    .tile_port    (tile_res_port),
    .res_valid    (res_valid),
    .res_nexthop  (res_nexthop),
    .res_status   (res_status),
    .res_tag      (res_tag)
  );

  assign res0_valid = res_valid[0];
  assign res0_nexthop = res_nexthop[23:0];
  assign res0_status = res_status[1:0];
  assign res0_tag = res_tag[9:0];

  assign res1_valid = res_valid[1];
  assign res1_nexthop = res_nexthop[47:24];
  assign res1_status = res_status[3:2];
  assign res1_tag = res_tag[19:10];

  assign res2_valid = res_valid[2];
  assign res2_nexthop = res_nexthop[71:48];
  assign res2_status = res_status[5:4];
  assign res2_tag = res_tag[29:20];

  assign res3_valid = res_valid[3];
  assign res3_nexthop = res_nexthop[95:72];
  assign res3_status = res_status[7:6];
  assign res3_tag = res_tag[39:30];

endmodule
