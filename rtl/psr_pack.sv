// ============================================================================
// psr_pack.sv - save lanes into beats, W buffer
// ============================================================================

module psr_pack #(
  parameter int DESC_SLOTS = 128
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic [2:0]   beat_desc_lane,
  input  logic [2:0]   beat_desc_words,
  input  logic         beat_last,
  output logic         beat_pop_pulse,

  input  logic         save_lane_valid,
  input  logic [7:0]   save_lane_mask,
  input  logic [511:0] save_lane_data,

  input  logic         qsave_word_valid,
  input  logic [255:0] qsave_words,

  output logic         w_push,
  output logic [511:0] w_data,
  output logic         w_last,
  input  logic         w_space
);

  localparam int WORDS   = (DESC_SLOTS >= 128) ? 4 : 2;
  localparam int ENTRIES = 8;
  localparam int LANES   = 8;

  // --------------------------------------------------------------------------
  // Beat control delay
  // --------------------------------------------------------------------------

  // A descriptor starts on a lane that is a multiple of its word count, so
  // lane l carries word (l mod WORDS) whenever it is a descriptor lane.
  logic [7:0] desc_lanes;

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      desc_lanes[l] = (beat_desc_words != 3'd0) && ((l / WORDS) == (int'(beat_desc_lane) / WORDS));
    end
  end

  logic [2:0] delay_valid_q;
  logic [7:0] delay_lanes_q [3];
  logic [2:0] delay_last_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      delay_valid_q <= '0;
    end else begin
      delay_valid_q <= {delay_valid_q[1:0], beat_valid};
    end
  end

  always_ff @(posedge clk) begin
    delay_lanes_q[0] <= desc_lanes;
    delay_lanes_q[1] <= delay_lanes_q[0];
    delay_lanes_q[2] <= delay_lanes_q[1];
    delay_last_q     <= {delay_last_q[1:0], beat_last};
  end

  // --------------------------------------------------------------------------
  // Lane capture
  // --------------------------------------------------------------------------

  // Lanes and words arrive over long wires, so they land in flops before any
  // merge logic.
  logic         capture_valid_q;
  logic [7:0]   capture_desc_lanes_q;
  logic         capture_last_q;
  logic         capture_lane_valid_q;
  logic [7:0]   capture_lane_mask_q;
  logic         capture_word_valid_q;
  logic [511:0] capture_lanes_q;
  logic [255:0] capture_words_q;
  logic         capture_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid_q <= 1'b0;
    end else begin
      capture_valid_q <= delay_valid_q[2];
    end
  end

  always_ff @(posedge clk) begin
    capture_desc_lanes_q <= delay_lanes_q[2];
    capture_last_q       <= delay_last_q[2];
    capture_lane_valid_q <= save_lane_valid;
    capture_lane_mask_q  <= save_lane_mask;
    capture_word_valid_q <= qsave_word_valid;
  end

  psr_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (delay_valid_q[2]),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_lanes_q <= save_lane_data;
    capture_words_q <= qsave_words;
  end

  // --------------------------------------------------------------------------
  // Merge
  // --------------------------------------------------------------------------

  logic [7:0]   pair_select;
  logic [7:0]   word_select;
  logic [511:0] beat_data;

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      pair_select[l] = capture_lane_valid_q & capture_lane_mask_q[l];
      word_select[l] = capture_word_valid_q & capture_desc_lanes_q[l];
      beat_data[64*l +: 64] = (capture_lanes_q[64*l +: 64] & {64{pair_select[l]}})
                            | (capture_words_q[64*(l % WORDS) +: 64] & {64{word_select[l]}});
    end
  end

  // --------------------------------------------------------------------------
  // W buffer
  // --------------------------------------------------------------------------

  // The sequencer holds one credit per entry, so a write never finds the
  // buffer full.
  logic [2:0]   write_pointer_q;
  logic [3:0]   fill_q;
  logic [512:0] entry_data [ENTRIES];
  logic         pop;

  assign pop = (fill_q != 4'd0) & w_space;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer_q <= '0;
      fill_q          <= '0;
      beat_pop_pulse  <= 1'b0;
    end else begin
      write_pointer_q <= write_pointer_q + 3'(capture_valid_q);
      fill_q          <= fill_q + 4'(capture_valid_q) - 4'(pop);
      beat_pop_pulse  <= pop;
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic         entry_clk;
    logic [512:0] entry_q;

    psr_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (capture_valid_q && (write_pointer_q == 3'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {capture_last_q, beat_data};
    end

    assign entry_data[e] = entry_q;
  end

  assign w_push = pop;

  // --------------------------------------------------------------------------
  // Entry select
  // --------------------------------------------------------------------------

  // One select register for all 513 W bits needs a deep buffer tree. Each
  // 64-bit lane and w_last therefore get their own one-hot copy of the read
  // pointer, which keep holds apart through synthesis.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    (* keep *) logic [ENTRIES-1:0] entry_select_q;
    logic [63:0] lane_data;

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_select_q <= ENTRIES'(1);
      end else if (pop) begin
        entry_select_q <= {entry_select_q[ENTRIES-2:0], entry_select_q[ENTRIES-1]};
      end
    end

    always_comb begin
      lane_data = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        lane_data = lane_data | (entry_data[e][64*l +: 64] & {64{entry_select_q[e]}});
      end
    end

    assign w_data[64*l +: 64] = lane_data;
  end

  (* keep *) logic [ENTRIES-1:0] last_entry_select_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_entry_select_q <= ENTRIES'(1);
    end else if (pop) begin
      last_entry_select_q <= {last_entry_select_q[ENTRIES-2:0], last_entry_select_q[ENTRIES-1]};
    end
  end

  always_comb begin
    w_last = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      w_last = w_last | (entry_data[e][512] & last_entry_select_q[e]);
    end
  end

endmodule
