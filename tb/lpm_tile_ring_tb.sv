`timescale 1ns/1ps

// Self-checking testbench of one lpm_tile's ring ports
module lpm_tile_ring_tb;

  localparam int LEVELS = 10;
  localparam int NEXTHOP_BANK = 2 + LEVELS;
  localparam int RING_READY_BOUND = 8;
  localparam int CORE_SETTLE = 12;
  localparam int PROGRESS_LIMIT = 400;
  localparam int IDLE_LIMIT = 20000;
  localparam int ERROR_LIMIT = 5;

  // first, last and data of one flit
  typedef logic [33:0] flit_t;

  // clocks and pins

  real core_period = 1.0;
  real ring_period = 10.0;
  real ring_phase = 3.3;
  real reset_ns = 80.0;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic        req_valid = 1'b0;
  logic        req_ipv6 = 1'b0;
  logic [23:0] req_vpc = 24'h0;
  logic [63:0] req_addr = 64'h0;
  logic [9:0]  req_tag = 10'h0;
  logic [1:0]  req_port = 2'h0;
  wire         req_credit;
  wire         res_valid;
  wire  [23:0] res_nexthop;
  wire  [1:0]  res_status;
  wire  [9:0]  res_tag;
  wire  [1:0]  res_port;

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
  logic [7:0]  scan_in = 8'h0;
  wire  [7:0]  scan_out;

  lpm_tile dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .req_valid      (req_valid),
    .req_ipv6       (req_ipv6),
    .req_vpc        (req_vpc),
    .req_addr       (req_addr),
    .req_tag        (req_tag),
    .req_port       (req_port),
    .req_credit     (req_credit),
    .res_valid      (res_valid),
    .res_nexthop    (res_nexthop),
    .res_status     (res_status),
    .res_tag        (res_tag),
    .res_port       (res_port),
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
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_enable    (scan_enable),
    .test_mode      (test_mode)
  );

  // run state

  string       test_name = "";
  int          seed = 1;
  int          errors = 0;
  bit          armed = 1'b0;
  longint      core_cycle = 0;
  longint      ring_cycle = 0;
  event        ring_tick;
  int unsigned random_state = 32'h1234_5678;
  int unsigned noise_state = 32'h8765_4321;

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

  // The core side draws its own noise, so that edges of the two clocks in one time step
  // cannot reorder the ring traffic.
  function automatic int unsigned noise32();
    noise_state = noise_state ^ (noise_state << 13);
    noise_state = noise_state ^ (noise_state >> 17);
    noise_state = noise_state ^ (noise_state << 5);
    return noise_state;
  endfunction

  function automatic void fail(string message);
    if (errors >= ERROR_LIMIT) return;
    errors++;
    $display("BENCH FAIL: %s (ring cycle %0d, %0.3f ns)", message, ring_cycle, $realtime);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // word model of the tile's banks

  logic [127:0] word_model [int];
  int           written_keys [$];
  bit           core_off = 1'b0;
  logic [7:0]   next_seq = 8'h00;

  function automatic int word_key(int bank, int index);
    return bank * 256 + index;
  endfunction

  function automatic int data_flits(int bank);
    return (bank < 2) ? 4 : 2;
  endfunction

  function automatic logic [31:0] header(int op, int dest, int bank, int status, int index, logic [7:0] seq);
    return {op[3:0], dest[3:0], bank[3:0], status[3:0], index[7:0], seq};
  endfunction

  function automatic logic [7:0] take_seq();
    next_seq = next_seq + 8'd1;
    return next_seq;
  endfunction

  function automatic logic [31:0] word_with_top(bit top);
    logic [31:0] word;
    word = random32();
    word[31] = top;
    return word;
  endfunction

  // Bit i of tops sets bit 31 of data flit i, the rest is random.
  function automatic logic [127:0] word_with_tops(int bank, int tops);
    logic [127:0] value;
    for (int i = 0; i < 4; i++) value[32 * i +: 32] = word_with_top(tops[i]);
    if (bank >= 2) value[127:64] = 64'h0;
    return value;
  endfunction

  // expected ring_out flits

  flit_t  expect_flits [$];
  string  expect_notes [$];
  longint packets_in = 0;
  longint packets_claimed = 0;
  longint packets_forwarded = 0;
  longint flits_in = 0;
  longint flits_out = 0;

  function automatic void expect_flit(flit_t flit, string note);
    expect_flits.push_back(flit);
    expect_notes.push_back(note);
  endfunction

  // Forwarding may start before the packet has arrived whole, so a forwarded flit is expected
  // as soon as it transfers on ring_in.
  function automatic bit passes_on(logic [31:0] head);
    return head[31:28] >= 4'd8 || head[27:24] != 4'd0;
  endfunction

  function automatic void forward_flit(flit_t flit, int position, logic [31:0] head);
    if (position == 0 && head[31:28] < 4'd8) flit[27:24] = head[27:24] - 4'd1;
    expect_flit(flit, $sformatf("forwarded packet %08h flit %0d", head, position));
  endfunction

  // Called when the last flit of a claimed command transfers on ring_in.
  function automatic void claimed_command(flit_t packet [$]);
    logic [31:0]  head;
    int           op;
    int           bank;
    int           index;
    int           status;
    int           key;
    logic [127:0] value;
    string        kind;
    string        what;

    head = packet[0][31:0];
    op = int'(head[31:28]);
    bank = int'(head[23:20]);
    index = int'(head[15:8]);
    packets_claimed++;
    if (op != 1 && op != 2) fail($sformatf("bench sent unsupported command %08h", head));
    if (bank > NEXTHOP_BANK) status = 2;
    else if (core_off) status = 1;
    else status = 0;
    if (status != 2 && op == 1 && packet.size() != 1 + data_flits(bank))
      fail($sformatf("bench sent write %08h with %0d data flits", head, packet.size() - 1));
    kind = "read";
    if (op == 1) kind = "write";
    what = $sformatf("%s bank %0d index %0d seq %0d", kind, bank, index, head[7:0]);
    key = word_key(bank, index);

    if (op == 2 && status == 0) begin
      if (!word_model.exists(key)) begin
        fail($sformatf("bench read bank %0d index %0d before writing it", bank, index));
        value = 128'h0;
      end else begin
        value = word_model[key];
      end
      expect_flit({1'b1, 1'b0, header(10, 0, bank, 0, index, head[7:0])}, {what, " response header"});
      for (int i = 0; i < data_flits(bank); i++)
        expect_flit({1'b0, i == data_flits(bank) - 1, value[32 * i +: 32]}, $sformatf("%s data flit %0d", what, i));
      return;
    end

    expect_flit({1'b1, 1'b1, header(op + 8, 0, bank, status, index, head[7:0])},
                $sformatf("%s response, status %0d", what, status));
    if (op == 1 && status == 0) begin
      value = 128'h0;
      for (int i = 0; i < data_flits(bank); i++) value[32 * i +: 32] = packet[1 + i][31:0];
      if (!word_model.exists(key)) written_keys.push_back(key);
      word_model[key] = value;
    end
  endfunction

  // ring_in sender

  flit_t tx_flits [$];
  int    tx_idle [$];
  int    tx_gap_percent = 0;
  flit_t in_packet [$];
  bit    in_framing = 1'b0;
  longint in_blocked_cycles = 0;
  longint in_blocked_run = 0;
  longint in_blocked_longest = 0;

  function automatic int next_idle();
    if (tx_gap_percent > 0 && random_below(100) < tx_gap_percent) return 1 + random_below(4);
    return 0;
  endfunction

  function automatic void queue_packet(logic [31:0] head, logic [31:0] words [$]);
    tx_flits.push_back({1'b1, words.size() == 0, head});
    tx_idle.push_back(next_idle());
    foreach (words[i]) begin
      tx_flits.push_back({1'b0, i == words.size() - 1, words[i]});
      tx_idle.push_back(next_idle());
    end
  endfunction

  function automatic void write_word(int bank, int index, logic [127:0] value);
    logic [31:0] words [$];
    for (int i = 0; i < data_flits(bank); i++) words.push_back(value[32 * i +: 32]);
    queue_packet(header(1, 0, bank, random_below(16), index, take_seq()), words);
  endfunction

  function automatic void read_word(int bank, int index);
    logic [31:0] words [$];
    queue_packet(header(2, 0, bank, random_below(16), index, take_seq()), words);
  endfunction

  function automatic void read_key(int key);
    read_word(key / 256, key % 256);
  endfunction

  function automatic int random_written_key();
    if (written_keys.size() == 0) return -1;
    return written_keys[random_below(written_keys.size())];
  endfunction

  // A bank number above the tile's last bank is a bad command (status 2).
  function automatic void bad_bank_command(bit is_read);
    logic [31:0] words [$];
    int bank;
    bank = NEXTHOP_BANK + 1 + random_below(15 - NEXTHOP_BANK);
    if (!is_read) for (int i = 0; i < 2 + 2 * random_below(2); i++) words.push_back(random32());
    queue_packet(header(is_read ? 2 : 1, 0, bank, random_below(16), random_below(256), take_seq()), words);
  endfunction

  // A packet for another hop: a command with dest 1 to 15, or a response with any dest.
  // Bit i of tops sets bit 31 of data flit i.
  function automatic void pass_packet(bit response, int length, int tops);
    logic [31:0] words [$];
    int op;
    int dest;
    op = response ? 8 + random_below(8) : random_below(8);
    dest = response ? random_below(16) : 1 + random_below(15);
    for (int i = 0; i < length - 1; i++) words.push_back(word_with_top(tops[i]));
    queue_packet(header(op, dest, random_below(16), random_below(16), random_below(256), random32() & 8'hFF), words);
  endfunction

  function automatic void random_pass_packet();
    pass_packet(random_below(2), 1 + random_below(5), random32());
  endfunction

  function automatic void random_write();
    int bank;
    int key;
    bank = random_below(NEXTHOP_BANK + 1);
    key = random_written_key();
    // rewrite a known word now and then
    if (key >= 0 && random_below(4) == 0) bank = key / 256;
    if (key >= 0 && bank == key / 256) write_word(bank, key % 256, word_with_tops(bank, random32()));
    else write_word(bank, random_below(256), word_with_tops(bank, random32()));
  endfunction

  function automatic void random_packet();
    int pick;
    pick = random_below(100);
    if (pick < 30 || written_keys.size() == 0) random_write();
    else if (pick < 55) read_key(random_written_key());
    else if (pick < 95) random_pass_packet();
    else bad_bank_command(random_below(2));
  endfunction

  // ring_out receiver

  typedef enum int {READY_ALWAYS, READY_PATTERN, READY_RANDOM} ready_mode_t;

  ready_mode_t ready_mode = READY_ALWAYS;
  bit          ready_pattern [$];
  int          ready_position = 0;
  int          ready_stall_percent = 0;
  int          ready_burst_percent = 0;
  int          ready_burst_max = 1;
  int          ready_hold = 0;
  int          trigger_position = -1;
  int          trigger_length = 0;

  int     out_position = 0;
  bit     out_framing = 1'b0;
  bit     out_stalled = 1'b0;
  flit_t  out_previous = '0;
  longint progress_cycle = 0;
  longint held_cycles = 0;
  longint held_accepts = 0;
  longint held_accepts_most = 0;
  longint out_stall_cycles = 0;

  function automatic void ready_always();
    ready_mode = READY_ALWAYS;
    trigger_position = -1;
  endfunction

  function automatic void ready_from(string pattern);
    ready_pattern.delete();
    for (int i = 0; i < pattern.len(); i++) ready_pattern.push_back(pattern[i] == "1");
    ready_position = 0;
    ready_mode = READY_PATTERN;
    trigger_position = -1;
  endfunction

  function automatic void ready_random(int stall_percent, int burst_percent, int burst_max);
    ready_mode = READY_RANDOM;
    ready_stall_percent = stall_percent;
    ready_burst_percent = burst_percent;
    ready_burst_max = burst_max;
    trigger_position = -1;
  endfunction

  // Drops ring_out_ready for length cycles after every flit at this position of a packet.
  function automatic void ready_trigger(int position, int length);
    trigger_position = position;
    trigger_length = length;
  endfunction

  function automatic bit next_out_ready();
    bit ready;
    if (ready_hold > 0) begin
      ready_hold--;
      return 1'b0;
    end
    case (ready_mode)
      READY_PATTERN: begin
        ready = ready_pattern[ready_position];
        ready_position = (ready_position + 1) % ready_pattern.size();
      end
      READY_RANDOM: begin
        if (ready_burst_percent > 0 && random_below(100) < ready_burst_percent) begin
          ready_hold = random_below(ready_burst_max);
          ready = 1'b0;
        end else begin
          ready = (random_below(100) >= ready_stall_percent);
        end
      end
      default: ready = 1'b1;
    endcase
    return ready;
  endfunction

  function automatic void take_output(flit_t flit);
    flit_t expected;
    string note;
    flits_out++;
    progress_cycle = ring_cycle;

    // framing
    if (flit[33]) begin
      if (out_framing) fail($sformatf("ring_out started a packet inside another (%08h)", flit[31:0]));
      out_position = 0;
    end else if (!out_framing) begin
      fail($sformatf("ring_out data flit %08h outside a packet", flit[31:0]));
    end
    out_framing = !flit[32];
    if (out_position >= 5) fail("ring_out packet longer than five flits");

    if (expect_flits.size() == 0) begin
      fail($sformatf("ring_out flit first %b last %b data %08h with nothing expected", flit[33], flit[32], flit[31:0]));
    end else begin
      expected = expect_flits.pop_front();
      note = expect_notes.pop_front();
      if (flit !== expected)
        fail($sformatf("%s: got first %b last %b data %08h, expected first %b last %b data %08h",
                       note, flit[33], flit[32], flit[31:0], expected[33], expected[32], expected[31:0]));
    end

    if (trigger_position >= 0 && out_position == trigger_position) ready_hold = trigger_length;
    out_position++;
  endfunction

  function automatic void take_input();
    flit_t flit;
    flit = tx_flits.pop_front();
    void'(tx_idle.pop_front());
    flits_in++;
    progress_cycle = ring_cycle;
    if ({ring_in_first, ring_in_last, ring_in_data} !== flit) fail("bench drove a flit other than the queued one");
    if (held_cycles > 0) held_accepts++;
    if (flit[33]) begin
      if (in_framing) fail("bench started a packet inside another");
      in_packet.delete();
    end
    in_packet.push_back(flit);
    in_framing = !flit[32];
    if (passes_on(in_packet[0][31:0])) forward_flit(flit, in_packet.size() - 1, in_packet[0][31:0]);
    if (flit[32]) begin
      packets_in++;
      if (passes_on(in_packet[0][31:0])) packets_forwarded++;
      else claimed_command(in_packet);
      in_packet.delete();
    end
  endfunction

  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;

    // ring_out
    if (armed) begin
      if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) fail("ring_out_valid is unknown");
      if (ring_in_ready !== 1'b0 && ring_in_ready !== 1'b1) fail("ring_in_ready is unknown");
      if (out_stalled && (ring_out_valid !== 1'b1 || {ring_out_first, ring_out_last, ring_out_data} !== out_previous))
        fail($sformatf("ring_out dropped or changed flit %08h before it transferred", out_previous[31:0]));
      if (ring_out_valid === 1'b1 && ring_out_ready) take_output({ring_out_first, ring_out_last, ring_out_data});
      out_stalled = (ring_out_valid === 1'b1 && !ring_out_ready);
      out_previous = {ring_out_first, ring_out_last, ring_out_data};
      if (out_stalled) out_stall_cycles++;
    end

    // ring_in, a transfer only with ready high
    if (ring_in_valid && ring_in_ready === 1'b1) begin
      take_input();
      in_blocked_run = 0;
    end else if (ring_in_valid) begin
      in_blocked_cycles++;
      in_blocked_run++;
      if (in_blocked_run > in_blocked_longest) in_blocked_longest = in_blocked_run;
    end

    // flits taken while ring_out_ready stays low
    if (!ring_out_ready) begin
      held_cycles++;
      if (held_accepts > held_accepts_most) held_accepts_most = held_accepts;
    end else begin
      held_cycles = 0;
      held_accepts = 0;
    end

    if ((expect_flits.size() > 0 || tx_flits.size() > 0) && ring_cycle - progress_cycle > PROGRESS_LIMIT) begin
      fail($sformatf("no flit moved for %0d ring cycles, %0d flits to send, %0d expected",
                     PROGRESS_LIMIT, tx_flits.size(), expect_flits.size()));
      progress_cycle = ring_cycle;
    end

    // next flit, held until it transfers
    if (ring_in_valid && ring_in_ready !== 1'b1) begin
    end else if (tx_flits.size() > 0 && tx_idle[0] == 0) begin
      ring_in_valid <= 1'b1;
      ring_in_first <= tx_flits[0][33];
      ring_in_last <= tx_flits[0][32];
      ring_in_data <= tx_flits[0][31:0];
    end else begin
      if (tx_flits.size() > 0) tx_idle[0] = tx_idle[0] - 1;
      ring_in_valid <= 1'b0;
      ring_in_first <= random32() & 1;
      ring_in_last <= random32() & 1;
      ring_in_data <= random32();
    end
    ring_out_ready <= armed ? next_out_ready() : 1'b0;
    -> ring_tick;
  end

  // core side, idle

  always @(posedge core_clk) begin
    core_cycle = core_cycle + 1;
    if (armed && core_rst_n === 1'b1) begin
      if (res_valid !== 1'b0) fail($sformatf("res_valid is %b with no lookup sent", res_valid));
      if (req_credit !== 1'b0) fail($sformatf("req_credit is %b with no lookup sent", req_credit));
    end
    req_ipv6 <= noise32() & 1;
    req_vpc <= noise32();
    req_addr <= {noise32(), noise32()};
    req_tag <= noise32();
    req_port <= noise32();
  end

  // sequencing helpers

  task automatic wait_ring(int count);
    repeat (count) @(ring_tick);
  endtask

  task automatic wait_idle();
    longint start;
    start = ring_cycle;
    while (tx_flits.size() > 0 || expect_flits.size() > 0) begin
      @(ring_tick);
      if (ring_cycle - start > IDLE_LIMIT) begin
        fail($sformatf("ring not idle after %0d cycles, %0d flits to send, %0d expected",
                       IDLE_LIMIT, tx_flits.size(), expect_flits.size()));
        return;
      end
    end
  endtask

  // Keeps the bench from queueing far ahead of the tile.
  task automatic wait_backlog(int flits);
    while (tx_flits.size() > flits) @(ring_tick);
  endtask

  task automatic initial_reset();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(ring_phase + reset_ns + 1.0);
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    @(ring_tick);
    @(ring_tick);
    ring_rst_n <= 1'b1;
    @(ring_tick);
    armed = 1'b1;
    for (int i = 0; i <= RING_READY_BOUND && ring_in_ready !== 1'b1; i++) @(ring_tick);
    if (ring_in_ready !== 1'b1) fail($sformatf("ring_in_ready did not rise within %0d ring cycles of reset", RING_READY_BOUND));
    wait_ring(CORE_SETTLE);
  endtask

  // Commands during a core reset are answered with status 1 and leave every word as it was.
  task automatic core_reset_commands(int count);
    int keys [$];
    wait_idle();
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    wait_ring(CORE_SETTLE);
    core_off = 1'b1;
    for (int i = 0; i < count; i++) begin
      int key;
      key = random_written_key();
      case (random_below(4))
        0: begin
          write_word(key / 256, key % 256, word_with_tops(key / 256, random32()));
          keys.push_back(key);
        end
        1: read_key(key);
        2: bad_bank_command(random_below(2));
        default: random_pass_packet();
      endcase
    end
    wait_idle();
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    wait_ring(CORE_SETTLE);
    core_off = 1'b0;
    foreach (keys[i]) read_key(keys[i]);
    wait_idle();
  endtask

  task automatic read_all_written();
    foreach (written_keys[i]) read_key(written_keys[i]);
    wait_idle();
  endtask

  // runs

  task automatic run_back_to_back();
    int key;
    ready_always();
    tx_gap_percent = 0;

    // every bank, written and then read back without a gap
    for (int bank = 0; bank <= NEXTHOP_BANK; bank++)
      for (int n = 0; n < 3; n++)
        write_word(bank, (17 * bank + 85 * n + 3) % 256, word_with_tops(bank, n == 0 ? 4'b0101 : n == 1 ? 4'b1010 : 4'b0011));
    for (int bank = 0; bank <= NEXTHOP_BANK; bank++)
      for (int n = 0; n < 3; n++)
        read_word(bank, (17 * bank + 85 * n + 3) % 256);
    wait_idle();

    // each bit-31 pairing of the two flits that wait behind a claimed command
    for (int round = 0; round < 16; round++) begin
      key = random_written_key();
      if (round % 2 == 0) write_word(key / 256, key % 256, word_with_tops(key / 256, random32()));
      else read_key(key);
      pass_packet(round[1], 2 + round / 4, round[2] ? 32'hFFFF_FFFE : 32'h0000_0001);
    end
    for (int tops = 0; tops < 16; tops++) write_word(tops % 2, 200 + tops, word_with_tops(0, tops));
    for (int tops = 0; tops < 16; tops++) read_word(tops % 2, 200 + tops);
    wait_idle();

    // forwarded stream, then single-flit packets
    for (int i = 0; i < 40; i++) random_pass_packet();
    for (int i = 0; i < 40; i++) begin
      case (random_below(3))
        0: read_key(random_written_key());
        1: pass_packet(1'b0, 1, 0);
        default: pass_packet(1'b1, 1, 0);
      endcase
    end
    wait_idle();

    // bank check of the tile
    for (int i = 0; i < 6; i++) bad_bank_command(i % 2);
    for (int i = 0; i < 6; i++) random_packet();
    wait_idle();

    core_reset_commands(24);
    read_all_written();
  endtask

  task automatic run_backpressure();
    string patterns [$];
    string drains [$];
    int wide_keys [$];
    longint blocked;

    ready_always();
    tx_gap_percent = 0;
    for (int i = 0; i < 8; i++) begin
      write_word(i % 2, 16 * i + 5, word_with_tops(0, random32()));
      wide_keys.push_back(word_key(i % 2, 16 * i + 5));
    end
    for (int i = 0; i < 30; i++) random_write();
    wait_idle();

    // fixed patterns on ring_out_ready, traffic back to back
    patterns = '{"10", "01", "110", "1110", "100", "0001", "1000000", "11011", "0011", "1000000001"};
    foreach (patterns[p]) begin
      ready_from(patterns[p]);
      for (int i = 0; i < 14; i++) random_packet();
      wait_idle();
    end

    // ring_out held while flits keep arriving, so the input buffer fills, then drained
    drains = '{"1", "10", "100", "110", "01", "1000"};
    foreach (drains[d]) begin
      ready_from("0");
      blocked = in_blocked_cycles;
      for (int i = 0; i < 6; i++) pass_packet(i % 2, 3 + (i + d) % 3, d[0] ? 32'hAAAA_AAAA : 32'h5555_5555);
      wait_ring(30);
      if (in_blocked_cycles == blocked) fail("ring_in_ready stayed high with ring_out held");
      ready_from(drains[d]);
      wait_idle();
    end

    // the same behind a claimed command whose response is held
    foreach (drains[d]) begin
      int key;
      ready_from("0");
      blocked = in_blocked_cycles;
      key = random_written_key();
      if (d % 2 == 0) read_key(key);
      else write_word(key / 256, key % 256, word_with_tops(key / 256, d[1] ? 4'b1001 : 4'b0110));
      pass_packet(d[0], 4, 32'h0000_0005);
      read_key(random_written_key());
      pass_packet(!d[0], 5, 32'h0000_000A);
      wait_ring(60);
      if (in_blocked_cycles == blocked) fail("ring_in_ready stayed high behind a held response");
      ready_from(drains[d]);
      wait_idle();
    end

    // ring_out_ready dropped inside packets, mostly five-flit read responses
    for (int position = 0; position < 5; position++) begin
      for (int l = 0; l < 3; l++) begin
        ready_always();
        ready_trigger(position, (l == 0) ? 1 : (l == 1) ? 2 : 5);
        for (int i = 0; i < 6; i++) begin
          if (i % 3 == 2) random_pass_packet();
          else read_key(wide_keys[random_below(wide_keys.size())]);
        end
        wait_idle();
      end
    end

    // random stalls, short and long
    ready_random(30, 5, 12);
    for (int i = 0; i < 60; i++) random_packet();
    wait_idle();
    ready_always();
    read_all_written();
  endtask

  task automatic run_random();
    ready_always();
    tx_gap_percent = 0;
    for (int i = 0; i < 24; i++) random_write();
    wait_idle();

    for (int step = 0; step < 480; step++) begin
      if (step % 40 == 0) begin
        int pick;
        tx_gap_percent = (random_below(3) == 0) ? 10 + random_below(50) : 0;
        pick = random_below(10);
        if (pick < 2) ready_always();
        else if (pick < 6) ready_random(random_below(80), random_below(10), 2 + random_below(20));
        else begin
          string pattern;
          int length;
          pattern = "1";
          length = 1 + random_below(8);
          for (int i = 0; i < length; i++) pattern = {pattern, random_below(2) ? "1" : "0"};
          ready_from(pattern);
        end
        if (random_below(2)) ready_trigger(random_below(5), 1 + random_below(8));
      end
      if (step == 240) begin
        wait_idle();
        core_reset_commands(16);
      end
      random_packet();
      if (random_below(100) < 3) wait_idle();
      wait_backlog(40);
    end
    wait_idle();
    ready_always();
    tx_gap_percent = 0;
    read_all_written();
  endtask

  task automatic finish_run();
    wait_idle();
    ready_always();
    // nothing more may come out
    wait_ring(50);
    if (in_packet.size() != 0) fail("bench ended inside a packet");
    if (out_framing) fail("ring_out ended inside a packet");
    if (in_blocked_cycles == 0) fail("ring_in_ready never fell, so the input buffer was never full");
    $display("%0d packets in (%0d claimed, %0d forwarded), %0d flits in, %0d flits out, %0d words written",
             packets_in, packets_claimed, packets_forwarded, flits_in, flits_out, written_keys.size());
    $display("ring_in blocked %0d cycles (longest %0d), ring_out stalled %0d cycles, at most %0d flits taken while ring_out was held",
             in_blocked_cycles, in_blocked_longest, out_stall_cycles, held_accepts_most);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  initial begin
    longint watchdog_ns;
    if (!$value$plusargs("test=%s", test_name)) test_name = "back_to_back";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
    void'(random32());
    noise_state = random_state ^ 32'h5A5A_A5A5;

    // a slight drift against core_clk moves the crossings through every phase
    ring_period = 10.0 + 0.002 * (seed % 5);
    reset_ns = 8.0 * ring_period;
    watchdog_ns = 2_000_000;
    $display("test %s seed %0d core period %0.3f ns ring period %0.3f ns", test_name, seed, core_period, ring_period);

    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(ring_phase);
        forever #(ring_period / 2.0) ring_clk = ~ring_clk;
      end
      begin
        #(watchdog_ns * 1.0);
        $display("BENCH FAIL: watchdog after %0d ns", watchdog_ns);
        $finish;
      end
    join_none

    initial_reset();
    case (test_name)
      "back_to_back": run_back_to_back();
      "backpressure": run_backpressure();
      "random":       run_random();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
