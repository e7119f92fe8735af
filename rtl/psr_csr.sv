// ============================================================================
// psr_csr.sv - register file in the core domain
// ============================================================================

module psr_csr (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // --------------------------------------------------------------------------
  // Register port crossing
  // --------------------------------------------------------------------------
  input  logic         xreq,
  input  logic         xwe,
  input  logic [4:0]   xaddr,
  input  logic [31:0]  xwdata,
  output logic         xack,
  output logic [31:0]  xrdata,

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------
  output logic         save_start_pulse,
  output logic         restore_start_pulse,
  output logic [39:12] image_base,
  output logic [24:0]  restore_args,
  input  logic [4:0]   status,
  input  logic [24:0]  save_result,

  // --------------------------------------------------------------------------
  // Read-only state
  // --------------------------------------------------------------------------
  input  logic [23:0]  renumber,
  input  logic [15:0]  version_state,
  input  logic [8:0]   desc_count,
  input  logic [63:0]  ref_counts,

  // --------------------------------------------------------------------------
  // Error events
  // --------------------------------------------------------------------------
  input  logic         trigger_busy_pulse,
  input  logic         upd_closed_pulse,
  input  logic         desc_closed_pulse,
  input  logic         retire_closed_pulse,
  input  logic         rel_zero_pulse,
  input  logic         upd_drop_pulse,
  input  logic         retire_state_pulse,
  input  logic         save_response_pulse,
  input  logic         restore_response_pulse,
  input  logic         restore_args_pulse,
  input  logic         restore_tag_pulse
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [4:0]  ADDR_CTRL          = 5'd0;
  localparam logic [4:0]  ADDR_STATUS        = 5'd1;
  localparam logic [4:0]  ADDR_ERROR         = 5'd2;
  localparam logic [4:0]  ADDR_IMAGE_BASE_LO = 5'd3;
  localparam logic [4:0]  ADDR_IMAGE_BASE_HI = 5'd4;
  localparam logic [4:0]  ADDR_SAVE_RESULT   = 5'd5;
  localparam logic [4:0]  ADDR_RESTORE_ARGS  = 5'd6;
  localparam logic [4:0]  ADDR_RENUMBER      = 5'd7;
  localparam logic [4:0]  ADDR_VERSION_STATE = 5'd8;
  localparam logic [4:0]  ADDR_QUEUE_COUNT   = 5'd9;
  localparam logic [4:0]  ADDR_REF_COUNT_LO  = 5'd10;
  localparam logic [4:0]  ADDR_REF_COUNT_HI  = 5'd11;
  localparam logic [4:0]  ADDR_ID            = 5'd12;

  localparam logic [31:0] ID_VALUE           = 32'h5053_0001;

  // --------------------------------------------------------------------------
  // Request edge
  // --------------------------------------------------------------------------

  // xack doubles as the performed flag of the held request. The core reset
  // leaves it alone, because the bridge takes a falling xack as the end of a
  // transfer, so it falls only after the request does (at power-up, once the
  // register port reset drops xreq). No access is made in reset, so a
  // request not yet performed waits for the reset to end.
  logic xreq_sync;
  logic access;
  logic write;

  psr_sync #(
    .WIDTH (1)
  ) u_xreq_sync (
    .clk   (clk),
    .d     (xreq),
    .q     (xreq_sync)
  );

  assign access = xreq_sync & ~xack & ~rst;
  assign write  = access & xwe;

  always_ff @(posedge clk) begin
    xack <= xreq_sync & (xack | ~rst);
  end

  // --------------------------------------------------------------------------
  // Control and arguments
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      save_start_pulse    <= 1'b0;
      restore_start_pulse <= 1'b0;
      image_base          <= '0;
      restore_args        <= '0;
    end else begin
      save_start_pulse    <= write & (xaddr == ADDR_CTRL) & xwdata[0];
      restore_start_pulse <= write & (xaddr == ADDR_CTRL) & xwdata[1];
      if (write && (xaddr == ADDR_IMAGE_BASE_LO)) begin
        image_base[31:12] <= xwdata[31:12];
      end
      if (write && (xaddr == ADDR_IMAGE_BASE_HI)) begin
        image_base[39:32] <= xwdata[7:0];
      end
      if (write && (xaddr == ADDR_RESTORE_ARGS)) begin
        restore_args <= xwdata[24:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Error bits
  // --------------------------------------------------------------------------

  // Every event is registered here first, because most of them come from
  // units across the strip.
  logic [10:0] event_q;
  logic [8:0]  event_bits;
  logic [8:0]  error_q;
  logic [8:0]  error_clear;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_q <= '0;
    end else begin
      event_q <= {restore_tag_pulse,
                  restore_args_pulse,
                  restore_response_pulse,
                  save_response_pulse,
                  retire_state_pulse,
                  upd_drop_pulse,
                  rel_zero_pulse,
                  retire_closed_pulse,
                  desc_closed_pulse,
                  upd_closed_pulse,
                  trigger_busy_pulse};
    end
  end

  assign event_bits  = {event_q[10:4], |event_q[3:1], event_q[0]};
  assign error_clear = (write && (xaddr == ADDR_ERROR)) ? xwdata[8:0] : 9'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      error_q <= '0;
    end else begin
      error_q <= (error_q & ~error_clear) | event_bits;
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] read_value;
  logic        read_clk;

  always_comb begin
    case (xaddr)
      ADDR_STATUS:        read_value = {27'd0, status};
      ADDR_ERROR:         read_value = {23'd0, error_q};
      ADDR_IMAGE_BASE_LO: read_value = {image_base[31:12], 12'd0};
      ADDR_IMAGE_BASE_HI: read_value = {24'd0, image_base[39:32]};
      ADDR_SAVE_RESULT:   read_value = {7'd0, save_result};
      ADDR_RESTORE_ARGS:  read_value = {7'd0, restore_args};
      ADDR_RENUMBER:      read_value = {8'd0, renumber};
      ADDR_VERSION_STATE: read_value = {16'd0, version_state};
      ADDR_QUEUE_COUNT:   read_value = {23'd0, desc_count};
      ADDR_REF_COUNT_LO:  read_value = ref_counts[31:0];
      ADDR_REF_COUNT_HI:  read_value = ref_counts[63:32];
      ADDR_ID:            read_value = ID_VALUE;
      default:            read_value = 32'd0;
    endcase
  end

  psr_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    xrdata <= read_value;
  end

endmodule
