`timescale 1ns / 1ps

// Self-checking testbench of the scratchpad. The bench plays the four lanes
// and the DMA master. A reference memory takes every write as the port
// accepts it, and every read's answer is checked against it in issue order.
// Each requester works on its own words, laid out so that all of them meet
// at every bank, and the collision test sets up requests that meet on one
// word, where the reference's order is the one the specification gives.
module scratchpad_tb;

  localparam int LANES = 4;
  localparam int DATA_W = 32;
  localparam int ADDR_W = 13;
  localparam int BEAT_WORDS = 4;
  localparam int BEAT_ADDR_W = ADDR_W - 2;
  localparam int BEAT_W = BEAT_WORDS * DATA_W;
  localparam int WORDS = 1 << ADDR_W;
  localparam int SHARED = 5;
  // An array of queues whose size is not a power of two loses track of its
  // queues in Verilator 5.046, so these arrays keep four or eight entries.
  localparam int OWNERS = 8;

  // A lane's read waits behind at most one earlier request of its lane, each
  // is served within six cycles of reaching its bank, and the answer takes
  // three more edges.
  localparam int LATENCY_BOUND = 15;
  // writes accepted this many core cycles before a core reset may be lost
  localparam int RESET_WINDOW = 200;

  // clocks, resets and mode
  real main_ns = 1.0, aux_ns = 1.0;
  logic clk_main = 1'b0, clk_aux = 1'b0, mode = 1'b0, rst_core_n = 1'b0, rst_dma_n = 1'b0;
  string test = "func";

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("aux_ns=%f", aux_ns));
    void'($value$plusargs("period_ns=%f", main_ns));
    mode = test == "aux" || test == "backpressure" || test == "reset_dma";
    fork
      forever #(main_ns / 2.0) clk_main = ~clk_main;
      forever #(aux_ns / 2.0) clk_aux = ~clk_aux;
    join_none
  end

  wire clk_core = mode ? clk_aux : clk_main;
  wire clk_dma;

  logic [LANES-1:0]        lane_req_valid = '0, lane_req_write = '0;
  logic [LANES-1:0]        lane_req_ready, lane_rsp_valid;
  logic [LANES*ADDR_W-1:0] lane_req_addr = '0;
  logic [LANES*DATA_W-1:0] lane_req_data = '0, lane_rsp_data;
  logic                    dma_req_valid = 1'b0, dma_req_write = 1'b0, dma_req_ready, dma_rsp_valid;
  logic [BEAT_ADDR_W-1:0]  dma_req_addr = '0;
  logic [BEAT_W-1:0]       dma_req_data = '0, dma_rsp_data;

  scratchpad dut (
    .clk_main, .clk_aux, .mode, .rst_core_n, .rst_dma_n, .clk_dma,
    .lane_req_valid, .lane_req_ready, .lane_req_write, .lane_req_addr, .lane_req_data,
    .lane_rsp_valid, .lane_rsp_data,
    .dma_req_valid, .dma_req_ready, .dma_req_write, .dma_req_addr, .dma_req_data,
    .dma_rsp_valid, .dma_rsp_data
  );

  // checking
  int errors = 0;

  function automatic void fail(string message);
    $display("BENCH FAIL at %0t ns: %s", $time, message);
    errors++;
    if (errors >= 10) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endfunction

  // Words are {offset, owner, bank} in the interleaved map and {bank, owner,
  // offset} in the block map, so that every owner reaches every bank.
  function automatic logic [ADDR_W-1:0] word_address(int owner, int bank, int offset);
    return mode ? {5'(bank), 3'(owner), 5'(offset)} : {5'(offset), 3'(owner), 5'(bank)};
  endfunction

  // A DMA beat's first word lies in the given bank. The DMA owns the words of
  // owners 4, 6 and 7, so that every beat address bit changes.
  function automatic logic [BEAT_ADDR_W-1:0] beat_address(int bank, int offset);
    int owner;
    owner = 4 + 2 * $urandom_range(1) + $urandom_range(1);
    owner = owner == SHARED ? 7 : owner;
    return mode ? {5'(bank), 3'(owner), 3'(offset)} : {5'(offset), 3'(owner), 3'(bank / BEAT_WORDS)};
  endfunction

  // reference memory
  logic [DATA_W-1:0] reference [WORDS];
  bit                known [WORDS];
  int                written_at [WORDS];
  bit                listed [WORDS];
  int                written [OWNERS][$];
  int                cycle = 0;

  function automatic void write_reference(int address, logic [DATA_W-1:0] data);
    reference[address] = data;
    known[address] = 1'b1;
    written_at[address] = cycle;
    if (!listed[address]) begin
      listed[address] = 1'b1;
      written[int'(address[7:5])].push_back(address);
    end
  endfunction

  // writes whose fate a reset leaves open
  function automatic void forget_recent_writes();
    for (int address = 0; address < WORDS; address++)
      if (known[address] && written_at[address] > cycle - RESET_WINDOW)
        known[address] = 1'b0;
  endfunction

  // lanes
  typedef struct {
    bit                write;
    logic [ADDR_W-1:0] address;
    logic [DATA_W-1:0] data;
  } request_t;

  typedef struct {
    bit                check;
    logic [DATA_W-1:0] data;
    logic [ADDR_W-1:0] address;
    int                cycle;
  } expect_t;

  typedef enum {IDLE, SPREAD, STREAM, HOT} pattern_t;

  request_t lane_todo [LANES][$];
  expect_t  lane_expect [LANES][$];
  bit       lane_holding [LANES];
  pattern_t lane_pattern [LANES];
  int       lane_bank [LANES];
  int       lane_step [LANES];
  int       lane_percent = 80;
  int       write_percent = 50;
  int       lane_reads = 0, lane_writes = 0, lane_checked = 0, longest_latency = 0;
  int       answered_at [LANES];
  bit       reset_acted = 1'b0;

  function automatic request_t next_lane_request(int lane);
    request_t request;
    int offset;
    request.data = DATA_W'($urandom);
    request.write = $urandom_range(99) < write_percent;
    case (lane_pattern[lane])
      STREAM: begin
        // write 32 words in a row, then read them back
        offset = lane_step[lane] % 32;
        request.write = lane_step[lane] % 64 < 32;
        request.address = word_address(lane, lane_bank[lane], offset);
        lane_step[lane]++;
      end
      HOT: request.address = word_address(lane, lane_bank[lane], $urandom_range(31));
      default: begin
        if (!request.write && written[lane].size() > 0 && $urandom_range(9) < 8)
          request.address = ADDR_W'(written[lane][$urandom_range(written[lane].size() - 1)]);
        else
          request.address = word_address(lane, $urandom_range(31), $urandom_range(31));
      end
    endcase
    return request;
  endfunction

  function automatic void accept_lane(int lane, request_t request);
    expect_t expected;
    if (request.write) begin
      write_reference(request.address, request.data);
      lane_writes++;
    end else begin
      expected.check = known[request.address];
      expected.data = reference[request.address];
      expected.address = request.address;
      expected.cycle = cycle;
      lane_expect[lane].push_back(expected);
      lane_reads++;
    end
  endfunction

  function automatic void lane_response(int lane);
    expect_t expected;
    logic [DATA_W-1:0] data;
    data = lane_rsp_data[lane*DATA_W +: DATA_W];
    if (lane_expect[lane].size() == 0) begin
      fail($sformatf("lane %0d answers with nothing outstanding", lane));
      return;
    end
    expected = lane_expect[lane].pop_front();
    answered_at[lane] = cycle;
    if (expected.check) begin
      lane_checked++;
      if (data !== expected.data)
        fail($sformatf("lane %0d read of word %h gave %h, expected %h", lane, expected.address, data, expected.data));
    end
    if (cycle - expected.cycle > longest_latency)
      longest_latency = cycle - expected.cycle;
    if (cycle - expected.cycle > LATENCY_BOUND)
      fail($sformatf("lane %0d read of word %h took %0d cycles", lane, expected.address, cycle - expected.cycle));
  endfunction

  // Rising core edges since each reset pin fell. The core reset takes effect
  // at the second, the DMA reset at the third.
  int core_reset_edges = 0, dma_reset_edges = 0;

  always @(posedge clk_core) begin
    core_reset_edges = rst_core_n ? 0 : core_reset_edges + 1;
    dma_reset_edges = rst_dma_n ? 0 : dma_reset_edges + 1;
  end

  // core side, on the falling edge of the core clock: a request taken now is
  // transferred at the next rising edge
  always @(negedge clk_core) begin
    bit offer;
    cycle++;

    if (core_reset_edges >= 2 && reset_acted) begin
      if (lane_req_ready != '0 || lane_rsp_valid != '0)
        fail("a lane is active while the core is in reset");
      if (dma_req_ready || dma_rsp_valid)
        fail("the DMA port is active while the core is in reset");
    end
    if (dma_reset_edges >= 3 && reset_acted && (dma_req_ready || dma_rsp_valid))
      fail("the DMA port is active while the DMA domain is in reset");

    for (int lane = 0; lane < LANES; lane++) begin
      if (reset_acted && lane_rsp_valid[lane])
        lane_response(lane);

      if (lane_todo[lane].size() < 2 && lane_pattern[lane] != IDLE)
        lane_todo[lane].push_back(next_lane_request(lane));

      offer = lane_todo[lane].size() > 0 && (lane_holding[lane] || $urandom_range(99) < lane_percent);
      lane_holding[lane] = offer && !lane_req_ready[lane];
      lane_req_valid[lane] <= offer;
      if (offer) begin
        lane_req_write[lane] <= lane_todo[lane][0].write;
        lane_req_addr[lane*ADDR_W +: ADDR_W] <= lane_todo[lane][0].address;
        lane_req_data[lane*DATA_W +: DATA_W] <= lane_todo[lane][0].data;
        if (lane_req_ready[lane])
          accept_lane(lane, lane_todo[lane].pop_front());
      end
    end
  end

  // DMA master
  typedef struct {
    bit                     write;
    logic [BEAT_ADDR_W-1:0] address;
    logic [BEAT_W-1:0]      data;
  } beat_t;

  typedef struct {
    bit [BEAT_WORDS-1:0]    check;
    logic [BEAT_W-1:0]      data;
    logic [BEAT_ADDR_W-1:0] address;
  } beat_expect_t;

  beat_t        dma_todo [$];
  beat_expect_t dma_expect [$];
  bit           dma_holding = 1'b0, dma_pending = 1'b0;
  pattern_t     dma_pattern = IDLE;
  int           dma_bank = 0, dma_step = 0, dma_percent = 70, dma_write_percent = 50;
  int           dma_reads = 0, dma_writes = 0, dma_checked = 0, dma_refused = 0;
  int           dma_written [$];
  int           dma_write_percent_steps [2] = '{100, 0};
  bit           dma_listed [1 << BEAT_ADDR_W];

  function automatic beat_t next_beat();
    beat_t beat;
    for (int word = 0; word < BEAT_WORDS; word++)
      beat.data[word*DATA_W +: DATA_W] = DATA_W'($urandom);
    beat.write = $urandom_range(99) < dma_write_percent;
    case (dma_pattern)
      STREAM: begin
        beat.write = dma_step % 16 < 8;
        beat.address = beat_address(dma_bank, dma_step % 8);
        dma_step++;
      end
      HOT: beat.address = beat_address(dma_bank, $urandom_range(7));
      default: begin
        if (!beat.write && dma_written.size() > 0 && $urandom_range(9) < 8)
          beat.address = BEAT_ADDR_W'(dma_written[$urandom_range(dma_written.size() - 1)]);
        else
          beat.address = beat_address(mode ? $urandom_range(31) : BEAT_WORDS * $urandom_range(7), $urandom_range(31));
      end
    endcase
    return beat;
  endfunction

  function automatic void accept_beat(beat_t beat);
    beat_expect_t expected;
    int address;
    for (int word = 0; word < BEAT_WORDS; word++) begin
      address = {beat.address, 2'(word)};
      if (beat.write)
        write_reference(address, beat.data[word*DATA_W +: DATA_W]);
      expected.check[word] = known[address];
      expected.data[word*DATA_W +: DATA_W] = reference[address];
    end
    if (beat.write) begin
      dma_writes++;
      if (!dma_listed[beat.address]) begin
        dma_listed[beat.address] = 1'b1;
        dma_written.push_back(beat.address);
      end
    end else begin
      expected.address = beat.address;
      dma_expect.push_back(expected);
      dma_reads++;
    end
  endfunction

  function automatic void dma_response();
    beat_expect_t expected;
    if (dma_expect.size() == 0) begin
      fail("the DMA port answers with nothing outstanding");
      return;
    end
    expected = dma_expect.pop_front();
    for (int word = 0; word < BEAT_WORDS; word++)
      if (expected.check[word]) begin
        dma_checked++;
        if (dma_rsp_data[word*DATA_W +: DATA_W] !== expected.data[word*DATA_W +: DATA_W])
          fail($sformatf("DMA read of beat %h word %0d gave %h, expected %h", expected.address, word,
                         dma_rsp_data[word*DATA_W +: DATA_W], expected.data[word*DATA_W +: DATA_W]));
      end
  endfunction

  // The offer is taken at the next rising edge of clk_dma unless a reset
  // comes first, so it is booked there.
  always @(negedge clk_dma) begin
    bit offer;
    if (reset_acted && dma_rsp_valid)
      dma_response();
    if (dma_todo.size() < 2 && dma_pattern != IDLE)
      dma_todo.push_back(next_beat());
    offer = dma_todo.size() > 0 && (dma_holding || $urandom_range(99) < dma_percent);
    dma_holding = offer && !dma_req_ready;
    if (offer && !dma_req_ready)
      dma_refused++;
    dma_req_valid <= offer;
    if (offer) begin
      dma_req_write <= dma_todo[0].write;
      dma_req_addr <= dma_todo[0].address;
      dma_req_data <= dma_todo[0].data;
    end
    dma_pending = offer && dma_req_ready;
  end

  always @(posedge clk_dma) begin
    if (dma_pending) begin
      accept_beat(dma_todo.pop_front());
      dma_pending = 1'b0;
    end
  end

  // clk_dma changes only at rising edges of the core clock, resets included
  realtime core_rise_at = 0.0;

  always @(posedge clk_core)
    core_rise_at = $realtime;

  always @(clk_dma)
    if (reset_acted && $realtime != core_rise_at)
      fail("clk_dma changed between rising edges of the core clock");

  // helpers for the tests
  task automatic core_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  function automatic bit drained();
    int busy;
    busy = dma_todo.size() + dma_expect.size() + dma_pending;
    for (int lane = 0; lane < LANES; lane++)
      busy += lane_todo[lane].size() + lane_expect[lane].size();
    return busy == 0;
  endfunction

  task automatic quiet();
    for (int lane = 0; lane < LANES; lane++)
      lane_pattern[lane] = IDLE;
    dma_pattern = IDLE;
  endtask

  task automatic drain(string phase);
    int waited;
    quiet();
    waited = 0;
    while (!drained() && waited < 5000) begin
      core_cycles(1);
      waited++;
    end
    if (!drained())
      fail($sformatf("%s: traffic did not drain (%0d beats to send, %0d beats and %0d lane reads outstanding)",
                     phase, dma_todo.size(), dma_expect.size(),
                     lane_expect[0].size() + lane_expect[1].size() + lane_expect[2].size() + lane_expect[3].size()));
    core_cycles(10);
  endtask

  // every word still known is read back by its owner, which shows that
  // accepted writes were done
  task automatic read_back();
    request_t request;
    beat_t beat;
    for (int owner = 0; owner < LANES; owner++)
      foreach (written[owner][index])
        if (known[written[owner][index]]) begin
          request.write = 1'b0;
          request.address = ADDR_W'(written[owner][index]);
          lane_todo[owner].push_back(request);
        end
    foreach (written[SHARED][index])
      if (known[written[SHARED][index]]) begin
        request.write = 1'b0;
        request.address = ADDR_W'(written[SHARED][index]);
        lane_todo[0].push_back(request);
      end
    foreach (dma_written[index]) begin
      beat.write = 1'b0;
      beat.address = BEAT_ADDR_W'(dma_written[index]);
      dma_todo.push_back(beat);
    end
    $display("read back: %0d lane words, %0d DMA beats", lane_todo[0].size() + lane_todo[1].size()
             + lane_todo[2].size() + lane_todo[3].size(), dma_todo.size());
    drain("read back");
  endtask

  task automatic start();
    rst_core_n = 1'b0;
    rst_dma_n = 1'b0;
    core_cycles(4);
    reset_acted = 1'b1;
    core_cycles(4);
    rst_core_n = 1'b1;
    rst_dma_n = 1'b1;
    core_cycles(12);
  endtask

  task automatic spread_traffic();
    for (int lane = 0; lane < LANES; lane++)
      lane_pattern[lane] = SPREAD;
    dma_pattern = SPREAD;
  endtask

  // resets change a quarter period after a rising edge, clear of both edges
  task automatic between_core_edges();
    @(posedge clk_core);
    #((mode ? aux_ns : main_ns) / 4.0);
  endtask

  // The same, at a chosen point: after a rising or falling edge of clk_dma,
  // or while the DMA port gives an answer.
  task automatic reset_moment(string moment);
    int waited;
    case (moment)
      "dma_high": @(posedge clk_dma);
      "dma_low": @(negedge clk_dma);
      "answer": begin
        waited = 0;
        do begin
          @(posedge clk_dma);
          #((mode ? aux_ns : main_ns) / 4.0);
          waited++;
        end while (!dma_rsp_valid && waited < 1000);
        if (!dma_rsp_valid)
          fail("no DMA answer came to reset on");
        return;
      end
      default: begin
        between_core_edges();
        return;
      end
    endcase
    #((mode ? aux_ns : main_ns) / 4.0);
  endtask

  // a write and a read of the same word, offered until taken
  task automatic first_access(int lane);
    request_t request;
    request.write = 1'b1;
    request.address = word_address(lane, $urandom_range(31), $urandom_range(31));
    request.data = DATA_W'($urandom);
    lane_todo[lane].push_front(request);
    request.write = 1'b0;
    lane_todo[lane].insert(1, request);
    lane_holding[lane] = 1'b1;
  endtask

  task automatic first_beat();
    beat_t beat;
    beat.write = 1'b1;
    beat.address = beat_address(BEAT_WORDS * $urandom_range(7), $urandom_range(7));
    for (int word = 0; word < BEAT_WORDS; word++)
      beat.data[word*DATA_W +: DATA_W] = DATA_W'($urandom);
    dma_todo.push_front(beat);
    beat.write = 1'b0;
    dma_todo.insert(1, beat);
    dma_holding = 1'b1;
  endtask

  task automatic wait_ready(string what, int limit);
    int waited;
    waited = 0;
    while (waited < limit && (what == "lanes" ? lane_req_ready != '1 : !dma_req_ready)) begin
      core_cycles(1);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%s not ready within %0d cycles of the reset's end", what, limit));
    else
      $display("%s ready %0d cycles after the reset's end", what, waited);
  endtask

  // core reset alone, in the middle of traffic
  task automatic reset_core(string moment = "");
    reset_moment(moment);
    rst_core_n = 1'b0;
    core_cycles(5);
    dma_pending = 1'b0;
    forget_recent_writes();
    for (int lane = 0; lane < LANES; lane++)
      lane_expect[lane].delete();
    dma_expect.delete();
    for (int lane = 0; lane < LANES; lane++)
      first_access(lane);
    first_beat();
    between_core_edges();
    rst_core_n = 1'b1;
    wait_ready("lanes", 4);
    wait_ready("DMA", 6);
  endtask

  // DMA reset alone: the lanes carry on, the DMA master drops its reads. A
  // beat taken before the reset reaches the DMA side is still queued at the
  // next falling edge of clk_dma, so its write is done.
  task automatic reset_dma(string moment = "", bit need_reads = 1'b1);
    reset_moment(moment);
    rst_dma_n = 1'b0;
    $display("DMA reset with %0d read beats outstanding", dma_expect.size());
    if (need_reads && dma_expect.size() == 0)
      fail("the DMA reset found no read beat outstanding");
    core_cycles(5);
    dma_pending = 1'b0;
    dma_expect.delete();
    first_beat();
    between_core_edges();
    rst_dma_n = 1'b1;
    wait_ready("DMA", 12);
  endtask

  // requests that meet on one word
  task automatic offer_together(request_t requests [LANES], bit [LANES-1:0] which);
    while (!drained())
      core_cycles(1);
    core_cycles(4);
    @(posedge clk_core);
    for (int lane = 0; lane < LANES; lane++)
      if (which[lane]) begin
        lane_todo[lane].push_back(requests[lane]);
        lane_holding[lane] = 1'b1;
      end
  endtask

  task automatic expect_word(logic [ADDR_W-1:0] address, logic [DATA_W-1:0] data, string what);
    while (!drained())
      core_cycles(1);
    if (!known[address] || reference[address] !== data)
      fail($sformatf("%s: the reference holds %h, the rule gives %h", what, reference[address], data));
    lane_todo[0].push_back('{write: 1'b0, address: address, data: '0});
    while (!drained())
      core_cycles(1);
  endtask

  task automatic collisions();
    request_t requests [LANES];
    logic [ADDR_W-1:0] word, other;
    logic [DATA_W-1:0] value [LANES];
    int bank;
    bank = $urandom_range(31);
    word = word_address(SHARED, bank, 3);
    for (int lane = 0; lane < LANES; lane++)
      value[lane] = DATA_W'($urandom);

    // four writes in one cycle: served in lane order, lane 3's stays
    for (int lane = 0; lane < LANES; lane++)
      requests[lane] = '{write: 1'b1, address: word, data: value[lane]};
    offer_together(requests, 4'b1111);
    expect_word(word, value[3], "four writes in one cycle");

    // a read meets a write: the lower lane goes first
    requests[1] = '{write: 1'b0, address: word, data: '0};
    requests[2] = '{write: 1'b1, address: word, data: ~value[2]};
    offer_together(requests, 4'b0110);
    requests[0] = '{write: 1'b0, address: word, data: '0};
    requests[3] = '{write: 1'b1, address: word, data: ~value[3]};
    offer_together(requests, 4'b1001);
    expect_word(word, ~value[3], "reads beside writes");

    // Lane 3's write waits behind lanes 0 and 1 at the bank, and lane 2's
    // write arrives a cycle later, so lane 3 goes first and lane 2's stays.
    other = word_address(SHARED, bank, 4);
    requests[0] = '{write: 1'b0, address: other, data: '0};
    requests[1] = '{write: 1'b0, address: word_address(SHARED, bank, 5), data: '0};
    requests[3] = '{write: 1'b1, address: word, data: value[0]};
    offer_together(requests, 4'b1011);
    @(posedge clk_core);
    lane_todo[2].push_back('{write: 1'b1, address: word, data: value[1]});
    lane_holding[2] = 1'b1;
    expect_word(word, value[1], "a later arrival after a waiting write");
  endtask

  // The bank map seen from the ports: four reads in one cycle to one bank
  // come back one a cycle, and four to four banks together. Each set is one
  // bank under the other map and four under this one, or the reverse.
  task automatic probe_banks();
    request_t requests [LANES];
    int first, last;
    for (int spread = 0; spread < 2; spread++) begin
      for (int lane = 0; lane < LANES; lane++)
        requests[lane] = '{write: 1'b0, data: '0,
                           address: spread ? word_address(lane, 3 * lane, 0) : word_address(lane, 5, lane)};
      offer_together(requests, 4'b1111);
      while (!drained())
        core_cycles(1);
      first = answered_at[0];
      last = answered_at[0];
      for (int lane = 1; lane < LANES; lane++) begin
        first = answered_at[lane] < first ? answered_at[lane] : first;
        last = answered_at[lane] > last ? answered_at[lane] : last;
      end
      if (spread && last != first)
        fail($sformatf("reads of four banks came back over %0d cycles", last - first + 1));
      if (!spread && last - first != LANES - 1)
        fail($sformatf("reads of one bank came back over %0d cycles", last - first + 1));
    end
  endtask

  // The DMA alone at full rate over all banks: the queue must keep up with
  // write beats, and read beats are counted.
  task automatic dma_rate();
    int refused;
    dma_pattern = SPREAD;
    dma_percent = 100;
    foreach (dma_write_percent_steps[step]) begin
      dma_write_percent = dma_write_percent_steps[step];
      refused = dma_refused;
      core_cycles(200);
      $display("DMA at full rate, %0d%% writes: %0d of 100 offers refused", dma_write_percent, dma_refused - refused);
      if (dma_write_percent == 100 && dma_refused != refused)
        fail("the DMA port refused write beats with every bank free");
    end
    drain("dma rate");
    dma_percent = 70;
    dma_write_percent = 50;
  endtask

  // tests
  int start_cycle;
  int watchdog_cycles = 40000;

  initial begin
    for (int lane = 0; lane < LANES; lane++)
      lane_pattern[lane] = IDLE;
    #1;
    start();
    start_cycle = cycle;

    case (test)
      "func": begin
        // mode func on clk_main: every requester over every bank, then a
        // while on four banks only
        probe_banks();
        dma_rate();
        spread_traffic();
        core_cycles(2500);
        for (int lane = 0; lane < LANES; lane++) begin
          lane_pattern[lane] = HOT;
          lane_bank[lane] = lane;
        end
        dma_pattern = HOT;
        dma_bank = 0;
        core_cycles(500);
        drain("func");
        read_back();
      end
      "aux": begin
        // mode aux on clk_aux: every requester streams into its own bank,
        // two lanes in each of banks 9 and 22, the DMA in bank 14
        probe_banks();
        for (int lane = 0; lane < LANES; lane++) begin
          lane_pattern[lane] = STREAM;
          lane_bank[lane] = lane < 2 ? 9 : 22;
        end
        dma_pattern = STREAM;
        dma_bank = 14;
        lane_percent = 95;
        dma_percent = 95;
        core_cycles(3000);
        drain("aux");
        read_back();
      end
      "reset_core": begin
        spread_traffic();
        core_cycles(800);
        reset_core();
        core_cycles(800);
        drain("reset_core");
        read_back();
      end
      "reset_dma": begin
        spread_traffic();
        dma_percent = 95;
        dma_write_percent = 30;
        core_cycles(800);
        // DMA reads held up at a bank that all lanes keep busy
        for (int lane = 0; lane < LANES; lane++) begin
          lane_pattern[lane] = HOT;
          lane_bank[lane] = 8;
        end
        lane_percent = 100;
        dma_pattern = HOT;
        dma_bank = 8;
        dma_write_percent = 0;
        core_cycles(30);
        reset_dma();
        spread_traffic();
        lane_percent = 80;
        dma_write_percent = 30;
        core_cycles(800);
        drain("reset_dma");
        read_back();
      end
      "reset_edges": begin
        // each reset alone in mid-traffic, after a rising and a falling edge
        // of clk_dma, and the core reset while the DMA port gives an answer
        spread_traffic();
        core_cycles(400);
        for (int round = 0; round < 3; round++) begin
          reset_dma("dma_high", 1'b0);
          core_cycles(200);
          reset_dma("dma_low", 1'b0);
          core_cycles(200);
          reset_core("dma_high");
          core_cycles(200);
          reset_core("dma_low");
          core_cycles(200);
          dma_write_percent = 0;
          reset_core("answer");
          dma_write_percent = 50;
          core_cycles(200);
        end
        drain("reset_edges");
        read_back();
      end
      "collision": begin
        collisions();
        // three lanes keep one bank busy while lane 3 reads from it
        for (int lane = 0; lane < LANES; lane++) begin
          lane_pattern[lane] = HOT;
          lane_bank[lane] = 7;
        end
        lane_percent = 100;
        core_cycles(1000);
        drain("collision");
        read_back();
      end
      "dma_order": begin
        // DMA reads wait at banks that the lanes keep busy, then complete
        // together when the lanes stop
        dma_pattern = SPREAD;
        dma_write_percent = 100;
        core_cycles(400);
        dma_write_percent = 0;
        dma_percent = 100;
        for (int round = 0; round < 20; round++) begin
          for (int lane = 0; lane < LANES; lane++) begin
            lane_pattern[lane] = HOT;
            lane_bank[lane] = BEAT_WORDS * $urandom_range(7);
          end
          lane_percent = 100;
          core_cycles(40);
          for (int lane = 0; lane < LANES; lane++)
            lane_pattern[lane] = IDLE;
          core_cycles(20);
        end
        drain("dma_order");
        read_back();
      end
      "backpressure": begin
        // mode aux: the DMA offers every cycle into bank 14 while all lanes
        // hammer it, so the beat queue fills and ready falls
        dma_pattern = HOT;
        dma_bank = 14;
        dma_percent = 100;
        for (int lane = 0; lane < LANES; lane++) begin
          lane_pattern[lane] = HOT;
          lane_bank[lane] = 14;
        end
        lane_percent = 100;
        core_cycles(2000);
        drain("backpressure");
        read_back();
        if (dma_refused == 0)
          fail("the DMA port never refused a beat");
      end
      "dma_short": begin
        spread_traffic();
        dma_percent = 100;
        dma_write_percent = 100;
        core_cycles(300);
        dma_write_percent = 0;
        core_cycles(50);
        for (int round = 0; round < 20; round++) begin
          reset_dma_short(round % 2 ? "dma_high" : "dma_low");
          core_cycles(60);
        end
        drain("dma_short");
        read_back();
      end
      default: fail($sformatf("unknown test %s", test));
    endcase

    if (lane_checked == 0 || (test != "collision" && dma_checked == 0))
      fail("no read was checked");
    $display("FIGURE cycles %0d", cycle - start_cycle);
    $display("checked: %0d lane reads of %0d, %0d lane writes, %0d DMA words of %0d read beats, %0d write beats, %0d DMA offers refused, longest lane read %0d cycles",
             lane_checked, lane_reads, lane_writes, dma_checked, dma_reads, dma_writes, dma_refused, longest_latency);
    if (errors == 0)
      $display("BENCH PASS");
    $finish;
  end

  // watchdog
  always @(negedge clk_core)
    if (cycle > watchdog_cycles) begin
      fail("watchdog: the test did not end");
      $finish;
    end

  // DMA reset low over one core edge only
  task automatic reset_dma_short(string moment);
    reset_moment(moment);
    rst_dma_n = 1'b0;
    $display("short DMA reset with %0d read beats outstanding", dma_expect.size());
    @(posedge clk_core);
    #((mode ? aux_ns : main_ns) / 4.0);
    rst_dma_n = 1'b1;
    core_cycles(5);
    dma_pending = 1'b0;
    dma_expect.delete();
  endtask

endmodule
