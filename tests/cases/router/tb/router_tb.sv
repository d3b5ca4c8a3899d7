`timescale 1ns / 1ps

// Self-checking testbench of the router tile. The bench plays the four mesh
// neighbours, the remote targets behind them and the host. Every packet that
// it sends is kept in a scoreboard until the tile delivers it, and the host's
// responses are checked against a queue of its own requests in issue order.
module router_tb;

`ifdef ROUTER_CI
  localparam int NUM_VC = 2;
  localparam bit ECC = 1'b0;
  localparam int ENTRIES = 2;
  localparam int ROB_DEPTH = 16;
  localparam int ADDR_W = 4;
  localparam int DATA_W = 16;
  localparam int TAG_W = 4;
  localparam int RESPONSE_WEIGHT = 2;
`else
  localparam int NUM_VC = 4;
  localparam bit ECC = 1'b1;
  localparam int ENTRIES = 128;
  localparam int ROB_DEPTH = 256;
  localparam int ADDR_W = 12;
  localparam int DATA_W = 32;
  localparam int TAG_W = 8;
  localparam int RESPONSE_WEIGHT = 3;
`endif

  localparam int VC_W = $clog2(NUM_VC);
  localparam int HALF = NUM_VC / 2;
  localparam int HEADER_W = 12 + TAG_W + ADDR_W;
  localparam int WIDTH = 2 + (HEADER_W > DATA_W ? HEADER_W : DATA_W);
  localparam int CHECK_W = $clog2(WIDTH + $clog2(WIDTH) + 1);
  localparam int FLIT_W = ECC ? WIDTH + CHECK_W + 1 : WIDTH;
  localparam int SERIAL_W = TAG_W + ADDR_W;
  localparam logic [2:0] NODE_X = 3'd3, NODE_Y = 3'd3;
  localparam logic [5:0] NODE = {NODE_X, NODE_Y};
  localparam int NORTH = 0, EAST = 1, SOUTH = 2, WEST = 3;
  localparam logic [1:0] BODY = 2'b00, HEAD = 2'b01, TAIL = 2'b10, SINGLE = 2'b11;

  typedef logic [WIDTH-1:0] flit_t;

  // clocks, resets and mode
  real noc_ns = 0.5, aux_ns = 0.5, host_ns = 0.5;
  logic clk_noc = 1'b0, clk_aux = 1'b0, clk_host = 1'b0;
  logic clk_sel = 1'b0, rst_rtr_n = 1'b0, rst_host_n = 1'b0;
  string test = "func";

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("aux_ns=%f", aux_ns));
    void'($value$plusargs("host_ns=%f", host_ns));
    void'($value$plusargs("period_ns=%f", noc_ns));
    clk_sel = test == "aux";
  end

  initial forever #(noc_ns / 2.0) clk_noc = ~clk_noc;
  initial forever #(aux_ns / 2.0) clk_aux = ~clk_aux;
  initial forever #(host_ns / 2.0) clk_host = ~clk_host;

  wire clk_link = clk_sel ? clk_aux : clk_noc;

  // mesh ports, in the order north, east, south, west
  logic [FLIT_W-1:0] in_flit [4];
  logic              in_valid [4];
  logic [VC_W-1:0]   in_vc [4];
  logic [NUM_VC-1:0] in_credit [4];
  logic [FLIT_W-1:0] out_flit [4];
  logic              out_valid [4];
  logic [VC_W-1:0]   out_vc [4];
  logic [NUM_VC-1:0] out_credit [4];

  logic              host_req_valid = 1'b0, host_req_ready;
  logic [5:0]        host_req_dest = '0;
  logic [ADDR_W-1:0] host_req_addr = '0;
  logic [DATA_W-1:0] host_req_data = '0;
  logic              host_rsp_valid, host_rsp_ready = 1'b0;
  logic [DATA_W-1:0] host_rsp_data;
  logic [TAG_W-1:0]  host_rsp_tag;

`ifdef ROUTER_CI
  router_tile_ci dut (
`else
  router_tile dut (
`endif
    .clk_noc, .clk_aux, .clk_host, .clk_sel, .rst_rtr_n, .rst_host_n,
    .n_in_flit(in_flit[NORTH]), .n_in_valid(in_valid[NORTH]), .n_in_vc(in_vc[NORTH]), .n_in_credit(in_credit[NORTH]),
    .n_out_flit(out_flit[NORTH]), .n_out_valid(out_valid[NORTH]), .n_out_vc(out_vc[NORTH]), .n_out_credit(out_credit[NORTH]),
    .e_in_flit(in_flit[EAST]), .e_in_valid(in_valid[EAST]), .e_in_vc(in_vc[EAST]), .e_in_credit(in_credit[EAST]),
    .e_out_flit(out_flit[EAST]), .e_out_valid(out_valid[EAST]), .e_out_vc(out_vc[EAST]), .e_out_credit(out_credit[EAST]),
    .s_in_flit(in_flit[SOUTH]), .s_in_valid(in_valid[SOUTH]), .s_in_vc(in_vc[SOUTH]), .s_in_credit(in_credit[SOUTH]),
    .s_out_flit(out_flit[SOUTH]), .s_out_valid(out_valid[SOUTH]), .s_out_vc(out_vc[SOUTH]), .s_out_credit(out_credit[SOUTH]),
    .w_in_flit(in_flit[WEST]), .w_in_valid(in_valid[WEST]), .w_in_vc(in_vc[WEST]), .w_in_credit(in_credit[WEST]),
    .w_out_flit(out_flit[WEST]), .w_out_valid(out_valid[WEST]), .w_out_vc(out_vc[WEST]), .w_out_credit(out_credit[WEST]),
    .host_req_valid, .host_req_ready, .host_req_dest, .host_req_addr, .host_req_data,
    .host_rsp_valid, .host_rsp_ready, .host_rsp_data, .host_rsp_tag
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

  // link code, written independently of the RTL's
  function automatic logic [FLIT_W-1:0] encode(flit_t data);
    logic [FLIT_W-1:0] code;
    int next;
    if (!ECC)
      return FLIT_W'(data);
    code = '0;
    next = 0;
    for (int position = 1; position < FLIT_W; position++)
      if ((position & (position - 1)) != 0) begin
        code[position] = data[next];
        next++;
      end
    for (int check = 0; check < CHECK_W; check++)
      for (int position = 1; position < FLIT_W; position++)
        if (position[check] && position != (1 << check))
          code[1 << check] ^= code[position];
    code[0] = ^code[FLIT_W-1:1];
    return code;
  endfunction

  function automatic flit_t decode(logic [FLIT_W-1:0] code, output bit clean);
    flit_t data;
    int next;
    logic [FLIT_W-1:0] check;
    data = '0;
    next = 0;
    for (int position = 1; position < FLIT_W; position++)
      if (!ECC || (position & (position - 1)) != 0) begin
        data[next] = code[ECC ? position : position - 1];
        next++;
      end
    if (!ECC) begin
      clean = 1'b1;
      return flit_t'(code);
    end
    check = encode(data);
    clean = check == code;
    return data;
  endfunction

  function automatic logic [1:0] kind(flit_t flit);
    return flit[WIDTH-1 -: 2];
  endfunction

  function automatic flit_t make_head(logic [1:0] flit_kind, logic [5:0] dest, logic [5:0] source,
                                      logic [SERIAL_W-1:0] serial);
    flit_t flit;
    flit = '0;
    flit[WIDTH-1 -: 2] = flit_kind;
    flit[HEADER_W-1:0] = {dest, source, serial};
    return flit;
  endfunction

  function automatic flit_t make_data(logic [1:0] flit_kind, logic [DATA_W-1:0] data);
    flit_t flit;
    flit = '0;
    flit[WIDTH-1 -: 2] = flit_kind;
    flit[DATA_W-1:0] = data;
    return flit;
  endfunction

  // XY routing seen from this node
  function automatic int route(logic [5:0] dest);
    if (dest[5:3] > NODE_X) return EAST;
    if (dest[5:3] < NODE_X) return WEST;
    if (dest[2:0] > NODE_Y) return NORTH;
    if (dest[2:0] < NODE_Y) return SOUTH;
    return 4;
  endfunction

  // port on which a packet from a node arrives here
  function automatic int arrival(logic [5:0] source);
    if (source[2:0] > NODE_Y) return NORTH;
    if (source[2:0] < NODE_Y) return SOUTH;
    return source[5:3] > NODE_X ? EAST : WEST;
  endfunction

  function automatic logic [DATA_W-1:0] remote_answer(logic [5:0] dest, logic [ADDR_W-1:0] address,
                                                      logic [DATA_W-1:0] data);
    logic [63:0] mixed;
    mixed = {32'h9e3779b9, 26'(address), dest} * 64'h2545f4914f6cdd1d;
    return data ^ DATA_W'(mixed[63:32]);
  endfunction

  function automatic logic [5:0] random_node();
    logic [5:0] node;
    do node = 6'($urandom); while (node == NODE);
    return node;
  endfunction

  // packets
  class packet;
    int vc;
    flit_t flits[$];
    int port;
  endclass

  packet send_queue [4][$];
  packet sending [4];
  int    send_index [4];
  int    credits [4][NUM_VC];

  // scoreboards
  packet transit [int];                 // by serial
  logic [DATA_W-1:0] loop_expect [int]; // by source and serial
  int    host_tag [longint];            // tag seen in the network, by request data

  class remote_request;
    int due;
    packet answer;
  endclass

  remote_request remote [$];

  class host_request;
    logic [5:0] dest;
    logic [ADDR_W-1:0] address;
    logic [DATA_W-1:0] data;
  endclass

  host_request host_queue [$];
  int last_tag = -1;

  // requests that a network reset took from the host, and their answers, by data
  bit     lost_request [longint];
  bit     lost_answer [longint];
  bit     await_first = 1'b0;
  longint first_request = -1;   // first request handed over after the reset
  int     first_checked = 0;

  // traffic settings, per test
  int transit_percent = 0;
  int loop_percent = 0;
  int host_percent = 0;
  int self_percent = 10;
  int credit_percent = 70;
  int gap_percent = 10;
  int error_percent = 0;
  int wrong_permille = 0;
  int loop_limit = 8;
  int slow_dest = -1;
  int slow_latency = 0;
  int min_latency = 4, max_latency = 60;
  bit generate_on = 1'b0;
  bit host_on = 1'b0;

  // A held port returns credits only when released, one per owed channel.
  int held_port = -1;
  bit release_credits = 1'b0;
  int waiting [2];           // flits of each class sent for the held port and not yet out
  int last_out_cycle = 0;    // last flit on the held port
  bit seen_class [$];        // classes of its flits since the last release, 1 for a response

  // Streams of long packets, one on each chosen input channel, that the
  // neighbour sends as fast as its credits allow. A flit's source is its input
  // port and channel, port * NUM_VC + vc, or HOST for the host's requests.
  localparam int STREAM_LENGTH = 40;
  localparam int HOST = 4 * NUM_VC;
  int    stream_dest [4][NUM_VC] = '{default: '{default: -1}};
  packet stream_packet [4][NUM_VC];
  int    stream_index [4][NUM_VC] = '{default: '{default: 0}};
  int    stream_turn [4] = '{default: 0};
  int    stream_source [int];       // by serial

  // host requests to one node, timed from handshake to their tail leaving the tile
  int     host_dest = 0;
  int     host_budget = -1;         // requests still to hand over for host_dest, -1 for free traffic
  bit     host_timing = 1'b0;
  longint timed_data [$];
  int     timed_taken [$];
  int     timed_left [longint];

  // counts
  int cycle = 0;
  int transit_sent = 0, transit_done = 0, loop_sent = 0, loop_done = 0;
  int host_sent = 0, host_done = 0, corrected = 0;
  int serial_next = 1;

  // Outputs are judged only once the first reset has reached every register,
  // because the netlist starts from random states.
  bit reset_acted = 1'b0;

  // Bench copies of the tile's reset synchronisers, which assert and release
  // at the second rising edge of their clock. The tile's host side may leave
  // reset later than this copy, never earlier.
  logic [1:0] link_sync = '0, host_sync = '0;
  wire link_up = link_sync[1];
  wire host_up = host_sync[1];

  always @(posedge clk_link)
    link_sync <= {link_sync[0], rst_rtr_n};

  always @(posedge clk_host)
    host_sync <= {host_sync[0], rst_rtr_n && rst_host_n};

  // a network reset empties the whole mesh, the host side included
  task automatic clear_network();
    clear_mesh();
    clear_host();
  endtask

  task automatic clear_mesh();
    for (int port = 0; port < 4; port++) begin
      send_queue[port].delete();
      sending[port] = null;
      for (int vc = 0; vc < NUM_VC; vc++)
        credits[port][vc] = ENTRIES;
    end
    transit.delete();
    loop_expect.delete();
    remote.delete();
  endtask

  task automatic clear_host();
    host_queue.delete();
    last_tag = -1;
  endtask

  // new traffic
  task automatic add_transit(int port);
    packet item;
    logic [5:0] dest;
    int length;
    item = new();
    case (port)
      WEST: dest = {3'(NODE_X + $urandom_range(7 - NODE_X)), 3'($urandom_range(7))};
      EAST: dest = {3'($urandom_range(NODE_X)), 3'($urandom_range(7))};
      NORTH: dest = {NODE_X, 3'($urandom_range(NODE_Y - 1))};
      default: dest = {NODE_X, 3'(NODE_Y + 1 + $urandom_range(6 - NODE_Y))};
    endcase
    if (dest == NODE)
      dest = {NODE_X, NODE_Y + 3'd1};
    length = 1 + $urandom_range(3);
    item.vc = $urandom_range(NUM_VC - 1);
    item.port = route(dest);
    item.flits.push_back(make_head(length == 1 ? SINGLE : HEAD, dest, random_node(), SERIAL_W'(serial_next)));
    for (int index = 1; index < length; index++)
      item.flits.push_back(make_data(index == length - 1 ? TAIL : BODY, DATA_W'($urandom)));
    transit[serial_next] = item;
    serial_next = serial_next % ((1 << SERIAL_W) - 1) + 1;
    send_queue[port].push_back(item);
    transit_sent++;
  endtask

  // transit packet of a given class for a given node
  task automatic add_directed(int port, logic [5:0] dest, bit response);
    packet item;
    int length;
    item = new();
    length = 1 + $urandom_range(3);
    item.vc = response ? HALF + $urandom_range(HALF - 1) : $urandom_range(HALF - 1);
    item.port = route(dest);
    item.flits.push_back(make_head(length == 1 ? SINGLE : HEAD, dest, random_node(), SERIAL_W'(serial_next)));
    for (int index = 1; index < length; index++)
      item.flits.push_back(make_data(index == length - 1 ? TAIL : BODY, DATA_W'($urandom)));
    transit[serial_next] = item;
    serial_next = serial_next % ((1 << SERIAL_W) - 1) + 1;
    send_queue[port].push_back(item);
    transit_sent++;
  endtask

  // A packet that asks for a turn XY routing never takes must end at the
  // local port, where the interface answers it like any request.
  task automatic add_wrong_turn(int port);
    packet item;
    logic [5:0] source, dest;
    logic [DATA_W-1:0] data;
    do source = random_node(); while (arrival(source) != port);
    case (port)
      EAST: dest = {3'(NODE_X + 1 + $urandom_range(6 - NODE_X)), 3'($urandom_range(7))};
      WEST: dest = {3'($urandom_range(NODE_X - 1)), 3'($urandom_range(7))};
      default: dest = {3'($urandom_range(1) ? NODE_X + 1 : NODE_X - 1), 3'($urandom_range(7))};
    endcase
    item = new();
    data = DATA_W'($urandom);
    item.vc = $urandom_range(HALF - 1);
    item.flits.push_back(make_head(HEAD, dest, source, SERIAL_W'(serial_next)));
    item.flits.push_back(make_data(TAIL, data));
    loop_expect[{source, SERIAL_W'(serial_next)}] = data;
    serial_next = serial_next % ((1 << SERIAL_W) - 1) + 1;
    send_queue[port].push_back(item);
    loop_sent++;
  endtask

  task automatic add_loop_request(logic [5:0] source);
    packet item;
    logic [DATA_W-1:0] data;
    item = new();
    data = DATA_W'($urandom);
    item.vc = $urandom_range(HALF - 1);
    item.flits.push_back(make_head(HEAD, NODE, source, SERIAL_W'(serial_next)));
    item.flits.push_back(make_data(TAIL, data));
    loop_expect[{source, SERIAL_W'(serial_next)}] = data;
    serial_next = serial_next % ((1 << SERIAL_W) - 1) + 1;
    send_queue[arrival(source)].push_back(item);
    loop_sent++;
  endtask

  // packets that leave the tile
  flit_t received [4][NUM_VC][$];
  int    owed [4][NUM_VC];

  function automatic bit same_flits(flit_t sent[$], flit_t arrived[$]);
    if (sent.size() != arrived.size())
      return 1'b0;
    foreach (sent[index])
      if (sent[index] != arrived[index])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic finish_packet(int port, int vc);
    flit_t flits[$];
    logic [5:0] dest, source;
    logic [SERIAL_W-1:0] serial;
    flits = received[port][vc];
    received[port][vc].delete();
    dest = flits[0][HEADER_W-1 -: 6];
    source = flits[0][HEADER_W-7 -: 6];
    serial = flits[0][SERIAL_W-1:0];
    if (route(dest) != port) begin
      fail($sformatf("packet for node %02o left on port %0d", dest, port));
      return;
    end
    if (source == NODE && vc < HALF) begin
      remote_request pending;
      logic [DATA_W-1:0] data;
      logic [TAG_W-1:0] tag;
      if (flits.size() != 2 || kind(flits[1]) != TAIL) begin
        fail("request packet of the interface is malformed");
        return;
      end
      data = flits[1][DATA_W-1:0];
      tag = serial[ADDR_W +: TAG_W];
      if (lost_request.exists(longint'(data)))
        fail($sformatf("request %h, taken before the network reset, left port %0d after it with tag %0d",
                       data, port, tag));
      if (longint'(data) == first_request) begin
        if (tag != '0)
          fail($sformatf("first request after the network reset carried tag %0d", tag));
        first_checked++;
      end
      host_tag[longint'(data)] = tag;
      if (host_timing)
        timed_left[longint'(data)] = cycle;
      pending = new();
      pending.answer = new();
      pending.answer.vc = HALF + $urandom_range(HALF - 1);
      pending.answer.flits.push_back(make_head(HEAD, NODE, dest, serial));
      pending.answer.flits.push_back(make_data(TAIL, remote_answer(dest, serial[ADDR_W-1:0], data)));
      pending.answer.port = arrival(dest);
      pending.due = cycle + (int'(dest) == slow_dest ? slow_latency : min_latency + $urandom_range(max_latency - min_latency));
      remote.push_back(pending);
    end else if (source == NODE) begin
      int key;
      key = {dest, serial};
      if (!loop_expect.exists(key))
        fail($sformatf("loopback answer to node %02o serial %0d was never asked for", dest, serial));
      else if (flits.size() != 2 || flits[1][DATA_W-1:0] != loop_expect[key])
        fail($sformatf("loopback answer to node %02o carries wrong data", dest));
      else begin
        loop_expect.delete(key);
        loop_done++;
      end
    end else begin
      int key;
      key = int'(serial);
      if (!transit.exists(key))
        fail($sformatf("packet with serial %0d on port %0d was not sent or came twice", key, port));
      else if (transit[key].port != port || !same_flits(transit[key].flits, flits))
        fail($sformatf("packet with serial %0d is damaged or misrouted", key));
      else begin
        transit.delete(key);
        transit_done++;
      end
    end
  endtask

  // mesh side, on the falling edge of the selected clock
  always @(negedge clk_link) begin
    cycle++;

    if (!link_up) begin
      for (int port = 0; port < 4; port++) begin
        if (reset_acted && (in_credit[port] != '0 || out_valid[port]))
          fail($sformatf("port %0d is active while the router is in reset", port));
        in_valid[port] <= 1'b0;
        out_credit[port] <= '0;
      end
    end else begin
      // flits out of the tile
      for (int port = 0; port < 4; port++) begin
        if (out_valid[port]) begin
          bit clean;
          flit_t flit;
          int vc;
          flit = decode(out_flit[port], clean);
          vc = int'(out_vc[port]);
          if (!clean)
            fail($sformatf("port %0d sent a flit with a bad check code", port));
          owed[port][vc]++;
          if (owed[port][vc] > ENTRIES)
            fail($sformatf("port %0d overran channel %0d", port, vc));
          received[port][vc].push_back(flit);
          if (port == held_port) begin
            waiting[vc >= HALF]--;
            last_out_cycle = cycle;
            seen_class.push_back(vc >= HALF);
          end
          if (kind(received[port][vc][0]) inside {BODY, TAIL}) begin
            fail($sformatf("port %0d channel %0d started a packet without a head", port, vc));
            received[port][vc].delete();
          end else if (kind(flit) inside {TAIL, SINGLE})
            finish_packet(port, vc);
        end
        for (int vc = 0; vc < NUM_VC; vc++) begin
          out_credit[port][vc] <= 1'b0;
          if (port == held_port) begin
            if (release_credits && owed[port][vc] > 0) begin
              out_credit[port][vc] <= 1'b1;
              owed[port][vc]--;
            end
          end else if (owed[port][vc] > 0 && $urandom_range(99) < credit_percent) begin
            out_credit[port][vc] <= 1'b1;
            owed[port][vc]--;
          end
        end
      end
      release_credits = 1'b0;

      // credits back from the tile
      for (int port = 0; port < 4; port++)
        for (int vc = 0; vc < NUM_VC; vc++)
          if (in_credit[port][vc]) begin
            credits[port][vc]++;
            if (credits[port][vc] > ENTRIES)
              fail($sformatf("port %0d returned too many credits on channel %0d", port, vc));
          end

      // answers of the remote targets
      for (int index = remote.size() - 1; index >= 0; index--)
        if (remote[index].due <= cycle) begin
          send_queue[remote[index].answer.port].push_back(remote[index].answer);
          remote.delete(index);
        end

      // new traffic
      if (generate_on)
        for (int port = 0; port < 4; port++) begin
          if (send_queue[port].size() < 4 && $urandom_range(99) < transit_percent)
            add_transit(port);
          if ($urandom_range(99) < loop_percent && loop_expect.size() < loop_limit)
            add_loop_request(random_node());
          if ($urandom_range(999) < wrong_permille && loop_expect.size() < loop_limit)
            add_wrong_turn(port);
        end

      // flits into the tile
      for (int port = 0; port < 4; port++) begin
        in_valid[port] <= 1'b0;
        if (streaming(port)) begin
          send_stream(port);
          continue;
        end
        if (sending[port] == null && send_queue[port].size() > 0) begin
          sending[port] = send_queue[port].pop_front();
          send_index[port] = 0;
        end
        if (sending[port] != null) begin
          if (credits[port][sending[port].vc] > 0 && $urandom_range(99) >= gap_percent) begin
          logic [FLIT_W-1:0] code;
          code = encode(sending[port].flits[send_index[port]]);
          if (ECC && $urandom_range(99) < error_percent) begin
            code[$urandom_range(FLIT_W - 1)] ^= 1'b1;
            corrected++;
          end
          in_valid[port] <= 1'b1;
          in_vc[port] <= VC_W'(sending[port].vc);
          in_flit[port] <= code;
          credits[port][sending[port].vc]--;
          if (sending[port].port == held_port)
            waiting[sending[port].vc >= HALF]++;
          send_index[port]++;
          if (send_index[port] == sending[port].flits.size())
            sending[port] = null;
          end
        end
      end
    end
  end

  // host side
  host_request offer;
  int host_serial = 1;

  always @(posedge clk_host) begin
    if (host_req_valid && host_req_ready) begin
      host_queue.push_back(offer);
      if (await_first) begin
        first_request = longint'(offer.data);
        await_first = 1'b0;
      end
      if (host_budget > 0)
        host_budget--;
      if (host_timing) begin
        timed_data.push_back(longint'(offer.data));
        timed_taken.push_back(cycle);
      end
      host_sent++;
      offer = null;
    end
    if (reset_acted && host_rsp_valid && host_rsp_ready) begin
      if (host_queue.size() == 0)
        fail(lost_answer.exists(longint'(host_rsp_data))
             ? "host received the answer to a request taken before the network reset"
             : "host received a response that it never asked for");
      else begin
        host_request oldest;
        logic [DATA_W-1:0] expected;
        oldest = host_queue.pop_front();
        expected = oldest.dest == NODE ? oldest.data : remote_answer(oldest.dest, oldest.address, oldest.data);
        if (host_rsp_data != expected)
          fail(lost_answer.exists(longint'(host_rsp_data))
               ? $sformatf("host response %h is the answer to a request taken before the network reset",
                           host_rsp_data)
               : $sformatf("host response %h, expected %h (node %02o)", host_rsp_data, expected, oldest.dest));
        if (oldest.dest != NODE && host_tag.exists(longint'(oldest.data))
            && int'(host_rsp_tag) != host_tag[longint'(oldest.data)])
          fail($sformatf("host response tag %0d, the request carried %0d", host_rsp_tag, host_tag[longint'(oldest.data)]));
        if (last_tag >= 0 && int'(host_rsp_tag) != (last_tag + 1) % ROB_DEPTH)
          fail($sformatf("host response tag %0d after %0d", host_rsp_tag, last_tag));
        last_tag = int'(host_rsp_tag);
        host_done++;
      end
    end
  end

  always @(negedge clk_host) begin
    if (reset_acted && !host_up && (host_req_ready || host_rsp_valid))
      fail("host port is active while the interface is in reset");
    if (offer == null && host_on && host_budget != 0 && $urandom_range(99) < host_percent) begin
      offer = new();
      offer.dest = $urandom_range(99) < self_percent ? NODE : random_node();
      if (slow_dest >= 0 && $urandom_range(99) < 50)
        offer.dest = 6'(slow_dest);
      if (host_budget > 0)
        offer.dest = 6'(host_dest);
      offer.address = ADDR_W'($urandom);
      offer.data = DATA_W'(host_serial * 32'h9e3779b1);
      host_serial++;
    end
    host_req_valid <= offer != null;
    if (offer != null) begin
      host_req_dest <= offer.dest;
      host_req_addr <= offer.address;
      host_req_data <= offer.data;
    end
    host_rsp_ready <= $urandom_range(99) < 80;
  end

  // helpers for the tests
  task automatic link_cycles(int count);
    repeat (count) @(negedge clk_link);
  endtask

  task automatic host_cycles(int count);
    repeat (count) @(negedge clk_host);
  endtask

  function automatic bit drained();
    int busy;
    busy = 0;
    for (int port = 0; port < 4; port++) begin
      busy += send_queue[port].size() + (sending[port] != null);
      for (int vc = 0; vc < NUM_VC; vc++)
        busy += stream_packet[port][vc] != null;
    end
    return busy == 0 && transit.size() == 0 && loop_expect.size() == 0 && remote.size() == 0
           && host_queue.size() == 0 && offer == null;
  endfunction

  task automatic drain(string phase);
    int waited;
    generate_on = 1'b0;
    host_on = 1'b0;
    waited = 0;
    while (!drained() && waited < 20000) begin
      link_cycles(1);
      waited++;
    end
    if (!drained())
      fail($sformatf("%s: traffic did not drain (%0d transit, %0d loopback, %0d host, %0d remote left)",
                     phase, transit.size(), loop_expect.size(), host_queue.size(), remote.size()));
    link_cycles(20);
  endtask

  task automatic start();
    clear_network();
    for (int port = 0; port < 4; port++) begin
      in_valid[port] = 1'b0;
      in_vc[port] = '0;
      in_flit[port] = '0;
      out_credit[port] = '0;
      for (int vc = 0; vc < NUM_VC; vc++)
        owed[port][vc] = 0;
    end
    rst_rtr_n = 1'b0;
    rst_host_n = 1'b0;
    link_cycles(4);
    host_cycles(4);
    reset_acted = 1'b1;
    link_cycles(4);
    host_cycles(4);
    rst_rtr_n = 1'b1;
    rst_host_n = 1'b1;
    link_cycles(4);
  endtask

  // router reset alone, in the middle of traffic
  // resets change a quarter period after a rising edge, clear of both edges
  task automatic between_link_edges();
    @(posedge clk_link);
    #((clk_sel ? aux_ns : noc_ns) / 4.0);
  endtask

  task automatic between_host_edges();
    @(posedge clk_host);
    #(host_ns / 4.0);
  endtask

  // The ports stop at the second rising edge of each clock after the pin
  // falls, and what they took before is lost with the rest.
  task automatic reset_router();
    between_link_edges();
    rst_rtr_n = 1'b0;
    generate_on = 1'b0;
    link_cycles(5);
    clear_network();
    offer = null;
    for (int port = 0; port < 4; port++)
      for (int vc = 0; vc < NUM_VC; vc++) begin
        owed[port][vc] = 0;
        received[port][vc].delete();
      end
    // a packet waits for the first cycle after the reset
    for (int port = 0; port < 4; port++)
      add_transit(port);
    add_loop_request(random_node());
    between_link_edges();
    rst_rtr_n = 1'b1;
  endtask

  // Host reset alone: the answers to earlier requests must never arrive, nor
  // those to requests that the port took before the reset reached it.
  task automatic reset_host();
    between_host_edges();
    rst_host_n = 1'b0;
    host_cycles(4);
    clear_host();
    offer = null;
    // the host offers a request from the first cycle after the reset
    offer = new();
    offer.dest = random_node();
    offer.address = ADDR_W'($urandom);
    offer.data = DATA_W'($urandom);
    host_req_valid = 1'b1;
    host_req_dest = offer.dest;
    host_req_addr = offer.address;
    host_req_data = offer.data;
    between_host_edges();
    rst_host_n = 1'b1;
  endtask

  // The shortest network reset, a tenth longer than the longer of the two
  // periods, a quarter period after the host port has taken a request. The
  // router then leaves reset before link_rst_n has cleared the network side of
  // the request FIFO, which may still hold that request. Each side of the
  // bench is cleared once its own port has stopped, because with so short a
  // pulse the two ports need not be stopped at the same time.
  task automatic reset_router_short();
    int handed;
    real width;
    width = 1.1 * (host_ns > noc_ns ? host_ns : noc_ns);
    handed = host_sent;
    do between_host_edges(); while (host_sent == handed);
    rst_rtr_n = 1'b0;
    #(width);
    rst_rtr_n = 1'b1;
    fork
      begin
        wait (!link_up);
        clear_mesh();
        for (int port = 0; port < 4; port++)
          for (int vc = 0; vc < NUM_VC; vc++) begin
            owed[port][vc] = 0;
            received[port][vc].delete();
          end
      end
      begin
        wait (!host_up);
        foreach (host_queue[index]) begin
          host_request lost;
          lost = host_queue[index];
          lost_request[longint'(lost.data)] = 1'b1;
          lost_answer[longint'(lost.dest == NODE ? lost.data
                                                 : remote_answer(lost.dest, lost.address, lost.data))] = 1'b1;
        end
        clear_host();
        offer = null;
        first_request = -1;
        await_first = 1'b1;
      end
    join
  endtask

  // keep the south port's sources busy
  task automatic feed_south();
    logic [5:0] dest;
    dest = {NODE_X, 3'($urandom_range(NODE_Y - 1))};
    if (send_queue[EAST].size() < 2)
      add_directed(EAST, dest, 1'b1);
    if (send_queue[NORTH].size() < 2)
      add_directed(NORTH, dest, 1'b0);
    if (send_queue[WEST].size() < 2)
      add_directed(WEST, dest, 1'b0);
  endtask

  // streams of long packets
  function automatic bit streaming(int port);
    for (int vc = 0; vc < NUM_VC; vc++)
      if (stream_dest[port][vc] >= 0 || stream_packet[port][vc] != null)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic new_stream_packet(int port, int vc);
    packet item;
    logic [5:0] dest, source;
    dest = 6'(stream_dest[port][vc]);
    do source = random_node(); while (arrival(source) != port);
    item = new();
    item.vc = vc;
    item.port = route(dest);
    item.flits.push_back(make_head(HEAD, dest, source, SERIAL_W'(serial_next)));
    for (int index = 1; index < STREAM_LENGTH; index++)
      item.flits.push_back(make_data(index == STREAM_LENGTH - 1 ? TAIL : BODY, DATA_W'($urandom)));
    transit[serial_next] = item;
    stream_source[serial_next] = port * NUM_VC + vc;
    serial_next = serial_next % ((1 << SERIAL_W) - 1) + 1;
    stream_packet[port][vc] = item;
    stream_index[port][vc] = 0;
    transit_sent++;
  endtask

  // one flit a cycle, the channels that have credits in turn
  task automatic send_stream(int port);
    for (int step = 1; step <= NUM_VC; step++) begin
      int vc;
      vc = (stream_turn[port] + step) % NUM_VC;
      if (stream_packet[port][vc] == null && stream_dest[port][vc] >= 0)
        new_stream_packet(port, vc);
      if (stream_packet[port][vc] != null && credits[port][vc] > 0) begin
        in_valid[port] <= 1'b1;
        in_vc[port] <= VC_W'(vc);
        in_flit[port] <= encode(stream_packet[port][vc].flits[stream_index[port][vc]]);
        credits[port][vc]--;
        stream_index[port][vc]++;
        if (stream_index[port][vc] == STREAM_LENGTH)
          stream_packet[port][vc] = null;
        stream_turn[port] = vc;
        return;
      end
    end
  endtask

  // streams finish the packet they are in
  task automatic stop_streams();
    for (int port = 0; port < 4; port++)
      for (int vc = 0; vc < NUM_VC; vc++)
        stream_dest[port][vc] = -1;
  endtask

  function automatic bit streams_full(int slack);
    for (int port = 0; port < 4; port++)
      for (int vc = 0; vc < NUM_VC; vc++)
        if (stream_dest[port][vc] >= 0 && credits[port][vc] > slack)
          return 1'b0;
    return 1'b1;
  endfunction

  function automatic string source_name(int source);
    if (source == HOST)
      return "host";
    if (source < 0)
      return source == -1 ? "-" : "?";
    case (source / NUM_VC)
      NORTH: return $sformatf("N%0d", source % NUM_VC);
      EAST: return $sformatf("E%0d", source % NUM_VC);
      SOUTH: return $sformatf("S%0d", source % NUM_VC);
      default: return $sformatf("W%0d", source % NUM_VC);
    endcase
  endfunction

  function automatic string port_name(int port);
    case (port)
      NORTH: return "north";
      EAST: return "east";
      SOUTH: return "south";
      default: return "west";
    endcase
  endfunction

  // The watched output port: the source of the packet on each of its
  // channels, and the cycle in which each source's last tail flit left.
  int watch_source [NUM_VC];
  int watch_tail [HOST + 1];
  int watch_cycle = 0;
  bit watch_head = 1'b0;     // the flit in this cycle is a head

  // Flits of each source on their way to the watched port: the rising edge
  // at which the tile took each from its link, and whether it is a head. Per
  // channel of the port, the cycles of its last flits, its last tail, and
  // whether a packet holds it.
  bit watching = 1'b0;
  int link_edge = 0;
  int taken [HOST + 1];       // flits taken from the links
  int left [HOST + 1];        // of those, flits out of the watched port
  int taken_edge [int];       // by number * (HOST + 1) + source
  bit taken_head [int];
  int channel_sent [NUM_VC][$];
  int channel_tail [NUM_VC];
  bit channel_held [NUM_VC];

  always @(posedge clk_link) begin
    link_edge++;
    for (int link = 0; link < 4; link++)
      if (watching && in_valid[link]) begin
        bit clean;
        flit_t flit;
        int source, key;
        flit = decode(in_flit[link], clean);
        source = link * NUM_VC + int'(in_vc[link]);
        key = taken[source] * (HOST + 1) + source;
        taken_edge[key] = link_edge;
        taken_head[key] = kind(flit) inside {HEAD, SINGLE};
        taken[source]++;
      end
  end

  task automatic watch_start();
    watching = 1'b1;
    watch_cycle = 0;
    foreach (watch_source[vc])
      watch_source[vc] = -2;
    foreach (watch_tail[source]) begin
      watch_tail[source] = -1000;
      taken[source] = 0;
      left[source] = 0;
    end
    taken_edge.delete();
    taken_head.delete();
    foreach (channel_tail[vc]) begin
      channel_sent[vc].delete();
      channel_tail[vc] = -1000;
      channel_held[vc] = 1'b0;
    end
  endtask

  // a source's next flit to leave
  function automatic int next_key(int source);
    return left[source] * (HOST + 1) + source;
  endfunction

  // source of the flit on the port in this cycle, -1 for none, -2 for another flit
  function automatic int watch(int port);
    bit clean;
    flit_t flit;
    int vc, source;
    watch_cycle++;
    watch_head = 1'b0;

    if (!out_valid[port])
      return -1;
    flit = decode(out_flit[port], clean);
    vc = int'(out_vc[port]);
    watch_head = kind(flit) inside {HEAD, SINGLE};
    if (kind(flit) inside {HEAD, SINGLE}) begin
      int serial;
      serial = int'(flit[SERIAL_W-1:0]);
      if (flit[HEADER_W-7 -: 6] == NODE)
        watch_source[vc] = HOST;
      else if (stream_source.exists(serial))
        watch_source[vc] = stream_source[serial];
      else
        watch_source[vc] = -2;
    end
    source = watch_source[vc];
    if (source >= 0 && kind(flit) inside {TAIL, SINGLE})
      watch_tail[source] = watch_cycle;
    if (source >= 0 && left[source] < taken[source]) begin
      taken_edge.delete(next_key(source));
      taken_head.delete(next_key(source));
      left[source]++;
    end
    channel_sent[vc].push_back(watch_cycle);
    if (channel_sent[vc].size() > ENTRIES)
      void'(channel_sent[vc].pop_front());
    channel_held[vc] = kind(flit) == HEAD || kind(flit) == BODY;
    if (kind(flit) inside {TAIL, SINGLE})
      channel_tail[vc] = watch_cycle;
    return source;
  endfunction

  task automatic watch_cycles(int port, int count);
    repeat (count) begin
      link_cycles(1);
      void'(watch(port));
    end
  endtask

  // A channel sends nothing in the cycle after its tail flit, while its next
  // head flit claims an output channel, so there it rests.
  localparam int HEAD_GAP = 1;

  function automatic bit resting(int source);
    return source < 0 || watch_cycle - watch_tail[source] <= HEAD_GAP;
  endfunction

  // With one channel of each class, as in the reduced tile, an output port
  // has a single channel of a class to give, so two sources of that class
  // take turns there by packet, through the channel allocation.
  localparam bit PACKET_TURNS = HALF < 2;

  // A flit that the link register takes at one rising edge is in the buffer
  // after the next, and in the output register after the one after that, a
  // head one edge later, after its claim.
  function automatic bit arrived(int source);
    if (source < 0 || left[source] >= taken[source])
      return 1'b0;
    return link_edge - taken_edge[next_key(source)] >= (taken_head[next_key(source)] ? 3 : 2);
  endfunction

  // The neighbour returns each credit in the cycle after its flit, and the
  // tile registers it before its counter takes it, so a credit serves again
  // three cycles after its flit left. In the reduced tile a channel's two
  // credits then allow two flits in any three cycles.
  function automatic bit channel_credit(int vc);
    int recent;
    recent = 0;
    foreach (channel_sent[vc][index])
      recent += channel_sent[vc][index] >= watch_cycle - 2 && channel_sent[vc][index] < watch_cycle;
    return recent < ENTRIES;
  endfunction

  // Whether a source could have sent a flit in this cycle: its flit has
  // arrived, a body flit's channel has a credit, and a head finds a channel
  // of its class free since the cycle after its last tail, with a credit.
  function automatic bit can_send(int source);
    int first;
    if (!arrived(source))
      return 1'b0;
    if (!taken_head[next_key(source)]) begin
      foreach (watch_source[vc])
        if (watch_source[vc] == source && channel_held[vc])
          return channel_credit(vc);
      return 1'b0;
    end
    if (resting(source))
      return 1'b0;
    first = source % NUM_VC >= HALF ? HALF : 0;
    for (int vc = first; vc < first + HALF; vc++)
      if (!channel_held[vc] && watch_cycle - channel_tail[vc] > HEAD_GAP && channel_credit(vc))
        return 1'b1;
    return 1'b0;
  endfunction

  // Fill the buffer of every stream's input channel. One link cannot fill
  // buffers that drain as fast as it feeds them, so the watched port's
  // neighbour holds its credits meanwhile. It then pays them back, one a
  // cycle on each channel, and counting may start once it owes none: from
  // then on each credit returns in the cycle after its flit.
  task automatic fill_streams(int port);
    int waited;
    bit owing;
    credit_percent = 100;
    gap_percent = 0;
    watch_start();
    held_port = port;
    waited = 0;
    while (!streams_full(0) && waited < 4000) begin
      watch_cycles(port, 1);
      waited++;
    end
    if (!streams_full(0))
      fail($sformatf("input buffers still not full after %0d cycles", waited));
    held_port = -1;
    waited = 0;
    do begin
      watch_cycles(port, 1);
      waited++;
      owing = 1'b0;
      for (int vc = 0; vc < NUM_VC; vc++)
        owing |= owed[port][vc] > 0;
    end while (owing && waited < 1000);
    if (owing || !streams_full(1))
      fail("input buffers not full, or credits still owed, when counting starts");
  endtask

  // Counts the flits that leave a port for a number of cycles while every
  // stream's buffer is full, and checks their order against the arbitration
  // rules. Each class has one or two sources (-1 for none). A competitor's
  // flits (-1 for none) only share the port, so that the order checked is
  // that of one input port's flits, which its first stage sets. The rules
  // leave no freedom here: a request after exactly RESPONSE_WEIGHT responses,
  // and strict turns within a class. A source misses a turn only while it
  // cannot send: it rests after its tail flit, or in the reduced tile its
  // flit or its credit is still on the way. Every deviation must be
  // explained so, and the shares follow with no other slack. Where a class's
  // two sources take turns by packet, a repeat is a head flit from the source
  // of the class's last packet while the other's head waited, and their
  // counts may differ by a packet.
  task automatic count_flits(string name, int port, int cycles, int request_first, int request_second,
                             int response_first, int response_second, int competitor);
    int members [2][2];
    int count [HOST + 1];
    int last [2], repeats [2], rested [2];
    int passed, idle, stray, long_runs, short_runs, early, cleared, requests, responses;
    bit started;
    string order, shares;
    members = '{'{request_first, request_second}, '{response_first, response_second}};
    foreach (count[source])
      count[source] = 0;
    last = '{-1, -1};
    repeats = '{0, 0};
    rested = '{0, 0};
    started = 1'b0;
    passed = 0;
    idle = 0;
    stray = 0;
    long_runs = 0;
    short_runs = 0;
    early = 0;
    cleared = 0;
    order = "";
    for (int step = 0; step < cycles; step++) begin
      int source, class_index, other;
      link_cycles(1);
      source = watch(port);
      if (step < 40)
        order = {order, " ", source_name(source)};
      if (source == -1) begin
        if (can_send(request_first) || can_send(request_second) || can_send(response_first)
            || can_send(response_second) || can_send(competitor))
          idle++;
        continue;
      end
      if (source >= 0 && source == competitor) begin
        count[source]++;
        continue;
      end
      class_index = -1;
      for (int index = 0; index < 2; index++)
        if (source >= 0 && (source == members[index][0] || source == members[index][1]))
          class_index = index;
      if (class_index < 0) begin
        stray++;
        continue;
      end
      count[source]++;

      // Responses first, a request after RESPONSE_WEIGHT of them. The count
      // clears while no request can wait.
      if (class_index == 1) begin
        if (!can_send(request_first) && !can_send(request_second)) begin
          passed = 0;
          started = 1'b1;
          cleared++;
        end else if (started) begin
          passed++;
          if (passed > RESPONSE_WEIGHT)
            long_runs++;
        end
      end else begin
        if (started && passed < RESPONSE_WEIGHT) begin
          if (!can_send(response_first) && !can_send(response_second))
            early++;
          else
            short_runs++;
        end
        passed = 0;
        started = 1'b1;
      end

      // round-robin within the class, by packet where it has one channel
      if (members[class_index][1] >= 0 && source == last[class_index] && (watch_head || !PACKET_TURNS)) begin
        other = members[class_index][0] == source ? members[class_index][1] : members[class_index][0];
        if (PACKET_TURNS ? arrived(other) : can_send(other))
          repeats[class_index]++;
        else
          rested[class_index]++;
      end
      last[class_index] = source;
    end

    requests = count[request_first] + (request_second >= 0 ? count[request_second] : 0);
    responses = count[response_first] + (response_second >= 0 ? count[response_second] : 0);
    shares = "";
    for (int index = 0; index < 5; index++) begin
      int source;
      source = index < 4 ? members[index / 2][index % 2] : competitor;
      if (source >= 0)
        shares = {shares, $sformatf(" %s %0d", source_name(source), count[source])};
    end
    $display("%s: first flits at port %0d:%s", name, port, order);
    $display("%s:%s in %0d cycles, %0d idle, %0d early requests, %0d responses while no request could wait, %0d and %0d turns taken while the other rested",
             name, shares, cycles, idle, early, cleared, rested[0], rested[1]);

    if (stray > 0)
      fail($sformatf("%s: %0d flits at port %0d from no stream of this test", name, stray, port));
    if (idle > 0)
      fail($sformatf("%s: port %0d sent nothing in %0d cycles while a source could send", name, port, idle));
    if (long_runs > 0)
      fail($sformatf("%s: a waiting request was passed by more than %0d responses, %0d times", name,
                     RESPONSE_WEIGHT, long_runs));
    if (short_runs > 0)
      fail($sformatf("%s: a request went after fewer than %0d responses while one could go, %0d times", name,
                     RESPONSE_WEIGHT, short_runs));
    if (repeats[0] > 0)
      fail($sformatf("%s: %0d request turns went to the same source twice while the other could send", name,
                     repeats[0]));
    if (repeats[1] > 0)
      fail($sformatf("%s: %0d response turns went to the same source twice while the other could send", name,
                     repeats[1]));

    // One request to RESPONSE_WEIGHT responses, give or take a partial run at
    // each end of the window. An early request shortens a run, and responses
    // while no request could wait lengthen one.
    if (requests * (RESPONSE_WEIGHT + 1) < requests + responses - RESPONSE_WEIGHT - cleared
        || requests * (RESPONSE_WEIGHT + 1) > requests + responses + RESPONSE_WEIGHT * (1 + early))
      fail($sformatf("%s: %0d requests and %0d responses, not one request to %0d responses", name,
                     requests, responses, RESPONSE_WEIGHT));

    // Turns alternate, so the two sources of a class differ by at most one
    // flit, and by one more for each turn taken while the other rested, or
    // by one packet where they take turns by packet.
    for (int index = 0; index < 2; index++)
      if (members[index][1] >= 0) begin
        int difference, allowed;
        difference = count[members[index][0]] - count[members[index][1]];
        if (difference < 0)
          difference = -difference;
        allowed = (PACKET_TURNS ? STREAM_LENGTH : 1) * (1 + rested[index]);
        if (difference > allowed)
          fail($sformatf("%s: %s sent %0d flits and %s %0d, more than %0d apart", name,
                         source_name(members[index][0]), count[members[index][0]],
                         source_name(members[index][1]), count[members[index][1]], allowed));
      end
  endtask

  function automatic bit stream_can_send();
    for (int port = 0; port < 4; port++)
      for (int vc = 0; vc < NUM_VC; vc++)
        if (stream_dest[port][vc] >= 0 && can_send(port * NUM_VC + vc))
          return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit response_can_send();
    for (int port = 0; port < 4; port++)
      for (int vc = HALF; vc < NUM_VC; vc++)
        if (stream_dest[port][vc] >= 0 && can_send(port * NUM_VC + vc))
          return 1'b1;
    return 1'b0;
  endfunction

  function automatic string latencies(int latency [8]);
    string text;
    text = "";
    foreach (latency[index])
      text = {text, $sformatf(" %0d", latency[index])};
    return text;
  endfunction

  // Offers 8 requests to a node beyond a port at once and waits until their
  // tails have left or the limit has passed. Each one's latency counts the
  // cycles from its handshake, -1 where it did not leave. Busy gives the
  // cycles of the wait in which the port sent a flit, and stalled those in
  // which it sent none while a stream could send. Early counts the request
  // flits that left while a response stream could send and fewer than
  // RESPONSE_WEIGHT response flits had left since the last request flit: at
  // the output port's second stage a request goes ahead of a waiting response
  // only once the count has reached the weight, and only response flits
  // raise it.
  task automatic time_host(input int port, input logic [5:0] dest, output int latency [8], output int busy,
                           output int stalled, output int early, output int waited, input int limit);
    int passed;
    timed_data.delete();
    timed_taken.delete();
    timed_left.delete();
    host_timing = 1'b1;
    host_dest = dest;
    host_percent = 100;
    host_budget = 8;
    host_on = 1'b1;
    waited = 0;
    busy = 0;
    stalled = 0;
    early = 0;
    passed = RESPONSE_WEIGHT;
    while (timed_left.size() < 8 && waited < limit) begin
      link_cycles(1);
      if (watch(port) == -1) begin
        if (stream_can_send())
          stalled++;
      end else begin
        busy++;
        if (out_vc[port] >= VC_W'(HALF))
          passed++;
        else begin
          if (passed < RESPONSE_WEIGHT && response_can_send())
            early++;
          passed = 0;
        end
      end
      waited++;
    end
    host_on = 1'b0;
    host_timing = 1'b0;
    host_budget = -1;
    for (int index = 0; index < 8; index++)
      latency[index] = index < timed_data.size() && timed_left.exists(timed_data[index])
                       ? timed_left[timed_data[index]] - timed_taken[index] : -1;
  endtask

  // tests
  int start_cycle;
  int watchdog_cycles = 60000;

  initial begin
    #1;
    start();
    start_cycle = cycle;

    case (test)
      "func": begin
        // mesh traffic on clk_noc, with some host requests; in the middle the
        // neighbours hold their credits until every buffer on the way is full
        transit_percent = 60;
        loop_percent = 2;
        wrong_permille = 5;
        host_percent = 20;
        error_percent = 10;
        generate_on = 1'b1;
        host_on = 1'b1;
        link_cycles(1500);
        credit_percent = 1;
        link_cycles(2000);
        credit_percent = 70;
        link_cycles(1500);
        drain("func");
      end
      "aux": begin
        // host and loopback traffic on clk_aux, little transit; in the middle
        // the neighbours hold their credits until the interface's own
        // injection credits run out
        transit_percent = 3;
        loop_percent = 15;
        loop_limit = 32;
        host_percent = 90;
        self_percent = 25;
        generate_on = 1'b1;
        host_on = 1'b1;
        link_cycles(1500);
        loop_limit = 160;
        credit_percent = 1;
        link_cycles(1500);
        loop_limit = 32;
        credit_percent = 70;
        link_cycles(1000);
        drain("aux");
      end
      "reset_router": begin
        transit_percent = 40;
        loop_percent = 5;
        host_percent = 60;
        generate_on = 1'b1;
        host_on = 1'b1;
        link_cycles(400);
        // buffers back up before the reset, so that it meets full FIFOs
        credit_percent = 5;
        link_cycles(300);
        credit_percent = 70;
        reset_router();
        link_cycles(2);
        generate_on = 1'b1;
        host_on = 1'b1;
        link_cycles(600);
        drain("after router reset");
      end
      "reset_host": begin
        transit_percent = 30;
        loop_percent = 5;
        host_percent = 80;
        generate_on = 1'b1;
        host_on = 1'b1;
        link_cycles(600);
        reset_host();
        host_on = 1'b1;
        link_cycles(600);
        drain("after host reset");
      end
      "reset_router_short": begin
        // host requests to remote nodes only, so that every one leaves the
        // tile; the resets meet the clocks at a different phase each time
        transit_percent = 20;
        loop_percent = 2;
        host_percent = 70;
        self_percent = 0;
        for (int round = 1; round <= 12; round++) begin
          generate_on = 1'b1;
          host_on = 1'b1;
          link_cycles(150 + $urandom_range(100));
          reset_router_short();
          link_cycles(300);
          drain($sformatf("after short router reset %0d", round));
          if (first_checked != round)
            fail($sformatf("the first request after short router reset %0d never left the tile", round));
        end
        $display("FIGURE lost_requests %0d", lost_request.size());
      end
      "stale": begin
        // model trace 1: a host reset leaves an answer in the network, and
        // later requests must not take it for theirs
        slow_dest = {3'd6, 3'd6};
        slow_latency = 400;
        offer = new();
        offer.dest = 6'(slow_dest);
        offer.address = '1;
        offer.data = DATA_W'(32'h5a5a_0001);
        while (host_queue.size() == 0) link_cycles(1);
        link_cycles(50);
        reset_host();
        slow_dest = -1;
        host_percent = 50;
        host_on = 1'b1;
        link_cycles(800);
        drain("stale");
      end
      "reorder": begin
        // model trace 2: the oldest answer comes last, after more answers than
        // the interface has receive credits
        slow_dest = {3'd0, 3'd7};
        slow_latency = 600;
        offer = new();
        offer.dest = 6'(slow_dest);
        offer.address = '0;
        offer.data = DATA_W'(32'h0bad_0002);
        while (host_queue.size() == 0) link_cycles(1);
        slow_dest = -1;
        min_latency = 2;
        max_latency = 6;
        self_percent = 0;
        host_percent = 100;
        host_on = 1'b1;
        link_cycles(300);
        host_on = 1'b0;
        drain("reorder");
      end
      "priority": begin
        // Responses from the east and requests from the north and west, all
        // for the south port. The south neighbour holds its credits until the
        // port has stood still, then returns one on every channel at once.
        int bursts, mixed, response_flits, request_flits, run, longest;
        gap_percent = 0;
        held_port = SOUTH;
        bursts = 0;
        mixed = 0;
        while (bursts < 40) begin
          while (cycle - last_out_cycle < 30) begin
            feed_south();
            link_cycles(1);
          end
          if (waiting[0] > 0 && waiting[1] > 0) begin
            seen_class.delete();
            release_credits = 1'b1;
            link_cycles(30);
            bursts++;
            if (seen_class.size() > 0 && seen_class[0] == 1'b1 && seen_class[$] == 1'b0)
              mixed++;
            for (int index = 1; index < seen_class.size(); index++)
              if (seen_class[index] && !seen_class[index - 1])
                fail($sformatf("a response left the south port after a request in burst %0d", bursts));
          end else
            feed_south();
        end
        if (mixed < bursts / 2)
          fail($sformatf("only %0d of %0d bursts sent both classes", mixed, bursts));
        $display("FIGURE priority_bursts %0d", mixed);

        // no credit held: responses lead, requests still get their turns
        held_port = -1;
        credit_percent = 100;
        response_flits = 0;
        request_flits = 0;
        run = 0;
        longest = 0;
        repeat (1500) begin
          feed_south();
          link_cycles(1);
          if (out_valid[SOUTH]) begin
            if (out_vc[SOUTH] >= VC_W'(HALF)) begin
              response_flits++;
              run++;
              longest = run > longest ? run : longest;
            end else begin
              request_flits++;
              run = 0;
            end
          end
        end
        $display("priority_share: %0d responses %0d requests, longest run of responses %0d",
                 response_flits, request_flits, longest);
        if (request_flits * 10 < response_flits + request_flits)
          fail("requests starved at the south port");
`ifndef ROUTER_CI
        // The reduced tile's two-entry channels cannot keep the port busy, so
        // only the full tile is held to the share.
        if (response_flits * 10 < (response_flits + request_flits) * 6)
          fail("responses took less than 60% of a busy south port");
`endif
        credit_percent = 70;
        drain("priority");
      end
      "priority_ports": begin
        // responses from the north, requests from the east and the west, all
        // for node (3, 0), so the two request ports take the south port's
        // request turns in turn; then the same at the north port, because in
        // the reduced tile each output port's own channel allocation sets
        // these turns
        stream_dest[NORTH][HALF] = {NODE_X, 3'd0};
        stream_dest[EAST][0] = {NODE_X, 3'd0};
        stream_dest[WEST][HALF - 1] = {NODE_X, 3'd0};
        fill_streams(SOUTH);
        count_flits("priority_ports", SOUTH, 1000, EAST * NUM_VC, WEST * NUM_VC + HALF - 1, NORTH * NUM_VC + HALF, -1,
                    -1);
        stop_streams();
        drain("priority_ports, south port");
        stream_dest[SOUTH][HALF] = {NODE_X, 3'd7};
        stream_dest[EAST][0] = {NODE_X, 3'd7};
        stream_dest[WEST][HALF - 1] = {NODE_X, 3'd7};
        fill_streams(NORTH);
        count_flits("priority_ports_north", NORTH, 1000, EAST * NUM_VC, WEST * NUM_VC + HALF - 1, SOUTH * NUM_VC + HALF,
                    -1, -1);
        stop_streams();
        drain("priority_ports, north port");
      end
      "priority_channels": begin
        // The first stage of every mesh input port in turn, its streams all
        // for the far side: north (3, 7) from the south, south (3, 0) from
        // the other three.
        for (int input_port = 0; input_port < 4; input_port++) begin
          int output_port, competitor;
          logic [5:0] dest;
          string name;
          dest = input_port == SOUTH ? {NODE_X, 3'd7} : {NODE_X, 3'd0};
          output_port = route(dest);
          name = $sformatf("priority_channels_%s", port_name(input_port));
`ifdef ROUTER_CI
          // The reduced tile's input port has one request and one response
          // channel, and the output port one channel of each class, so no
          // other port can share it: the input's two channels alone keep it
          // busy, and their order is that of the input's first stage.
          stream_dest[input_port][0] = dest;
          stream_dest[input_port][HALF] = dest;
          fill_streams(output_port);
          count_flits(name, output_port, 1000, input_port * NUM_VC, -1, input_port * NUM_VC + HALF, -1, -1);
`else
          // The input port's two request channels and a response channel:
          // its request channels take its request turns in turn. Responses
          // from the east (from the north where the east is the input) share
          // the output port with it, because a port that has an output to
          // itself drains its channels as fast as one link refills them, and
          // then its SRAM reads, not the arbitration, decide which channel
          // has a flit. A third request stream would wait for one of the
          // output's two request channels.
          competitor = input_port == EAST ? NORTH : EAST;
          for (int vc = 0; vc <= HALF; vc++)
            stream_dest[input_port][vc] = dest;
          stream_dest[competitor][HALF] = dest;
          fill_streams(output_port);
          count_flits(name, output_port, 1000, input_port * NUM_VC, input_port * NUM_VC + 1,
                      input_port * NUM_VC + HALF, -1, competitor * NUM_VC + HALF);
`endif
          stop_streams();
          drain(name);
        end
      end
      "priority_responses": begin
        // Two responses and a request for node (3, 0), first at the second
        // stage (north and west against the east), then at the first (the
        // east port's channels, sharing the port with the west's requests as
        // in priority_channels). The responses alternate, and every fourth
        // flit is the request.
        stream_dest[NORTH][HALF] = {NODE_X, 3'd0};
        stream_dest[WEST][NUM_VC - 1] = {NODE_X, 3'd0};
        stream_dest[EAST][0] = {NODE_X, 3'd0};
        fill_streams(SOUTH);
        count_flits("priority_responses_ports", SOUTH, 1000, EAST * NUM_VC, -1, NORTH * NUM_VC + HALF,
                    WEST * NUM_VC + NUM_VC - 1, -1);
        stop_streams();
        drain("priority_responses, second stage");
`ifndef ROUTER_CI
        // the reduced tile's ports have a single response channel
        stream_dest[EAST][0] = {NODE_X, 3'd0};
        stream_dest[EAST][HALF] = {NODE_X, 3'd0};
        stream_dest[EAST][HALF + 1] = {NODE_X, 3'd0};
        stream_dest[WEST][1] = {NODE_X, 3'd0};
        fill_streams(SOUTH);
        count_flits("priority_responses_channels", SOUTH, 1000, EAST * NUM_VC, -1, EAST * NUM_VC + HALF,
                    EAST * NUM_VC + HALF + 1, WEST * NUM_VC + 1);
        stop_streams();
        drain("priority_responses, first stage");
`endif
      end
      "priority_host": begin
        // At each mesh output port in turn the host sends 8 requests to a
        // node beyond it, first on an idle port, then while responses from
        // the opposite port keep it busy, with transit requests from the east
        // too at the south and north ports. Each of the host's flits waits
        // for at most RESPONSE_WEIGHT responses, the east's request and
        // RESPONSE_WEIGHT responses again, and none at the local port's first
        // stage, which carries no response. Request k's tail, the host's flit
        // 2k + 1, therefore leaves at most 2 (RESPONSE_WEIGHT + 1) (2k + 2)
        // cycles later than on an idle port, and 2 more cover the host clock
        // crossing, whose synchronisers may take a cycle longer in either
        // run. In the reduced tile the east's requests would hold the output
        // port's only request channel for whole packets, and at the east and
        // west ports no other port can send requests, so there the host is
        // the port's only source of requests, and each of its flits waits
        // for at most RESPONSE_WEIGHT responses: (RESPONSE_WEIGHT + 1)
        // (2k + 2) cycles. One response stream cannot fill a port of the
        // reduced tile, so there the port must only never stand still while
        // the stream can send.
        int ports [4] = '{SOUTH, NORTH, WEST, EAST};
        int idle_latency [8], latency [8];
        int busy, stalled, early, bound, limit, waited;
        credit_percent = 100;
        gap_percent = 0;
        foreach (ports[index]) begin
          int port, sources;
          logic [5:0] dest;
          string name;
          port = ports[index];
          case (port)
            NORTH: dest = {NODE_X, 3'd7};
            EAST: dest = {3'd7, NODE_Y};
            SOUTH: dest = {NODE_X, 3'd0};
            default: dest = {3'd0, NODE_Y};
          endcase
          sources = !PACKET_TURNS && (port == NORTH || port == SOUTH) ? 2 : 1;
          name = $sformatf("priority_host_%s", port_name(port));
          watch_start();
          time_host(port, dest, idle_latency, busy, stalled, early, waited, 1000);
          $display("%s: latencies on an idle port:%s", name, latencies(idle_latency));
          for (int request = 0; request < 8; request++)
            if (idle_latency[request] < 0)
              fail($sformatf("%s: host request %0d did not leave the idle port", name, request));
          drain($sformatf("%s, idle port", name));

          // Without the east's requests the full tile's opposite port sends
          // on both of its response channels, because one channel would
          // drain as fast as its link refills it.
          if (sources > 1)
            stream_dest[EAST][0] = dest;
          for (int vc = HALF; vc < (sources > 1 ? HALF + 1 : NUM_VC); vc++)
            stream_dest[(port + 2) % 4][vc] = dest;
          fill_streams(port);
          limit = idle_latency[7] + sources * (RESPONSE_WEIGHT + 1) * 16 + 2 + 1;
          time_host(port, dest, latency, busy, stalled, early, waited, limit);
          $display("%s: latencies on a busy port:%s", name, latencies(latency));
          $display("%s: %0d flits at the port in %0d cycles, %0d early requests", name, busy, waited, early);
          if (sources > 1 && busy < waited)
            fail($sformatf("%s: the port sent nothing in %0d cycles while the streams could send", name,
                           waited - busy));
          if (stalled > 0)
            fail($sformatf("%s: the port sent nothing in %0d cycles while a stream could send", name, stalled));
          if (early > 0)
            fail($sformatf("%s: %0d request flits went after fewer than %0d responses while a response could go",
                           name, early, RESPONSE_WEIGHT));
          for (int request = 0; request < 8; request++) begin
            bound = idle_latency[request] + sources * (RESPONSE_WEIGHT + 1) * (2 * request + 2) + 2;
            if (latency[request] < 0 || latency[request] > bound)
              fail($sformatf("%s: host request %0d left after %0s cycles, bound %0d", name, request,
                             latency[request] < 0 ? $sformatf("more than %0d", limit)
                                                  : $sformatf("%0d", latency[request]), bound));
          end
          stop_streams();
          drain(name);
        end
      end
      default: fail($sformatf("unknown test %s", test));
    endcase

    if (transit_done + loop_done + host_done == 0)
      fail("no traffic was checked");
    $display("FIGURE cycles %0d", cycle - start_cycle);
    $display("checked: %0d transit, %0d loopback, %0d host responses, %0d flits with a bit error",
             transit_done, loop_done, host_done, corrected);
    if (errors == 0)
      $display("BENCH PASS");
    $finish;
  end

  // watchdog
  always @(negedge clk_link)
    if (cycle > watchdog_cycles) begin
      fail("watchdog: the test did not end");
      $finish;
    end

endmodule
