// ----------------------------------------------------------------------------
// lks_half.sv
// Context state, reply checks and oldest-ready select
// ----------------------------------------------------------------------------

module lks_half
  import lks_pkg::*;
#(
  parameter int PARITY = 0
) (
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,

  // Replies at the head of each channel
  input  logic [CHANNELS-1:0]             rpl_valid,
  input  tag_t [CHANNELS-1:0]             rpl_tag,
  input  logic [CHANNELS-1:0]             rpl_hit,
  input  logic [CHANNELS-1:0]             rpl_failed,
  output logic [CHANNELS-1:0]             rpl_take,
  output logic [CHANNELS-1:0]             rpl_drop,

  // Replies waiting in each channel's skid entry
  input  logic [CHANNELS-1:0]             skid_held,
  input  tag_t [CHANNELS-1:0]             skid_tag,
  output logic [CHANNELS-1:0]             skid_stale,

  // In-flight write table allocation
  output logic [CHANNELS-1:0]             alloc_want,
  input  logic [CHANNELS-1:0]             alloc_accept,

  // Context end from ingress
  input  logic                            end_valid,
  input  logic [CTX_W-1:0]                end_ctx,
  input  logic                            end_error,
  input  logic [PROFILE_W-1:0]            end_profile,

  // Egress head
  input  logic [CTX_W-1:0]                head,
  input  logic                            book,
  input  logic                            head_present,
  output logic                            head_done,
  output logic                            head_error,
  input  logic                            booked_valid,
  input  logic [BANK_W-1:0]               booked_bank,

  // Select
  input  logic                            select_enable,
  output logic                            sel_valid,
  output logic [IDX_W-1:0]                sel_idx,

  // State read at I1
  input  logic [IDX_W-1:0]                state_idx,
  output logic [PROFILE_W-1:0]            state_profile,
  output logic [STEP_IDX_W-1:0]           state_step,
  output logic                            state_seq,

  // Issue outcome at I2
  input  logic                            issue_ok,
  input  logic                            issue_error,
  input  logic [IDX_W-1:0]                issue_idx
);

  localparam int GROUP  = 16;
  localparam int GROUPS = HALF_CTX / GROUP;

  // State bits per context
  logic [HALF_CTX-1:0]                    ready;
  logic [HALF_CTX-1:0]                    pending;
  logic [HALF_CTX-1:0]                    done;
  logic [HALF_CTX-1:0]                    error;
  logic [HALF_CTX-1:0]                    seq;
  logic [PROFILE_W-1:0]                   profile [HALF_CTX];
  logic [STEP_IDX_W-1:0]                  step    [HALF_CTX];

  // Reply checks
  logic [CHANNELS-1:0]                    mine;
  logic [IDX_W-1:0]                       rpl_idx   [CHANNELS];
  logic [CHANNELS-1:0]                    duplicate;
  logic [CHANNELS-1:0]                    stale;
  logic [IDX_W-1:0]                       skid_idx  [CHANNELS];
  logic [CHANNELS-1:0]                    apply;
  logic [STEP_W-1:0]                      next_step [CHANNELS];

  // Set and clear vectors
  logic [HALF_CTX-1:0]                    ready_set;
  logic [HALF_CTX-1:0]                    ready_clear;
  logic [HALF_CTX-1:0]                    pending_set;
  logic [HALF_CTX-1:0]                    pending_clear;
  logic [HALF_CTX-1:0]                    done_set;
  logic [HALF_CTX-1:0]                    done_clear;
  logic [HALF_CTX-1:0]                    error_set;
  logic [HALF_CTX-1:0]                    seq_toggle;
  logic [HALF_CTX-1:0]                    step_write;
  logic [STEP_IDX_W-1:0]                  step_value [HALF_CTX];
  logic [HALF_CTX-1:0]                    profile_write;
  logic [HALF_CTX-1:0]                    reply_row [CHANNELS];
  logic [HALF_CTX-1:0]                    reply_any;
  logic [HALF_CTX-1:0]                    reply_done;
  logic [HALF_CTX-1:0]                    reply_ready;
  logic [HALF_CTX-1:0]                    end_row;
  logic [HALF_CTX-1:0]                    sel_row;
  logic [HALF_CTX-1:0]                    issue_row;
  logic [HALF_CTX-1:0]                    book_row;

  logic                                   end_mine;
  logic [IDX_W-1:0]                       end_idx;
  logic                                   book_mine;
  logic [IDX_W-1:0]                       head_idx;

  // ---------------------------------------------------------------------------
  // Reply checks (R1)
  // ---------------------------------------------------------------------------

  // A stale reply on a lower channel must not hide the genuine one, so
  // only a lower reply that passes its own checks makes this one a duplicate.
  always_comb begin
    for (int n = 0; n < CHANNELS; n++) begin
      mine[n]    = rpl_valid[n] & (rpl_tag[n].ctx[0] == 1'(PARITY));
      rpl_idx[n] = rpl_tag[n].ctx[CTX_W-1:1];
      stale[n]   = rpl_failed[n] | ~pending[rpl_idx[n]] | (rpl_tag[n].seq != seq[rpl_idx[n]]);
    end
    for (int n = 0; n < CHANNELS; n++) begin
      duplicate[n] = 1'b0;
      for (int m = 0; m < n; m++) begin
        if (rpl_valid[m] && !stale[m] && rpl_tag[m].ctx == rpl_tag[n].ctx) begin
          duplicate[n] = 1'b1;
        end
      end
      rpl_drop[n]   = mine[n] & (duplicate[n] | stale[n]);
      alloc_want[n] = mine[n] & ~duplicate[n] & ~stale[n];
      next_step[n]  = rpl_hit[n] ? rpl_tag[n].next_hit : rpl_tag[n].next_miss;
    end
  end

  // Same check on the skid entries, failures kept by lks_reply_in
  always_comb begin
    for (int n = 0; n < CHANNELS; n++) begin
      skid_idx[n]   = skid_tag[n].ctx[CTX_W-1:1];
      skid_stale[n] = skid_held[n] & (skid_tag[n].ctx[0] == 1'(PARITY))
                    & (~pending[skid_idx[n]] | (skid_tag[n].seq != seq[skid_idx[n]]));
    end
  end

  assign apply    = alloc_want & alloc_accept;
  assign rpl_take = rpl_drop | apply;

  // ---------------------------------------------------------------------------
  // State updates
  // ---------------------------------------------------------------------------

  assign end_mine  = end_valid & (end_ctx[0] == 1'(PARITY));
  assign end_idx   = end_ctx[CTX_W-1:1];
  assign book_mine = book & (head[0] == 1'(PARITY));
  assign head_idx  = head[CTX_W-1:1];

  // One-hot rows of every source, decoded once
  always_comb begin
    for (int n = 0; n < CHANNELS; n++) begin
      reply_row[n] = apply[n] ? (HALF_CTX'(1) << rpl_idx[n]) : '0;
    end
  end

  assign end_row   = end_mine ? (HALF_CTX'(1) << end_idx) : '0;
  assign sel_row   = sel_valid ? (HALF_CTX'(1) << sel_idx) : '0;
  assign issue_row = HALF_CTX'(1) << issue_idx;
  assign book_row  = book_mine ? (HALF_CTX'(1) << head_idx) : '0;

  always_comb begin
    reply_any   = '0;
    reply_done  = '0;
    reply_ready = '0;
    for (int i = 0; i < HALF_CTX; i++) begin
      step_value[i] = '0;
    end
    for (int n = 0; n < CHANNELS; n++) begin
      reply_any = reply_any | reply_row[n];
      if (next_step[n][STEP_W-1]) begin
        reply_done = reply_done | reply_row[n];
      end else begin
        reply_ready = reply_ready | reply_row[n];
      end
      for (int i = 0; i < HALF_CTX; i++) begin
        if (reply_row[n][i]) begin
          step_value[i] = step_value[i] | next_step[n][STEP_IDX_W-1:0];
        end
      end
    end
  end

  assign ready_set     = reply_ready | (end_error ? '0 : end_row);
  assign ready_clear   = sel_row;
  assign pending_set   = issue_ok ? issue_row : '0;
  assign pending_clear = reply_any;
  assign done_set      = reply_done | (issue_error ? issue_row : '0) | (end_error ? end_row : '0);
  assign done_clear    = book_row;
  assign error_set     = (issue_error ? issue_row : '0) | (end_error ? end_row : '0);
  assign seq_toggle    = pending_set;
  assign step_write    = reply_ready | (end_error ? '0 : end_row);
  assign profile_write = end_error ? '0 : end_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready   <= '0;
      pending <= '0;
      done    <= '0;
      error   <= '0;
      seq     <= '0;
    end else begin
      ready   <= (ready | ready_set) & ~ready_clear;
      pending <= (pending | pending_set) & ~pending_clear;
      done    <= (done | done_set) & ~done_clear;
      error   <= (error | error_set) & ~done_clear;
      seq     <= seq ^ seq_toggle;
    end
  end

  // Profile and step rows, gated per row
  for (genvar i = 0; i < HALF_CTX; i++) begin : g_row
    logic step_clk;
    logic profile_clk;

    lks_clock_gate u_cg_step (
      .clk         (clk),
      .enable      (step_write[i] | rst),
      .test_enable (scan_en),
      .gated_clk   (step_clk)
    );

    lks_clock_gate u_cg_profile (
      .clk         (clk),
      .enable      (profile_write[i] | rst),
      .test_enable (scan_en),
      .gated_clk   (profile_clk)
    );

    logic [STEP_IDX_W-1:0] step_q;
    logic [PROFILE_W-1:0]  profile_q;

    always_ff @(posedge step_clk) begin
      step_q <= step_value[i];
    end

    always_ff @(posedge profile_clk) begin
      profile_q <= end_profile;
    end

    assign step[i]    = step_q;
    assign profile[i] = profile_q;
  end

  // State read at I1
  assign state_profile = profile[state_idx];
  assign state_step    = step[state_idx];
  assign state_seq     = seq[state_idx];

  // Egress head
  assign head_done  = done[head_idx] & ~head_present;
  assign head_error = error[head_idx];

  // ---------------------------------------------------------------------------
  // Oldest-ready select (I0)
  // ---------------------------------------------------------------------------

  // Contexts of this half from the egress head onwards come first
  logic                      skip_first;
  logic [IDX_W-1:0]          start_idx;
  logic [HALF_CTX-1:0]       eligible;
  logic [HALF_CTX-1:0]       from_start;
  logic [HALF_CTX-1:0]       upper;
  logic                      upper_any;
  logic                      eligible_any;
  logic [IDX_W-1:0]          upper_pick;
  logic [IDX_W-1:0]          eligible_pick;
  logic [HALF_BANKS-1:0]     booked_local;

  // For half 0 a head of odd parity starts the order at the next index
  assign skip_first = head[0] & (PARITY == 0);
  assign start_idx  = head_idx + IDX_W'(skip_first);

  always_comb begin
    booked_local = '0;
    if (booked_valid && booked_bank[0] == 1'(PARITY)) begin
      booked_local[booked_bank[BANK_W-1:1]] = 1'b1;
    end
    for (int i = 0; i < HALF_CTX; i++) begin
      eligible[i] = ready[i] & ~booked_local[i % HALF_BANKS];
    end
  end

  assign from_start = {HALF_CTX{1'b1}} << start_idx;

  assign upper = eligible & from_start;

  // First set bit, by groups of sixteen
  function automatic logic [IDX_W-1:0] first_set(input logic [HALF_CTX-1:0] vector);
    logic [GROUPS-1:0]     group_any;
    logic [2:0]            group_pick;
    logic [GROUP-1:0]      members;
    logic [3:0]            member_pick;
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |vector[g*GROUP +: GROUP];
    end
    group_pick = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any[g]) group_pick = 3'(g);
    end
    members     = vector[group_pick*GROUP +: GROUP];
    member_pick = '0;
    for (int k = GROUP - 1; k >= 0; k--) begin
      if (members[k]) member_pick = 4'(k);
    end
    return {group_pick, member_pick};
  endfunction

  assign upper_any     = |upper;
  assign eligible_any  = |eligible;
  assign upper_pick    = first_set(upper);
  assign eligible_pick = first_set(eligible);

  assign sel_valid = select_enable & eligible_any;
  assign sel_idx   = upper_any ? upper_pick : eligible_pick;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  a_ready_not_pending: assert property (@(posedge clk) disable iff (rst)
    (ready & pending) == '0);
  a_ready_not_done: assert property (@(posedge clk) disable iff (rst)
    (ready & done) == '0);
  a_select_ready: assert property (@(posedge clk) disable iff (rst)
    !sel_valid || ready[sel_idx]);
  a_issue_exclusive: assert property (@(posedge clk) disable iff (rst)
    !(issue_ok & issue_error));
  a_book_done: assert property (@(posedge clk) disable iff (rst)
    !book_mine || done[head_idx]);

endmodule
