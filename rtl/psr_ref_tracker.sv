// ============================================================================
// psr_ref_tracker.sv - slot tags, version states and reference counts
// ============================================================================

module psr_ref_tracker #(
  parameter int DESC_SLOTS = 128
) (
  input  logic                          clk,
  input  logic                          rst,

  // --------------------------------------------------------------------------
  // Allocation, retire and release pins
  // --------------------------------------------------------------------------
  output logic                          cp_ver_alloc_valid,
  input  logic                          cp_ver_alloc_ready,
  output logic [2:0]                    cp_ver_alloc_id,
  input  logic                          cp_ver_retire_valid,
  output logic                          cp_ver_retire_ready,
  input  logic [2:0]                    cp_ver_retire_id,
  input  logic                          gd_rel_valid,
  output logic                          gd_rel_ready,
  input  logic [2:0]                    gd_rel_version,

  // --------------------------------------------------------------------------
  // Sequencer, store and queue
  // --------------------------------------------------------------------------
  input  logic                          alloc_open,
  input  logic                          retire_open,
  input  logic                          rel_open,
  input  logic                          upd_accepted_pulse,
  input  logic                          upd_checked_pulse,
  input  logic                          desc_accepted_pulse,
  input  logic                          enq_valid,
  input  logic [$clog2(DESC_SLOTS)-1:0] enq_slot,
  input  logic [2:0]                    enq_tag,
  input  logic                          deq_valid,
  input  logic [$clog2(DESC_SLOTS)-1:0] deq_slot,
  input  logic [2:0]                    deq_tag,
  output logic [7:0]                    open_mask,
  output logic [7:0]                    live_mask,
  output logic [7:0]                    opened_mask,
  output logic [7:0]                    free_mask,
  output logic [15:0]                   version_state,
  output logic [63:0]                   ref_counts,
  output logic                          tracker_idle,

  // --------------------------------------------------------------------------
  // Save and restore
  // --------------------------------------------------------------------------
  input  logic                          save_commit_pulse,
  input  logic [7:0]                    save_mask,
  input  logic                          restore_begin_pulse,
  input  logic [7:0]                    restore_mask,
  input  logic                          restore_commit_pulse,
  input  logic [7:0]                    restore_open_mask,
  input  logic                          restore_abort_pulse,
  output logic [23:0]                   renumber,

  // --------------------------------------------------------------------------
  // Errors
  // --------------------------------------------------------------------------
  output logic                          rel_zero_pulse,
  output logic                          retire_state_pulse,
  output logic                          retire_closed_pulse
);

  localparam logic [1:0] FREE      = 2'd0;
  localparam logic [1:0] OPEN      = 2'd1;
  localparam logic [1:0] RETIRED   = 2'd2;
  localparam logic [1:0] RESERVED  = 2'd3;
  localparam logic [1:0] OFFERED   = 2'd3;
  localparam int         WAIT_BITS = 5;
  localparam int         SLOT_BITS = $clog2(DESC_SLOTS);

  // --------------------------------------------------------------------------
  // Slot tags and queued mask
  // --------------------------------------------------------------------------

  logic [DESC_SLOTS-1:0] slot_valid;
  logic [2:0]            slot_tag [DESC_SLOTS];
  logic [DESC_SLOTS-1:0] match [8];
  logic [7:0]            queued_now;
  logic [7:0]            queued;
  logic [7:0]            enqueue_mask;
  logic [7:0]            landing_mask;
  logic                  slots_changed;
  logic                  slots_clear;

  assign slots_clear = save_commit_pulse | restore_abort_pulse;

  // Slot tags
  always_ff @(posedge clk) begin
    for (int s = 0; s < DESC_SLOTS; s++) begin
      if (enq_valid && enq_slot == SLOT_BITS'(s)) begin
        slot_tag[s] <= enq_tag;
      end
    end
  end

  // An enqueue in the cycle of a clear belongs to the context being dropped.
  always_ff @(posedge clk) begin
    if (rst || slots_clear) begin
      slot_valid <= '0;
    end else begin
      for (int s = 0; s < DESC_SLOTS; s++) begin
        if (enq_valid && enq_slot == SLOT_BITS'(s)) begin
          slot_valid[s] <= 1'b1;
        end else if (deq_valid && deq_slot == SLOT_BITS'(s)) begin
          slot_valid[s] <= 1'b0;
        end
      end
    end
  end

  // Match matrix
  always_comb begin
    for (int v = 0; v < 8; v++) begin
      for (int s = 0; s < DESC_SLOTS; s++) begin
        match[v][s] = slot_valid[s] && slot_tag[s] == 3'(v);
      end
      queued_now[v] = |match[v];
    end
  end

  // Tag being enqueued
  always_comb begin
    enqueue_mask = '0;
    if (enq_valid) begin
      enqueue_mask[enq_tag] = 1'b1;
    end
  end

  // The queued mask lags the slots by one edge, so a tag is carried in
  // landing_mask for the cycle between its slot write and the mask.
  always_ff @(posedge clk) begin
    if (rst || slots_clear) begin
      queued        <= '0;
      landing_mask  <= '0;
      slots_changed <= 1'b0;
    end else begin
      queued        <= queued_now;
      landing_mask  <= enqueue_mask;
      slots_changed <= enq_valid | deq_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Release register
  // --------------------------------------------------------------------------

  logic [7:0] release_stage;

  // A release is registered one-hot straight from the pins, so it reaches
  // the counts on the edge after its transfer, as an acceptance does through
  // deq_valid. The register is emptied on every edge, so ready is just the
  // registered rel_open and never waits for room.
  always_ff @(posedge clk) begin
    if (rst) begin
      release_stage <= '0;
      gd_rel_ready  <= 1'b0;
    end else begin
      for (int v = 0; v < 8; v++) begin
        release_stage[v] <= gd_rel_valid & gd_rel_ready & gd_rel_version == 3'(v);
      end
      gd_rel_ready <= rel_open;
    end
  end

  // --------------------------------------------------------------------------
  // Reference counts
  // --------------------------------------------------------------------------

  logic [7:0] count [8];
  logic [7:0] count_zero;
  logic [7:0] deq_mask;
  logic [7:0] count_up;
  logic [7:0] count_down;
  logic       release_zero;

  // Acceptance decode
  always_comb begin
    deq_mask = '0;
    if (deq_valid) begin
      deq_mask[deq_tag] = 1'b1;
    end
  end

  // Zero counts
  always_comb begin
    for (int v = 0; v < 8; v++) begin
      count_zero[v] = count[v] == 8'd0;
    end
  end

  // A release and an acceptance of one version on one edge cancel here, at
  // any count. A release at zero is an error only without that acceptance,
  // because downstream may release a descriptor on the edge that accepts it.
  assign count_up     = deq_mask & ~release_stage;
  assign count_down   = release_stage & ~deq_mask & ~count_zero;
  assign release_zero = |(release_stage & ~deq_mask & count_zero);

  // Count update
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int v = 0; v < 8; v++) begin
        count[v] <= '0;
      end
      rel_zero_pulse <= 1'b0;
    end else begin
      for (int v = 0; v < 8; v++) begin
        if (count_up[v]) begin
          count[v] <= count[v] + 8'd1;
        end else if (count_down[v]) begin
          count[v] <= count[v] - 8'd1;
        end
      end
      rel_zero_pulse <= release_zero;
    end
  end

  // --------------------------------------------------------------------------
  // Outstanding updates and descriptors
  // --------------------------------------------------------------------------

  logic [WAIT_BITS-1:0] updates_pending;
  logic [WAIT_BITS-1:0] updates_pending_next;
  logic [WAIT_BITS-1:0] enqueues_pending;
  logic [WAIT_BITS-1:0] enqueues_pending_next;
  logic                 enqueue_counted;

  // Restored descriptors are enqueued without an acceptance on cp_desc,
  // so an enqueue is counted only against an outstanding acceptance.
  assign enqueue_counted       = enq_valid & (enqueues_pending != '0 | desc_accepted_pulse);
  assign updates_pending_next  = updates_pending + WAIT_BITS'(upd_accepted_pulse)
                               - WAIT_BITS'(upd_checked_pulse);
  assign enqueues_pending_next = enqueues_pending + WAIT_BITS'(desc_accepted_pulse)
                               - WAIT_BITS'(enqueue_counted);

  // Accepted and not yet checked or enqueued
  always_ff @(posedge clk) begin
    if (rst) begin
      updates_pending  <= '0;
      enqueues_pending <= '0;
    end else begin
      updates_pending  <= updates_pending_next;
      enqueues_pending <= enqueues_pending_next;
    end
  end

  // --------------------------------------------------------------------------
  // Retire buffer
  // --------------------------------------------------------------------------

  logic [1:0]           retire_valid;
  logic [1:0]           retire_fresh;
  logic [2:0]           retire_id [2];
  logic [WAIT_BITS-1:0] update_wait [2];
  logic [WAIT_BITS-1:0] enqueue_wait [2];
  logic                 retire_write_select;
  logic                 retire_read_select;
  logic                 retire_push;
  logic                 retire_pop;
  logic [2:0]           retire_head;
  logic [1:0]           retire_fill;
  logic                 retire_room;
  logic                 retire_closed;
  logic [7:0]           retire_waiting;

  // Retire buffer control
  assign retire_push = cp_ver_retire_valid & cp_ver_retire_ready;
  assign retire_head = retire_id[retire_read_select];
  assign retire_fill = 2'(retire_valid[0]) + 2'(retire_valid[1]);
  assign retire_room = 2'(retire_fill) + 2'(cp_ver_retire_ready) <= 2'd1 + 2'(retire_pop);

  // Retire head ready to apply
  always_comb begin
    retire_pop = 1'b0;
    for (int i = 0; i < 2; i++) begin
      if (retire_read_select == 1'(i)) begin
        retire_pop = retire_valid[i] & ~retire_fresh[i]
                   & update_wait[i] == '0 & enqueue_wait[i] == '0;
      end
    end
  end

  // Versions with a retire waiting
  always_comb begin
    retire_waiting = '0;
    for (int i = 0; i < 2; i++) begin
      if (retire_valid[i]) begin
        retire_waiting[retire_id[i]] = 1'b1;
      end
    end
  end

  // Retire numbers
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (cp_ver_retire_ready && retire_write_select == 1'(i)) begin
        retire_id[i] <= cp_ver_retire_id;
      end
    end
  end

  // The wait counts are taken in the cycle after the push, when the
  // acceptance pulses of that edge are visible.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (retire_fresh[i]) begin
        update_wait[i]  <= updates_pending_next;
        enqueue_wait[i] <= enqueues_pending_next;
      end else begin
        if (upd_checked_pulse && update_wait[i] != '0) begin
          update_wait[i] <= update_wait[i] - 1'b1;
        end
        if (enq_valid && enqueue_wait[i] != '0) begin
          enqueue_wait[i] <= enqueue_wait[i] - 1'b1;
        end
      end
    end
  end

  // Retire entries and error pulse
  always_ff @(posedge clk) begin
    if (rst) begin
      retire_valid        <= '0;
      retire_fresh        <= '0;
      retire_write_select <= 1'b0;
      retire_read_select  <= 1'b0;
      cp_ver_retire_ready <= 1'b0;
      retire_closed       <= 1'b0;
      retire_closed_pulse <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (retire_push && retire_write_select == 1'(i)) begin
          retire_valid[i] <= 1'b1;
          retire_fresh[i] <= 1'b1;
        end else begin
          retire_fresh[i] <= 1'b0;
          if (retire_pop && retire_read_select == 1'(i)) begin
            retire_valid[i] <= 1'b0;
          end
        end
      end
      retire_write_select <= retire_write_select ^ retire_push;
      retire_read_select  <= retire_read_select ^ retire_pop;
      cp_ver_retire_ready <= retire_open & retire_room;
      retire_closed       <= ~retire_open;
      retire_closed_pulse <= cp_ver_retire_valid & retire_closed;
    end
  end

  // --------------------------------------------------------------------------
  // Version numbers
  // --------------------------------------------------------------------------

  logic [1:0] state [8];
  logic [7:0] is_free;

  always_comb begin
    for (int v = 0; v < 8; v++) begin
      is_free[v] = state[v] == FREE;
    end
  end

  // --------------------------------------------------------------------------
  // Restore numbering
  // --------------------------------------------------------------------------

  logic [2:0] mask_rank [8];
  logic [2:0] free_rank [8];
  logic       begin_stage;
  logic [7:0] begin_mask;
  logic [7:0] begin_free;
  logic [2:0] begin_mask_rank [8];
  logic [2:0] begin_free_rank [8];
  logic [2:0] new_number [8];
  logic [7:0] assigned;
  logic [7:0] restore_saved;
  logic [7:0] reserved;
  logic [7:0] restore_opens;

  // Saved and FREE ranks
  always_comb begin
    mask_rank[0] = '0;
    free_rank[0] = '0;
    for (int v = 1; v < 8; v++) begin
      mask_rank[v] = mask_rank[v-1] + 3'(restore_mask[v-1]);
      free_rank[v] = free_rank[v-1] + 3'(is_free[v-1]);
    end
  end

  // The ranks are registered and the numbers taken an edge later. Offers
  // are withdrawn for the whole restore, so the FREE numbers ranked stay FREE.
  always_ff @(posedge clk) begin
    if (rst) begin
      begin_stage <= 1'b0;
    end else begin
      begin_stage <= restore_begin_pulse;
    end
  end

  // Rank registers
  always_ff @(posedge clk) begin
    if (restore_begin_pulse) begin
      begin_mask <= restore_mask;
      begin_free <= is_free;
      for (int v = 0; v < 8; v++) begin
        begin_mask_rank[v] <= mask_rank[v];
        begin_free_rank[v] <= free_rank[v];
      end
    end
  end

  // Number assignment
  always_comb begin
    assigned = '0;
    for (int v = 0; v < 8; v++) begin
      new_number[v] = '0;
      for (int n = 0; n < 8; n++) begin
        if (begin_mask[v] && begin_free[n] && begin_mask_rank[v] == begin_free_rank[n]) begin
          new_number[v] = new_number[v] | 3'(n);
          assigned[n]   = 1'b1;
        end
      end
    end
  end

  // Saved state of each restored number
  always_comb begin
    restore_opens = '0;
    for (int n = 0; n < 8; n++) begin
      for (int v = 0; v < 8; v++) begin
        if (restore_saved[v] && restore_open_mask[v] && renumber[3*v +: 3] == 3'(n)) begin
          restore_opens[n] = 1'b1;
        end
      end
    end
  end

  // Renumbering table
  always_ff @(posedge clk) begin
    if (begin_stage) begin
      restore_saved <= begin_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int v = 0; v < 8; v++) begin
        renumber[3*v +: 3] <= 3'(v);
      end
      reserved <= '0;
    end else if (begin_stage) begin
      for (int v = 0; v < 8; v++) begin
        if (begin_mask[v]) begin
          renumber[3*v +: 3] <= new_number[v];
        end
      end
      reserved <= assigned;
    end else if (restore_commit_pulse || restore_abort_pulse) begin
      reserved <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // Allocation output register
  // --------------------------------------------------------------------------

  // Offered numbers stay FREE in the state registers, so no state flop
  // depends on cp_ver_alloc_ready. The number in entry 0 and the number
  // taken on the last edge are masked out of the available set instead.
  logic [1:0] offer_valid;
  logic [2:0] offer_id [2];
  logic [7:0] offer_mask;
  logic       offer_take;
  logic       offer_move;
  logic       taken;
  logic [2:0] taken_id;
  logic [7:0] taken_mask;
  logic [7:0] available;
  logic [2:0] lowest;
  logic       lowest_found;
  logic       entry_usable;
  logic [2:0] front_id;
  logic       front_found;

  // Offered and just taken
  always_comb begin
    offer_mask = '0;
    taken_mask = '0;
    if (offer_valid[0]) begin
      offer_mask[offer_id[0]] = 1'b1;
    end
    if (taken) begin
      taken_mask[taken_id] = 1'b1;
    end
  end

  assign available = is_free & ~offer_mask & ~taken_mask;

  // Lowest available number
  always_comb begin
    lowest       = '0;
    lowest_found = 1'b0;
    for (int v = 7; v >= 0; v--) begin
      if (available[v]) begin
        lowest       = 3'(v);
        lowest_found = 1'b1;
      end
    end
  end

  // Entry 1 reloads without looking at the take, so after a take it can
  // hold the number that moved to entry 0. It is used only while its
  // number is still available.
  assign entry_usable = offer_valid[1] & available[offer_id[1]];
  assign front_id     = entry_usable ? offer_id[1] : lowest;
  assign front_found  = entry_usable | lowest_found;

  // cp_ver_alloc_ready drives only the entry 0 load and the registered take.
  assign offer_take = cp_ver_alloc_ready & offer_valid[0];
  assign offer_move = offer_take | ~offer_valid[0];

  // Offer pins
  assign cp_ver_alloc_valid = offer_valid[0];
  assign cp_ver_alloc_id    = offer_id[0];

  // Entry 1 follows the lowest available number, so a number that becomes
  // FREE below it replaces it on the next edge.
  always_ff @(posedge clk) begin
    if (offer_move) begin
      offer_id[0] <= front_id;
    end
    offer_id[1] <= lowest;
    taken_id    <= offer_id[0];
  end

  // Offer entries and take
  always_ff @(posedge clk) begin
    if (rst) begin
      offer_valid <= '0;
      taken       <= 1'b0;
    end else begin
      if (!alloc_open) begin
        offer_valid <= '0;
      end else begin
        if (offer_move) begin
          offer_valid[0] <= front_found;
        end
        offer_valid[1] <= lowest_found;
      end
      taken <= offer_take;
    end
  end

  // --------------------------------------------------------------------------
  // Version states
  // --------------------------------------------------------------------------

  logic [1:0] state_next [8];
  logic [7:0] retire_apply;
  logic       retire_refused;
  logic [7:0] free_now;

  // Retire effect
  always_comb begin
    retire_apply = '0;
    if (retire_pop && state[retire_head] == OPEN) begin
      retire_apply[retire_head] = 1'b1;
    end
  end

  assign retire_refused = retire_pop & state[retire_head] != OPEN;

  // Free rule
  always_comb begin
    for (int v = 0; v < 8; v++) begin
      free_now[v] = state[v] == RETIRED & count_zero[v] & ~queued[v] & ~landing_mask[v]
                  & ~enqueue_mask[v] & ~retire_waiting[v];
    end
  end

  // Later lines take priority
  always_comb begin
    for (int v = 0; v < 8; v++) begin
      state_next[v] = state[v];
      if (free_now[v]) begin
        state_next[v] = FREE;
      end
      if (retire_apply[v]) begin
        state_next[v] = RETIRED;
      end
      if (taken_mask[v]) begin
        state_next[v] = OPEN;
      end
      if (begin_stage && assigned[v]) begin
        state_next[v] = RESERVED;
      end
      if (restore_commit_pulse && reserved[v]) begin
        state_next[v] = restore_opens[v] ? OPEN : RETIRED;
      end
      if (restore_abort_pulse && reserved[v]) begin
        state_next[v] = FREE;
      end
      if (save_commit_pulse && save_mask[v]) begin
        state_next[v] = count_zero[v] ? FREE : RETIRED;
      end
    end
  end

  // State and mask registers
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int v = 0; v < 8; v++) begin
        state[v] <= FREE;
      end
      opened_mask        <= '0;
      live_mask          <= '0;
      retire_state_pulse <= 1'b0;
    end else begin
      for (int v = 0; v < 8; v++) begin
        state[v]       <= state_next[v];
        opened_mask[v] <= state_next[v] == OPEN;
        live_mask[v]   <= state_next[v] == OPEN | (queued_now[v] & ~slots_clear);
      end
      retire_state_pulse <= retire_refused;
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  logic alloc_idle;
  logic idle_now;

  // The command processor may update a number on the edge after its take.
  assign open_mask = opened_mask | taken_mask;

  // Numbers that can be given out, entry 1 included
  assign free_mask = available;

  // Only entry 0 reads as offered. Restore reservations read FREE until
  // the restore ends.
  always_comb begin
    for (int v = 0; v < 8; v++) begin
      if (offer_mask[v]) begin
        version_state[2*v +: 2] = OFFERED;
      end else if (taken_mask[v]) begin
        version_state[2*v +: 2] = OPEN;
      end else if (state[v] == RESERVED) begin
        version_state[2*v +: 2] = FREE;
      end else begin
        version_state[2*v +: 2] = state[v];
      end
      ref_counts[8*v +: 8] = count[v];
    end
  end

  // Idle
  assign alloc_idle = ~offer_valid[0] & ~offer_valid[1] & ~taken
                    & (~alloc_open | ~lowest_found);

  assign idle_now = alloc_idle
                  & retire_valid == '0 & ~cp_ver_retire_ready
                  & release_stage == '0
                  & enqueues_pending == '0 & ~desc_accepted_pulse
                  & ~enq_valid & ~deq_valid & ~slots_changed;

  always_ff @(posedge clk) begin
    if (rst) begin
      tracker_idle <= 1'b0;
    end else begin
      tracker_idle <= idle_now;
    end
  end

endmodule
