// ============================================================================
// psr_store.sv - state store, arbiter and lane paths
// ============================================================================

module psr_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // --------------------------------------------------------------------------
  // North: state updates
  // --------------------------------------------------------------------------
  input  logic         cp_upd_valid,
  output logic         cp_upd_ready,
  input  logic [2:0]   cp_upd_version,
  input  logic [8:0]   cp_upd_index,
  input  logic [63:0]  cp_upd_data,

  // --------------------------------------------------------------------------
  // South: state read ports
  // --------------------------------------------------------------------------
  input  logic         gd_rd0_req_valid,
  output logic         gd_rd0_req_ready,
  input  logic [2:0]   gd_rd0_req_version,
  input  logic [8:0]   gd_rd0_req_index,
  output logic         gd_rd0_rsp_valid,
  output logic [63:0]  gd_rd0_rsp_data,

  input  logic         gd_rd1_req_valid,
  output logic         gd_rd1_req_ready,
  input  logic [2:0]   gd_rd1_req_version,
  input  logic [8:0]   gd_rd1_req_index,
  output logic         gd_rd1_rsp_valid,
  output logic [63:0]  gd_rd1_rsp_data,

  // --------------------------------------------------------------------------
  // Sequencer and tracker
  // --------------------------------------------------------------------------
  input  logic         upd_open,
  input  logic         rd_open,
  input  logic [7:0]   open_mask,
  output logic         upd_accepted_pulse,
  output logic         upd_checked_pulse,
  output logic         upd_drop_pulse,
  output logic         upd_closed_pulse,
  output logic         upd_idle,
  output logic         rd_idle,

  // --------------------------------------------------------------------------
  // Save lanes
  // --------------------------------------------------------------------------
  input  logic         save_cmd_valid,
  input  logic [2:0]   save_cmd_ver_a,
  input  logic [2:0]   save_cmd_ver_b,
  input  logic [8:0]   save_cmd_index,
  input  logic [3:0]   save_cmd_count,
  output logic         save_lane_valid,
  output logic [7:0]   save_lane_mask,
  output logic [511:0] save_lane_data,

  // --------------------------------------------------------------------------
  // Restore lanes
  // --------------------------------------------------------------------------
  input  logic         restore_active,
  input  logic         restore_valid,
  input  logic [2:0]   restore_ver_a,
  input  logic [2:0]   restore_ver_b,
  input  logic [8:0]   restore_index,
  input  logic [3:0]   restore_count,
  input  logic [511:0] restore_data
);

  // --------------------------------------------------------------------------
  // Update buffer
  // --------------------------------------------------------------------------

  // Four slots hold the updates in order, as in the read ports. A head that
  // loses arbitration stays in its slot as the held update.
  // Slot layout: version 75:73, index 72:64, data 63:0
  logic [75:0]      upd_slot [4];
  logic [3:0]       upd_slot_valid;
  logic [15:0]      upd_slot_bank;
  logic [1:0]       upd_head_slot;
  logic [1:0]       upd_tail_slot;
  logic [2:0]       upd_count;
  logic [2:0]       upd_count_next;
  logic             upd_fresh;
  logic [1:0]       upd_fresh_slot;
  logic             upd_push;
  logic             upd_pop;

  logic [75:0]      upd_cand;
  logic             upd_cand_valid;
  logic             upd_cand_waiting;
  logic             upd_cand_fresh;
  logic [3:0]       upd_cand_bank;
  logic [7:0]       upd_cand_row;
  logic             upd_grant;

  // Both samples are taken without reset, so they follow the sequencer's own
  // reset value. The second one is the open term of the ready now on the pin.
  logic             upd_open_sampled;
  logic             upd_open_applied;

  always_ff @(posedge clk) begin
    upd_open_sampled <= upd_open;
    upd_open_applied <= upd_open_sampled;
  end

  // Slot write
  assign upd_push = cp_upd_valid && cp_upd_ready;

  always_ff @(posedge clk) begin
    if (upd_push) begin
      upd_slot[upd_tail_slot] <= {cp_upd_version, cp_upd_index, cp_upd_data};
    end
  end

  // Pointers and ready
  assign upd_count_next = upd_count + 3'(upd_push) - 3'(upd_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      upd_slot_valid <= 4'd0;
      upd_head_slot  <= 2'd0;
      upd_tail_slot  <= 2'd0;
      upd_count      <= 3'd0;
      upd_fresh      <= 1'b0;
      cp_upd_ready   <= 1'b0;
    end else begin
      for (int u = 0; u < 4; u++) begin
        if (upd_push && (upd_tail_slot == 2'(u))) begin
          upd_slot_valid[u] <= 1'b1;
        end else if (upd_pop && (upd_head_slot == 2'(u))) begin
          upd_slot_valid[u] <= 1'b0;
        end
      end
      upd_head_slot  <= upd_head_slot + 2'(upd_pop);
      upd_tail_slot  <= upd_tail_slot + 2'(upd_push);
      upd_count      <= upd_count_next;
      upd_fresh      <= upd_push;
      cp_upd_ready   <= upd_open_sampled && (upd_count_next != 3'd4);
    end
  end

  // Fresh slot
  always_ff @(posedge clk) begin
    if (upd_push) begin
      upd_fresh_slot <= upd_tail_slot;
    end
  end

  // Head bank register
  logic [3:0] upd_head_bank;
  logic [1:0] upd_next_slot;

  assign upd_next_slot = upd_head_slot + 2'd1;

  always_ff @(posedge clk) begin
    if (upd_pop && (upd_count > 3'd1)) begin
      upd_head_bank <= upd_slot[upd_next_slot][67:64];
    end else if (upd_push && (upd_count == 3'(upd_pop))) begin
      upd_head_bank <= cp_upd_index[3:0];
    end
  end

  // Candidate
  assign upd_cand       = upd_slot[upd_head_slot];
  assign upd_cand_valid = (upd_count != 3'd0);
  assign upd_cand_fresh = upd_fresh && (upd_count == 3'd1);
  assign upd_cand_bank  = upd_head_bank;
  assign upd_cand_row   = {upd_cand[75:73], upd_cand[72:68]};

  for (genvar u = 0; u < 4; u++) begin : g_upd_bank
    assign upd_slot_bank[4 * u +: 4] = upd_slot[u][67:64];
  end

  // --------------------------------------------------------------------------
  // Read ports
  // --------------------------------------------------------------------------

  // Port p sits in the low or high part of each vector
  logic [1:0]   rd_cand_valid;
  logic [1:0]   rd_cand_waiting;
  logic [1:0]   rd_cand_fresh;
  logic [7:0]   rd_cand_bank;
  logic [15:0]  rd_cand_row;
  logic [1:0]   rd_grant;
  logic [1:0]   rd_pop;
  logic [7:0]   rd_slot_valid;
  logic [31:0]  rd_slot_bank;
  logic [3:0]   rd_head_slot;
  logic [1:0]   rd_fresh;
  logic [3:0]   rd_fresh_slot;
  logic [1:0]   rd_return_load;
  logic [127:0] rd_return_data;
  logic [1:0]   rd_port_busy;

  psr_read_port u_port [1:0] (
    .clk          (clk),
    .rst          (rst),
    .req_valid    ({gd_rd1_req_valid,   gd_rd0_req_valid}),
    .req_ready    ({gd_rd1_req_ready,   gd_rd0_req_ready}),
    .req_version  ({gd_rd1_req_version, gd_rd0_req_version}),
    .req_index    ({gd_rd1_req_index,   gd_rd0_req_index}),
    .rsp_valid    ({gd_rd1_rsp_valid,   gd_rd0_rsp_valid}),
    .rsp_data     ({gd_rd1_rsp_data,    gd_rd0_rsp_data}),
    .rd_open      (rd_open),
    .cand_valid   (rd_cand_valid),
    .cand_waiting (rd_cand_waiting),
    .cand_fresh   (rd_cand_fresh),
    .cand_bank    (rd_cand_bank),
    .cand_row     (rd_cand_row),
    .grant        (rd_pop),
    .slot_valid   (rd_slot_valid),
    .slot_bank    (rd_slot_bank),
    .head_slot    (rd_head_slot),
    .fresh        (rd_fresh),
    .fresh_slot   (rd_fresh_slot),
    .return_load  (rd_return_load),
    .return_data  (rd_return_data),
    .port_busy    (rd_port_busy)
  );

  // --------------------------------------------------------------------------
  // Order between updates and reads
  // --------------------------------------------------------------------------

  // Reads and updates of one bank reach the SRAM in acceptance order,
  // because a request queued behind its own port could otherwise be passed
  // by a later one of the other kind. A head is held while an older request
  // of the other kind to its bank is queued. An update also goes ahead of
  // every read of its bank accepted on the same edge, so that it cannot land
  // between two such reads of one pair. Read slot r is 4 p + s.
  logic [3:0]  upd_freed;
  logic [7:0]  rd_freed;
  logic [3:0]  upd_slot_fresh;
  logic [7:0]  rd_slot_fresh;
  logic [15:0] rd_queued;
  logic [15:0] upd_queued;
  logic [15:0] rd_queued_next;
  logic [15:0] upd_queued_next;

  for (genvar u = 0; u < 4; u++) begin : g_upd_slot
    assign upd_freed[u]      = upd_pop && (upd_head_slot == 2'(u));
    assign upd_slot_fresh[u] = upd_fresh && (upd_fresh_slot == 2'(u));
  end

  for (genvar r = 0; r < 8; r++) begin : g_rd_slot
    assign rd_freed[r]      = rd_pop[r / 4] && (rd_head_slot[2 * (r / 4) +: 2] == 2'(r % 4));
    assign rd_slot_fresh[r] = rd_fresh[r / 4] && (rd_fresh_slot[2 * (r / 4) +: 2] == 2'(r % 4));
  end

  // Order flags. For slots u and r, upd_waits says that the update waits for
  // the read and rd_waits the reverse. A slot's flags are set in its fresh
  // cycle, the one after its request is accepted, and cleared when either
  // slot issues.
  logic [31:0] upd_after_rd_next;
  logic [31:0] rd_after_upd_next;

  for (genvar u = 0; u < 4; u++) begin : g_order_upd
    for (genvar r = 0; r < 8; r++) begin : g_order_rd
      logic same_bank;
      logic upd_waits;
      logic rd_waits;
      logic upd_waits_next;
      logic rd_waits_next;

      assign same_bank = (upd_slot_bank[4 * u +: 4] == rd_slot_bank[4 * r +: 4]);

      always_comb begin
        upd_waits_next = upd_waits;
        rd_waits_next  = rd_waits;
        if (upd_freed[u] || rd_freed[r]) begin
          upd_waits_next = 1'b0;
          rd_waits_next  = 1'b0;
        end else begin
          if (upd_slot_fresh[u]) begin
            upd_waits_next = rd_slot_valid[r] && !rd_slot_fresh[r] && same_bank;
          end
          if (rd_slot_fresh[r]) begin
            rd_waits_next = upd_slot_valid[u] && same_bank;
          end
        end
      end

      always_ff @(posedge clk) begin
        if (rst) begin
          upd_waits <= 1'b0;
          rd_waits  <= 1'b0;
        end else begin
          upd_waits <= upd_waits_next;
          rd_waits  <= rd_waits_next;
        end
      end

      assign upd_after_rd_next[8 * u + r] = upd_waits_next;
      assign rd_after_upd_next[4 * r + u] = rd_waits_next;
    end
  end

  // Queued masks
  for (genvar k = 0; k < 16; k++) begin : g_queued
    logic [7:0] rd_here;
    logic [3:0] upd_here;

    for (genvar r = 0; r < 8; r++) begin : g_rd
      assign rd_here[r] = rd_slot_valid[r] && !rd_freed[r] && (rd_slot_bank[4 * r +: 4] == 4'(k));
    end

    for (genvar u = 0; u < 4; u++) begin : g_upd
      assign upd_here[u] = upd_slot_valid[u] && !upd_freed[u] && (upd_slot_bank[4 * u +: 4] == 4'(k));
    end

    // Update mask with the update taken on this edge
    assign rd_queued_next[k]  = (rd_here != 8'd0);
    assign upd_queued_next[k] = (upd_here != 4'd0) || (upd_push && (cp_upd_index[3:0] == 4'(k)));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_queued  <= 16'd0;
      upd_queued <= 16'd0;
    end else begin
      rd_queued  <= rd_queued_next;
      upd_queued <= upd_queued_next;
    end
  end

  // The hold flag of the next head is registered, so the arbiter sees one
  // flop per requester.
  logic [3:0] upd_slot_held_next;
  logic [7:0] rd_slot_held_next;
  logic [1:0] upd_head_next;
  logic [3:0] rd_head_next;
  logic       upd_held;
  logic [1:0] rd_held;
  logic       upd_fresh_block;
  logic [1:0] rd_fresh_block;

  for (genvar u = 0; u < 4; u++) begin : g_upd_held
    assign upd_slot_held_next[u] = (upd_after_rd_next[8 * u +: 8] != 8'd0);
  end

  for (genvar r = 0; r < 8; r++) begin : g_rd_held
    assign rd_slot_held_next[r] = (rd_after_upd_next[4 * r +: 4] != 4'd0);
  end

  assign upd_head_next     = upd_head_slot + 2'(upd_pop);
  assign rd_head_next[1:0] = rd_head_slot[1:0] + 2'(rd_pop[0]);
  assign rd_head_next[3:2] = rd_head_slot[3:2] + 2'(rd_pop[1]);

  always_ff @(posedge clk) begin
    if (rst) begin
      upd_held <= 1'b0;
      rd_held  <= 2'b00;
    end else begin
      upd_held   <= upd_slot_held_next[upd_head_next];
      rd_held[0] <= rd_slot_held_next[{1'b0, rd_head_next[1:0]}];
      rd_held[1] <= rd_slot_held_next[{1'b1, rd_head_next[3:2]}];
    end
  end

  // A fresh head is checked against the per-bank queued masks instead. The
  // check is too late for the grant wire, so a head that fails it is
  // cancelled at the station a cycle later and stays queued.
  assign upd_fresh_block   = upd_cand_fresh   && rd_queued[upd_cand_bank];
  assign rd_fresh_block[0] = rd_cand_fresh[0] && upd_queued[rd_cand_bank[3:0]];
  assign rd_fresh_block[1] = rd_cand_fresh[1] && upd_queued[rd_cand_bank[7:4]];

  // --------------------------------------------------------------------------
  // Arbiter
  // --------------------------------------------------------------------------

  // A candidate that lost last cycle goes ahead of one that did not. Two such
  // candidates go in the order in which they started waiting, so none of them
  // starves, and the rest go update, port 0, port 1. The priority and the
  // hold flags come from registers and the grant logic is little more than
  // the three 4-bit bank compares, because the grant still has to reach the
  // farthest station in this cycle.
  logic       upd_request;
  logic [1:0] rd_request;

  logic       upd_over_rd0;
  logic       upd_over_rd1;
  logic       rd0_over_rd1;
  logic       upd_older_rd0;
  logic       upd_older_rd1;
  logic       rd0_older_rd1;

  logic       conflict_upd_rd0;
  logic       conflict_upd_rd1;
  logic       conflict_rd0_rd1;

  // Requests
  assign upd_request   = upd_cand_valid && !upd_held;
  assign rd_request[0] = rd_cand_valid[0] && !rd_held[0];
  assign rd_request[1] = rd_cand_valid[1] && !rd_held[1];

  // Pair priorities
  assign upd_over_rd0 = !rd_cand_waiting[0] || (upd_cand_waiting && upd_older_rd0);
  assign upd_over_rd1 = !rd_cand_waiting[1] || (upd_cand_waiting && upd_older_rd1);
  assign rd0_over_rd1 = !rd_cand_waiting[1] || (rd_cand_waiting[0] && rd0_older_rd1);

  // Bank conflicts
  assign conflict_upd_rd0 = upd_request && rd_request[0] && (upd_cand_bank == rd_cand_bank[3:0]);
  assign conflict_upd_rd1 = upd_request && rd_request[1] && (upd_cand_bank == rd_cand_bank[7:4]);
  assign conflict_rd0_rd1 = rd_request[0] && rd_request[1] && (rd_cand_bank[3:0] == rd_cand_bank[7:4]);

  // Grants
  assign upd_grant   = upd_request
                     && !(conflict_upd_rd0 && !upd_over_rd0)
                     && !(conflict_upd_rd1 && !upd_over_rd1);
  assign rd_grant[0] = rd_request[0]
                     && !(conflict_upd_rd0 && upd_over_rd0)
                     && !(conflict_rd0_rd1 && !rd0_over_rd1);
  assign rd_grant[1] = rd_request[1]
                     && !(conflict_upd_rd1 && upd_over_rd1)
                     && !(conflict_rd0_rd1 && rd0_over_rd1);

  // Pops
  assign upd_pop    = upd_grant && !upd_fresh_block;
  assign rd_pop[0]  = rd_grant[0] && !rd_fresh_block[0];
  assign rd_pop[1]  = rd_grant[1] && !rd_fresh_block[1];

  // This cycle's priority is the waiting order of the next cycle whenever
  // both candidates of a pair lose.
  always_ff @(posedge clk) begin
    if (rst) begin
      upd_cand_waiting <= 1'b0;
      upd_older_rd0    <= 1'b1;
      upd_older_rd1    <= 1'b1;
      rd0_older_rd1    <= 1'b1;
    end else begin
      upd_cand_waiting <= upd_cand_valid && !upd_pop;
      upd_older_rd0    <= upd_over_rd0;
      upd_older_rd1    <= upd_over_rd1;
      rd0_older_rd1    <= rd0_over_rd1;
    end
  end

  // --------------------------------------------------------------------------
  // Update check, cancels and pulses
  // --------------------------------------------------------------------------

  // The open check runs beside the arbiter, and a failed update is cancelled
  // at the station like a failed fresh check. This keeps the tracker's logic
  // and wire out of the cycle that already holds the broadcast wire.
  logic       upd_cand_open;
  logic       upd_cancel;
  logic [1:0] rd_cancel;

  assign upd_cand_open = open_mask[upd_cand[75:73]];

  // Pulses and cancels
  always_ff @(posedge clk) begin
    if (rst) begin
      upd_accepted_pulse <= 1'b0;
      upd_closed_pulse   <= 1'b0;
      upd_checked_pulse  <= 1'b0;
      upd_drop_pulse     <= 1'b0;
      upd_cancel         <= 1'b0;
      rd_cancel          <= 2'b00;
    end else begin
      upd_accepted_pulse <= upd_push;
      upd_closed_pulse   <= cp_upd_valid && !upd_open_applied;
      upd_checked_pulse  <= upd_pop;
      upd_drop_pulse     <= upd_pop && !upd_cand_open;
      upd_cancel         <= upd_grant && (upd_fresh_block || !upd_cand_open);
      rd_cancel          <= rd_grant & rd_fresh_block;
    end
  end

  // --------------------------------------------------------------------------
  // Bank stations
  // --------------------------------------------------------------------------

  // Save and restore never overlap, so one beat command feeds the stations.
  logic        beat_save;
  logic        beat_restore;
  logic [2:0]  beat_ver_a;
  logic [2:0]  beat_ver_b;
  logic [8:0]  beat_index;
  logic [3:0]  beat_count;

  assign beat_save    = save_cmd_valid;
  assign beat_restore = restore_valid;
  assign beat_ver_a   = save_cmd_valid ? save_cmd_ver_a : restore_ver_a;
  assign beat_ver_b   = save_cmd_valid ? save_cmd_ver_b : restore_ver_b;
  assign beat_index   = save_cmd_valid ? save_cmd_index : restore_index;
  assign beat_count   = save_cmd_valid ? save_cmd_count : restore_count;

  // Station instances
  logic [1023:0] rd0_part;
  logic [1023:0] rd1_part;
  logic [1023:0] save_part;

  for (genvar b = 0; b < 16; b++) begin : g_bank
    psr_store_bank #(
      .BANK (b)
    ) u_bank (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .upd_valid      (upd_grant),
      .upd_bank       (upd_cand_bank),
      .upd_row        (upd_cand_row),
      .upd_data       (upd_cand[63:0]),
      .upd_cancel     (upd_cancel),
      .rd0_valid      (rd_grant[0]),
      .rd0_bank       (rd_cand_bank[3:0]),
      .rd0_row        (rd_cand_row[7:0]),
      .rd1_valid      (rd_grant[1]),
      .rd1_bank       (rd_cand_bank[7:4]),
      .rd1_row        (rd_cand_row[15:8]),
      .rd0_cancel     (rd_cancel[0]),
      .rd1_cancel     (rd_cancel[1]),
      .restore_active (restore_active),
      .beat_save      (beat_save),
      .beat_restore   (beat_restore),
      .beat_ver_a     (beat_ver_a),
      .beat_ver_b     (beat_ver_b),
      .beat_index     (beat_index),
      .beat_count     (beat_count),
      .restore_lane   (restore_data[64 * (b % 8) +: 64]),
      .rd0_return     (rd0_part[64 * b +: 64]),
      .rd1_return     (rd1_part[64 * b +: 64]),
      .save_return    (save_part[64 * b +: 64])
    );
  end

  // --------------------------------------------------------------------------
  // Return chains
  // --------------------------------------------------------------------------

  // Side 0 holds pairs 0 to 3 and side 1 pairs 4 to 7. Each chain runs from
  // the end of the strip to the middle, through bank k and then bank k + 8 of
  // each pair.
  function automatic int chain_bank(input int side, input int step);
    chain_bank = ((side == 0) ? (step / 2) : (7 - step / 2)) + 8 * (step % 2);
  endfunction

  // Chain merge
  logic [63:0] rd0_chain [2];
  logic [63:0] rd1_chain [2];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      rd0_chain[s] = 64'd0;
      rd1_chain[s] = 64'd0;
      for (int t = 0; t < 8; t++) begin
        rd0_chain[s] = rd0_chain[s] | rd0_part[64 * chain_bank(s, t) +: 64];
        rd1_chain[s] = rd1_chain[s] | rd1_part[64 * chain_bank(s, t) +: 64];
      end
    end
  end

  // Both half-way registers of a port load on each of its reads, so the side
  // without the data holds zero and the response is a plain OR.
  for (genvar p = 0; p < 2; p++) begin : g_return
    for (genvar s = 0; s < 2; s++) begin : g_side
      logic        half_clk;
      logic [63:0] half;

      psr_clock_gate u_gate (
        .clk         (clk),
        .enable      (rd_return_load[p]),
        .test_enable (scan_en),
        .gated_clk   (half_clk)
      );

      always_ff @(posedge half_clk) begin
        half <= (p == 0) ? rd0_chain[s] : rd1_chain[s];
      end
    end

    assign rd_return_data[64 * p +: 64] = g_side[0].half | g_side[1].half;
  end

  // --------------------------------------------------------------------------
  // Save lane control
  // --------------------------------------------------------------------------

  // Lane merge
  for (genvar k = 0; k < 8; k++) begin : g_lane
    assign save_lane_data[64 * k +: 64] = save_part[64 * k +: 64] | save_part[64 * (k + 8) +: 64];
  end

  // Lane mask pipeline
  logic [7:0] save_mask_next;
  logic       save_station_valid;
  logic [7:0] save_station_mask;
  logic       save_macro_valid;
  logic [7:0] save_macro_mask;

  for (genvar l = 0; l < 8; l++) begin : g_mask
    assign save_mask_next[l] = save_cmd_valid && ({1'b0, 3'(l) - save_cmd_index[2:0]} < save_cmd_count);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      save_station_valid <= 1'b0;
      save_station_mask  <= 8'd0;
      save_macro_valid   <= 1'b0;
      save_macro_mask    <= 8'd0;
      save_lane_valid    <= 1'b0;
      save_lane_mask     <= 8'd0;
    end else begin
      save_station_valid <= save_cmd_valid;
      save_station_mask  <= save_mask_next;
      save_macro_valid   <= save_station_valid;
      save_macro_mask    <= save_station_mask;
      save_lane_valid    <= save_macro_valid;
      save_lane_mask     <= save_macro_mask;
    end
  end

  // --------------------------------------------------------------------------
  // Idle status
  // --------------------------------------------------------------------------

  // Neither flag rises while its ready is high or about to rise, because a
  // transfer could still be accepted on the next edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      upd_idle <= 1'b0;
      rd_idle  <= 1'b0;
    end else begin
      upd_idle <= !upd_open_sampled
               && !cp_upd_ready
               && (upd_count == 3'd0)
               && !upd_checked_pulse;
      rd_idle  <= (rd_port_busy == 2'b00);
    end
  end

endmodule
