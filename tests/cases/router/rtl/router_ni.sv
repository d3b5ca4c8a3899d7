// Network interface. Host requests cross into the router clock domain through
// an asynchronous FIFO, take the next reorder tag and leave as two-flit
// packets (head with destination, tag and address, then the data). Responses
// may come back in any order: each one is written into the SRAM slot that its
// tag reserved at issue, and the slots are read out strictly in tag order
// into the response FIFO towards the host. Because the slot is reserved
// before the request leaves, a response is always taken at once, and its
// receive credit goes straight back to the router. Requests that other nodes
// address to this tile are answered here with their own data (loopback).
module router_ni #(
  parameter int NUM_VC = 4,
  parameter int WIDTH = 34,
  parameter int ADDR_W = 12,
  parameter int DATA_W = 32,
  parameter int TAG_W = 8,
  parameter int ROB_DEPTH = 256,
  parameter int FIFO_DEPTH = 8,
  parameter int INJECT_CREDITS = 4,
  parameter int NODE_X = 0,
  parameter int NODE_Y = 0
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      link_rst_n,

  output logic                      inject_valid,
  output logic [$clog2(NUM_VC)-1:0] inject_vc,
  output logic [WIDTH-1:0]          inject_flit,
  input  logic [NUM_VC-1:0]         inject_credit,

  input  logic                      eject_valid,
  input  logic [$clog2(NUM_VC)-1:0] eject_vc,
  input  logic [WIDTH-1:0]          eject_flit,
  output logic [NUM_VC-1:0]         eject_credit,

  input  logic                      clk_host,
  input  logic                      host_rst_n,
  input  logic                      host_req_valid,
  output logic                      host_req_ready,
  input  logic [5:0]                host_req_dest,
  input  logic [ADDR_W-1:0]         host_req_addr,
  input  logic [DATA_W-1:0]         host_req_data,
  output logic                      host_rsp_valid,
  input  logic                      host_rsp_ready,
  output logic [DATA_W-1:0]         host_rsp_data,
  output logic [TAG_W-1:0]          host_rsp_tag
);

  localparam int VC_W = $clog2(NUM_VC);
  localparam int HALF = NUM_VC / 2;
  localparam int ROB_W = $clog2(ROB_DEPTH);
  localparam int CREDIT_W = $clog2(INJECT_CREDITS + 1);
  localparam int REQUEST_W = 6 + ADDR_W + DATA_W;
  localparam int RESPONSE_W = TAG_W + DATA_W;
  localparam int FIFO_W = $clog2(FIFO_DEPTH);
  localparam logic [1:0] HEAD = 2'b01, TAIL = 2'b10;
  localparam int HEAD_W = 6 + TAG_W + ADDR_W;
  localparam int HEAD_BIT = WIDTH - 2, TAIL_BIT = WIDTH - 1;
  localparam logic [5:0] NODE = {3'(NODE_X), 3'(NODE_Y)};

  // head: kind, destination, source, tag, address; data flit: kind, data
  function automatic logic [WIDTH-1:0] head_flit(input logic [5:0] dest, input logic [HEAD_W-1:0] fields);
    head_flit = '0;
    head_flit[WIDTH-1 -: 2] = HEAD;
    head_flit[HEAD_W +: 6] = dest;
    head_flit[HEAD_W-1:0] = fields;
  endfunction

  function automatic logic [WIDTH-1:0] data_flit(input logic [DATA_W-1:0] data);
    data_flit = '0;
    data_flit[WIDTH-1 -: 2] = TAIL;
    data_flit[DATA_W-1:0] = data;
  endfunction

  // host crossings
  logic                 request_empty, request_pop, request_full;
  logic [REQUEST_W-1:0] request;
  logic [FIFO_W:0]      request_space, response_space;
  logic                 response_push, response_full, response_empty;
  logic [RESPONSE_W-1:0] response;

  // the FIFO's write side looks empty in reset, so ready waits for this flag
  logic host_up;

  always_ff @(posedge clk_host or negedge host_rst_n) begin
    if (!host_rst_n)
      host_up <= 1'b0;
    else
      host_up <= 1'b1;
  end

  // A host reset clears the write pointer at an edge of clk_host, and
  // link_rst_n follows at the second or third edge of clk after. The third
  // stage keeps the sender from acting on a pointer caught on its way back to
  // zero in between.
  router_async_fifo #(.WIDTH(REQUEST_W), .DEPTH(FIFO_DEPTH), .WRITE_HOLD(1'b1)) request_fifo (
    .write_clk(clk_host), .write_rst_n(host_rst_n),
    .push(host_req_valid && host_up), .write_data({host_req_dest, host_req_addr, host_req_data}),
    .full(request_full), .space(request_space),
    .read_clk(clk), .read_rst_n(link_rst_n),
    .pop(request_pop), .read_data(request), .empty(request_empty)
  );

  assign host_req_ready = host_up && !request_full;

  router_async_fifo #(.WIDTH(RESPONSE_W), .DEPTH(FIFO_DEPTH)) response_fifo (
    .write_clk(clk), .write_rst_n(link_rst_n),
    .push(response_push), .write_data(response),
    .full(response_full), .space(response_space),
    .read_clk(clk_host), .read_rst_n(host_rst_n),
    .pop(host_rsp_ready), .read_data({host_rsp_tag, host_rsp_data}), .empty(response_empty)
  );

  assign host_rsp_valid = !response_empty;

  // injection credits
  logic [CREDIT_W-1:0] credit [NUM_VC];
  logic [NUM_VC-1:0]   credit_pair, credit_taken;
  logic [VC_W-1:0]     request_vc, loop_vc;
  logic                request_vc_ok, loop_vc_ok;

  always_comb begin
    request_vc = '0;
    loop_vc = '0;
    request_vc_ok = 1'b0;
    loop_vc_ok = 1'b0;
    for (int vc = NUM_VC - 1; vc >= 0; vc--) begin
      credit_pair[vc] = credit[vc] >= CREDIT_W'(2);
      if (credit_pair[vc] && vc < HALF) begin
        request_vc = VC_W'(vc);
        request_vc_ok = 1'b1;
      end
      if (credit_pair[vc] && vc >= HALF) begin
        loop_vc = VC_W'(vc);
        loop_vc_ok = 1'b1;
      end
    end
  end

  // loopback queue, one entry per request channel: a head flit's credit goes
  // back only when its data flit arrives, so a channel never has two data
  // flits waiting
  localparam int LOOP_W = HEAD_W + DATA_W + VC_W;
  logic [NUM_VC-1:0][HEAD_W-1:0] loop_head;
  logic                 loop_push, loop_pop;
  logic [LOOP_W-1:0]    loop_entry;
  logic [$clog2(HALF > 1 ? HALF : 2):0] loop_count;
  logic [HEAD_W-1:0]    loop_head_fields;
  logic [DATA_W-1:0]    loop_data;
  logic [VC_W-1:0]      loop_request_vc;

  router_flop_fifo #(.WIDTH(LOOP_W), .DEPTH(HALF > 1 ? HALF : 2)) loop_queue (
    .clk, .rst_n,
    .push(loop_push),
    .push_data({loop_head[eject_vc], eject_flit[DATA_W-1:0], eject_vc}),
    .pop(loop_pop),
    .head(loop_entry),
    .count(loop_count)
  );

  assign {loop_head_fields, loop_data, loop_request_vc} = loop_entry;

  // reorder buffer state
  logic [ROB_DEPTH-1:0] filled;
  logic [ROB_W-1:0]     head, tail;
  logic [ROB_W:0]       outstanding, outstanding_next, drop_count;
  logic                 issue, release_slot, drop, read;
  logic                 pending;
  logic [ROB_W-1:0]     pending_tag;

  // sender: loopback answers first, each packet with both credits in hand
  typedef enum logic [1:0] { IDLE, REQUEST_DATA, LOOP_DATA } send_state_t;
  send_state_t          send_state, send_state_next;
  logic [VC_W-1:0]      send_vc;
  logic [DATA_W-1:0]    send_data;
  logic                 send_valid;
  logic [VC_W-1:0]      send_vc_next;
  logic [WIDTH-1:0]     send_flit;
  logic                 send_loop;

  // A short network reset can release the interface before link_rst_n has
  // cleared the network side of the crossings, which then still hold words
  // from before the reset. Neither crossing is used until link_rst_n has
  // been low since the network reset.
  logic link_clear;

  always_ff @(posedge clk) begin
    if (!link_rst_n)
      link_clear <= 1'b1;
    else if (!rst_n)
      link_clear <= 1'b0;
  end

  assign send_loop = send_state == IDLE && loop_count != 0 && loop_vc_ok;
  assign issue = send_state == IDLE && !send_loop && !request_empty && request_vc_ok && link_clear
                 && outstanding < (ROB_W + 1)'(ROB_DEPTH);
  assign request_pop = issue;
  assign loop_pop = send_state == LOOP_DATA;

  always_comb begin
    send_valid = 1'b1;
    send_vc_next = send_vc;
    send_flit = data_flit(send_data);
    send_state_next = IDLE;
    credit_taken = '0;
    if (send_loop) begin
      send_vc_next = loop_vc;
      send_flit = head_flit(loop_head_fields[HEAD_W-1 -: 6], {NODE, loop_head_fields[TAG_W+ADDR_W-1:0]});
      send_state_next = LOOP_DATA;
    end else if (issue) begin
      send_vc_next = request_vc;
      send_flit = head_flit(request[REQUEST_W-1 -: 6], {NODE, TAG_W'(tail), request[DATA_W +: ADDR_W]});
      send_state_next = REQUEST_DATA;
    end else if (send_state == IDLE) begin
      send_valid = 1'b0;
    end
    if (send_valid)
      credit_taken[send_vc_next] = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_state <= IDLE;
      send_vc <= '0;
      send_data <= '0;
      inject_valid <= 1'b0;
      inject_vc <= '0;
      inject_flit <= '0;
      for (int vc = 0; vc < NUM_VC; vc++)
        credit[vc] <= CREDIT_W'(INJECT_CREDITS);
    end else begin
      send_state <= send_state_next;
      send_vc <= send_vc_next;
      if (send_loop)
        send_data <= loop_data;
      else if (issue)
        send_data <= request[DATA_W-1:0];
      inject_valid <= send_valid;
      if (send_valid) begin
        inject_vc <= send_vc_next;
        inject_flit <= send_flit;
      end
      for (int vc = 0; vc < NUM_VC; vc++)
        if (credit_taken[vc] && !inject_credit[vc])
          credit[vc] <= credit[vc] - 1'b1;
        else if (!credit_taken[vc] && inject_credit[vc])
          credit[vc] <= credit[vc] + 1'b1;
    end
  end

  // ejection: requests to the loopback, responses to the reorder buffer
  logic                 eject_request, eject_head, eject_tail;
  logic [NUM_VC-1:0][TAG_W-1:0] response_tag;
  logic [TAG_W-1:0]     write_tag;
  logic [ROB_W-1:0]     write_offset;
  logic                 write, write_expected;
  logic [NUM_VC-1:0]    credit_now;

  assign eject_request = eject_vc < VC_W'(HALF);
  assign eject_head = eject_valid && eject_flit[HEAD_BIT];
  assign eject_tail = eject_valid && eject_flit[TAIL_BIT] && !eject_flit[HEAD_BIT];
  assign loop_push = eject_request && eject_tail;
  assign write_tag = response_tag[eject_vc];
  assign write_offset = write_tag[ROB_W-1:0] - head;
  assign write_expected = 32'(write_tag) < ROB_DEPTH && (ROB_W + 1)'(write_offset) < outstanding
                          && !filled[write_tag[ROB_W-1:0]];
  assign write = !eject_request && eject_tail && write_expected;

  // On a request channel the head's credit returns with its data flit, and
  // the data flit's credit once the loopback answer has left. The data flit
  // of a channel's next request can only come after that, so the two never
  // fall into one cycle.
  logic [NUM_VC-1:0] arrived, answered;

  always_comb begin
    for (int vc = 0; vc < NUM_VC; vc++) begin
      arrived[vc] = eject_valid && eject_vc == VC_W'(vc) && !(eject_request && eject_head && !eject_flit[TAIL_BIT]);
      answered[vc] = loop_pop && loop_request_vc == VC_W'(vc);
    end
  end

  assign credit_now = arrived | answered;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_head <= '0;
      response_tag <= '0;
      eject_credit <= '0;
    end else begin
      if (eject_head && eject_request)
        loop_head[eject_vc] <= eject_flit[HEAD_W-1:0];
      if (eject_head && !eject_request)
        response_tag[eject_vc] <= eject_flit[ADDR_W +: TAG_W];
      eject_credit <= credit_now;
      assert ((arrived & answered) == '0);
    end
  end

  // reorder storage, banked by the tag's lowest bit
  logic [1:0]           bank_enable, bank_write;
  logic [1:0][7:0]      bank_address;
  logic [1:0][DATA_W-1:0] bank_data;
  logic                 pending_bank;

  assign release_slot = filled[head] && (drop_count != 0 || read);
  assign drop = filled[head] && drop_count != 0;
  assign read = filled[head] && drop_count == 0 && link_rst_n && link_clear
                && response_space > (FIFO_W + 1)'(pending)
                && !(write && write_tag[0] == head[0]);
  assign outstanding_next = outstanding + issue - release_slot;

  for (genvar bank = 0; bank < 2; bank++) begin : sram
    assign bank_write[bank] = write && write_tag[0] == bank;
    assign bank_enable[bank] = bank_write[bank] || (read && head[0] == bank);
    assign bank_address[bank] = 8'(bank_write[bank] ? write_tag[ROB_W-1:1] : head[ROB_W-1:1]);

    fakeram7_256x32 ram (
      .clk,
      .ce_in(bank_enable[bank]),
      .we_in(bank_write[bank]),
      .addr_in(bank_address[bank]),
      .wd_in(32'(eject_flit[DATA_W-1:0])),
      .rd_out(bank_data[bank])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled <= '0;
      head <= '0;
      tail <= '0;
      outstanding <= '0;
      drop_count <= '0;
      pending <= 1'b0;
      pending_tag <= '0;
      pending_bank <= 1'b0;
    end else begin
      if (write)
        filled[write_tag[ROB_W-1:0]] <= 1'b1;
      if (release_slot) begin
        filled[head] <= 1'b0;
        head <= head + 1'b1;
      end
      if (issue)
        tail <= tail + 1'b1;
      outstanding <= outstanding_next;
      // a host reset drops the answers to everything issued before it
      if (!link_rst_n)
        drop_count <= outstanding_next;
      else if (drop)
        drop_count <= drop_count - 1'b1;
      pending <= read;
      pending_tag <= head;
      pending_bank <= head[0];
    end
  end

  assign response_push = pending;
  assign response = {TAG_W'(pending_tag), bank_data[pending_bank][DATA_W-1:0]};

endmodule
