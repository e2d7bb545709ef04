// Ring master. It takes one command packet at a time from the external ring,
// checks it, and either sends it round the internal ring with the destination
// replaced by a hop count, or serves a shard map access itself through a
// four-phase handshake into core_clk, or answers a bad command at once. The
// response goes out on the external ring with the destination restored before
// the next command is taken. Both receivers drop flits until a first flit.
module lpm_ring_master #(
  // must equal lpm_tile's LEVELS, which sets the highest bank number
  parameter LEVELS = 10
) (
  input         ring_clk,
  input         ring_rst_n,
  // the ring reset one edge ahead of ring_rst_n, so that ring_in_ready is 0
  // before the registers behind it take the reset
  input         ring_rst_early_n,
  input         core_clk,
  input         core_rst_n,
  input         scan_enable,

  input         ring_in_valid,
  input         ring_in_first,
  input         ring_in_last,
  input  [31:0] ring_in_data,
  output        ring_in_ready,

  output        ring_out_valid,
  output        ring_out_first,
  output        ring_out_last,
  output [31:0] ring_out_data,
  input         ring_out_ready,

  output        node_out_valid,
  output        node_out_first,
  output        node_out_last,
  output [31:0] node_out_data,
  input         node_out_ready,

  input         node_in_valid,
  input         node_in_first,
  input         node_in_last,
  input  [31:0] node_in_data,
  output        node_in_ready,

  output        map_write,
  output [7:0]  map_index,
  output [2:0]  map_wdata,
  input  [2:0]  map_rdata
);

  localparam [2:0] RECEIVE = 3'd0;
  localparam [2:0] CHECK   = 3'd1;
  localparam [2:0] FORWARD = 3'd2;
  localparam [2:0] AWAIT   = 3'd3;
  localparam [2:0] RESTORE = 3'd4;
  localparam [2:0] MAP     = 3'd5;
  localparam [2:0] REPLY   = 3'd6;

  localparam [3:0] OP_WRITE  = 4'd1;
  localparam [3:0] OP_READ   = 4'd2;
  localparam [3:0] LAST_BANK = 2 + LEVELS;

  reg  [2:0]   state;
  reg          in_ready;
  reg          node_ready;

  // receive, external ring while idle, internal ring while awaiting a response
  reg          rx_active;
  reg  [2:0]   rx_count;
  reg  [31:0]  header;
  wire [127:0] words;
  wire         ext_take;
  wire         node_take;
  wire         take;
  wire         flit_first;
  wire         flit_last;
  wire [31:0]  flit_data;
  wire         flit_start;
  wire         flit_more;
  wire         complete;

  assign ext_take = ring_in_valid & in_ready;
  assign node_take = node_in_valid & node_ready & (state == AWAIT);
  assign take = ext_take | node_take;
  assign flit_first = ext_take ? ring_in_first : node_in_first;
  assign flit_last = ext_take ? ring_in_last : node_in_last;
  assign flit_data = ext_take ? ring_in_data : node_in_data;

  // a response is only taken from the internal ring; anything else there is dropped
  assign flit_start = take & flit_first & (ext_take | flit_data[31]);
  assign flit_more = take & !flit_first & rx_active;
  assign complete = (flit_start | flit_more) & flit_last;

  // command fields
  wire [3:0] op;
  wire [3:0] dest;
  wire [3:0] bank;
  reg  [2:0] data_words;
  wire       bad;
  wire [3:0] hops;

  assign op = header[31:28];
  assign dest = header[27:24];
  assign bank = header[23:20];

  always @* begin
    if (op != OP_WRITE)
      data_words = 3'd0;
    else if (dest == 4'd8)
      data_words = 3'd1;
    else if (bank < 4'd2)
      data_words = 3'd4;
    else
      data_words = 3'd2;
  end

  assign bad = ((op != OP_WRITE) & (op != OP_READ)) | (dest > 4'd8) | (bank > LAST_BANK) | (rx_count != data_words);

  // internal ring order is 0, 1, 2, 3, 7, 6, 5, 4
  assign hops = dest[2] ? (4'd11 - dest) : dest;

  // shard map handshake, ring side
  reg        map_ack;
  wire       ack_seen;
  wire       core_up;
  wire [2:0] map_result;
  reg        map_req;
  reg        map_we;
  reg  [7:0] map_address;
  reg  [2:0] map_data;

  lpm_sync #(.WIDTH(1), .RESET_VALUE(0)) u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (map_ack),
    .q     (ack_seen)
  );

  lpm_sync #(.WIDTH(1), .RESET_VALUE(0)) u_core_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_rst_n),
    .q     (core_up)
  );

  // send, one flit at a time into the internal or the external output register
  reg  [2:0]  send_index;
  reg  [2:0]  send_words;
  reg  [3:0]  saved_dest;
  reg  [31:0] send_data;
  wire        send_last;
  wire        node_free;
  wire        ring_free;

  reg         node_valid;
  reg         node_first;
  reg         node_last;
  reg  [31:0] node_data;
  reg         out_valid;
  reg         out_first;
  reg         out_last;
  reg  [31:0] out_data;

  assign node_free = !node_valid | node_out_ready;
  assign ring_free = !out_valid | ring_out_ready;
  assign send_last = (send_index == send_words);

  always @* begin
    case (send_index)
      3'd0:    send_data = {header[31:28], (state == FORWARD) ? hops : saved_dest, header[23:0]};
      3'd1:    send_data = words[31:0];
      3'd2:    send_data = words[63:32];
      3'd3:    send_data = words[95:64];
      default: send_data = words[127:96];
    endcase
  end

  // control
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state <= RECEIVE;
      in_ready <= 1'b0;
      node_ready <= 1'b0;
      rx_active <= 1'b0;
      map_req <= 1'b0;
      node_valid <= 1'b0;
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
    end else begin
      node_ready <= 1'b1;

      if (node_out_ready)
        node_valid <= 1'b0;
      if (ring_out_ready)
        out_valid <= 1'b0;

      if (flit_start)
        rx_active <= !flit_last;
      else if (flit_more & flit_last)
        rx_active <= 1'b0;

      case (state)
        RECEIVE: begin
          // a response flit still waiting on ring_out holds the next command
          in_ready <= !complete & ring_free;
          if (complete)
            state <= CHECK;
        end

        CHECK: begin
          saved_dest <= dest;
          send_index <= 3'd0;
          if (bad) begin
            header[31:28] <= op | 4'd8;
            header[19:16] <= 4'd2;
            send_words <= 3'd0;
            state <= REPLY;
          end else if (dest == 4'd8) begin
            map_we <= (op == OP_WRITE);
            map_address <= header[15:8];
            map_data <= words[2:0];
            state <= MAP;
          end else begin
            send_words <= data_words;
            state <= FORWARD;
          end
        end

        FORWARD: begin
          if (node_free) begin
            node_valid <= 1'b1;
            node_first <= (send_index == 3'd0);
            node_last <= send_last;
            node_data <= send_data;
            send_index <= send_index + 3'd1;
            if (send_last)
              state <= AWAIT;
          end
        end

        AWAIT: begin
          if (complete)
            state <= RESTORE;
        end

        RESTORE: begin
          send_index <= 3'd0;
          send_words <= (rx_count > 3'd4) ? 3'd4 : rx_count;
          state <= REPLY;
        end

        MAP: begin
          header[31:28] <= op | 4'd8;
          send_index <= 3'd0;
          if (!core_up) begin
            map_req <= 1'b0;
            header[19:16] <= 4'd1;
            send_words <= 3'd0;
            state <= REPLY;
          end else if (!map_req) begin
            map_req <= !ack_seen;
          end else if (ack_seen) begin
            map_req <= 1'b0;
            header[19:16] <= 4'd0;
            send_words <= {2'b00, !map_we};
            state <= REPLY;
          end
        end

        default: begin
          if (ring_free) begin
            out_valid <= 1'b1;
            out_first <= (send_index == 3'd0);
            out_last <= send_last;
            out_data <= send_data;
            send_index <= send_index + 3'd1;
            if (send_last)
              state <= RECEIVE;
          end
        end
      endcase

      if (!ring_rst_early_n)
        in_ready <= 1'b0;

      if (flit_start) begin
        header <= flit_data;
        rx_count <= 3'd0;
      end else if (flit_more && rx_count != 3'd5) begin
        rx_count <= rx_count + 3'd1;
      end
    end
  end

  // data words, gated by their load
  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : gen_word
      reg  [31:0] word;
      wire        load;
      wire        word_clk;

      if (g == 0) begin : gen_map_load
        assign load = (flit_more & (rx_count == g)) | ((state == MAP) & map_req & ack_seen);
      end else begin : gen_plain_load
        assign load = flit_more & (rx_count == g);
      end

      lpm_clock_gate u_gate (
        .clk         (ring_clk),
        .enable      (load),
        .test_enable (scan_enable),
        .gated_clk   (word_clk)
      );

      always @(posedge word_clk)
        word <= (state == MAP) ? {29'h0, map_result} : flit_data;

      assign words[32*g+31:32*g] = word;
    end
  endgenerate

  assign ring_in_ready = in_ready;
  assign node_in_ready = node_ready;
  assign ring_out_valid = out_valid;
  assign ring_out_first = out_first;
  assign ring_out_last = out_last;
  assign ring_out_data = out_data;
  assign node_out_valid = node_valid;
  assign node_out_first = node_first;
  assign node_out_last = node_last;
  assign node_out_data = node_data;

  // shard map handshake, core side
  wire       map_seen;
  reg  [2:0] map_hold;
  wire       map_start;
  wire       hold_clk;

  lpm_sync #(.WIDTH(1), .RESET_VALUE(0)) u_req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (map_req),
    .q     (map_seen)
  );

  assign map_start = map_seen & !map_ack;

  always @(posedge core_clk) begin
    if (!core_rst_n)
      map_ack <= 1'b0;
    else
      map_ack <= map_seen;
  end

  lpm_clock_gate u_hold_gate (
    .clk         (core_clk),
    .enable      (map_start),
    .test_enable (scan_enable),
    .gated_clk   (hold_clk)
  );

  always @(posedge hold_clk)
    map_hold <= map_rdata;

  assign map_write = map_start & map_we;
  assign map_index = map_address;
  assign map_wdata = map_data;
  assign map_result = map_hold;

endmodule
