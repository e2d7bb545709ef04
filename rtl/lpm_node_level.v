// One node level of the trie walk, with its own bank, a read cycle and two decode cycles.
// Decode 1 analyses the node's shape, matches each trie node's own key bits and adds up the low parts
// of every candidate child and result pointer. Decode 2 finds the path from those matches and only
// selects, so the child pointer reaches the next bank's address pins without an add. Finished lookups,
// bubbles and ring markers ride through with the bank idle, and a ring access for this bank takes the
// bank in the cycle in which its marker arrives.
module lpm_node_level (
  input         core_clk,
  input         core_rst_n,
  input         scan_enable,

  input         in_valid,
  input         in_live,
  input         in_ring,
  input  [7:0]  in_ptr,
  input  [31:0] in_key,
  input         in_best_valid,
  input  [7:0]  in_best,
  input  [36:0] in_meta,

  input         ring_hit,
  input         ring_we,
  input  [7:0]  ring_index,
  input  [63:0] ring_wdata,
  output [63:0] bank_rdata,

  output        out_valid,
  output        out_live,
  output        out_ring,
  output [7:0]  out_ptr,
  output [31:0] out_key,
  output        out_best_valid,
  output [7:0]  out_best,
  output [36:0] out_meta
);

  genvar node;
  genvar depth;
  genvar ancestor;
  genvar shift;

  // Shallowest depth of node j in breadth-first order
  function integer depth_low;
    input integer node_index;
    integer d;
    begin
      depth_low = 1;
      for (d = 1; d < 8; d = d + 1)
        if (node_index > (1 << (d + 1)) - 2)
          depth_low = d + 1;
    end
  endfunction

  // Bit of walk_depth that holds node j at depth d
  function integer depth_bit;
    input integer node_index;
    input integer node_depth_value;
    integer j;
    begin
      depth_bit = node_depth_value - depth_low(node_index);
      for (j = 2; j < node_index; j = j + 1)
        depth_bit = depth_bit + j - depth_low(j) + 1;
    end
  endfunction

  // Bank
  wire       bank_enable = (in_valid & in_live) | ring_hit;
  wire       bank_write = ring_hit & ring_we;
  wire [7:0] bank_address = ring_hit ? ring_index : in_ptr;

  lpm_sram_256x64 u_bank (
    .clk   (core_clk),
    .ce    (bank_enable),
    .we    (bank_write),
    .addr  (bank_address),
    .wdata (ring_wdata),
    .rdata (bank_rdata)
  );

  // Read cycle
  reg        read_valid;
  reg        read_live;
  reg        read_ring;
  reg [31:0] read_key;
  reg        read_best_valid;
  reg [7:0]  read_best;
  reg [36:0] read_meta;
  wire       read_clk;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_valid <= 1'b0;
      read_live <= 1'b0;
      read_ring <= 1'b0;
    end else begin
      read_valid <= in_valid;
      read_live <= in_live;
      read_ring <= in_ring;
    end
  end

  lpm_clock_gate u_cg_read (
    .clk         (core_clk),
    .enable      (in_valid),
    .test_enable (scan_enable),
    .gated_clk   (read_clk)
  );

  always @(posedge read_clk) begin
    read_key <= in_key;
    read_best_valid <= in_best_valid;
    read_best <= in_best;
    read_meta <= in_meta;
  end

  // Decode 1
  reg        node_valid;
  reg        node_live;
  reg        node_ring;
  reg [31:0] node_key;
  reg        node_best_valid;
  reg [7:0]  node_best;
  reg [36:0] node_meta;
  reg [48:0] node_word;
  wire       node_clk;
  wire       node_word_clk;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      node_valid <= 1'b0;
      node_live <= 1'b0;
      node_ring <= 1'b0;
    end else begin
      node_valid <= read_valid;
      node_live <= read_live;
      node_ring <= read_ring;
    end
  end

  lpm_clock_gate u_cg_node (
    .clk         (core_clk),
    .enable      (read_valid),
    .test_enable (scan_enable),
    .gated_clk   (node_clk)
  );

  always @(posedge node_clk) begin
    node_key <= read_key;
    node_best_valid <= read_best_valid;
    node_best <= read_best;
    node_meta <= read_meta;
  end

  // The node register loads only after a read of this lookup, so bank data after an idle cycle or
  // a ring access never enters the decode.
  lpm_clock_gate u_cg_node_word (
    .clk         (core_clk),
    .enable      (read_valid & read_live),
    .test_enable (scan_enable),
    .gated_clk   (node_word_clk)
  );

  always @(posedge node_word_clk)
    node_word <= bank_rdata[48:0];

  wire [27:0] node_depth;
  wire [20:0] node_ancestor;
  wire [7:1]  node_edge_match;
  wire [7:0]  node_exit_here;
  wire [39:0] node_exit_sum;
  wire [7:0]  node_exit_child;
  wire [27:0] node_result_sum;

  lpm_node_decode u_decode (
    .node           (node_word),
    .key            (node_key[31:24]),
    .node_depth     (node_depth),
    .node_ancestor  (node_ancestor),
    .edge_match     (node_edge_match),
    .exit_here      (node_exit_here),
    .exit_sum       (node_exit_sum),
    .exit_child     (node_exit_child),
    .result_sum     (node_result_sum)
  );

  // Decode 2
  reg        walk_valid;
  reg        walk_live;
  reg        walk_ring;
  reg [31:0] walk_key;
  reg        walk_best_valid;
  reg [7:0]  walk_best;
  reg [36:0] walk_meta;
  reg [20:0] walk_depth;
  reg [20:0] walk_ancestor;
  reg [7:1]  walk_edge_match;
  reg [7:0]  walk_exit_here;
  reg [39:0] walk_exit_sum;
  reg [7:0]  walk_exit_child;
  reg [3:0]  walk_child_high;
  reg [7:0]  walk_internal;
  reg [27:0] walk_result_sum;
  reg [7:0]  walk_result_base;
  wire       walk_clk;
  wire       walk_node_clk;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      walk_valid <= 1'b0;
      walk_live <= 1'b0;
      walk_ring <= 1'b0;
    end else begin
      walk_valid <= node_valid;
      walk_live <= node_live;
      walk_ring <= node_ring;
    end
  end

  lpm_clock_gate u_cg_walk (
    .clk         (core_clk),
    .enable      (node_valid),
    .test_enable (scan_enable),
    .gated_clk   (walk_clk)
  );

  always @(posedge walk_clk) begin
    walk_key <= node_key;
    walk_best_valid <= node_best_valid;
    walk_best <= node_best;
    walk_meta <= node_meta;
  end

  lpm_clock_gate u_cg_walk_node (
    .clk         (core_clk),
    .enable      (node_valid & node_live),
    .test_enable (scan_enable),
    .gated_clk   (walk_node_clk)
  );

  // Only the depths a node can have are kept, and none for node 1, which is always at depth 1.
  wire [20:0] possible_depth;

  generate
    for (node = 2; node < 8; node = node + 1) begin : g_possible_depth
      for (depth = depth_low(node); depth <= node; depth = depth + 1) begin : g_depth
        assign possible_depth[depth_bit(node, depth)] = node_depth[node * (node - 1) / 2 + depth - 1];
      end
    end
  endgenerate

  always @(posedge walk_node_clk) begin
    walk_depth <= possible_depth;
    walk_ancestor <= node_ancestor;
    walk_edge_match <= node_edge_match;
    walk_exit_here <= node_exit_here;
    walk_exit_sum <= node_exit_sum;
    walk_exit_child <= node_exit_child;
    walk_child_high <= node_word[40:37];
    walk_internal <= node_word[23:16];
    walk_result_sum <= node_result_sum;
    walk_result_base <= node_word[48:41];
  end

  // Nodes on the key's path
  wire [7:0] on_path;

  assign on_path[0] = 1'b1;
  assign on_path[1] = walk_edge_match[1];

  generate
    for (node = 2; node < 8; node = node + 1) begin : g_path
      wire [node - 1:1] ancestor_miss;
      for (ancestor = 1; ancestor < node; ancestor = ancestor + 1) begin : g_ancestor
        assign ancestor_miss[ancestor] = walk_ancestor[(node - 1) * (node - 2) / 2 + ancestor - 1] & ~walk_edge_match[ancestor];
      end
      assign on_path[node] = walk_edge_match[node] & ~|ancestor_miss;
    end
  endgenerate

  // Exit node and child pointer
  wire [7:0] exit_node = on_path & walk_exit_here;
  wire [3:0] child_high_next = walk_child_high + 4'h1;
  reg  [4:0] child_sum;
  integer    exit_index;

  always @* begin
    child_sum = 5'h00;
    for (exit_index = 0; exit_index < 8; exit_index = exit_index + 1)
      child_sum = child_sum | ({5{exit_node[exit_index]}} & walk_exit_sum[5 * exit_index +: 5]);
  end

  wire [7:0] child_pointer = {child_sum[4] ? child_high_next : walk_child_high, child_sum[3:0]};
  wire       child_exists = |(exit_node & walk_exit_child);

  // Bits consumed, one-hot from 1 to 8
  wire [27:0] exit_depth;
  wire [8:1]  consumed;

  assign exit_depth[0] = exit_node[1];

  generate
    for (node = 2; node < 8; node = node + 1) begin : g_exit_depth
      for (depth = 1; depth <= node; depth = depth + 1) begin : g_depth
        if (depth >= depth_low(node)) begin : g_possible
          assign exit_depth[node * (node - 1) / 2 + depth - 1] = exit_node[node] & walk_depth[depth_bit(node, depth)];
        end else begin : g_impossible
          assign exit_depth[node * (node - 1) / 2 + depth - 1] = 1'b0;
        end
      end
    end
  endgenerate

  assign consumed[1] = exit_node[0];

  generate
    for (depth = 1; depth < 8; depth = depth + 1) begin : g_consumed
      wire [7:depth] exit_at_depth;
      for (node = depth; node < 8; node = node + 1) begin : g_node
        assign exit_at_depth[node] = exit_depth[node * (node - 1) / 2 + depth - 1];
      end
      assign consumed[depth + 1] = |exit_at_depth;
    end
  endgenerate

  wire [255:0] key_candidate;

  generate
    for (shift = 1; shift <= 8; shift = shift + 1) begin : g_shift
      assign key_candidate[32 * (shift - 1) +: 32] = {32{consumed[shift]}} & (walk_key << shift);
    end
  endgenerate

  reg [31:0] shifted_key;
  integer    shift_index;

  always @* begin
    shifted_key = 32'h0;
    for (shift_index = 0; shift_index < 8; shift_index = shift_index + 1)
      shifted_key = shifted_key | key_candidate[32 * shift_index +: 32];
  end

  // Longest internal match on the path
  // Nodes are numbered breadth first, so the highest-numbered hit on the path is the deepest.
  wire [7:0] internal_hit = on_path & walk_internal;
  wire [7:0] deepest_hit;

  generate
    for (node = 0; node < 7; node = node + 1) begin : g_deepest
      assign deepest_hit[node] = internal_hit[node] & ~|internal_hit[7:node + 1];
    end
  endgenerate

  assign deepest_hit[7] = internal_hit[7];

  wire [31:0] result_candidate = {walk_result_sum, 1'b0, walk_result_base[2:0]};
  wire [4:0]  result_high_next = walk_result_base[7:3] + 5'h01;
  reg  [3:0]  result_sum;
  integer     hit_index;

  always @* begin
    result_sum = 4'h0;
    for (hit_index = 0; hit_index < 8; hit_index = hit_index + 1)
      result_sum = result_sum | ({4{deepest_hit[hit_index]}} & result_candidate[4 * hit_index +: 4]);
  end

  wire [7:0] result = {result_sum[3] ? result_high_next : walk_result_base[7:3], result_sum[2:0]};

  // Outputs
  wire walking = walk_valid & walk_live;
  wire new_best = walking & |internal_hit;

  assign out_valid = walk_valid;
  assign out_ring = walk_ring;
  assign out_live = walking ? child_exists : walk_live;
  assign out_ptr = child_pointer;
  assign out_key = walking ? shifted_key : walk_key;
  assign out_best_valid = new_best | walk_best_valid;
  assign out_best = new_best ? result : walk_best;
  assign out_meta = walk_meta;

endmodule
