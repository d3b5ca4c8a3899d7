// Router tile: the five-port router, its network interface, the link
// registers with their error correction, the router clock mux and the reset
// synchronisers. The router and the network side of the interface run on the
// muxed clock (clk_noc, or clk_aux when clk_sel is 1), the host side on
// clk_host.
module router_tile #(
  parameter int NUM_VC = 4,
  parameter bit USE_RAM = 1,
  parameter int DEPTH = 4,
  parameter int PREFETCH = 6,
  parameter bit ECC = 1,
  parameter int ROB_DEPTH = 256,
  parameter int FIFO_DEPTH = 16,
  parameter int NODE_X = 3,
  parameter int NODE_Y = 3,
  parameter int ADDR_W = 12,
  parameter int DATA_W = 32,
  parameter int TAG_W = 8,
  parameter int RESPONSE_WEIGHT = 3,
  parameter int VC_W = $clog2(NUM_VC),
  parameter int WIDTH = 2 + (12 + TAG_W + ADDR_W > DATA_W ? 12 + TAG_W + ADDR_W : DATA_W),
  parameter int FLIT_W = ECC ? WIDTH + $clog2(WIDTH + $clog2(WIDTH) + 1) + 1 : WIDTH
) (
  input  logic                      clk_noc,
  input  logic                      clk_aux,
  input  logic                      clk_host,
  input  logic                      clk_sel,
  input  logic                      rst_rtr_n,
  input  logic                      rst_host_n,

  input  logic [FLIT_W-1:0]         n_in_flit,
  input  logic                      n_in_valid,
  input  logic [VC_W-1:0]           n_in_vc,
  output logic [NUM_VC-1:0]         n_in_credit,
  output logic [FLIT_W-1:0]         n_out_flit,
  output logic                      n_out_valid,
  output logic [VC_W-1:0]           n_out_vc,
  input  logic [NUM_VC-1:0]         n_out_credit,
  input  logic [FLIT_W-1:0]         e_in_flit,
  input  logic                      e_in_valid,
  input  logic [VC_W-1:0]           e_in_vc,
  output logic [NUM_VC-1:0]         e_in_credit,
  output logic [FLIT_W-1:0]         e_out_flit,
  output logic                      e_out_valid,
  output logic [VC_W-1:0]           e_out_vc,
  input  logic [NUM_VC-1:0]         e_out_credit,
  input  logic [FLIT_W-1:0]         s_in_flit,
  input  logic                      s_in_valid,
  input  logic [VC_W-1:0]           s_in_vc,
  output logic [NUM_VC-1:0]         s_in_credit,
  output logic [FLIT_W-1:0]         s_out_flit,
  output logic                      s_out_valid,
  output logic [VC_W-1:0]           s_out_vc,
  input  logic [NUM_VC-1:0]         s_out_credit,
  input  logic [FLIT_W-1:0]         w_in_flit,
  input  logic                      w_in_valid,
  input  logic [VC_W-1:0]           w_in_vc,
  output logic [NUM_VC-1:0]         w_in_credit,
  output logic [FLIT_W-1:0]         w_out_flit,
  output logic                      w_out_valid,
  output logic [VC_W-1:0]           w_out_vc,
  input  logic [NUM_VC-1:0]         w_out_credit,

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

  localparam int ENTRIES = USE_RAM ? 2 * 256 / NUM_VC : DEPTH;
  localparam int LOCAL = 4;

  // clocks and resets
  logic clk_router, router_rst_n, link_rst_n, host_rst_n;

  router_clock_mux clock_mux (
    .clk_a(clk_noc),
    .clk_b(clk_aux),
    .select_b(clk_sel),
    .clk_out(clk_router)
  );

  // Each reset changes only at edges of the clock of the logic that it
  // clears. The host reset, which the network reset includes, reaches the
  // network side of the crossing FIFOs only through link_reset, and the host
  // side leaves reset only once link_rst_n has fallen while host_rst_n was low,
  // so that it never samples the network side's pointers on their way back to
  // empty.
  router_reset_sync router_reset (.clk(clk_router), .async_rst_n(rst_rtr_n), .ready(1'b1), .rst_n(router_rst_n));
  router_reset_sync link_reset (.clk(clk_router), .async_rst_n(host_rst_n), .ready(1'b1), .rst_n(link_rst_n));
  router_reset_sync host_reset (
    .clk(clk_host), .async_rst_n(rst_rtr_n && rst_host_n), .ready(!link_rst_n && !host_rst_n), .rst_n(host_rst_n)
  );

  // mesh links, in port order north, east, south, west
  logic [3:0][FLIT_W-1:0] link_in_flit, link_out_flit;
  logic [3:0]             link_in_valid;
  logic [3:0][VC_W-1:0]   link_in_vc;
  logic [3:0][NUM_VC-1:0] link_in_credit, link_out_credit;

  assign link_in_flit = {w_in_flit, s_in_flit, e_in_flit, n_in_flit};
  assign link_in_valid = {w_in_valid, s_in_valid, e_in_valid, n_in_valid};
  assign link_in_vc = {w_in_vc, s_in_vc, e_in_vc, n_in_vc};
  assign link_out_credit = {w_out_credit, s_out_credit, e_out_credit, n_out_credit};
  assign {w_in_credit, s_in_credit, e_in_credit, n_in_credit} = link_in_credit;
  assign {w_out_flit, s_out_flit, e_out_flit, n_out_flit} = link_out_flit;

  logic [4:0]             core_in_valid, core_out_valid;
  logic [4:0][VC_W-1:0]   core_in_vc, core_out_vc;
  logic [4:0][WIDTH-1:0]  core_in_flit, core_out_flit;
  logic [4:0][NUM_VC-1:0] core_in_credit, core_out_credit;

  assign {w_out_valid, s_out_valid, e_out_valid, n_out_valid} = core_out_valid[3:0];
  assign {w_out_vc, s_out_vc, e_out_vc, n_out_vc} = core_out_vc[3:0];
  assign link_in_credit = core_in_credit[3:0];
  assign core_out_credit[3:0] = link_out_credit;

  for (genvar port = 0; port < 4; port++) begin : link
    logic [FLIT_W-1:0] flit;

    always_ff @(posedge clk_router or negedge router_rst_n) begin
      if (!router_rst_n) begin
        core_in_valid[port] <= 1'b0;
        core_in_vc[port] <= '0;
        flit <= '0;
      end else begin
        core_in_valid[port] <= link_in_valid[port];
        core_in_vc[port] <= link_in_vc[port];
        flit <= link_in_flit[port];
      end
    end

    if (ECC) begin : protected_link
      router_ecc_decode #(.DATA_W(WIDTH), .CODE_W(FLIT_W)) decode (.code(flit), .data(core_in_flit[port]));
      router_ecc_encode #(.DATA_W(WIDTH), .CODE_W(FLIT_W)) encode (.data(core_out_flit[port]), .code(link_out_flit[port]));
    end else begin : plain_link
      assign core_in_flit[port] = flit;
      assign link_out_flit[port] = core_out_flit[port];
    end
  end

  // router
  router_core #(
    .NUM_VC(NUM_VC), .WIDTH(WIDTH), .ADDR_W(ADDR_W), .TAG_W(TAG_W), .USE_RAM(USE_RAM), .DEPTH(DEPTH), .PREFETCH(PREFETCH),
    .MESH_CREDITS(ENTRIES), .LOCAL_CREDITS(2), .NODE_X(NODE_X), .NODE_Y(NODE_Y),
    .RESPONSE_WEIGHT(RESPONSE_WEIGHT)
  ) core (
    .clk(clk_router), .rst_n(router_rst_n),
    .in_valid(core_in_valid), .in_vc(core_in_vc), .in_flit(core_in_flit), .in_credit(core_in_credit),
    .out_valid(core_out_valid), .out_vc(core_out_vc), .out_flit(core_out_flit), .out_credit(core_out_credit)
  );

  // network interface on the local port
  router_ni #(
    .NUM_VC(NUM_VC), .WIDTH(WIDTH), .ADDR_W(ADDR_W), .DATA_W(DATA_W), .TAG_W(TAG_W),
    .ROB_DEPTH(ROB_DEPTH), .FIFO_DEPTH(FIFO_DEPTH), .INJECT_CREDITS(ENTRIES),
    .NODE_X(NODE_X), .NODE_Y(NODE_Y)
  ) ni (
    .clk(clk_router), .rst_n(router_rst_n), .link_rst_n,
    .inject_valid(core_in_valid[LOCAL]), .inject_vc(core_in_vc[LOCAL]), .inject_flit(core_in_flit[LOCAL]),
    .inject_credit(core_in_credit[LOCAL]),
    .eject_valid(core_out_valid[LOCAL]), .eject_vc(core_out_vc[LOCAL]), .eject_flit(core_out_flit[LOCAL]),
    .eject_credit(core_out_credit[LOCAL]),
    .clk_host, .host_rst_n,
    .host_req_valid, .host_req_ready, .host_req_dest, .host_req_addr, .host_req_data,
    .host_rsp_valid, .host_rsp_ready, .host_rsp_data, .host_rsp_tag
  );

endmodule
