// One cluster request port. A request is captured in the pin register, and in
// the next cycle its VPC ID is folded to a shard map index and the mapped tile
// is stored with it in a free entry of a six-entry window. From the age matrix
// the port tells the crossbar, for every pair of tiles, whose oldest entry is
// older. The crossbar answers with the tile it takes, the port issues its
// oldest entry for that tile, and drives it onto the spine a cycle later.
// Ready counts the window and the pin register together, so the window never
// overflows even though ready is a register.
module lpm_req_port (
  input          core_clk,
  input          core_rst_n,
  // the core reset one edge ahead of core_rst_n, so that req_ready is 0 before
  // the registers behind it take the reset
  input          core_rst_early_n,
  input          scan_enable,

  input          req_valid,
  input          req_ipv6,
  input  [23:0]  req_vpc,
  input  [63:0]  req_addr,
  input  [9:0]   req_tag,
  output         req_ready,

  output [7:0]   map_index,
  input  [2:0]   map_tile,

  output [7:0]   entry_request,
  output [63:0]  tile_order,
  input  [7:0]   take_tile,
  output [98:0]  issue_data
);

  // pin register
  reg         ready_q;
  reg         in_valid;
  reg  [98:0] in_data;
  wire        accept;

  assign accept = req_valid & ready_q;
  assign req_ready = ready_q;

  always @(posedge core_clk) begin
    if (!core_rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= accept;
  end

  // The pin register samples every cycle and only the window entries are gated:
  // a gate on it would be clocked ahead of the core's mean arrival and leave
  // req_valid too little of its input budget for the gate's enable setup.
  always @(posedge core_clk)
    in_data <= {req_ipv6, req_vpc, req_addr, req_tag};

  // shard index
  wire [23:0] in_vpc;

  assign in_vpc = in_data[97:74];
  assign map_index = in_vpc[7:0] ^ in_vpc[15:8] ^ in_vpc[23:16];

  // free entry, lowest index first
  reg  [5:0] valid;
  reg  [5:0] write;
  wire [5:0] issue;

  always @* begin : free_entry
    integer e;
    reg     found;
    write = 6'b000000;
    found = 1'b0;
    for (e = 0; e < 6; e = e + 1) begin
      if (in_valid && !valid[e] && !found) begin
        write[e] = 1'b1;
        found = 1'b1;
      end
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst_n)
      valid <= 6'b000000;
    else
      valid <= (valid & ~issue) | write;
  end

  // entry tile, one-hot and zero while the entry is empty
  wire [7:0]   map_hot;
  wire [47:0]  tile_hots;
  wire [593:0] payloads;

  assign map_hot = 8'b00000001 << map_tile;

  genvar g;
  genvar h;
  generate
    for (g = 0; g < 6; g = g + 1) begin : gen_entry
      reg  [7:0]  tile_hot;
      reg  [98:0] payload;
      wire        entry_clk;

      always @(posedge core_clk) begin
        if (!core_rst_n)
          tile_hot <= 8'h00;
        else if (write[g])
          tile_hot <= map_hot;
        else if (issue[g])
          tile_hot <= 8'h00;
      end

      lpm_clock_gate u_entry_gate (
        .clk         (core_clk),
        .enable      (write[g]),
        .test_enable (scan_enable),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk)
        payload <= in_data;

      assign tile_hots[8*g+7:8*g] = tile_hot;
      assign payloads[99*g+98:99*g] = payload;
    end
  endgenerate

  // age matrix, older[6*j+e] = entry j arrived ahead of entry e
  wire [35:0] older;

  generate
    for (g = 0; g < 6; g = g + 1) begin : gen_age_row
      assign older[6*g+g] = 1'b0;
      for (h = g + 1; h < 6; h = h + 1) begin : gen_age_pair
        reg ahead;

        always @(posedge core_clk) begin
          if (!core_rst_n)
            ahead <= 1'b0;
          else if (write[h])
            ahead <= 1'b1;
          else if (write[g])
            ahead <= 1'b0;
        end

        assign older[6*g+h] = ahead;
        assign older[6*h+g] = !ahead;
      end
    end
  endgenerate

  // unbeaten[8*e+t] = no entry for tile t is older than entry e
  reg [47:0] unbeaten;
  reg [47:0] head;
  reg [63:0] order;

  always @* begin : tile_age
    integer e;
    integer j;
    integer t;
    integer u;
    for (e = 0; e < 6; e = e + 1) begin
      for (t = 0; t < 8; t = t + 1) begin
        unbeaten[8*e+t] = 1'b1;
        for (j = 0; j < 6; j = j + 1)
          if (tile_hots[8*j+t] & older[6*j+e])
            unbeaten[8*e+t] = 1'b0;
      end
    end

    head = tile_hots & unbeaten;

    // order[8*u+t] = the oldest entry for tile u is older than every entry for tile t
    for (u = 0; u < 8; u = u + 1) begin
      for (t = 0; t < 8; t = t + 1) begin
        order[8*u+t] = 1'b0;
        if (u != t)
          for (e = 0; e < 6; e = e + 1)
            order[8*u+t] = order[8*u+t] | (tile_hots[8*e+u] & unbeaten[8*e+t]);
      end
    end
  end

  assign tile_order = order;

  // the issued entry is the oldest one for the tile taken
  generate
    for (g = 0; g < 6; g = g + 1) begin : gen_issue
      assign issue[g] = |(take_tile & head[8*g+7:8*g]);
    end
  endgenerate

  // tiles wanted by the window
  // This is kept in a register so that the arbiter starts from a flop. A taken
  // tile stays wanted unless it had a single entry.
  reg [7:0] wanted;
  reg [7:0] single;

  always @* begin : single_entry
    integer e;
    integer t;
    reg     seen;
    reg     twice;
    for (t = 0; t < 8; t = t + 1) begin
      seen = 1'b0;
      twice = 1'b0;
      for (e = 0; e < 6; e = e + 1) begin
        twice = twice | (seen & tile_hots[8*e+t]);
        seen = seen | tile_hots[8*e+t];
      end
      single[t] = seen & !twice;
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst_n)
      wanted <= 8'h00;
    else
      wanted <= (wanted & ~(take_tile & single)) | (in_valid ? map_hot : 8'h00);
  end

  assign entry_request = wanted;

  // issued entry onto the spine
  // The entry is read in the cycle after it has left the window. This is safe because a
  // free entry is chosen from the valid bits at the start of a cycle, so a
  // slot freed in one cycle is written at the end of the next one at the earliest.
  reg [5:0]  issued_entry;
  reg [98:0] selected;

  always @(posedge core_clk) begin
    if (!core_rst_n)
      issued_entry <= 6'b000000;
    else
      issued_entry <= issue;
  end

  always @* begin : issue_mux
    integer e;
    selected = 99'h0;
    for (e = 0; e < 6; e = e + 1) begin
      if (issued_entry[e])
        selected = selected | payloads[99*e +: 99];
    end
  end

  assign issue_data = selected;

  // ready for the next cycle
  reg  [2:0] occupancy;
  wire       issued;
  wire       room;

  always @* begin : count
    integer e;
    occupancy = {2'b00, in_valid};
    for (e = 0; e < 6; e = e + 1)
      occupancy = occupancy + {2'b00, valid[e]};
  end

  assign issued = |take_tile;
  assign room = (occupancy <= 3'd4) | ((occupancy == 3'd5) & !accept);

  always @(posedge core_clk) begin
    if (!core_rst_n | !core_rst_early_n)
      ready_q <= 1'b0;
    else
      ready_q <= issued | room;
  end

endmodule
