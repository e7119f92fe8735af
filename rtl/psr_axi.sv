// ============================================================================
// psr_axi.sv - AXI4 master channel registers
// ============================================================================

module psr_axi (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // --------------------------------------------------------------------------
  // Sequencer, pack and unpack side
  // --------------------------------------------------------------------------
  input  logic         aw_push,
  input  logic [39:0]  aw_addr,
  input  logic [7:0]   aw_len,
  output logic         aw_space,

  input  logic         ar_push,
  input  logic [39:0]  ar_addr,
  input  logic [7:0]   ar_len,
  output logic         ar_space,

  input  logic         w_push,
  input  logic [511:0] w_data,
  input  logic         w_last,
  output logic         w_space,

  input  logic         bready_en,
  output logic         b_pulse,
  output logic         b_error,

  input  logic         rready_en,
  output logic         r_valid,
  output logic [511:0] r_data,
  output logic         r_error,
  output logic         r_last,

  // --------------------------------------------------------------------------
  // AXI4 pins
  // --------------------------------------------------------------------------
  output logic [3:0]   m_axi_awid,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_awlock,
  output logic [3:0]   m_axi_awcache,
  output logic [2:0]   m_axi_awprot,
  output logic [3:0]   m_axi_awqos,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,

  output logic [511:0] m_axi_wdata,
  output logic [63:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,

  input  logic [3:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,

  output logic [3:0]   m_axi_arid,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arlock,
  output logic [3:0]   m_axi_arcache,
  output logic [2:0]   m_axi_arprot,
  output logic [3:0]   m_axi_arqos,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,

  input  logic [3:0]   m_axi_rid,
  input  logic [511:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready
);

  // --------------------------------------------------------------------------
  // Fixed fields
  // --------------------------------------------------------------------------

  assign m_axi_awid    = 4'd0;
  assign m_axi_awsize  = 3'd6;
  assign m_axi_awburst = 2'd1;
  assign m_axi_awlock  = 1'b0;
  assign m_axi_awcache = 4'd3;
  assign m_axi_awprot  = 3'd0;
  assign m_axi_awqos   = 4'd0;

  assign m_axi_arid    = 4'd0;
  assign m_axi_arsize  = 3'd6;
  assign m_axi_arburst = 2'd1;
  assign m_axi_arlock  = 1'b0;
  assign m_axi_arcache = 4'd3;
  assign m_axi_arprot  = 3'd0;
  assign m_axi_arqos   = 4'd0;

  assign m_axi_wstrb   = {64{1'b1}};

  // --------------------------------------------------------------------------
  // AW output register
  // --------------------------------------------------------------------------

  logic        aw_head_valid_q;
  logic        aw_spare_valid_q;
  logic [47:0] aw_head_q;
  logic [47:0] aw_spare_q;
  logic        aw_load;
  logic        aw_spare_clk;

  assign aw_load  = m_axi_awready | ~aw_head_valid_q;
  assign aw_space = ~aw_spare_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_head_valid_q  <= 1'b0;
      aw_spare_valid_q <= 1'b0;
    end else if (aw_load) begin
      aw_head_valid_q  <= aw_spare_valid_q | aw_push;
      aw_spare_valid_q <= 1'b0;
    end else begin
      aw_spare_valid_q <= aw_spare_valid_q | aw_push;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_load) begin
      aw_head_q <= aw_spare_valid_q ? aw_spare_q : {aw_addr, aw_len};
    end
  end

  psr_clock_gate u_aw_spare_gate (
    .clk         (clk),
    .enable      (aw_push),
    .test_enable (scan_en),
    .gated_clk   (aw_spare_clk)
  );

  always_ff @(posedge aw_spare_clk) begin
    aw_spare_q <= {aw_addr, aw_len};
  end

  assign m_axi_awvalid = aw_head_valid_q;
  assign m_axi_awaddr  = aw_head_q[47:8];
  assign m_axi_awlen   = aw_head_q[7:0];

  // --------------------------------------------------------------------------
  // AR output register
  // --------------------------------------------------------------------------

  logic        ar_head_valid_q;
  logic        ar_spare_valid_q;
  logic [47:0] ar_head_q;
  logic [47:0] ar_spare_q;
  logic        ar_load;
  logic        ar_spare_clk;

  assign ar_load  = m_axi_arready | ~ar_head_valid_q;
  assign ar_space = ~ar_spare_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ar_head_valid_q  <= 1'b0;
      ar_spare_valid_q <= 1'b0;
    end else if (ar_load) begin
      ar_head_valid_q  <= ar_spare_valid_q | ar_push;
      ar_spare_valid_q <= 1'b0;
    end else begin
      ar_spare_valid_q <= ar_spare_valid_q | ar_push;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_load) begin
      ar_head_q <= ar_spare_valid_q ? ar_spare_q : {ar_addr, ar_len};
    end
  end

  psr_clock_gate u_ar_spare_gate (
    .clk         (clk),
    .enable      (ar_push),
    .test_enable (scan_en),
    .gated_clk   (ar_spare_clk)
  );

  always_ff @(posedge ar_spare_clk) begin
    ar_spare_q <= {ar_addr, ar_len};
  end

  assign m_axi_arvalid = ar_head_valid_q;
  assign m_axi_araddr  = ar_head_q[47:8];
  assign m_axi_arlen   = ar_head_q[7:0];

  // --------------------------------------------------------------------------
  // W output register
  // --------------------------------------------------------------------------

  // m_axi_wready drives only the head's load enable, because the input delay
  // leaves about 384 ps to fan out to its 515 flops.
  logic         w_head_valid_q;
  logic         w_spare_valid_q;
  logic         w_head_last_q;
  logic [511:0] w_head_q;
  logic [512:0] w_spare_q;
  logic         w_load;
  logic         w_spare_clk;

  assign w_load  = m_axi_wready | ~w_head_valid_q;
  assign w_space = ~w_spare_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      w_head_valid_q  <= 1'b0;
      w_spare_valid_q <= 1'b0;
    end else if (w_load) begin
      w_head_valid_q  <= w_spare_valid_q | w_push;
      w_spare_valid_q <= 1'b0;
    end else begin
      w_spare_valid_q <= w_spare_valid_q | w_push;
    end
  end

  always_ff @(posedge clk) begin
    if (w_load) begin
      w_head_q <= w_spare_valid_q ? w_spare_q[511:0] : w_data;
    end
  end

  // The W buffer entries are written only by a save, so WLAST is loaded
  // only with a beat and reset, to keep it known before the first save.
  always_ff @(posedge clk) begin
    if (rst) begin
      w_head_last_q <= 1'b0;
    end else if (w_load) begin
      w_head_last_q <= w_spare_valid_q ? w_spare_q[512] : w_push & w_last;
    end
  end

  psr_clock_gate u_w_spare_gate (
    .clk         (clk),
    .enable      (w_push),
    .test_enable (scan_en),
    .gated_clk   (w_spare_clk)
  );

  always_ff @(posedge w_spare_clk) begin
    w_spare_q <= {w_last, w_data};
  end

  assign m_axi_wvalid = w_head_valid_q;
  assign m_axi_wdata  = w_head_q;
  assign m_axi_wlast  = w_head_last_q;

  // --------------------------------------------------------------------------
  // B input register
  // --------------------------------------------------------------------------

  // The sequencer takes every B response on the cycle after it lands, so one
  // capture stage is enough behind the registered ready.
  logic       bready_q;
  logic       b_valid_q;
  logic [1:0] bresp_q;
  logic [3:0] bid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      bready_q  <= 1'b0;
      b_valid_q <= 1'b0;
    end else begin
      bready_q  <= bready_en;
      b_valid_q <= m_axi_bvalid & bready_q;
    end
  end

  always_ff @(posedge clk) begin
    bresp_q <= m_axi_bresp;
    bid_q   <= m_axi_bid;
  end

  assign m_axi_bready = bready_q;
  assign b_pulse      = b_valid_q;
  assign b_error      = (bresp_q != 2'd0) | (bid_q != 4'd0);

  // --------------------------------------------------------------------------
  // R input register
  // --------------------------------------------------------------------------

  // The data flops load on every edge, so m_axi_rvalid drives no wide enable.
  logic         rready_q;
  logic         r_valid_q;
  logic [511:0] rdata_q;
  logic [1:0]   rresp_q;
  logic [3:0]   rid_q;
  logic         rlast_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      rready_q  <= 1'b0;
      r_valid_q <= 1'b0;
    end else begin
      rready_q  <= rready_en;
      r_valid_q <= m_axi_rvalid & rready_q;
    end
  end

  always_ff @(posedge clk) begin
    rdata_q <= m_axi_rdata;
    rresp_q <= m_axi_rresp;
    rid_q   <= m_axi_rid;
    rlast_q <= m_axi_rlast;
  end

  assign m_axi_rready = rready_q;
  assign r_valid      = r_valid_q;
  assign r_data       = rdata_q;
  assign r_error      = (rresp_q != 2'd0) | (rid_q != 4'd0);
  assign r_last       = rlast_q;

endmodule
