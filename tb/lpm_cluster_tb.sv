`timescale 1ns/1ps

// Self-checking top-level testbench of lpm_cluster
module lpm_cluster_tb;

  localparam int LEVELS = 10;
  localparam int PORTS = 4;
  localparam int TILES = 8;
  localparam int NEXTHOP_BANK = 2 + LEVELS;
  localparam int SHARD_DEST = 8;
  localparam int LATENCY_LIMIT = 17 + 3 * LEVELS;
  localparam int OUTSTANDING_LIMIT = 7 + LATENCY_LIMIT;
  localparam int MAX_KEYS = 16384;
  localparam int MAX_WORDS = 32768;
  localparam int MAX_TAGS = 1024;
  localparam int RESULT_TIMEOUT = 600;
  localparam int RING_TIMEOUT = 400;
  localparam int LOST_HOLD = 400;

  // Edges count from the first one after a reset pin falls. The pin passes a two-flop
  // synchronizer and a distribution register first, so a ready may still be 1 at edges 1 to 3
  // and a valid at edges 1 to 4.
  localparam int READY_GRACE = 3;
  localparam int CORE_GRACE = 4;
  localparam int RING_GRACE = 4;
  localparam int READY_BOUND = 16;
  localparam int RING_READY_BOUND = 8;

  localparam int WORKLOAD_WINDOW = 3000;
  localparam int WORKLOAD_WARMUP = 300;
  localparam int HOT_WINDOW = 1000;
  localparam int HOT_MIN_PER_KCYCLE = 950;

  // clocks and pins

  real core_period = 1.0;
  real ring_period = 10.0;
  real ring_phase = 3.3;
  real ring_half = 5.0;
  real reset_ns = 80.0;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic        req_valid   [PORTS];
  logic        req_ipv6    [PORTS];
  logic [23:0] req_vpc     [PORTS];
  logic [63:0] req_addr    [PORTS];
  logic [9:0]  req_tag     [PORTS];
  wire         req_ready   [PORTS];
  wire         res_valid   [PORTS];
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
  logic        ring_out_ready = 1'b0;

  logic        scan_enable = 1'b0;
  logic        test_mode = 1'b0;
  logic [67:0] scan_in = 68'h0;
  wire  [67:0] scan_out;

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      req_valid[p] = 1'b0;
      req_ipv6[p] = 1'b0;
      req_vpc[p] = 24'h0;
      req_addr[p] = 64'h0;
      req_tag[p] = 10'h0;
    end
  end

  lpm_cluster dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .req0_valid     (req_valid[0]),
    .req0_ipv6      (req_ipv6[0]),
    .req0_vpc       (req_vpc[0]),
    .req0_addr      (req_addr[0]),
    .req0_tag       (req_tag[0]),
    .req0_ready     (req_ready[0]),
    .res0_valid     (res_valid[0]),
    .res0_nexthop   (res_nexthop[0]),
    .res0_status    (res_status[0]),
    .res0_tag       (res_tag[0]),
    .req1_valid     (req_valid[1]),
    .req1_ipv6      (req_ipv6[1]),
    .req1_vpc       (req_vpc[1]),
    .req1_addr      (req_addr[1]),
    .req1_tag       (req_tag[1]),
    .req1_ready     (req_ready[1]),
    .res1_valid     (res_valid[1]),
    .res1_nexthop   (res_nexthop[1]),
    .res1_status    (res_status[1]),
    .res1_tag       (res_tag[1]),
    .req2_valid     (req_valid[2]),
    .req2_ipv6      (req_ipv6[2]),
    .req2_vpc       (req_vpc[2]),
    .req2_addr      (req_addr[2]),
    .req2_tag       (req_tag[2]),
    .req2_ready     (req_ready[2]),
    .res2_valid     (res_valid[2]),
    .res2_nexthop   (res_nexthop[2]),
    .res2_status    (res_status[2]),
    .res2_tag       (res_tag[2]),
    .req3_valid     (req_valid[3]),
    .req3_ipv6      (req_ipv6[3]),
    .req3_vpc       (req_vpc[3]),
    .req3_addr      (req_addr[3]),
    .req3_tag       (req_tag[3]),
    .req3_ready     (req_ready[3]),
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

  // run state

  string  test_name = "";
  int     seed = 1;
  int     errors = 0;
  bit     outputs_armed = 1'b0;
  longint core_cycle = 0;
  longint ring_cycle = 0;
  event   core_tick;
  event   ring_tick;
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) return 0;
    return int'(random32() % limit);
  endfunction

  function automatic void fail(string message);
    if (errors >= 5) return;
    errors++;
    $display("BENCH FAIL: %s (core cycle %0d, ring cycle %0d, %0.3f ns)", message, core_cycle, ring_cycle, $realtime);
    if (errors >= 5) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // lookup vectors

  int          key_count = 0;
  logic [23:0] key_vpc         [MAX_KEYS];
  logic [63:0] key_addr        [MAX_KEYS];
  logic        key_ipv6        [MAX_KEYS];
  logic        key_has_old     [MAX_KEYS];
  logic [1:0]  key_old_status  [MAX_KEYS];
  logic [23:0] key_old_nexthop [MAX_KEYS];
  logic        key_has_new     [MAX_KEYS];
  logic [1:0]  key_new_status  [MAX_KEYS];
  logic [23:0] key_new_nexthop [MAX_KEYS];
  int          key_lookup      [logic [88:0]];

  logic [127:0] lookup_words [MAX_WORDS];
  logic [35:0]  flit_words   [MAX_WORDS];

  // shard map as the bench believes it to be
  logic [2:0] shard_model [256];
  bit         shard_known [256];
  logic [2:0] case_shard  [256];
  bit         shard_filter = 1'b0;
  int         case_shard_index [$];
  logic [2:0] case_shard_value [$];

  function automatic logic [7:0] fold(logic [23:0] vpc);
    return vpc[7:0] ^ vpc[15:8] ^ vpc[23:16];
  endfunction

  function automatic int key_tile(int key);
    return int'(shard_model[fold(key_vpc[key])]);
  endfunction

  // A lookup accepted before the first flit of an update must return the old result, and one
  // accepted after the last write response the new one. In between, either is correct (phase 1).
  int phase = 0;

  function automatic bit eligible(int key);
    logic [7:0] entry;
    case (phase)
      0: if (!key_has_old[key]) return 1'b0;
      1: if (!key_has_old[key] || !key_has_new[key]) return 1'b0;
      default: if (!key_has_new[key]) return 1'b0;
    endcase
    if (shard_filter) begin
      entry = fold(key_vpc[key]);
      if (!shard_known[entry] || shard_model[entry] != case_shard[entry]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // request drivers and result scoreboard

  int          port_keys  [PORTS][$];
  int          port_position [PORTS];
  int          port_rate [PORTS];
  bit          port_sequential [PORTS];
  int          port_budget [PORTS];
  bit          port_holding [PORTS];
  int          port_held_key [PORTS];
  logic [63:0] port_held_addr [PORTS];
  logic [9:0]  port_held_tag [PORTS];
  int          port_held_generation [PORTS];
  int          port_next_tag [PORTS];
  int          port_outstanding [PORTS];
  int          port_lost [PORTS];
  longint      port_accepts [PORTS];
  int          port_last_latency [PORTS];
  bit          port_ready_seen [PORTS];
  bit          port_fourth_offer [PORTS];
  int          list_generation = 0;

  logic [1:0]  tag_state  [PORTS][MAX_TAGS];
  int          tag_key    [PORTS][MAX_TAGS];
  logic [1:0]  tag_accept [PORTS][MAX_TAGS];
  longint      tag_cycle  [PORTS][MAX_TAGS];

  bit     window_open = 1'b0;
  longint window_accepts = 0;
  int     hot_tile = -1;
  longint hot_accepts = 0;
  int     latency_worst = 0;
  int     latency_best = 1 << 30;
  longint results_checked = 0;
  longint results_lost = 0;
  longint between_old = 0;
  longint between_new = 0;
  longint ready_check_cycle = 0;
  int     core_low_edges = 0;
  int     core_epoch = 0;
  realtime core_release_time = -1000.0;
  longint lost_release_cycle = 0;
  bit     lost_hold = 1'b0;

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      port_position[p] = 0;
      port_rate[p] = 0;
      port_sequential[p] = 1'b0;
      port_budget[p] = -1;
      port_holding[p] = 1'b0;
      port_held_key[p] = 0;
      port_held_addr[p] = 64'h0;
      port_held_tag[p] = 10'h0;
      port_held_generation[p] = 0;
      port_next_tag[p] = 0;
      port_outstanding[p] = 0;
      port_lost[p] = 0;
      port_accepts[p] = 0;
      port_last_latency[p] = 0;
      port_ready_seen[p] = 1'b0;
      port_fourth_offer[p] = 1'b0;
      for (int t = 0; t < MAX_TAGS; t++) begin
        tag_state[p][t] = 2'd0;
        tag_key[p][t] = 0;
        tag_accept[p][t] = 2'd0;
        tag_cycle[p][t] = 0;
      end
    end
    for (int e = 0; e < 256; e++) begin
      shard_model[e] = e[2:0];
      shard_known[e] = 1'b1;
      case_shard[e] = e[2:0];
    end
  end

  function automatic string key_text(int key);
    return $sformatf("vpc %06h addr %016h %s", key_vpc[key], key_addr[key], key_ipv6[key] ? "ipv6" : "ipv4");
  endfunction

  function automatic void check_result(int p, logic [9:0] tag, logic [1:0] status, logic [23:0] nexthop);
    int     key;
    logic [1:0] accept;
    bit     old_match;
    bit     new_match;
    int     latency;

    if (tag_state[p][tag] == 2'd0) begin
      fail($sformatf("port %0d result with tag %0d that is not outstanding", p, tag));
      return;
    end
    key = tag_key[p][tag];
    accept = tag_accept[p][tag];
    latency = int'(core_cycle - tag_cycle[p][tag]);

    if (status === 2'd1 && nexthop !== 24'h0)
      fail($sformatf("port %0d tag %0d miss with next hop %06h", p, tag, nexthop));
    old_match = accept[0] && key_has_old[key] && status === key_old_status[key] && nexthop === key_old_nexthop[key];
    new_match = accept[1] && key_has_new[key] && status === key_new_status[key] && nexthop === key_new_nexthop[key];
    if (!old_match && !new_match) begin
      fail($sformatf("port %0d tag %0d %s: got status %0d next hop %06h, expected %s%s, latency %0d",
                     p, tag, key_text(key), status, nexthop,
                     accept[0] ? $sformatf("status %0d next hop %06h", key_old_status[key], key_old_nexthop[key]) : "",
                     accept[1] ? $sformatf(" (new) status %0d next hop %06h", key_new_status[key], key_new_nexthop[key]) : "",
                     latency));
    end
    if (accept == 2'b11 && (key_old_status[key] != key_new_status[key] || key_old_nexthop[key] != key_new_nexthop[key])) begin
      if (old_match) between_old++;
      else if (new_match) between_new++;
    end

    if (tag_state[p][tag] == 2'd1) begin
      port_outstanding[p]--;
      port_last_latency[p] = latency;
      if (latency > latency_worst) latency_worst = latency;
      if (latency < latency_best) latency_best = latency;
    end else begin
      port_lost[p]--;
    end
    tag_state[p][tag] = 2'd0;
    results_checked++;
  endfunction

  function automatic void accept_request(int p);
    int         tag;
    int         key;
    logic [1:0] accept;

    tag = int'(port_held_tag[p]);
    key = port_held_key[p];
    if (core_rst_n !== 1'b1 && core_low_edges > READY_GRACE)
      fail($sformatf("port %0d accepted a request %0d edges into core reset", p, core_low_edges));
    if (tag_state[p][tag] != 2'd0)
      fail($sformatf("port %0d reused tag %0d", p, tag));

    case (phase)
      0: accept = 2'b01;
      1: accept = 2'b11;
      default: accept = 2'b10;
    endcase
    if ((accept[0] && !key_has_old[key]) || (accept[1] && !key_has_new[key]))
      fail($sformatf("port %0d sent %s without an expected result for this phase", p, key_text(key)));

    tag_key[p][tag] = key;
    tag_accept[p][tag] = accept;
    tag_cycle[p][tag] = core_cycle;
    if (core_rst_n !== 1'b1) begin
      tag_state[p][tag] = 2'd2;
      port_lost[p]++;
    end else begin
      tag_state[p][tag] = 2'd1;
      port_outstanding[p]++;
      if (port_outstanding[p] > OUTSTANDING_LIMIT)
        fail($sformatf("port %0d has %0d lookups outstanding", p, port_outstanding[p]));
    end

    port_accepts[p]++;
    if (window_open) window_accepts++;
    if (hot_tile >= 0 && key_tile(key) == hot_tile) hot_accepts++;
    if (port_budget[p] > 0) port_budget[p]--;
    port_holding[p] = 1'b0;
  endfunction

  function automatic int next_free_tag(int p);
    for (int tries = 0; tries < MAX_TAGS; tries++) begin
      int tag;
      tag = port_next_tag[p];
      port_next_tag[p] = (port_next_tag[p] + 1) % MAX_TAGS;
      if (tag_state[p][tag] == 2'd0) return tag;
    end
    return -1;
  endfunction

  function automatic void choose_request(int p);
    int size;
    int key;
    int tag;
    bit found;

    // A port in core reset may drop its held request, because the reset can change the shard map under it.
    if (port_holding[p] && core_rst_n !== 1'b1 && !eligible(port_held_key[p])) port_holding[p] = 1'b0;

    if (port_holding[p] || port_budget[p] == 0) return;
    size = port_keys[p].size();
    if (size == 0 || random_below(100) >= port_rate[p]) return;

    found = 1'b0;
    key = 0;
    for (int tries = 0; tries < 8 && !found; tries++) begin
      int position;
      if (port_sequential[p]) begin
        position = port_position[p] % size;
        port_position[p] = position + 1;
      end else begin
        position = random_below(size);
      end
      key = port_keys[p][position];
      found = eligible(key);
    end
    if (!found) return;

    tag = next_free_tag(p);
    if (tag < 0) return;
    port_holding[p] = 1'b1;
    port_held_key[p] = key;
    port_held_tag[p] = tag[9:0];
    port_held_generation[p] = list_generation;
    port_held_addr[p] = key_addr[key];
    // the low half of an IPv4 request is ignored, so fill it with noise
    if (!key_ipv6[key]) port_held_addr[p][31:0] = random32();
  endfunction

  function automatic void scan_timeouts();
    for (int p = 0; p < PORTS; p++) begin
      for (int t = 0; t < MAX_TAGS; t++) begin
        if (tag_state[p][t] == 2'd1 && core_cycle - tag_cycle[p][t] > RESULT_TIMEOUT) begin
          fail($sformatf("port %0d tag %0d %s: no result after %0d cycles", p, t, key_text(tag_key[p][t]), RESULT_TIMEOUT));
          tag_state[p][t] = 2'd0;
          port_outstanding[p]--;
        end else if (tag_state[p][t] == 2'd2 && !lost_hold && core_cycle > lost_release_cycle) begin
          tag_state[p][t] = 2'd0;
          port_lost[p]--;
          results_lost++;
        end
      end
    end
  endfunction

  always @(posedge core_clk) begin
    core_cycle = core_cycle + 1;
    if (core_rst_n === 1'b1) core_low_edges = 0;
    else core_low_edges = core_low_edges + 1;

    for (int p = 0; p < PORTS; p++) begin
      // Registers take their reset only on a clock edge, so a netlist from a random start
      // can show a result in the first edges of reset.
      if (res_valid[p] === 1'b1 && (core_rst_n === 1'b1 || core_low_edges > CORE_GRACE))
        check_result(p, res_tag[p], res_status[p], res_nexthop[p]);
      else if (outputs_armed && res_valid[p] !== 1'b0 && res_valid[p] !== 1'b1) fail($sformatf("res%0d_valid is unknown", p));
      if (res_valid[p] === 1'b1 && core_rst_n !== 1'b1 && core_low_edges > CORE_GRACE)
        fail($sformatf("res%0d_valid is 1 %0d edges into core reset", p, core_low_edges));

      if (outputs_armed && req_ready[p] !== 1'b0 && req_ready[p] !== 1'b1) fail($sformatf("req%0d_ready is unknown", p));
      if (req_ready[p] === 1'b1) begin
        port_ready_seen[p] = 1'b1;
        if (core_rst_n !== 1'b1 && core_low_edges > READY_GRACE)
          fail($sformatf("req%0d_ready is 1 %0d edges into core reset", p, core_low_edges));
      end
      if (core_rst_n !== 1'b1 && core_low_edges == READY_GRACE + 1) port_fourth_offer[p] = (req_valid[p] === 1'b1);
      if (req_valid[p] === 1'b1 && req_ready[p] === 1'b1) accept_request(p);

      choose_request(p);
    end

    if (ready_check_cycle != 0 && core_cycle == ready_check_cycle) begin
      for (int p = 0; p < PORTS; p++)
        if (!port_ready_seen[p]) fail($sformatf("req%0d_ready did not rise within %0d cycles of core reset release", p, READY_BOUND));
      ready_check_cycle = 0;
    end
    if ((core_cycle & 63) == 0) scan_timeouts();

    for (int p = 0; p < PORTS; p++) begin
      req_valid[p] <= port_holding[p];
      if (port_holding[p]) begin
        req_vpc[p] <= key_vpc[port_held_key[p]];
        req_addr[p] <= port_held_addr[p];
        req_ipv6[p] <= key_ipv6[port_held_key[p]];
        req_tag[p] <= port_held_tag[p];
      end else begin
        // idle request fields carry noise
        req_vpc[p] <= random32();
        req_addr[p] <= {random32(), random32()};
        req_ipv6[p] <= random32() & 1;
        req_tag[p] <= random32();
      end
    end
    -> core_tick;
  end

  // ring commands and shadow of written words

  typedef struct {
    bit           is_read;
    bit           bad;
    logic [3:0]   dest;
    logic [3:0]   bank;
    logic [7:0]   index;
    logic [7:0]   seq;
    logic [127:0] wdata;
    int           words;
    bit           sent;
    bit           started;
    bit           cut;
    bit           incomplete;
    bit           may_lose;
    bit           done;
    bit           answered;
    int           first_release;
    bit           core_recent;
    int           core_epoch;
    longint       sent_ring_cycle;
    int           status;
    int           bound;
    int           latency;
  } ring_command_t;

  typedef struct packed {
    logic [2:0]        count;
    logic [3:0][127:0] value;
  } shadow_t;

  ring_command_t commands [$];
  int            pending [$];
  logic [35:0]   tx_flits [$];
  int            tx_ids [$];
  longint        tx_accepted = 0;
  longint        tx_stop_at = -1;
  longint        tx_stall_cycles = 0;
  longint        rx_received = 0;
  longint        rx_limit = -1;
  int            rx_stall_percent = 0;
  logic [31:0]   rx_words [8];
  int            rx_count = 0;
  int            rx_epoch = 0;
  bit            rx_prev_stalled = 1'b0;
  logic [33:0]   rx_prev_flit = 34'h0;
  longint        rx_last_waits = 0;
  bit            command_open = 1'b0;
  int            responses_due = 0;
  bit            ring_ready_risen = 1'b0;
  bit            ring_fourth_offer = 1'b0;
  int            ring_low_edges = 0;
  bit            ring_was_low = 1'b1;
  int            ring_epoch = 0;
  int            ring_release_count = 0;
  longint        ring_ready_check_cycle = 0;
  bit            ring_ready_seen = 1'b0;
  int            ring_bound = 0;
  int            ring_latency_worst = 0;
  logic [7:0]    next_seq = 8'h00;
  longint        update_pending = 0;
  int            update_first = -1;
  int            update_last = -1;

  shadow_t shadow [int];
  bit      case_written [int];

  function automatic int shadow_key(logic [3:0] dest, logic [3:0] bank, logic [7:0] index);
    return int'(dest) * 4096 + int'(bank) * 256 + int'(index);
  endfunction

  function automatic int data_words(logic [3:0] dest, logic [3:0] bank);
    if (dest == SHARD_DEST) return 1;
    if (bank < 2) return 4;
    return 2;
  endfunction

  function automatic logic [127:0] word_mask(int words);
    return (words >= 4) ? {128{1'b1}} : ((128'h1 << (32 * words)) - 1);
  endfunction

  function automatic void shadow_set(int key, logic [127:0] value);
    shadow_t entry;
    entry = '0;
    entry.count = 3'd1;
    entry.value[0] = value;
    shadow[key] = entry;
  endfunction

  function automatic void shadow_maybe(int key, logic [127:0] value);
    shadow_t entry;
    if (!shadow.exists(key)) return;
    entry = shadow[key];
    for (int i = 0; i < int'(entry.count); i++)
      if (entry.value[i] == value) return;
    if (entry.count < 3'd4) begin
      entry.value[entry.count] = value;
      entry.count = entry.count + 3'd1;
      shadow[key] = entry;
    end else begin
      shadow.delete(key);
    end
  endfunction

  function automatic bit core_reset_recent();
    return core_rst_n !== 1'b1 || ($realtime - core_release_time) < 100.0;
  endfunction

  function automatic int queue_packet(logic [35:0] flits [$]);
    ring_command_t command;
    logic [31:0]   header;
    int            data_count;
    int            id;

    header = flits[0][31:0];
    data_count = flits.size() - 1;
    command = '{default: 0};
    command.is_read = (header[31:28] == 4'd2);
    command.dest = header[27:24];
    command.bank = header[23:20];
    command.index = header[15:8];
    command.seq = header[7:0];
    command.words = data_words(command.dest, command.bank);
    command.wdata = 128'h0;
    for (int i = 0; i < data_count && i < 4; i++) command.wdata[32 * i +: 32] = flits[1 + i][31:0];
    command.bad = (command.dest > SHARD_DEST) ||
                  (command.dest < SHARD_DEST && command.bank > NEXTHOP_BANK) ||
                  (command.is_read ? data_count != 0 : data_count != command.words);
    if (header[31:28] != 4'd1 && header[31:28] != 4'd2) begin
      fail($sformatf("ring packet with op %0d cannot be checked", header[31:28]));
      command.bad = 1'b1;
    end
    command.bound = ring_bound;
    command.status = -1;

    id = commands.size();
    commands.push_back(command);
    pending.push_back(id);
    foreach (flits[i]) begin
      tx_flits.push_back(flits[i]);
      tx_ids.push_back(id);
    end
    return id;
  endfunction

  logic [35:0] packet_build [$];

  function automatic int ring_command(bit is_read, int dest, int bank, int index, logic [127:0] data, int data_count);
    logic [31:0] header;
    header = {is_read ? 4'd2 : 4'd1, dest[3:0], bank[3:0], 4'd0, index[7:0], next_seq};
    next_seq = next_seq + 8'd1;
    packet_build.delete();
    packet_build.push_back({2'b00, 1'b1, data_count == 0, header});
    for (int i = 0; i < data_count; i++)
      packet_build.push_back({2'b00, 1'b0, i == data_count - 1, (i < 4) ? data[32 * i +: 32] : random32()});
    return queue_packet(packet_build);
  endfunction

  function automatic int ring_write(int dest, int bank, int index, logic [127:0] data);
    return ring_command(1'b0, dest, bank, index, data, data_words(dest[3:0], bank[3:0]));
  endfunction

  function automatic int ring_read(int dest, int bank, int index);
    return ring_command(1'b1, dest, bank, index, 128'h0, 0);
  endfunction

  function automatic logic [127:0] scratch_data(int bank);
    logic [127:0] data;
    data = {random32(), random32(), random32(), random32()};
    // bucket scratch words hold only empty roots, so no lookup can ever match them
    if (bank < 2) for (int e = 0; e < 4; e++) data[32 * e +: 8] = 8'hFF;
    else data[127:64] = 64'h0;
    return data;
  endfunction

  function automatic int scratch_index(int tile, int bank, int nth);
    int found;
    found = 0;
    for (int i = 255; i >= 0; i--) begin
      if (!case_written.exists(shadow_key(tile[3:0], bank[3:0], i[7:0]))) begin
        if (found == nth) return i;
        found++;
      end
    end
    fail($sformatf("tile %0d bank %0d has no free word for scratch writes", tile, bank));
    return 0;
  endfunction

  // Bucket banks can be full on some tiles, so scratch words move to the next tile with room.
  function automatic int scratch_tile(int tile, int bank);
    for (int step = 0; step < TILES; step++) begin
      int candidate;
      int free_words;
      candidate = (tile + step) % TILES;
      free_words = 0;
      for (int i = 0; i < 256; i++)
        if (!case_written.exists(shadow_key(candidate[3:0], bank[3:0], i[7:0]))) free_words++;
      if (free_words >= 3) return candidate;
    end
    fail($sformatf("bank %0d has no free words for scratch writes on any tile", bank));
    return tile;
  endfunction

  function automatic void resolve_unanswered(int id);
    int key;
    key = shadow_key(commands[id].dest, commands[id].bank, commands[id].index);
    if (!commands[id].is_read && !commands[id].bad) begin
      if (commands[id].dest == SHARD_DEST) begin
        if (!commands[id].incomplete) shard_known[commands[id].index] = 1'b0;
      end else if (!commands[id].incomplete) begin
        shadow_maybe(key, commands[id].wdata);
      end
    end
    commands[id].done = 1'b1;
  endfunction

  function automatic void check_response(int id, logic [31:0] header, int data_count);
    logic [3:0]   op;
    logic [3:0]   status;
    bit           cancel_allowed;
    int           key;
    int           expected_words;
    logic [127:0] data;
    shadow_t      entry;
    bit           matched;
    string        what;

    op = header[31:28];
    status = header[19:16];
    what = $sformatf("%s dest %0d bank %0d index %0d seq %0d", commands[id].is_read ? "read" : "write",
                     commands[id].dest, commands[id].bank, commands[id].index, commands[id].seq);
    if (op != (commands[id].is_read ? 4'd10 : 4'd9))
      fail($sformatf("%s: response op %0d", what, op));
    if (header[27:24] != commands[id].dest || header[23:20] != commands[id].bank || header[15:8] != commands[id].index)
      fail($sformatf("%s: response echoes dest %0d bank %0d index %0d", what, header[27:24], header[23:20], header[15:8]));

    cancel_allowed = commands[id].core_recent || commands[id].core_epoch != core_epoch || core_reset_recent();
    if (commands[id].bad) begin
      if (status != 4'd2) fail($sformatf("%s: bad command answered with status %0d", what, status));
    end else if (!(status == 4'd0 || (status == 4'd1 && cancel_allowed))) begin
      fail($sformatf("%s: status %0d", what, status));
    end

    expected_words = (commands[id].is_read && status == 4'd0) ? commands[id].words : 0;
    if (data_count != expected_words)
      fail($sformatf("%s: response with %0d data flits, expected %0d", what, data_count, expected_words));

    commands[id].status = int'(status);
    commands[id].answered = 1'b1;
    commands[id].done = 1'b1;
    commands[id].latency = int'(ring_cycle - commands[id].sent_ring_cycle);
    if (!commands[id].bad && commands[id].dest != SHARD_DEST && commands[id].latency > ring_latency_worst && commands[id].bound > 0)
      ring_latency_worst = commands[id].latency;
    if (commands[id].bound > 0 && commands[id].latency > commands[id].bound)
      fail($sformatf("%s: answered after %0d ring cycles, bound %0d", what, commands[id].latency, commands[id].bound));

    if (commands[id].bad || status == 4'd2) return;
    key = shadow_key(commands[id].dest, commands[id].bank, commands[id].index);

    if (!commands[id].is_read) begin
      if (commands[id].dest == SHARD_DEST) begin
        if (status == 4'd0 && !cancel_allowed) begin
          shard_model[commands[id].index] = commands[id].wdata[2:0];
          shard_known[commands[id].index] = 1'b1;
        end else begin
          shard_known[commands[id].index] = 1'b0;
        end
      end else if (status == 4'd0) begin
        shadow_set(key, commands[id].wdata & word_mask(commands[id].words));
      end else begin
        shadow_maybe(key, commands[id].wdata & word_mask(commands[id].words));
      end
      return;
    end

    if (status != 4'd0) return;
    data = 128'h0;
    for (int i = 0; i < data_count && i < 4; i++) data[32 * i +: 32] = rx_words[1 + i];
    if (commands[id].dest == SHARD_DEST) begin
      if (shard_known[commands[id].index] && data[2:0] != shard_model[commands[id].index])
        fail($sformatf("%s: shard entry reads %0d, expected %0d", what, data[2:0], shard_model[commands[id].index]));
      return;
    end
    if (shadow.exists(key)) begin
      entry = shadow[key];
      matched = 1'b0;
      for (int i = 0; i < int'(entry.count); i++)
        if (entry.value[i] == data) matched = 1'b1;
      if (!matched)
        fail($sformatf("%s: read %032h, expected %032h%s", what, data, entry.value[0],
                       entry.count > 1 ? $sformatf(" or one of %0d others", entry.count - 1) : ""));
    end
    shadow_set(key, data);
  endfunction

  function automatic void take_response(int data_count);
    logic [31:0] header;
    header = rx_words[0];
    while (pending.size() > 0) begin
      int id;
      id = pending[0];
      if (commands[id].sent && commands[id].seq == header[7:0] && !commands[id].cut) begin
        pending.pop_front();
        check_response(id, header, data_count);
        if (id >= update_first && id <= update_last && update_pending > 0) begin
          update_pending--;
          if (update_pending == 0) phase = 2;
        end
        return;
      end
      if (commands[id].sent && commands[id].seq == header[7:0] && commands[id].cut) begin
        fail($sformatf("response to seq %0d, a packet cut by ring reset", header[7:0]));
        pending.pop_front();
        commands[id].done = 1'b1;
        return;
      end
      if (commands[id].sent && (commands[id].cut || commands[id].may_lose)) begin
        pending.pop_front();
        resolve_unanswered(id);
        continue;
      end
      break;
    end
    fail($sformatf("unexpected ring response %08h", header));
  endfunction

  function automatic void ring_reset_fell();
    ring_epoch++;
    foreach (pending[i]) if (commands[pending[i]].sent) commands[pending[i]].may_lose = 1'b1;
  endfunction

  always @(posedge ring_clk) begin
    bit pin_low;
    ring_cycle = ring_cycle + 1;
    pin_low = (ring_rst_n !== 1'b1);
    if (pin_low) ring_low_edges = ring_low_edges + 1;
    else ring_low_edges = 0;

    // ring_out
    if (outputs_armed && ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) fail("ring_out_valid is unknown");
    if (pin_low && ring_low_edges > RING_GRACE && ring_out_valid === 1'b1)
      fail($sformatf("ring_out_valid is 1 %0d edges into ring reset", ring_low_edges));
    if (rx_prev_stalled && !pin_low && rx_epoch == ring_epoch && rx_count > 0 &&
        (ring_out_valid !== 1'b1 || {ring_out_first, ring_out_last, ring_out_data} !== rx_prev_flit))
      fail("ring_out changed a flit that was not accepted");
    if (rx_prev_stalled && !pin_low && rx_count == 0 &&
        (ring_out_valid !== 1'b1 || {ring_out_first, ring_out_last, ring_out_data} !== rx_prev_flit))
      fail("ring_out changed a header that was not accepted");
    rx_prev_stalled = (ring_out_valid === 1'b1 && !ring_out_ready);
    rx_prev_flit = {ring_out_first, ring_out_last, ring_out_data};
    if (!pin_low && ring_out_valid === 1'b1 && ring_out_last === 1'b1 && !ring_out_ready) rx_last_waits++;

    if (ring_out_valid === 1'b1 && ring_out_ready && !(pin_low && ring_low_edges <= RING_GRACE)) begin
      rx_received++;
      if (ring_out_first === 1'b1) begin
        if (rx_count > 0 && rx_epoch == ring_epoch) fail("ring_out started a packet inside another");
        rx_count = 0;
        rx_epoch = ring_epoch;
      end else if (rx_count == 0) begin
        fail($sformatf("ring_out data flit %08h outside a packet", ring_out_data));
      end
      if (ring_out_first === 1'b1 || rx_count > 0) begin
        if (rx_count < 8) rx_words[rx_count] = ring_out_data;
        rx_count++;
        if (rx_count > 5) begin
          fail("ring_out packet longer than five flits");
          rx_count = 0;
        end else if (ring_out_last === 1'b1) begin
          take_response(rx_count - 1);
          rx_count = 0;
        end
      end
    end

    // one command at a time, from its last flit on ring_in to the last flit of its response
    if (pin_low) begin
      command_open = 1'b0;
      responses_due = 0;
      ring_ready_risen = 1'b0;
    end else begin
      if (responses_due > 0 && ring_in_ready === 1'b1)
        fail("ring_in_ready is 1 while the response to the last command has not left ring_out");
      if (responses_due == 0 && ring_ready_risen && ring_in_ready !== 1'b1)
        fail("ring_in_ready is 0 while the cluster waits for a command");
      if (ring_in_ready === 1'b1) ring_ready_risen = 1'b1;
      if (ring_out_valid === 1'b1 && ring_out_ready && ring_out_last === 1'b1 && responses_due > 0) responses_due--;
      if (ring_in_valid && ring_in_ready === 1'b1 && (ring_in_first || command_open)) begin
        command_open = !ring_in_last;
        if (ring_in_last) responses_due++;
      end
    end

    // ring_in
    if (ring_in_ready === 1'b1) ring_ready_seen = 1'b1;
    if (outputs_armed && ring_in_ready !== 1'b0 && ring_in_ready !== 1'b1) fail("ring_in_ready is unknown");
    if (pin_low && ring_low_edges > READY_GRACE && ring_in_ready === 1'b1)
      fail($sformatf("ring_in_ready is 1 %0d edges into ring reset", ring_low_edges));
    if (pin_low && ring_low_edges == READY_GRACE + 1) ring_fourth_offer = ring_in_valid;
    if (ring_in_valid && ring_in_ready === 1'b1) begin
      int          id;
      logic [35:0] flit;
      id = tx_ids.pop_front();
      flit = tx_flits.pop_front();
      tx_accepted++;
      tx_stall_cycles = 0;
      if (flit[33]) begin
        commands[id].started = 1'b1;
        commands[id].first_release = ring_release_count;
        commands[id].core_recent = core_reset_recent();
        commands[id].core_epoch = core_epoch;
      end
      if (pin_low) commands[id].cut = 1'b1;
      if (flit[32]) begin
        commands[id].sent = 1'b1;
        commands[id].sent_ring_cycle = ring_cycle;
        if (commands[id].first_release != ring_release_count) begin
          commands[id].cut = 1'b1;
          commands[id].incomplete = 1'b1;
          resolve_unanswered(id);
          for (int i = 0; i < pending.size(); i++) begin
            if (pending[i] == id) begin
              pending.delete(i);
              break;
            end
          end
        end
      end
    end else if (ring_in_valid && !pin_low) begin
      tx_stall_cycles++;
      if (tx_stall_cycles == 2 * RING_TIMEOUT) fail($sformatf("ring_in_ready low for %0d ring cycles", tx_stall_cycles));
    end

    // ring reset edges
    if (pin_low && ring_low_edges == 1) ring_reset_fell();
    if (!pin_low && ring_was_low) begin
      // nothing sent before the reset can be answered any more
      for (int i = pending.size() - 1; i >= 0; i--) begin
        if (commands[pending[i]].sent && (commands[pending[i]].cut || commands[pending[i]].may_lose)) begin
          resolve_unanswered(pending[i]);
          pending.delete(i);
        end
      end
      ring_release_count++;
      ring_ready_seen = (ring_in_ready === 1'b1);
      ring_ready_check_cycle = ring_cycle + RING_READY_BOUND;
    end
    ring_was_low = pin_low;
    if (ring_ready_check_cycle != 0 && ring_cycle == ring_ready_check_cycle) begin
      if (!ring_ready_seen) fail($sformatf("ring_in_ready did not rise within %0d ring cycles of ring reset release", RING_READY_BOUND));
      ring_ready_check_cycle = 0;
    end

    // response time-outs
    if (pending.size() > 0) begin
      int id;
      id = pending[0];
      if (commands[id].sent && ring_cycle - commands[id].sent_ring_cycle > RING_TIMEOUT) begin
        pending.pop_front();
        if (commands[id].cut || commands[id].may_lose) begin
          resolve_unanswered(id);
        end else begin
          fail($sformatf("no response to ring %s dest %0d bank %0d index %0d seq %0d within %0d ring cycles",
                         commands[id].is_read ? "read" : "write", commands[id].dest, commands[id].bank,
                         commands[id].index, commands[id].seq, RING_TIMEOUT));
          commands[id].done = 1'b1;
        end
      end
    end

    // next flits
    if (tx_flits.size() > 0 && (tx_stop_at < 0 || tx_accepted < tx_stop_at)) begin
      ring_in_valid <= 1'b1;
      ring_in_first <= tx_flits[0][33];
      ring_in_last <= tx_flits[0][32];
      ring_in_data <= tx_flits[0][31:0];
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_first <= random32() & 1;
      ring_in_last <= random32() & 1;
      ring_in_data <= random32();
    end
    if (rx_limit >= 0) ring_out_ready <= (rx_received < rx_limit);
    else ring_out_ready <= (random_below(100) >= rx_stall_percent);
    -> ring_tick;
  end

  // sequencing helpers

  task automatic wait_cycles(int count);
    repeat (count) @(core_tick);
  endtask

  task automatic wait_ring(int count);
    repeat (count) @(ring_tick);
  endtask

  task automatic wait_command(int id);
    longint start;
    start = ring_cycle;
    while (!commands[id].done) begin
      @(ring_tick);
      if (ring_cycle - start > 4 * RING_TIMEOUT) begin
        fail($sformatf("ring command seq %0d never completed", commands[id].seq));
        return;
      end
    end
  endtask

  task automatic wait_ring_idle();
    longint start;
    longint limit;
    start = ring_cycle;
    limit = 400 + 100 * longint'(pending.size());
    while (pending.size() > 0 || tx_flits.size() > 0) begin
      @(ring_tick);
      if (ring_cycle - start > limit) begin
        fail($sformatf("ring still busy, %0d commands pending", pending.size()));
        return;
      end
    end
  endtask

  task automatic write_and_check(int dest, int bank, int index);
    int id;
    id = ring_write(dest, bank, index, scratch_data(bank));
    wait_command(id);
    if (commands[id].status != 0) fail($sformatf("write to tile %0d bank %0d index %0d answered status %0d", dest, bank, index, commands[id].status));
    id = ring_read(dest, bank, index);
    wait_command(id);
    if (commands[id].status != 0) fail($sformatf("read of tile %0d bank %0d index %0d answered status %0d", dest, bank, index, commands[id].status));
  endtask

  function automatic void set_traffic(int p, int rate, bit sequential);
    port_rate[p] = rate;
    port_sequential[p] = sequential;
    port_budget[p] = -1;
    port_position[p] = 0;
  endfunction

  function automatic void stop_traffic();
    for (int p = 0; p < PORTS; p++) port_rate[p] = 0;
  endfunction

  task automatic wait_lists_taken();
    longint start;
    start = core_cycle;
    list_generation++;
    for (int p = 0; p < PORTS; p++) begin
      while (port_holding[p] && port_held_generation[p] != list_generation) begin
        @(core_tick);
        if (core_cycle - start > 2000) begin
          fail("request ports never took the new lookup lists");
          return;
        end
      end
    end
  endtask

  task automatic drain_lookups();
    longint start;
    bit     busy;
    stop_traffic();
    start = core_cycle;
    busy = 1'b1;
    while (busy) begin
      @(core_tick);
      busy = 1'b0;
      for (int p = 0; p < PORTS; p++)
        if (port_holding[p] || port_outstanding[p] > 0) busy = 1'b1;
      if (busy && core_cycle - start > 4000) begin
        for (int p = 0; p < PORTS; p++)
          if (port_holding[p] || port_outstanding[p] > 0)
            fail($sformatf("port %0d not drained: request held %0d, %0d outstanding", p, port_holding[p], port_outstanding[p]));
        return;
      end
    end
  endtask

  // vector files

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic int read_flits(string path);
    int count;
    if (!file_exists(path)) begin
      fail($sformatf("missing vector file %s", path));
      return 0;
    end
    for (int i = 0; i < MAX_WORDS; i++) flit_words[i] = 36'h0;
    $readmemh(path, flit_words);
    count = int'(flit_words[0]);
    if (count <= 0 || count >= MAX_WORDS) begin
      fail($sformatf("%s holds %0d flits", path, count));
      return 0;
    end
    return count;
  endfunction

  int file_ids [$];

  // Sends every packet of a ring file. Marks the words as table words when asked, so scratch writes avoid them.
  function automatic void queue_file_packets(string path, bit table_words);
    int count;
    file_ids.delete();
    count = read_flits(path);
    packet_build.delete();
    for (int i = 1; i <= count; i++) begin
      logic [35:0] flit;
      flit = flit_words[i];
      if (flit[33] && packet_build.size() != 0) begin
        fail($sformatf("%s: packet without a last flit before word %0d", path, i));
        packet_build.delete();
      end
      if (!flit[33] && packet_build.size() == 0) begin
        fail($sformatf("%s: word %0d is outside a packet", path, i));
        continue;
      end
      packet_build.push_back(flit);
      if (flit[32]) begin
        int id;
        id = queue_packet(packet_build);
        file_ids.push_back(id);
        if (commands[id].bad) fail($sformatf("%s: malformed packet ending at word %0d", path, i));
        if (table_words && !commands[id].is_read) begin
          case_written[shadow_key(commands[id].dest, commands[id].bank, commands[id].index)] = 1'b1;
          if (commands[id].dest == SHARD_DEST) begin
            case_shard_index.push_back(int'(commands[id].index));
            case_shard_value.push_back(commands[id].wdata[2:0]);
          end
        end
        packet_build.delete();
      end
    end
    if (packet_build.size() != 0) fail($sformatf("%s ends inside a packet", path));
  endfunction

  function automatic void read_lookups(string path, bit after);
    int count;
    if (!file_exists(path)) begin
      fail($sformatf("missing vector file %s", path));
      return;
    end
    for (int i = 0; i < MAX_WORDS; i++) lookup_words[i] = 128'h0;
    $readmemh(path, lookup_words);
    count = int'(lookup_words[0]);
    if (count <= 0 || count >= MAX_WORDS) begin
      fail($sformatf("%s holds %0d lookups", path, count));
      return;
    end
    for (int i = 1; i <= count; i++) begin
      logic [127:0] word;
      logic [88:0]  name;
      int           key;
      word = lookup_words[i];
      name = {word[24], word[127:104], word[103:40]};
      if (key_lookup.exists(name)) begin
        key = key_lookup[name];
      end else begin
        if (key_count >= MAX_KEYS) begin
          fail("too many lookup vectors");
          return;
        end
        key = key_count;
        key_count++;
        key_lookup[name] = key;
        key_vpc[key] = word[127:104];
        key_addr[key] = word[103:40];
        key_ipv6[key] = word[24];
        key_has_old[key] = 1'b0;
        key_has_new[key] = 1'b0;
        key_old_status[key] = 2'd0;
        key_new_status[key] = 2'd0;
        key_old_nexthop[key] = 24'h0;
        key_new_nexthop[key] = 24'h0;
      end
      if (after) begin
        key_has_new[key] = 1'b1;
        key_new_status[key] = word[33:32];
        key_new_nexthop[key] = word[23:0];
      end else begin
        key_has_old[key] = 1'b1;
        key_old_status[key] = word[33:32];
        key_old_nexthop[key] = word[23:0];
      end
    end
  endfunction

  // Table preload runs the ring clock at 1.2 ns to save simulation time. It stays slower than
  // core_clk and every crossing is a four-phase handshake, so the ratio does not matter there.
  // Every ring command that a run checks goes at the real 10 ns.
  real load_ring_ns = 1.2;

  task automatic ring_speed(bit fast);
    @(ring_tick);
    ring_half = fast ? load_ring_ns / 2.0 : ring_period / 2.0;
  endtask

  task automatic load_case(string name);
    string directory;
    directory = {"tests/cases/", name, "/"};
    ring_speed(1'b1);
    queue_file_packets({directory, "ring.hex"}, 1'b1);
    read_lookups({directory, "lookups.hex"}, 1'b0);
    wait_ring_idle();
    ring_speed(1'b0);
    foreach (file_ids[i])
      if (commands[file_ids[i]].status != 0)
        fail($sformatf("table load of case %s: command %0d answered status %0d", name, i, commands[file_ids[i]].status));
    for (int e = 0; e < 256; e++) case_shard[e] = shard_model[e];
    $display("case %s: %0d table commands, %0d lookups, loaded at %0.1f ns", name, file_ids.size(), key_count, $realtime);
  endtask

  function automatic void keys_all(int p);
    port_keys[p].delete();
    for (int k = 0; k < key_count; k++) port_keys[p].push_back(k);
  endfunction

  function automatic void keys_of_tile(int p, int tile, bit need_old, bit need_new);
    port_keys[p].delete();
    for (int k = 0; k < key_count; k++)
      if (key_tile(k) == tile && (!need_old || key_has_old[k]) && (!need_new || key_has_new[k]))
        port_keys[p].push_back(k);
  endfunction

  function automatic void keys_both(int p);
    port_keys[p].delete();
    for (int k = 0; k < key_count; k++)
      if (key_has_old[k] && key_has_new[k]) port_keys[p].push_back(k);
  endfunction

  function automatic void keys_new(int p);
    port_keys[p].delete();
    for (int k = 0; k < key_count; k++)
      if (key_has_new[k]) port_keys[p].push_back(k);
  endfunction

  function automatic int count_keys_of_tile(int tile);
    int count;
    count = 0;
    for (int k = 0; k < key_count; k++) if (key_tile(k) == tile && key_has_old[k]) count++;
    return count;
  endfunction

  // resets

  task automatic core_reset_fall();
    core_rst_n = 1'b0;
    core_epoch++;
    lost_hold = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      for (int t = 0; t < MAX_TAGS; t++) begin
        if (tag_state[p][t] == 2'd1) begin
          tag_state[p][t] = 2'd2;
          port_outstanding[p]--;
          port_lost[p]++;
        end
      end
    end
    for (int e = 0; e < 256; e++) begin
      shard_model[e] = e[2:0];
      shard_known[e] = 1'b1;
    end
    foreach (pending[i])
      if (commands[pending[i]].dest == SHARD_DEST && !commands[pending[i]].is_read)
        shard_known[commands[pending[i]].index] = 1'b0;
  endtask

  task automatic core_reset_rise();
    core_rst_n = 1'b1;
    core_release_time = $realtime;
    lost_hold = 1'b0;
    lost_release_cycle = core_cycle + LOST_HOLD;
    for (int p = 0; p < PORTS; p++) port_ready_seen[p] = 1'b0;
    ready_check_cycle = core_cycle + READY_BOUND;
  endtask

  // Both pins are driven between clock edges, so that the synchronizers never see a change on their own edge.
  task automatic core_reset_pulse();
    @(core_tick);
    #(0.3 * core_period);
    core_reset_fall();
    #(reset_ns);
    core_reset_rise();
  endtask

  task automatic ring_reset_pulse();
    #(0.37);
    ring_rst_n = 1'b0;
    #(reset_ns);
    ring_rst_n = 1'b1;
  endtask

  // The read is queued while the ring is in reset, so that it is offered in the first cycle after release.
  task automatic ring_reset_then_read(int tile, int bank, int index);
    #(0.37);
    ring_rst_n = 1'b0;
    #(reset_ns - 1.0);
    void'(ring_read(tile, bank, index));
    #(1.0);
    ring_rst_n = 1'b1;
  endtask

  task automatic restore_shard_map();
    for (int i = 0; i < case_shard_index.size(); i++) begin
      int entry;
      entry = case_shard_index[i];
      for (int attempt = 0; attempt < 4; attempt++) begin
        int id;
        id = ring_write(SHARD_DEST, 0, entry, {125'h0, case_shard_value[i]});
        wait_command(id);
        if (shard_known[entry] && shard_model[entry] == case_shard_value[i]) break;
        if (attempt == 3) fail($sformatf("shard entry %0d could not be restored", entry));
      end
    end
  endtask

  task automatic initial_reset();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(ring_phase + reset_ns + 0.41);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    core_release_time = $realtime;
    wait_cycles(2);
    outputs_armed = 1'b1;
    wait_ring(RING_READY_BOUND + 2);
  endtask

  // ring checks shared by several runs

  task automatic check_bad_commands();
    int index;
    int id;
    index = scratch_index(0, 2, 0);
    write_and_check(0, 2, index);
    id = ring_command(1'b0, 9, 2, index, scratch_data(2), 2);
    id = ring_command(1'b0, 15, 0, index, scratch_data(0), 4);
    id = ring_command(1'b0, 0, NEXTHOP_BANK + 1, index, scratch_data(2), 2);
    id = ring_command(1'b0, 0, 2, index, scratch_data(2), 1);
    id = ring_command(1'b0, 0, 2, index, scratch_data(2), 3);
    id = ring_command(1'b0, 0, 0, index, scratch_data(0), 2);
    id = ring_command(1'b0, SHARD_DEST, 0, 0, 128'h7, 2);
    id = ring_command(1'b1, 0, 2, index, scratch_data(2), 1);
    id = ring_command(1'b1, 12, 2, index, 128'h0, 0);
    id = ring_command(1'b1, 0, 15, index, 128'h0, 0);
    id = ring_read(0, 2, index);
    wait_ring_idle();
  endtask

  task automatic check_table_words(int count);
    int checked;
    checked = 0;
    ring_speed(1'b1);
    foreach (case_written[key]) begin
      if (checked >= count) break;
      if (key / 4096 != SHARD_DEST && random_below(4) == 0) begin
        void'(ring_read(key / 4096, (key / 256) % 16, key % 256));
        checked++;
      end
    end
    wait_ring_idle();
    ring_speed(1'b0);
  endtask

  // runs

  // Bucket address and tag of a key, as the tile hashes it
  function automatic logic [31:0] bucket_hash(int bank, logic [23:0] vpc, logic ipv6, logic [63:0] addr);
    logic [7:0]  folded;
    logic [31:0] x;
    logic [31:0] mixed;
    logic [31:0] tenant;
    folded = fold(vpc);
    x = ipv6 ? addr[63:32] : {16'h0000, addr[63:48]};
    if (bank == 0) begin
      mixed = x ^ (x << 8);
      mixed = mixed ^ (mixed >> 13);
      tenant = {vpc, folded ^ {7'b0, ipv6}};
    end else begin
      mixed = x ^ (x >> 8);
      mixed = mixed ^ (mixed << 11);
      tenant = {vpc[11:0], vpc[23:12], folded ^ {ipv6, 7'b0}};
    end
    return mixed ^ tenant;
  endfunction

  // A key whose two bucket words hold only empty roots must miss. This gives a lookup into
  // every tile with a result that needs no table.
  task automatic add_miss_key(int tile);
    logic [23:0] vpc;
    logic [63:0] addr;
    logic [31:0] place0;
    logic [31:0] place1;
    int          key;
    int          id0;
    int          id1;
    vpc = 24'h0;
    for (int v = 24'h5A0000; v < 24'h5A0100; v++) begin
      if (shard_model[fold(v)] == tile) begin
        vpc = v;
        break;
      end
    end
    for (int tries = 0; tries < 64; tries++) begin
      addr = {random32(), random32()};
      place0 = bucket_hash(0, vpc, 1'b1, addr);
      place1 = bucket_hash(1, vpc, 1'b1, addr);
      if (!case_written.exists(shadow_key(tile, 0, place0[7:0])) && !case_written.exists(shadow_key(tile, 1, place1[7:0]))) break;
    end
    id0 = ring_write(tile, 0, place0[7:0], scratch_data(0));
    id1 = ring_write(tile, 1, place1[7:0], scratch_data(1));
    case_written[shadow_key(tile, 0, place0[7:0])] = 1'b1;
    case_written[shadow_key(tile, 1, place1[7:0])] = 1'b1;
    key = key_count;
    key_count++;
    key_vpc[key] = vpc;
    key_addr[key] = addr;
    key_ipv6[key] = 1'b1;
    key_has_old[key] = 1'b1;
    key_old_status[key] = 2'd1;
    key_old_nexthop[key] = 24'h0;
    key_has_new[key] = 1'b0;
    key_new_status[key] = 2'd0;
    key_new_nexthop[key] = 24'h0;
  endtask

  task automatic measure_latency(int key, string what);
    for (int p = 0; p < PORTS; p++) begin
      longint start;
      port_keys[p].delete();
      port_keys[p].push_back(key);
      set_traffic(p, 100, 1'b1);
      port_budget[p] = 1;
      start = core_cycle;
      while (port_budget[p] != 0 || port_holding[p] || port_outstanding[p] != 0) begin
        @(core_tick);
        if (core_cycle - start > RESULT_TIMEOUT + 100) break;
      end
      port_rate[p] = 0;
      $display("latency port %0d tile %0d %s: %0d cycles", p, key_tile(key), what, port_last_latency[p]);
    end
  endtask

  task automatic run_latency();
    int first_miss;
    load_case("update");
    first_miss = key_count;
    ring_speed(1'b1);
    for (int tile = 0; tile < TILES; tile++) add_miss_key(tile);
    wait_ring_idle();
    ring_speed(1'b0);

    for (int tile = 0; tile < TILES; tile++) begin
      int hit;
      hit = -1;
      for (int k = 0; k < first_miss && hit < 0; k++)
        if (key_tile(k) == tile && key_has_old[k] && key_old_status[k] == 2'd0) hit = k;
      if (hit >= 0) measure_latency(hit, "hit");
      measure_latency(first_miss + tile, "miss");
    end
    $display("latency from %0d to %0d cycles", latency_best, latency_worst);
    if (errors == 0) begin
      $display("FIGURE latency_cycles %0d", latency_worst);
      $display("FIGURE levels %0d", LEVELS);
    end
  endtask

  task automatic run_workload();
    bit     tile_seen [TILES];
    longint start;
    realtime start_time;
    load_case("workload");
    for (int t = 0; t < TILES; t++) tile_seen[t] = 1'b0;
    for (int k = 0; k < key_count; k++) begin
      if (!key_ipv6[k]) fail($sformatf("workload vector %0d is not IPv6", k));
      tile_seen[key_tile(k)] = 1'b1;
    end
    for (int t = 0; t < TILES; t++) if (!tile_seen[t]) fail($sformatf("workload vectors never reach tile %0d", t));

    for (int p = 0; p < PORTS; p++) begin
      port_keys[p].delete();
      for (int k = p; k < key_count; k += PORTS) port_keys[p].push_back(k);
      if (port_keys[p].size() == 0) keys_all(p);
      set_traffic(p, 100, 1'b1);
    end
    wait_cycles(WORKLOAD_WARMUP);
    window_accepts = 0;
    window_open = 1'b1;
    start = core_cycle;
    start_time = $realtime;
    wait_cycles(WORKLOAD_WINDOW);
    window_open = 1'b0;
    $display("workload: %0d lookups accepted in %0d cycles", window_accepts, core_cycle - start);
    $display("FIGURE lookups_per_kcycle %0d", window_accepts * 1000 / (core_cycle - start));
    $display("FIGURE power_window_start_ns %0d", longint'(start_time));
    $display("FIGURE power_window_end_ns %0d", longint'($realtime));
    drain_lookups();
  endtask

  task automatic run_table_case(string name, bit bad_commands);
    load_case(name);
    rx_stall_percent = 30;
    if (bad_commands) begin
      ring_speed(1'b1);
      check_bad_commands();
      ring_speed(1'b0);
    end
    check_table_words(8);
    check_every_key(40, 20, 800);
  endtask

  task automatic check_every_key(int base_rate, int rate_step, int random_cycles);
    int total;

    // every vector once, spread over the ports
    for (int p = 0; p < PORTS; p++) begin
      port_keys[p].delete();
      set_traffic(p, base_rate + rate_step * p, 1'b1);
    end
    for (int k = 0; k < key_count; k++) port_keys[random_below(PORTS)].push_back(k);
    total = 0;
    for (int p = 0; p < PORTS; p++) begin
      port_budget[p] = port_keys[p].size();
      total += port_budget[p];
    end
    begin
      longint start;
      start = core_cycle;
      while ((port_budget[0] | port_budget[1] | port_budget[2] | port_budget[3]) != 0 && core_cycle - start < 20 * total + 2000)
        @(core_tick);
    end
    drain_lookups();

    // then at full rate in random order
    for (int p = 0; p < PORTS; p++) begin
      keys_all(p);
      set_traffic(p, 100, 1'b0);
    end
    wait_cycles(random_cycles);
    drain_lookups();
  endtask

  // Reads every shard map entry. The scoreboard compares each with the map it expects.
  task automatic read_shard_map();
    ring_speed(1'b1);
    for (int e = 0; e < 256; e++) void'(ring_read(SHARD_DEST, 0, e));
    wait_ring_idle();
    ring_speed(1'b0);
  endtask

  task automatic run_random();
    read_shard_map();
    load_case("random");
    check_every_key(100, 0, 400);
  endtask

  task automatic measure_hot(int tile, string figure);
    longint start;
    hot_tile = tile;
    wait_cycles(100);
    hot_accepts = 0;
    start = core_cycle;
    wait_cycles(HOT_WINDOW);
    $display("hot tile %0d: %0d lookups accepted in %0d cycles", tile, hot_accepts, core_cycle - start);
    if (figure != "") $display("FIGURE %s %0d", figure, hot_accepts * 1000 / (core_cycle - start));
    if (hot_accepts * 1000 / (core_cycle - start) < HOT_MIN_PER_KCYCLE)
      fail($sformatf("hot tile %0d took %0d lookups per 1000 cycles, expected at least %0d", tile,
                     hot_accepts * 1000 / (core_cycle - start), HOT_MIN_PER_KCYCLE));
    hot_tile = -1;
  endtask

  task automatic measure_ring_bound(int tile);
    int id;
    int worst;
    worst = 0;
    for (int bank = 0; bank <= NEXTHOP_BANK; bank += NEXTHOP_BANK / 2) begin
      int target;
      target = scratch_tile(tile, bank);
      id = ring_write(target, bank, scratch_index(target, bank, 0), scratch_data(bank));
      wait_command(id);
      if (commands[id].latency > worst) worst = commands[id].latency;
    end
    // a forced slot costs at most 16 core cycles of waiting and one more for the holding register
    ring_bound = worst + 6;
    $display("idle write to tile %0d: %0d ring cycles, bound under traffic %0d", tile, worst, ring_bound);
  endtask

  task automatic run_update();
    int update_tile;
    int count;
    load_case("update");
    read_lookups("tests/cases/update/lookups_after.hex", 1'b1);

    count = read_flits("tests/cases/update/update.hex");
    update_tile = (count > 0) ? int'(flit_words[1][27:24]) : 0;
    if (update_tile >= TILES) update_tile = 0;
    measure_ring_bound(update_tile);

    // saturated traffic on all four ports, with table writes beside it
    for (int p = 0; p < PORTS; p++) begin
      keys_all(p);
      set_traffic(p, 100, 1'b0);
    end
    wait_cycles(200);
    write_and_check(update_tile, 2, scratch_index(update_tile, 2, 2));
    write_and_check(scratch_tile(update_tile + 3, 0), 0, scratch_index(scratch_tile(update_tile + 3, 0), 0, 1));

    // hot tile on the updated tile
    for (int p = 0; p < PORTS; p++) begin
      keys_of_tile(p, update_tile, 1'b1, 1'b1);
      if (port_keys[p].size() == 0) fail($sformatf("no lookup vector with old and new results reaches tile %0d", update_tile));
    end
    wait_lists_taken();
    measure_hot(update_tile, "");
    for (int i = 0; i < 2; i++) write_and_check(update_tile, 2 + i, scratch_index(update_tile, 2 + i, 1));

    // the update itself
    phase = 1;
    update_first = commands.size();
    queue_file_packets("tests/cases/update/update.hex", 1'b0);
    update_last = commands.size() - 1;
    update_pending = update_last - update_first + 1;
    wait_ring_idle();
    foreach (file_ids[i])
      if (commands[file_ids[i]].status != 0) fail($sformatf("update command %0d answered status %0d", i, commands[file_ids[i]].status));
    if (phase != 2) fail("update did not complete");
    phase = 2;
    $display("lookups during the update: %0d saw the old result, %0d the new one", between_old, between_new);

    // new results on the hot tile, then everywhere
    wait_cycles(400);
    for (int p = 0; p < PORTS; p++) begin
      keys_new(p);
      set_traffic(p, 100, 1'b0);
    end
    wait_cycles(600);
    drain_lookups();
    ring_bound = 0;
  endtask

  // A node read whose last response flit waits on ring_out, with a shard map read offered
  // behind it from the cycle after the read's header
  task automatic stall_response_tail(int stall);
    int     read_id;
    int     map_id;
    longint waits;
    longint start;
    longint tail_cycle;
    wait_ring_idle();
    waits = rx_last_waits;
    rx_limit = rx_received + 2;
    packet_build.delete();
    packet_build.push_back({4'b0011, 32'h2020_0001});
    read_id = queue_packet(packet_build);
    packet_build.delete();
    packet_build.push_back({4'b0011, 32'h2800_C802});
    map_id = queue_packet(packet_build);

    start = ring_cycle;
    while (rx_last_waits - waits < stall && ring_cycle - start < RING_TIMEOUT) @(ring_tick);
    rx_limit = -1;
    wait_command(read_id);
    wait_command(map_id);

    if (rx_last_waits - waits < stall)
      fail($sformatf("last flit of the read response waited %0d ring cycles on ring_out, expected %0d", rx_last_waits - waits, stall));
    if (!commands[read_id].answered || !commands[map_id].answered) begin
      fail("read or shard map read behind a stalled response got no response");
      return;
    end
    tail_cycle = commands[read_id].sent_ring_cycle + commands[read_id].latency;
    if (commands[map_id].sent_ring_cycle != tail_cycle + 1)
      fail($sformatf("shard map read taken in ring cycle %0d, expected %0d, the cycle after the read response's last flit",
                     commands[map_id].sent_ring_cycle, tail_cycle + 1));
    $display("read response tail held %0d ring cycles, next command taken %0d cycles after it",
             rx_last_waits - waits, commands[map_id].sent_ring_cycle - tail_cycle);
  endtask

  task automatic run_shard();
    load_case("shard");
    read_lookups("tests/cases/shard/lookups_after.hex", 1'b1);
    stall_response_tail(20);
    rx_stall_percent = 20;

    for (int p = 0; p < PORTS; p++) begin
      keys_all(p);
      set_traffic(p, 100, 1'b0);
    end
    wait_cycles(400);

    for (int p = 0; p < PORTS; p++) keys_both(p);
    if (port_keys[0].size() == 0) fail("shard case has no lookup with results before and after");
    wait_lists_taken();
    phase = 1;
    update_first = commands.size();
    queue_file_packets("tests/cases/shard/shard.hex", 1'b0);
    update_last = commands.size() - 1;
    update_pending = update_last - update_first + 1;
    wait_ring_idle();
    foreach (file_ids[i])
      if (commands[file_ids[i]].status != 0) fail($sformatf("shard command %0d answered status %0d", i, commands[file_ids[i]].status));
    if (phase != 2) fail("shard change did not complete");
    phase = 2;
    $display("lookups during the shard change: %0d saw the old result, %0d the new one", between_old, between_new);

    for (int i = update_first; i <= update_last; i++)
      if (commands[i].dest == SHARD_DEST && !commands[i].is_read) void'(ring_read(SHARD_DEST, 0, commands[i].index));
    for (int p = 0; p < PORTS; p++) keys_new(p);
    wait_cycles(600);
    wait_ring_idle();
    drain_lookups();
  endtask

  task automatic cut_write(int tile, int bank, int index, int flits_before, int delay);
    int id;
    longint stop;
    if (delay < 0) begin
      stop = tx_accepted + flits_before;
      tx_stop_at = stop;
      id = ring_write(tile, bank, index, scratch_data(bank));
      while (tx_accepted < stop) @(ring_tick);
      @(ring_tick);
      tx_stop_at = -1;
    end else begin
      id = ring_write(tile, bank, index, scratch_data(bank));
      while (!commands[id].sent) @(ring_tick);
      wait_ring(delay);
    end
    ring_reset_then_read(tile, bank, index);
    wait_ring_idle();
    write_and_check(tile, bank, index);
  endtask

  // A bucket write offered in every cycle across the fall of ring_rst_n, with lead flits taken before it
  task automatic ring_reset_into_write(int tile, int index, int lead);
    longint target;
    longint start;
    longint at_fall;
    target = tx_accepted + lead;
    start = ring_cycle;
    void'(ring_write(tile, 0, index, scratch_data(0)));
    while (tx_accepted < target && ring_cycle - start < RING_TIMEOUT) @(ring_tick);
    ring_fourth_offer = 1'b0;
    at_fall = tx_accepted;
    ring_reset_then_read(tile, 0, index);
    if (!ring_fourth_offer) fail($sformatf("no ring_in flit offered at the fourth ring_clk edge of the reset (lead %0d)", lead));
    $display("ring reset into a bucket write after %0d flits: %0d more taken in the reset", lead, tx_accepted - at_fall);
    wait_ring_idle();
    write_and_check(tile, 0, index);
  endtask

  task automatic cut_read_response(int tile, int bank, int index, int flits_before);
    int id;
    longint start;
    rx_limit = rx_received + flits_before;
    id = ring_read(tile, bank, index);
    start = ring_cycle;
    while (!(rx_received == rx_limit && ring_out_valid === 1'b1) && ring_cycle - start < RING_TIMEOUT) @(ring_tick);
    if (ring_cycle - start >= RING_TIMEOUT) fail("read response never reached ring_out");
    wait_ring(2);
    fork
      ring_reset_then_read(tile, bank, index);
      begin
        #(reset_ns / 2.0);
        rx_limit = -1;
      end
    join
    wait_ring_idle();
    write_and_check(tile, bank, index);
  endtask

  task automatic background_lookups(int rate);
    for (int p = 0; p < PORTS; p++) begin
      keys_all(p);
      set_traffic(p, rate, 1'b0);
    end
  endtask

  task automatic run_ring_reset();
    int baseline;
    int id;
    int tile;
    int index;
    load_case("update");
    background_lookups(60);

    // a bucket write on ring_in, cut before each of its five flits and after the last
    tile = scratch_tile(1, 0);
    index = scratch_index(tile, 0, 0);
    write_and_check(tile, 0, index);
    for (int flits = 0; flits <= 5; flits++) cut_write(tile, 0, index, flits, -1);
    for (int lead = 0; lead < 2; lead++) ring_reset_into_write(tile, index, lead);

    // the same write on its way round the internal ring, to the last tile before the master
    tile = scratch_tile(4, 0);
    index = scratch_index(tile, 0, 0);
    id = ring_write(tile, 0, index, scratch_data(0));
    wait_command(id);
    baseline = commands[id].latency;
    $display("bucket write to tile %0d: %0d ring cycles", tile, baseline);
    for (int step = 0; step < 4; step++) cut_write(tile, 0, index, 0, 1 + step * baseline / 4);

    // a bucket read response while ring_out is sending it
    tile = scratch_tile(6, 1);
    index = scratch_index(tile, 1, 0);
    write_and_check(tile, 1, index);
    for (int flits = 0; flits < 5; flits++) cut_read_response(tile, 1, index, flits);
    drain_lookups();
  endtask

  // keys whose shard entry holds its reset value, so that a core reset leaves their tile
  function automatic void keys_past_reset(int p);
    port_keys[p].delete();
    for (int k = 0; k < key_count; k++) begin
      logic [7:0] entry;
      entry = fold(key_vpc[k]);
      if (key_has_old[k] && case_shard[entry] == entry[2:0]) port_keys[p].push_back(k);
    end
  endfunction

  // Every port offers a new lookup in every cycle, with room in its window, while core_rst_n falls
  task automatic core_reset_under_requests();
    longint accepts [PORTS];
    longint start;
    bit     waiting;
    drain_lookups();
    for (int p = 0; p < PORTS; p++) begin
      keys_past_reset(p);
      if (port_keys[p].size() == 0) begin
        fail("no lookup vector keeps its tile through a core reset");
        return;
      end
      accepts[p] = port_accepts[p];
      set_traffic(p, 100, 1'b0);
    end

    // the pin falls just after an edge in which every port transferred
    start = core_cycle;
    do begin
      @(core_tick);
      waiting = 1'b0;
      for (int p = 0; p < PORTS; p++) if (port_accepts[p] == accepts[p]) waiting = 1'b1;
    end while (waiting && core_cycle - start < 100);
    if (waiting) fail("ports took no lookup before the core reset");
    #(0.3 * core_period);
    for (int p = 0; p < PORTS; p++) begin
      port_fourth_offer[p] = 1'b0;
      accepts[p] = port_accepts[p];
    end
    core_reset_fall();
    #(reset_ns);
    core_reset_rise();
    for (int p = 0; p < PORTS; p++) begin
      if (!port_fourth_offer[p]) fail($sformatf("port %0d offered no lookup at the fourth core_clk edge of the reset", p));
      $display("core reset under full ports: port %0d took %0d lookups in the reset", p, port_accepts[p] - accepts[p]);
    end

    wait_cycles(100);
    restore_shard_map();
  endtask

  task automatic run_core_reset();
    int index;
    int id;
    load_case("shard");
    shard_filter = 1'b1;
    background_lookups(80);
    for (int round = 0; round < 4; round++) void'(ring_write((3 * round + 1) % TILES, 3, scratch_index((3 * round + 1) % TILES, 3, 0), scratch_data(3)));
    wait_ring_idle();

    for (int round = 0; round < 4; round++) begin
      int tile;
      int after_id;
      tile = (3 * round + 1) % TILES;
      wait_cycles(100 + random_below(300));

      // a write on its way when the reset comes
      index = scratch_index(tile, 3, 0);
      id = ring_write(tile, 3, index, scratch_data(3));
      while (!commands[id].sent) @(core_tick);
      wait_cycles(80 * round + random_below(80));
      @(core_tick);
      #(0.3 * core_period);
      core_reset_fall();
      #(reset_ns - 1.0);

      // another command ready for the first ring cycle after release
      after_id = ring_write(tile, 4, scratch_index(tile, 4, 0), scratch_data(4));
      #(1.0);
      core_reset_rise();

      wait_command(id);
      if (!commands[id].answered) fail("write cut by core reset got no response");
      $display("core reset %0d: cut write answered status %0d", round, commands[id].status);
      wait_command(after_id);
      void'(ring_read(tile, 3, index));
      void'(ring_read(tile, 4, scratch_index(tile, 4, 0)));
      wait_ring_idle();
      restore_shard_map();
      write_and_check(tile, 3, index);
    end

    core_reset_under_requests();
    background_lookups(80);
    wait_cycles(300);
    write_and_check(5, NEXTHOP_BANK, scratch_index(5, NEXTHOP_BANK, 0));
    drain_lookups();
  endtask

  task automatic run_reset_both();
    load_case("shard");
    shard_filter = 1'b1;
    for (int round = 0; round < 2; round++) begin
      int length;
      int tile;
      int bank;
      background_lookups(30 + random_below(70));
      length = 200 + random_below(1500);
      for (int i = 0; i < 6; i++) begin
        bank = random_below(NEXTHOP_BANK + 1);
        tile = scratch_tile(random_below(TILES), bank);
        if (random_below(2) == 0) void'(ring_write(tile, bank, scratch_index(tile, bank, 0), scratch_data(bank)));
        else void'(ring_read(tile, bank, scratch_index(tile, bank, 0)));
      end
      wait_cycles(length);

      // both pins together, with a lookup held and a ring command queued for the first cycles after release
      bank = 2 + random_below(LEVELS);
      tile = random_below(TILES);
      #(0.37);
      ring_rst_n = 1'b0;
      core_reset_fall();
      #(reset_ns - 1.0);
      void'(ring_read(tile, bank, scratch_index(tile, bank, 0)));
      #(1.0);
      ring_rst_n = 1'b1;
      core_reset_rise();

      wait_ring_idle();
      restore_shard_map();
      bank = random_below(NEXTHOP_BANK + 1);
      tile = scratch_tile(random_below(TILES), bank);
      write_and_check(tile, bank, scratch_index(tile, bank, 1));
      wait_cycles(200);
    end
    drain_lookups();
  endtask

  int xfer_status = 0;

  task automatic xfer_write(int tile, int bank, int index, int delay, bit core_side, bit read_back);
    int id;
    id = ring_write(tile, bank, index, scratch_data(bank));
    while (!commands[id].sent) @(core_tick);
    wait_cycles(delay);
    if (core_side) begin
      core_reset_pulse();
      wait_command(id);
      if (!commands[id].answered) fail($sformatf("write cut by core reset %0d cycles after its last flit got no response", delay));
      xfer_status = commands[id].status;
    end else begin
      @(core_tick);
      ring_reset_pulse();
    end
    if (read_back) void'(ring_read(tile, bank, index));
    wait_ring_idle();
  endtask

  task automatic run_reset_xfer();
    int tile;
    int bank;
    int index;
    int id;
    int response;
    int last_cancel;
    int first;
    int last;
    longint start;
    load_case("update");
    shard_filter = 1'b1;
    tile = 4;
    bank = 2 + LEVELS / 2;
    index = scratch_index(tile, bank, 0);
    background_lookups(10);
    write_and_check(tile, bank, index);

    id = ring_write(tile, bank, index, scratch_data(bank));
    while (!commands[id].sent) @(core_tick);
    start = core_cycle;
    wait_command(id);
    response = int'(core_cycle - start);

    // A core reset that the ring node sees before the acknowledge cancels the write (status 1).
    // A binary search finds the last delay that still cancels, which marks the acknowledge.
    first = 0;
    last = response;
    while (last - first > 1) begin
      int middle;
      middle = (first + last) / 2;
      xfer_write(tile, bank, index, middle, 1'b1, 1'b0);
      if (xfer_status == 1) first = middle;
      else last = middle;
    end
    last_cancel = first;
    if (last_cancel == 0) begin
      xfer_write(tile, bank, index, 0, 1'b1, 1'b0);
      if (xfer_status != 1) fail("no core reset cancelled a write to a node bank");
    end
    $display("node write to tile %0d: response %0d core cycles after the last flit, last cancel at %0d",
             tile, response, last_cancel);

    // Every core cycle near the acknowledge, where the core side makes its access and raises ack.
    // Further out each side waits on a synchronizer, so every fourth cycle still meets each ring cycle.
    first = (last_cancel > 32) ? last_cancel - 32 : 0;
    last = last_cancel + 40;
    for (int delay = first; delay <= last; delay++) begin
      if ((delay < last_cancel - 8 || delay > last_cancel + 8) && delay % 4 != 0) continue;
      xfer_write(tile, bank, index, delay, 1'b1, delay % 8 == 0);
    end
    restore_shard_map();
    write_and_check(tile, bank, index);

    // A ring reset acts on ring_clk edges, so a step of eight core cycles still lands in every ring cycle of the sweep.
    for (int delay = first; delay <= last; delay += 8) xfer_write(tile, bank, index, delay, 1'b0, 1'b1);
    write_and_check(tile, bank, index);
    write_and_check(0, bank, scratch_index(0, bank, 0));
    drain_lookups();
  endtask

  task automatic run_hot();
    int best;
    int hot;
    int other;
    load_case("update");
    best = 0;
    hot = 0;
    other = -1;
    for (int t = 0; t < TILES; t++) begin
      int count;
      count = count_keys_of_tile(t);
      if (count > best) begin
        if (best > 0) other = hot;
        best = count;
        hot = t;
      end else if (count > 0 && other < 0) begin
        other = t;
      end
    end
    if (best == 0 || other < 0) begin
      fail("hot run needs lookups into two tiles");
      return;
    end
    measure_ring_bound(hot);

    for (int p = 0; p < PORTS; p++) begin
      keys_of_tile(p, hot, 1'b1, 1'b0);
      set_traffic(p, 100, 1'b0);
    end
    measure_hot(hot, "hot_lookups_per_kcycle");

    // Port 0 alternates between the hot tile and another one, so a lookup held back by a forced
    // slot can reach the result buffer in the same cycle as the next one from port 0.
    port_keys[0].delete();
    for (int k = 0; k < key_count; k++) begin
      if (key_tile(k) == hot && key_has_old[k]) begin
        port_keys[0].push_back(k);
        for (int j = 0; j < key_count; j++) begin
          if (key_tile(j) == other && key_has_old[j]) begin
            port_keys[0].push_back(j);
            break;
          end
        end
      end
    end
    set_traffic(0, 100, 1'b1);
    wait_lists_taken();
    for (int i = 0; i < 8; i++) begin
      int id;
      id = ring_write(hot, 2 + i, scratch_index(hot, 2 + i, 1), scratch_data(2 + i));
      wait_command(id);
    end
    $display("writes under a hot tile: worst %0d ring cycles, bound %0d", ring_latency_worst, ring_bound);
    drain_lookups();
    ring_bound = 0;
  endtask

  // run selection

  task automatic finish_run();
    stop_traffic();
    drain_lookups();
    wait_ring_idle();
    wait_cycles(LOST_HOLD + 100);
    for (int p = 0; p < PORTS; p++)
      if (port_outstanding[p] != 0) fail($sformatf("port %0d ended with %0d lookups outstanding", p, port_outstanding[p]));
    $display("checked %0d results, %0d lookups lost to core reset, %0d ring commands", results_checked, results_lost, commands.size());
    $display("FIGURE cycles %0d", core_cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  initial begin
    longint watchdog_ns;
    if (!$value$plusargs("test=%s", test_name)) test_name = "prefixes";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    if (!$value$plusargs("load_ring_ns=%f", load_ring_ns)) load_ring_ns = 1.2;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
    void'(random32());

    // The ring clock drifts against the core clock by a few picoseconds per period, so the
    // crossings see every phase over a run. The reset run also takes a random start phase.
    ring_period = 10.0 + 0.002 * (seed % 5);
    ring_phase = 3.3;
    if (test_name == "reset_both") ring_phase = 0.5 + 0.001 * random_below(9000);
    reset_ns = 8.0 * ring_period;
    ring_half = ring_period / 2.0;

    case (test_name)
      "workload", "latency": watchdog_ns = 3_000_000;
      "reset_xfer": watchdog_ns = 8_000_000;
      default: watchdog_ns = 4_000_000;
    endcase
    $display("test %s seed %0d core period %0.3f ns ring period %0.3f ns", test_name, seed, core_period, ring_period);

    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(ring_phase);
        forever #(ring_half) ring_clk = ~ring_clk;
      end
      begin
        #(watchdog_ns * 1.0);
        $display("BENCH FAIL: watchdog after %0d ns", watchdog_ns);
        $finish;
      end
    join_none

    initial_reset();
    case (test_name)
      "latency":    run_latency();
      "workload":   run_workload();
      "prefixes":   run_table_case("prefixes", 1'b1);
      "isolation":  run_table_case("isolation", 1'b0);
      "random":     run_random();
      "update":     run_update();
      "shard":      run_shard();
      "ring_reset": run_ring_reset();
      "core_reset": run_core_reset();
      "reset_both": run_reset_both();
      "reset_xfer": run_reset_xfer();
      "hot":        run_hot();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
