// ----------------------------------------------------------------------------
// ferrara_lks.sv
// Lookup scheduler top level
// ----------------------------------------------------------------------------

module ferrara_lks
  import lks_pkg::*;
(
  // Clocks and resets
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      pclk,
  input  logic                      presetn,

  // Context input
  input  logic                      ctx_in_valid,
  output logic                      ctx_in_ready,
  input  logic [DATA_W-1:0]         ctx_in_data,
  input  logic [PROFILE_W-1:0]      ctx_in_profile,
  input  logic                      ctx_in_last,

  // Result output
  output logic                      res_out_valid,
  input  logic                      res_out_ready,
  output logic [DATA_W-1:0]         res_out_data,
  output logic                      res_out_last,
  output logic                      res_out_error,

  // Request channels
  output logic                      req0_valid,
  output logic [DATA_W-1:0]         req0_data,
  output logic [TAG_W-1:0]          req0_tag,
  input  logic                      req0_credit,
  output logic                      req1_valid,
  output logic [DATA_W-1:0]         req1_data,
  output logic [TAG_W-1:0]          req1_tag,
  input  logic                      req1_credit,
  output logic                      req2_valid,
  output logic [DATA_W-1:0]         req2_data,
  output logic [TAG_W-1:0]          req2_tag,
  input  logic                      req2_credit,
  output logic                      req3_valid,
  output logic [DATA_W-1:0]         req3_data,
  output logic [TAG_W-1:0]          req3_tag,
  input  logic                      req3_credit,

  // Reply channels
  input  logic                      rpl0_valid,
  output logic                      rpl0_ready,
  input  logic [DATA_W-1:0]         rpl0_data,
  input  logic [MASK_W-1:0]         rpl0_mask,
  input  logic                      rpl0_hit,
  input  logic [TAG_W-1:0]          rpl0_tag,
  input  logic                      rpl1_valid,
  output logic                      rpl1_ready,
  input  logic [DATA_W-1:0]         rpl1_data,
  input  logic [MASK_W-1:0]         rpl1_mask,
  input  logic                      rpl1_hit,
  input  logic [TAG_W-1:0]          rpl1_tag,
  input  logic                      rpl2_valid,
  output logic                      rpl2_ready,
  input  logic [DATA_W-1:0]         rpl2_data,
  input  logic [MASK_W-1:0]         rpl2_mask,
  input  logic                      rpl2_hit,
  input  logic [TAG_W-1:0]          rpl2_tag,
  input  logic                      rpl3_valid,
  output logic                      rpl3_ready,
  input  logic [DATA_W-1:0]         rpl3_data,
  input  logic [MASK_W-1:0]         rpl3_mask,
  input  logic                      rpl3_hit,
  input  logic [TAG_W-1:0]          rpl3_tag,

  // APB slave
  input  logic                      apb_psel,
  input  logic                      apb_penable,
  input  logic                      apb_pwrite,
  input  logic [12:0]               apb_paddr,
  input  logic [31:0]               apb_pwdata,
  output logic [31:0]               apb_prdata,
  output logic                      apb_pready,
  output logic                      apb_pslverr,
  output logic                      irq,

  // Scan
  input  logic                      scan_en,
  input  logic                      test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]    scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic rst;
  logic rst_early;

  lks_reset_sync u_rst_core (
    .clk         (clk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst         (rst),
    .rst_early   (rst_early)
  );

  // ---------------------------------------------------------------------------
  // Register block and APB slave
  // ---------------------------------------------------------------------------

  logic                          req_p;
  logic                          write_p;
  logic [10:0]                   addr_p;
  logic [31:0]                   wdata_p;
  logic                          ack_c;
  logic [31:0]                   rdata_c;
  logic                          irq_level;

  logic                          ctrl_enable;
  logic                          prof_wr_stb;
  logic                          prof_rd_stb;
  logic [PROF_ADDR_W-1:0]        prof_addr;
  logic [ENTRY_W-1:0]            prof_wdata;
  logic                          prof_rd_valid;
  logic [ENTRY_W-1:0]            prof_rd_data;
  logic [CHANNELS-1:0]           credit_overflow;
  logic [2:0]                    drop_count_inc;
  logic [1:0]                    error_end_inc;
  logic [CTX_W:0]                live_count;
  logic [4*CHANNELS-1:0]         credit_count;

  lks_apb_slave u_apb (
    .pclk        (pclk),
    .presetn     (presetn),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .req_p       (req_p),
    .write_p     (write_p),
    .addr_p      (addr_p),
    .wdata_p     (wdata_p),
    .ack_c       (ack_c),
    .rdata_c     (rdata_c),
    .irq_level   (irq_level)
  );

  lks_regs u_regs (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .req_p           (req_p),
    .write_p         (write_p),
    .addr_p          (addr_p),
    .wdata_p         (wdata_p),
    .ack_c           (ack_c),
    .rdata_c         (rdata_c),
    .ctrl_enable     (ctrl_enable),
    .prof_wr_stb     (prof_wr_stb),
    .prof_rd_stb     (prof_rd_stb),
    .prof_addr       (prof_addr),
    .prof_wdata      (prof_wdata),
    .prof_rd_valid   (prof_rd_valid),
    .prof_rd_data    (prof_rd_data),
    .credit_overflow (credit_overflow),
    .drop_count_inc  (drop_count_inc),
    .error_end_inc   (error_end_inc),
    .live_count      (live_count),
    .credit_count    (credit_count),
    .irq_level       (irq_level)
  );

  // ---------------------------------------------------------------------------
  // Ingress and egress
  // ---------------------------------------------------------------------------

  logic [CTX_W:0]                tail;
  logic                          free;
  logic                          ingress_wr_valid;
  logic [BANK_W-1:0]             ingress_wr_bank;
  logic [BANK_ROW_W-1:0]         ingress_wr_row;
  logic [DATA_W-1:0]             ingress_wr_data;
  logic                          end_valid;
  logic [CTX_W-1:0]              end_ctx;
  logic                          end_error;
  logic [PROFILE_W-1:0]          end_profile;

  logic [CTX_W-1:0]              head;
  logic                          head_done;
  logic                          head_error;
  logic                          book;
  logic                          booked_valid;
  logic [BANK_W-1:0]             booked_bank;
  logic                          egress_rd_valid;
  logic [BANK_W-1:0]             egress_rd_bank;
  logic [BANK_ROW_W-1:0]         egress_rd_row;
  logic [BANKS-1:0][DATA_W-1:0]  bank_data;

  lks_ingress u_ingress (
    .clk            (clk),
    .rst            (rst),
    .rst_early      (rst_early),
    .scan_en        (scan_en),
    .ctrl_enable    (ctrl_enable),
    .ctx_in_valid   (ctx_in_valid),
    .ctx_in_ready   (ctx_in_ready),
    .ctx_in_data    (ctx_in_data),
    .ctx_in_profile (ctx_in_profile),
    .ctx_in_last    (ctx_in_last),
    .free           (free),
    .tail           (tail),
    .live_count     (live_count),
    .wr_valid       (ingress_wr_valid),
    .wr_bank        (ingress_wr_bank),
    .wr_row         (ingress_wr_row),
    .wr_data        (ingress_wr_data),
    .end_valid      (end_valid),
    .end_ctx        (end_ctx),
    .end_error      (end_error),
    .end_profile    (end_profile)
  );

  lks_egress u_egress (
    .clk           (clk),
    .rst           (rst),
    .rst_early     (rst_early),
    .scan_en       (scan_en),
    .tail          (tail),
    .head          (head),
    .head_done     (head_done),
    .head_error    (head_error),
    .book          (book),
    .free          (free),
    .booked_valid  (booked_valid),
    .booked_bank   (booked_bank),
    .rd_valid      (egress_rd_valid),
    .rd_bank       (egress_rd_bank),
    .rd_row        (egress_rd_row),
    .bank_data     (bank_data),
    .res_out_valid (res_out_valid),
    .res_out_ready (res_out_ready),
    .res_out_data  (res_out_data),
    .res_out_last  (res_out_last),
    .res_out_error (res_out_error)
  );

  // ---------------------------------------------------------------------------
  // Reply inputs
  // ---------------------------------------------------------------------------

  logic [CHANNELS-1:0]               rpl_valid;
  logic [CHANNELS-1:0]               rpl_ready;
  logic [CHANNELS-1:0][DATA_W-1:0]   rpl_data;
  logic [CHANNELS-1:0][MASK_W-1:0]   rpl_mask;
  logic [CHANNELS-1:0]               rpl_hit;
  logic [CHANNELS-1:0][TAG_W-1:0]    rpl_tag;

  logic [CHANNELS-1:0]               reply_valid;
  logic [CHANNELS-1:0][DATA_W-1:0]   reply_data;
  logic [CHANNELS-1:0][MASK_W-1:0]   reply_mask;
  logic [CHANNELS-1:0]               reply_hit;
  tag_t [CHANNELS-1:0]               reply_tag;
  logic [CHANNELS-1:0]               reply_take;
  logic [CHANNELS-1:0]               reply_failed;
  logic [CHANNELS-1:0]               skid_held;
  tag_t [CHANNELS-1:0]               skid_tag;
  logic [CHANNELS-1:0]               skid_stale;

  assign rpl_valid = {rpl3_valid, rpl2_valid, rpl1_valid, rpl0_valid};
  assign rpl_data  = {rpl3_data, rpl2_data, rpl1_data, rpl0_data};
  assign rpl_mask  = {rpl3_mask, rpl2_mask, rpl1_mask, rpl0_mask};
  assign rpl_hit   = {rpl3_hit, rpl2_hit, rpl1_hit, rpl0_hit};
  assign rpl_tag   = {rpl3_tag, rpl2_tag, rpl1_tag, rpl0_tag};
  assign {rpl3_ready, rpl2_ready, rpl1_ready, rpl0_ready} = rpl_ready;

  for (genvar n = 0; n < CHANNELS; n++) begin : g_rpl
    lks_reply_in u_reply (
      .clk        (clk),
      .rst        (rst),
      .rst_early  (rst_early),
      .scan_en    (scan_en),
      .rpl_valid  (rpl_valid[n]),
      .rpl_ready  (rpl_ready[n]),
      .rpl_data   (rpl_data[n]),
      .rpl_mask   (rpl_mask[n]),
      .rpl_hit    (rpl_hit[n]),
      .rpl_tag    (rpl_tag[n]),
      .head_valid (reply_valid[n]),
      .head_data  (reply_data[n]),
      .head_mask  (reply_mask[n]),
      .head_hit   (reply_hit[n]),
      .head_tag   (reply_tag[n]),
      .head_stale (reply_failed[n]),
      .head_take  (reply_take[n]),
      .skid_held  (skid_held[n]),
      .skid_tag   (skid_tag[n]),
      .skid_stale (skid_stale[n])
    );
  end

  // ---------------------------------------------------------------------------
  // Halves: state, in-flight table, profile copy and issue pipeline
  // ---------------------------------------------------------------------------

  logic [HALVES-1:0][CHANNELS-1:0]                    half_take;
  logic [HALVES-1:0][CHANNELS-1:0]                    half_drop;
  logic [HALVES-1:0][CHANNELS-1:0]                    half_skid_stale;
  logic [HALVES-1:0]                                  half_head_done;
  logic [HALVES-1:0]                                  half_head_error;
  logic [HALVES-1:0]                                  issue_error;
  logic [HALVES-1:0]                                  error_end;
  logic [HALVES-1:0][HALF_BANKS-1:0]                  key_rd_valid;
  logic [HALVES-1:0][BANK_ROW_W-1:0]                  key_rd_row;
  logic [HALVES-1:0][HALF_BANKS-1:0]                  queue_valid;
  logic [HALVES-1:0][HALF_BANKS-1:0][BANK_ROW_W-1:0]  queue_row;
  logic [HALVES-1:0][HALF_BANKS-1:0][DATA_W-1:0]      queue_data;
  logic [HALVES-1:0][HALF_BANKS-1:0][MASK_W-1:0]      queue_mask;
  logic [HALVES-1:0][HALF_BANKS-1:0]                  queue_loaded;
  logic [HALVES-1:0][HALF_BANKS-1:0]                  queue_hold;
  // Pipeline 1 serves no profile read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [HALVES-1:0][ENTRY_W-1:0]                     pipe_rd_data;
  logic [HALVES-1:0]                                  pipe_rd_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [HALVES-1:0]                                  head_valid;
  logic [HALVES-1:0][1:0]                             head_channel;
  logic [HALVES-1:0][DATA_W-1:0]                      head_data;
  logic [HALVES-1:0][TAG_W-1:0]                       head_tag;
  logic [HALVES-1:0]                                  head_grant;

  for (genvar p = 0; p < HALVES; p++) begin : g_pipe
    logic [CHANNELS-1:0]               alloc_want;
    logic [CHANNELS-1:0]               alloc_accept;
    logic                              head_present;
    logic                              select_enable;
    logic                              sel_valid;
    logic [IDX_W-1:0]                  sel_idx;
    logic [IDX_W-1:0]                  state_idx;
    logic [PROFILE_W-1:0]              state_profile;
    logic [STEP_IDX_W-1:0]             state_step;
    logic                              state_seq;
    logic                              issue_ok;
    logic [IDX_W-1:0]                  issue_idx;
    logic                              profile_en;
    logic                              profile_we;
    logic [PROF_ADDR_W-1:0]            profile_addr;
    logic [ENTRY_W-1:0]                profile_wdata;
    logic [ENTRY_W-1:0]                profile_rdata;
    logic [HALF_BANKS-1:0][DATA_W-1:0] half_bank_data;
    logic                              query_valid;
    logic [IDX_W-1:0]                  query_idx;
    logic [1:0]                        query_row;
    logic [MASK_W-1:0]                 query_key_mask;
    logic [DATA_W-1:0]                 key_in;
    logic [DATA_W-1:0]                 key_out;
    tag_t                              pipe_head_tag;

    for (genvar k = 0; k < HALF_BANKS; k++) begin : g_data
      assign half_bank_data[k] = bank_data[2*k + p];
    end

    lks_half #(.PARITY(p)) u_half (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .rpl_valid     (reply_valid),
      .rpl_tag       (reply_tag),
      .rpl_hit       (reply_hit),
      .rpl_failed    (reply_failed),
      .rpl_take      (half_take[p]),
      .rpl_drop      (half_drop[p]),
      .skid_held     (skid_held),
      .skid_tag      (skid_tag),
      .skid_stale    (half_skid_stale[p]),
      .alloc_want    (alloc_want),
      .alloc_accept  (alloc_accept),
      .end_valid     (end_valid),
      .end_ctx       (end_ctx),
      .end_error     (end_error),
      .end_profile   (end_profile),
      .head          (head),
      .book          (book),
      .head_present  (head_present),
      .head_done     (half_head_done[p]),
      .head_error    (half_head_error[p]),
      .booked_valid  (booked_valid),
      .booked_bank   (booked_bank),
      .select_enable (select_enable),
      .sel_valid     (sel_valid),
      .sel_idx       (sel_idx),
      .state_idx     (state_idx),
      .state_profile (state_profile),
      .state_step    (state_step),
      .state_seq     (state_seq),
      .issue_ok      (issue_ok),
      .issue_error   (issue_error[p]),
      .issue_idx     (issue_idx)
    );

    lks_inflight u_inflight (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .alloc_want     (alloc_want),
      .alloc_tag      (reply_tag),
      .alloc_data     (reply_data),
      .alloc_mask     (reply_mask),
      .alloc_accept   (alloc_accept),
      .queue_valid    (queue_valid[p]),
      .queue_row      (queue_row[p]),
      .queue_data     (queue_data[p]),
      .queue_mask     (queue_mask[p]),
      .queue_loaded   (queue_loaded[p]),
      .queue_hold     (queue_hold[p]),
      .query_valid    (query_valid),
      .query_idx      (query_idx),
      .query_row      (query_row),
      .query_key_mask (query_key_mask),
      .key_in         (key_in),
      .key_out        (key_out),
      .head_idx       (head[CTX_W-1:1]),
      .head_present   (head_present)
    );

    lks_profile u_profile (
      .clk   (clk),
      .rst   (rst),
      .en    (profile_en),
      .we    (profile_we),
      .addr  (profile_addr),
      .wdata (profile_wdata),
      .rdata (profile_rdata)
    );

    lks_issue #(.PARITY(p)) u_issue (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .prof_wr_stb    (prof_wr_stb),
      .prof_rd_stb    (prof_rd_stb),
      .prof_addr      (prof_addr),
      .prof_wdata     (prof_wdata),
      .prof_rd_valid  (pipe_rd_valid[p]),
      .prof_rd_data   (pipe_rd_data[p]),
      .select_enable  (select_enable),
      .sel_valid      (sel_valid),
      .sel_idx        (sel_idx),
      .state_idx      (state_idx),
      .state_profile  (state_profile),
      .state_step     (state_step),
      .state_seq      (state_seq),
      .profile_en     (profile_en),
      .profile_we     (profile_we),
      .profile_addr   (profile_addr),
      .profile_wdata  (profile_wdata),
      .profile_rdata  (profile_rdata),
      .issue_ok       (issue_ok),
      .issue_error    (issue_error[p]),
      .issue_idx      (issue_idx),
      .error_end      (error_end[p]),
      .key_rd_valid   (key_rd_valid[p]),
      .key_rd_row     (key_rd_row[p]),
      .bank_data      (half_bank_data),
      .query_valid    (query_valid),
      .query_idx      (query_idx),
      .query_row      (query_row),
      .query_key_mask (query_key_mask),
      .key_in         (key_in),
      .key_out        (key_out),
      .head_valid     (head_valid[p]),
      .head_channel   (head_channel[p]),
      .head_data      (head_data[p]),
      .head_tag       (pipe_head_tag),
      .head_grant     (head_grant[p])
    );

    assign head_tag[p] = pipe_head_tag;
  end

  assign reply_take = half_take[0] | half_take[1];
  assign skid_stale = half_skid_stale[0] | half_skid_stale[1];
  assign head_done  = head[0] ? half_head_done[1] : half_head_done[0];
  assign head_error = head[0] ? half_head_error[1] : half_head_error[0];

  // Profile reads are served by pipeline 0
  assign prof_rd_valid = pipe_rd_valid[0];
  assign prof_rd_data  = pipe_rd_data[0];

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    localparam int P = b % HALVES;
    localparam int K = b / HALVES;

    lks_bank u_bank (
      .clk              (clk),
      .rst              (rst),
      .scan_en          (scan_en),
      .key_rd_valid     (key_rd_valid[P][K]),
      .key_rd_row       (key_rd_row[P]),
      .egress_rd_valid  (egress_rd_valid & (egress_rd_bank == BANK_W'(b))),
      .egress_rd_row    (egress_rd_row),
      .ingress_wr_valid (ingress_wr_valid & (ingress_wr_bank == BANK_W'(b))),
      .ingress_wr_row   (ingress_wr_row),
      .ingress_wr_data  (ingress_wr_data),
      .queue_valid      (queue_valid[P][K]),
      .queue_row        (queue_row[P][K]),
      .queue_data       (queue_data[P][K]),
      .queue_mask       (queue_mask[P][K]),
      .queue_loaded     (queue_loaded[P][K]),
      .queue_hold       (queue_hold[P][K]),
      .rd_data          (bank_data[b])
    );
  end

  // ---------------------------------------------------------------------------
  // Request channels
  // ---------------------------------------------------------------------------

  logic [CHANNELS-1:0]               req_valid;
  logic [CHANNELS-1:0][DATA_W-1:0]   req_data;
  logic [CHANNELS-1:0][TAG_W-1:0]    req_tag;
  logic [CHANNELS-1:0]               req_credit;
  logic [CHANNELS-1:0][HALVES-1:0]   grant;

  assign req_credit = {req3_credit, req2_credit, req1_credit, req0_credit};

  for (genvar n = 0; n < CHANNELS; n++) begin : g_chan
    lks_req_channel #(.CHANNEL(n)) u_req (
      .clk             (clk),
      .rst             (rst),
      .rst_early       (rst_early),
      .scan_en         (scan_en),
      .head_valid      (head_valid),
      .head_channel    (head_channel),
      .head_data       (head_data),
      .head_tag        (head_tag),
      .grant           (grant[n]),
      .credit          (req_credit[n]),
      .req_valid       (req_valid[n]),
      .req_data        (req_data[n]),
      .req_tag         (req_tag[n]),
      .credit_overflow (credit_overflow[n]),
      .credit_count    (credit_count[4*n +: 4])
    );
  end

  always_comb begin
    head_grant = '0;
    for (int n = 0; n < CHANNELS; n++) begin
      head_grant = head_grant | grant[n];
    end
  end

  assign {req3_valid, req2_valid, req1_valid, req0_valid} = req_valid;
  assign {req3_data, req2_data, req1_data, req0_data}     = req_data;
  assign {req3_tag, req2_tag, req1_tag, req0_tag}         = req_tag;

  // ---------------------------------------------------------------------------
  // Event counts
  // ---------------------------------------------------------------------------

  logic [CHANNELS-1:0] drop_any;

  assign drop_any = half_drop[0] | half_drop[1];

  always_comb begin
    drop_count_inc = '0;
    for (int n = 0; n < CHANNELS; n++) begin
      drop_count_inc = drop_count_inc + 3'(drop_any[n]);
    end
  end

  // At most three ends per cycle, so the two-bit count never saturates
  assign error_end_inc = 2'(end_valid & end_error) + 2'(error_end[0]) + 2'(error_end[1]);

  // Scan outputs until insertion
  assign scan_out = '0;

  // Assertions
  a_grant_one_pipe: assert property (@(posedge clk) disable iff (rst)
    (head_grant & ~head_valid) == '0);
  a_take_one_half: assert property (@(posedge clk) disable iff (rst)
    (half_take[0] & half_take[1]) == '0);

endmodule
