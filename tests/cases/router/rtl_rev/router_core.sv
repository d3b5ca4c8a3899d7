// Five-port wormhole router with virtual channels: north, east, south, west
// and local. Packets are routed X first, then Y. The lower half of the
// virtual channels carries requests and the upper half responses, so that a
// request never waits behind a response or the other way round. A head flit
// claims a free output channel of its class (one grant per output port and
// class each cycle), then every flit competes for the switch, first among the
// channels of its input port, then among the input ports of its output port,
// and leaves only with a credit for its output channel. Both switch stages
// serve responses first: a port lets at most RESPONSE_WEIGHT response flits
// pass a waiting request flit, then the request goes. Each stage keeps a
// round-robin pointer per class, which moves only when its class is granted.
// The tail flit frees the output channel again.
module router_core #(
  parameter int NUM_VC = 4,
  parameter int WIDTH = 34,
  parameter int ADDR_W = 12,
  parameter int TAG_W = 8,
  parameter bit USE_RAM = 1,
  parameter int DEPTH = 4,
  parameter int PREFETCH = 4,
  parameter int MESH_CREDITS = 4,
  parameter int LOCAL_CREDITS = 2,
  parameter int NODE_X = 0,
  parameter int NODE_Y = 0,
  parameter int RESPONSE_WEIGHT = 3
) (
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic [4:0]                          in_valid,
  input  logic [4:0][$clog2(NUM_VC)-1:0]      in_vc,
  input  logic [4:0][WIDTH-1:0]               in_flit,
  output logic [4:0][NUM_VC-1:0]              in_credit,

  output logic [4:0]                          out_valid,
  output logic [4:0][$clog2(NUM_VC)-1:0]      out_vc,
  output logic [4:0][WIDTH-1:0]               out_flit,
  input  logic [4:0][NUM_VC-1:0]              out_credit
);

  localparam int VC_W = $clog2(NUM_VC);
  localparam int PORTS = 5;
  localparam int CHANNELS = PORTS * NUM_VC;
  localparam int HALF = NUM_VC / 2;
  localparam int CREDIT_W = $clog2((MESH_CREDITS > LOCAL_CREDITS ? MESH_CREDITS : LOCAL_CREDITS) + 1);
  localparam int NORTH = 0, EAST = 1, SOUTH = 2, WEST = 3, LOCAL = 4;
  localparam int DEST_LSB = ADDR_W + TAG_W + 6;
  localparam int HEAD_BIT = WIDTH - 2, TAIL_BIT = WIDTH - 1;
  localparam int PASSED_W = $clog2(RESPONSE_WEIGHT + 1) > 0 ? $clog2(RESPONSE_WEIGHT + 1) : 1;
  localparam logic [NUM_VC-1:0] RESPONSE_CHANNELS = ~NUM_VC'((1 << HALF) - 1);

  // input buffers
  logic [PORTS-1:0][NUM_VC-1:0]            head_valid;
  logic [PORTS-1:0][NUM_VC-1:0][WIDTH-1:0] head_flit;
  logic [PORTS-1:0][NUM_VC-1:0]            pop;

  for (genvar port = 0; port < PORTS; port++) begin : input_port
    router_input_buffer #(
      .NUM_VC(NUM_VC), .WIDTH(WIDTH), .USE_RAM(USE_RAM), .DEPTH(DEPTH), .PREFETCH(PREFETCH)
    ) buffer (
      .clk, .rst_n,
      .in_valid(in_valid[port]),
      .in_vc(in_vc[port]),
      .in_flit(in_flit[port]),
      .pop(pop[port]),
      .head_valid(head_valid[port]),
      .head_flit(head_flit[port])
    );
  end

  // route of each channel's head flit
  logic [CHANNELS-1:0][2:0] route;
  logic [CHANNELS-1:0]      wants_channel;
  logic [CHANNELS-1:0]      active;
  logic [CHANNELS-1:0][2:0] active_port;
  logic [CHANNELS-1:0][VC_W-1:0] active_vc;

  // XY routing allows only these turns. A packet whose destination would need
  // another one (no XY mesh sends it) is delivered to the local port.
  function automatic bit turn_allowed(input int source, input int port);
    case (source)
      NORTH: return port == SOUTH || port == LOCAL;
      SOUTH: return port == NORTH || port == LOCAL;
      EAST:  return port != EAST;
      WEST:  return port != WEST;
      default: return 1'b1;
    endcase
  endfunction

  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      logic [WIDTH-1:0] flit;
      logic [2:0] dest_x, dest_y;
      int xy;
      flit = head_flit[channel / NUM_VC][channel % NUM_VC];
      dest_x = flit[DEST_LSB + 3 +: 3];
      dest_y = flit[DEST_LSB +: 3];
      if (dest_x > NODE_X[2:0])
        xy = EAST;
      else if (dest_x < NODE_X[2:0])
        xy = WEST;
      else if (dest_y > NODE_Y[2:0])
        xy = NORTH;
      else if (dest_y < NODE_Y[2:0])
        xy = SOUTH;
      else
        xy = LOCAL;
      route[channel] = turn_allowed(channel / NUM_VC, xy) ? 3'(xy) : 3'(LOCAL);
      wants_channel[channel] = head_valid[channel / NUM_VC][channel % NUM_VC]
                               && flit[HEAD_BIT] && !active[channel];
    end
  end

  // output channel allocation, one arbiter per output port and class
  localparam int CLASS_CHANNELS = PORTS * HALF;

  function automatic int class_channel(input int class_index, input int member);
    return (member / HALF) * NUM_VC + class_index * HALF + member % HALF;
  endfunction

  logic [PORTS-1:0][NUM_VC-1:0] out_free;
  logic [PORTS-1:0][1:0][CLASS_CHANNELS-1:0] allocate_request, allocate_grant;
  logic [PORTS-1:0][1:0][VC_W-1:0] allocate_vc;
  logic [PORTS-1:0][1:0] class_free;

  for (genvar port = 0; port < PORTS; port++) begin : allocator
    for (genvar class_index = 0; class_index < 2; class_index++) begin : traffic_class
      always_comb begin
        class_free[port][class_index] = 1'b0;
        allocate_vc[port][class_index] = '0;
        for (int vc = NUM_VC - 1; vc >= 0; vc--)
          if ((vc / HALF) == class_index && out_free[port][vc]) begin
            class_free[port][class_index] = 1'b1;
            allocate_vc[port][class_index] = VC_W'(vc);
          end
        for (int member = 0; member < CLASS_CHANNELS; member++)
          allocate_request[port][class_index][member] =
            turn_allowed(member / HALF, port) && wants_channel[class_channel(class_index, member)]
            && route[class_channel(class_index, member)] == 3'(port) && class_free[port][class_index];
      end

      router_arbiter #(.N(CLASS_CHANNELS)) arbiter (
        .clk, .rst_n,
        .request(allocate_request[port][class_index]),
        .advance(1'b1),
        .grant(allocate_grant[port][class_index])
      );
    end
  end

  // switch allocation, first stage: one channel per input port
  logic [CREDIT_W-1:0] credit [PORTS][NUM_VC];
  logic [PORTS-1:0][NUM_VC-1:0] has_credit;
  logic [PORTS-1:0][NUM_VC-1:0] switch_request, switch_pick;
  logic [PORTS-1:0][PASSED_W-1:0] input_passed, output_passed;
  logic [PORTS-1:0]             pick_response;
  logic [PORTS-1:0][VC_W-1:0]   pick_vc;
  logic [PORTS-1:0]             port_request;
  logic [PORTS-1:0][2:0]        port_route;
  logic [PORTS-1:0][PORTS-1:0]  output_request, output_grant;
  logic [PORTS-1:0]             input_won;

  always_comb begin
    for (int port = 0; port < PORTS; port++)
      for (int vc = 0; vc < NUM_VC; vc++)
        has_credit[port][vc] = credit[port][vc] != '0;
  end

  for (genvar port = 0; port < PORTS; port++) begin : switch_input
    always_comb begin
      for (int vc = 0; vc < NUM_VC; vc++) begin
        int channel;
        channel = port * NUM_VC + vc;
        switch_request[port][vc] = active[channel] && head_valid[port][vc]
                                   && has_credit[active_port[channel]][active_vc[channel]];
      end
    end

    // responses first, a request after RESPONSE_WEIGHT of them
    logic [NUM_VC-1:0] responses, requests;
    logic [NUM_VC-1:0] response_pick, request_pick;

    always_comb begin
      responses = switch_request[port] & RESPONSE_CHANNELS;
      requests = switch_request[port] & ~RESPONSE_CHANNELS;
      pick_response[port] = (responses != '0 && 32'(input_passed[port]) < RESPONSE_WEIGHT) || requests == '0;
      switch_pick[port] = pick_response[port] ? response_pick : request_pick;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        input_passed[port] <= '0;
      else if (requests == '0 || (input_won[port] && !pick_response[port]))
        input_passed[port] <= '0;
      else if (input_won[port])
        input_passed[port] <= input_passed[port] + 1'b1;
    end

    // one pointer per class
    assign response_pick[HALF-1:0] = '0;
    assign request_pick[NUM_VC-1:HALF] = '0;

    router_arbiter #(.N(NUM_VC - HALF)) response_arbiter (
      .clk, .rst_n,
      .request(switch_request[port][NUM_VC-1:HALF]),
      .advance(input_won[port] && pick_response[port]),
      .grant(response_pick[NUM_VC-1:HALF])
    );

    router_arbiter #(.N(HALF)) request_arbiter (
      .clk, .rst_n,
      .request(switch_request[port][HALF-1:0]),
      .advance(input_won[port] && !pick_response[port]),
      .grant(request_pick[HALF-1:0])
    );

    always_comb begin
      pick_vc[port] = '0;
      for (int vc = 0; vc < NUM_VC; vc++)
        if (switch_pick[port][vc])
          pick_vc[port] = VC_W'(vc);
      port_request[port] = switch_request[port] != '0;
      port_route[port] = active_port[port * NUM_VC + pick_vc[port]];
    end
  end

  // switch allocation, second stage: one input port per output port
  for (genvar port = 0; port < PORTS; port++) begin : switch_output
    always_comb begin
      for (int source = 0; source < PORTS; source++)
        output_request[port][source] = turn_allowed(source, port) && port_request[source]
                                       && port_route[source] == 3'(port);
    end

    logic [PORTS-1:0] responses, requests;
    logic [PORTS-1:0] response_grant, request_grant;
    logic             grant_response;

    always_comb begin
      responses = output_request[port] & pick_response;
      requests = output_request[port] & ~pick_response;
      grant_response = (responses != '0 && 32'(output_passed[port]) < RESPONSE_WEIGHT) || requests == '0;
      output_grant[port] = grant_response ? response_grant : request_grant;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        output_passed[port] <= '0;
      else if (requests == '0 || (output_grant[port] & requests) != '0)
        output_passed[port] <= '0;
      else
        output_passed[port] <= output_passed[port] + 1'b1;
    end

    // one pointer per class
    router_arbiter #(.N(PORTS)) response_arbiter (
      .clk, .rst_n,
      .request(responses),
      .advance(grant_response),
      .grant(response_grant)
    );

    router_arbiter #(.N(PORTS)) request_arbiter (
      .clk, .rst_n,
      .request(requests),
      .advance(!grant_response),
      .grant(request_grant)
    );
  end

  always_comb begin
    for (int source = 0; source < PORTS; source++) begin
      input_won[source] = 1'b0;
      for (int port = 0; port < PORTS; port++)
        input_won[source] = input_won[source] | (turn_allowed(source, port) && output_grant[port][source]);
      pop[source] = input_won[source] ? switch_pick[source] : '0;
    end
  end

  // crossbar and channel state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= '0;
      active_port <= '0;
      active_vc <= '0;
      out_free <= '1;
      out_valid <= '0;
      out_vc <= '0;
      out_flit <= '0;
      in_credit <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++)
        for (int class_index = 0; class_index < 2; class_index++)
          for (int member = 0; member < CLASS_CHANNELS; member++)
            if (turn_allowed(member / HALF, port) && allocate_grant[port][class_index][member]) begin
              active[class_channel(class_index, member)] <= 1'b1;
              active_port[class_channel(class_index, member)] <= 3'(port);
              active_vc[class_channel(class_index, member)] <= allocate_vc[port][class_index];
              out_free[port][allocate_vc[port][class_index]] <= 1'b0;
            end

      for (int port = 0; port < PORTS; port++) begin
        out_valid[port] <= 1'b0;
        for (int source = 0; source < PORTS; source++)
          if (turn_allowed(source, port) && output_grant[port][source]) begin
            logic [WIDTH-1:0] flit;
            int channel;
            channel = source * NUM_VC + pick_vc[source];
            flit = head_flit[source][pick_vc[source]];
            out_valid[port] <= 1'b1;
            out_vc[port] <= active_vc[channel];
            out_flit[port] <= flit;
            if (flit[TAIL_BIT]) begin
              active[channel] <= 1'b0;
              out_free[port][active_vc[channel]] <= 1'b1;
            end
          end
      end

      in_credit <= pop;
    end
  end

  // output credits
  logic [PORTS-1:0][NUM_VC-1:0] credit_return;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_return <= '0;
      for (int port = 0; port < PORTS; port++)
        for (int vc = 0; vc < NUM_VC; vc++)
          credit[port][vc] <= CREDIT_W'(port == LOCAL ? LOCAL_CREDITS : MESH_CREDITS);
    end else begin
      credit_return <= out_credit;
      for (int port = 0; port < PORTS; port++)
        for (int vc = 0; vc < NUM_VC; vc++) begin
          logic sent;
          sent = 1'b0;
          for (int source = 0; source < PORTS; source++)
            if (turn_allowed(source, port) && output_grant[port][source]
                && active_vc[source * NUM_VC + pick_vc[source]] == VC_W'(vc))
              sent = 1'b1;
          if (sent && !credit_return[port][vc])
            credit[port][vc] <= credit[port][vc] - 1'b1;
          else if (!sent && credit_return[port][vc])
            credit[port][vc] <= credit[port][vc] + 1'b1;
        end
    end
  end

endmodule
