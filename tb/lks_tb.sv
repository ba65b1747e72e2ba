// ----------------------------------------------------------------------------
// lks_tb.sv
// Self-checking top-level testbench
// ----------------------------------------------------------------------------

module lks_tb;

  import lks_pkg::*;
  import lks_ref_model::*;
  import lks_tb_pkg::*;

  // Register map
  localparam logic [12:0] A_CTRL        = 13'h1000;
  localparam logic [12:0] A_STATUS      = 13'h1004;
  localparam logic [12:0] A_IRQ_ENABLE  = 13'h1008;
  localparam logic [12:0] A_DROP_COUNT  = 13'h100C;
  localparam logic [12:0] A_ERROR_COUNT = 13'h1010;
  localparam logic [12:0] A_CREDITS     = 13'h1014;
  localparam logic [12:0] A_LIVE        = 13'h1018;

  // Next-step codes
  localparam logic [3:0] DONE = 4'b1000;

  // Profiles used by the runs
  localparam int P_WALK      = 0;    // 0..3, four lookups on every path
  localparam int P_ONE       = 8;    // 8..11, one lookup on engine 0..3
  localparam int P_BAD0      = 12;   // step 0 not valid
  localparam int P_BAD1      = 13;   // step 1 not valid
  localparam int P_BACK      = 14;   // step 1 points back to itself on a hit
  localparam int P_MISSBACK  = 15;   // step 2 points back to step 1 on a miss
  localparam int P_SAMEROW   = 16;   // two writes of row 2, then a full key read of row 2
  localparam int P_RAW_FULL  = 17;   // write row 1, then a full key read of row 1
  localparam int P_RAW_PART  = 18;   // write row 1, then a partial key read of row 1
  localparam int P_KEYROW2   = 19;   // one lookup keyed on row 2
  localparam int P_LATENCY   = 20;   // 20..23, four steps on rotated engines
  localparam int P_TWO       = 24;   // engine 0 then engine 1
  localparam int P_TWOWRITE  = 25;   // two writes of row 2, then done
  localparam int P_TWO12     = 26;   // engine 1 then engine 2
  localparam int P_DEEP      = 27;   // two lookups, the second keyed on row 2
  localparam int P_HOLD      = 28;   // 28..31, engine 0..3 writes row 1, then a key read of row 1
  localparam int P_MERGE     = 34;   // two writes of row 2, then a key read of row 2
  localparam int P_SKIP      = 35;   // engine 1 writes row 1, then a key read of row 3
  localparam int P_EARLY     = 36;   // write row 2, key read of row 0, then a key read of row 2
  localparam int P_CHAIN     = 37;   // four steps, each keyed on the row that the step before wrote
  localparam int P_SPARE     = 40;   // 40..47, loaded while traffic runs
  localparam int P_WALK_HIGH = 32;   // 32..33, four lookups, upper profile memories
  localparam int P_COMMIT    = 48;   // 48..63, one lookup, written through a core reset

  // ----------------------------------------------------------------------------
  // Clocks, resets, ports
  // ----------------------------------------------------------------------------

  real    period_ns = 1.25;
  logic   clk = 1'b0;
  logic   pclk = 1'b0;
  logic   rst_n = 1'b0;
  logic   presetn = 1'b0;

  logic                      ctx_in_valid;
  logic                      ctx_in_ready;
  logic [DATA_W-1:0]         ctx_in_data;
  logic [PROFILE_W-1:0]      ctx_in_profile;
  logic                      ctx_in_last;
  logic                      res_out_valid;
  logic                      res_out_ready;
  logic [DATA_W-1:0]         res_out_data;
  logic                      res_out_last;
  logic                      res_out_error;
  logic [CHANNELS-1:0]             req_valid;
  logic [CHANNELS-1:0][DATA_W-1:0] req_data;
  logic [CHANNELS-1:0][TAG_W-1:0]  req_tag;
  logic [CHANNELS-1:0]             req_credit;
  logic [CHANNELS-1:0]             rpl_valid;
  logic [CHANNELS-1:0]             rpl_ready;
  logic [CHANNELS-1:0][DATA_W-1:0] rpl_data;
  logic [CHANNELS-1:0][MASK_W-1:0] rpl_mask;
  logic [CHANNELS-1:0]             rpl_hit;
  logic [CHANNELS-1:0][TAG_W-1:0]  rpl_tag;
  logic                      apb_psel;
  logic                      apb_penable;
  logic                      apb_pwrite;
  logic [12:0]               apb_paddr;
  logic [31:0]               apb_pwdata;
  logic [31:0]               apb_prdata;
  logic                      apb_pready;
  logic                      apb_pslverr;
  logic                      irq;
  logic [SCAN_CHAINS-1:0]    scan_out;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // APB clock at 10 ns with a phase that never lines up with clk
  initial begin
    #3.37;
    forever begin
      #5.0;
      pclk = ~pclk;
    end
  end

  ferrara_lks dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .ctx_in_valid   (ctx_in_valid),
    .ctx_in_ready   (ctx_in_ready),
    .ctx_in_data    (ctx_in_data),
    .ctx_in_profile (ctx_in_profile),
    .ctx_in_last    (ctx_in_last),
    .res_out_valid  (res_out_valid),
    .res_out_ready  (res_out_ready),
    .res_out_data   (res_out_data),
    .res_out_last   (res_out_last),
    .res_out_error  (res_out_error),
    .req0_valid     (req_valid[0]),
    .req0_data      (req_data[0]),
    .req0_tag       (req_tag[0]),
    .req0_credit    (req_credit[0]),
    .req1_valid     (req_valid[1]),
    .req1_data      (req_data[1]),
    .req1_tag       (req_tag[1]),
    .req1_credit    (req_credit[1]),
    .req2_valid     (req_valid[2]),
    .req2_data      (req_data[2]),
    .req2_tag       (req_tag[2]),
    .req2_credit    (req_credit[2]),
    .req3_valid     (req_valid[3]),
    .req3_data      (req_data[3]),
    .req3_tag       (req_tag[3]),
    .req3_credit    (req_credit[3]),
    .rpl0_valid     (rpl_valid[0]),
    .rpl0_ready     (rpl_ready[0]),
    .rpl0_data      (rpl_data[0]),
    .rpl0_mask      (rpl_mask[0]),
    .rpl0_hit       (rpl_hit[0]),
    .rpl0_tag       (rpl_tag[0]),
    .rpl1_valid     (rpl_valid[1]),
    .rpl1_ready     (rpl_ready[1]),
    .rpl1_data      (rpl_data[1]),
    .rpl1_mask      (rpl_mask[1]),
    .rpl1_hit       (rpl_hit[1]),
    .rpl1_tag       (rpl_tag[1]),
    .rpl2_valid     (rpl_valid[2]),
    .rpl2_ready     (rpl_ready[2]),
    .rpl2_data      (rpl_data[2]),
    .rpl2_mask      (rpl_mask[2]),
    .rpl2_hit       (rpl_hit[2]),
    .rpl2_tag       (rpl_tag[2]),
    .rpl3_valid     (rpl_valid[3]),
    .rpl3_ready     (rpl_ready[3]),
    .rpl3_data      (rpl_data[3]),
    .rpl3_mask      (rpl_mask[3]),
    .rpl3_hit       (rpl_hit[3]),
    .rpl3_tag       (rpl_tag[3]),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .irq            (irq),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  lks_tb_sender u_sender (
    .clk     (clk),
    .valid   (ctx_in_valid),
    .ready   (ctx_in_ready),
    .data    (ctx_in_data),
    .profile (ctx_in_profile),
    .last    (ctx_in_last)
  );

  lks_tb_receiver u_receiver (
    .clk   (clk),
    .rst_n (rst_n),
    .valid (res_out_valid),
    .ready (res_out_ready)
  );

  lks_tb_fabric u_fabric (
    .clk        (clk),
    .rst_n      (rst_n),
    .req_valid  (req_valid),
    .req_data   (req_data),
    .req_tag    (req_tag),
    .req_credit (req_credit),
    .rpl_valid  (rpl_valid),
    .rpl_ready  (rpl_ready),
    .rpl_data   (rpl_data),
    .rpl_mask   (rpl_mask),
    .rpl_hit    (rpl_hit),
    .rpl_tag    (rpl_tag)
  );

  lks_tb_apb u_apb (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  // ----------------------------------------------------------------------------
  // Verdict
  // ----------------------------------------------------------------------------

  string test_name = "workload";
  bit    finished = 1'b0;

  function automatic void fail(string message);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL at %0t ps: %s: %s", $realtime, test_name, message);
      $finish;
    end
  endfunction

  function automatic void check(string message);
    if (message != "") begin
      fail(message);
    end
  endfunction

  // ----------------------------------------------------------------------------
  // Port monitor and model
  // ----------------------------------------------------------------------------

  lks_model model = new();

  longint edge_count = 0;
  longint core_fall_edges = 0;
  longint core_rise_edges = 0;
  longint apb_fall_edges = 0;
  longint apb_rise_edges = 0;
  int unsigned core_resets = 0;
  bit     enable_expected = 1'b0;
  bit     enable_known = 1'b0;
  longint enable_quiet_edges = 0;
  bit     stall_seen = 1'b0;
  bit     reset_since_stall = 1'b0;
  logic [DATA_W-1:0] stall_data;
  logic   stall_last;
  logic   stall_error;

  // Latency figures, per bank and per reply channel
  longint first_request_max [BANKS];
  longint first_request_min [BANKS];
  longint reply_request_max [BANKS][CHANNELS];
  longint reply_request_min [BANKS][CHANNELS];

  // Port use after the first result, for the workload
  longint input_stalls = 0;
  longint output_idle = 0;

  // Finished contexts
  longint result_edges [$];
  int unsigned result_beats = 0;
  int unsigned result_errors = 0;
  int unsigned requests_seen = 0;
  int unsigned replies_seen = 0;
  int unsigned request_ctx [CHANNELS][$];
  int unsigned queue_entries [BANKS];
  longint      shared_reply_edge = -1;
  longint      reply_take_edge [CHANNELS] = '{default: -1};

  // Reply taken before the request that it answers reaches the port. The
  // model sees it just after that request.
  int          early_ctx = -1;
  longint      early_edge = -1;
  longint      early_request_edge = -1;
  bit          early_waiting = 1'b0;
  logic [DATA_W-1:0] early_data;
  logic [MASK_W-1:0] early_mask;
  bit          early_hit;
  tag_t        early_tag;
  int unsigned early_channel;

  initial begin
    for (int b = 0; b < BANKS; b++) begin
      first_request_max[b] = -1;
      first_request_min[b] = -1;
      for (int n = 0; n < CHANNELS; n++) begin
        reply_request_max[b][n] = -1;
        reply_request_min[b][n] = -1;
      end
    end
  end

  always @(posedge clk) begin
    edge_count++;
    core_fall_edges++;
    if (!rst_n) begin
      core_rise_edges = 0;
    end else begin
      core_rise_edges++;
    end
    if (!enable_expected && model.framing_idle()) begin
      enable_quiet_edges++;
    end else begin
      enable_quiet_edges = 0;
    end
  end

  always @(negedge rst_n) begin
    model.core_reset();
    queue_entries     = '{default: 0};
    core_fall_edges   = 0;
    core_resets++;
    enable_expected   = 1'b0;
    enable_known      = 1'b0;
    reset_since_stall = 1'b1;
  end

  // Beats that crossed the port while the reset was low are lost with it
  always @(posedge rst_n) begin
    model.core_reset();
  end

  // APB reset edges, counted as for the core
  always @(posedge pclk) begin
    apb_fall_edges++;
    if (!presetn) begin
      apb_rise_edges = 0;
    end else begin
      apb_rise_edges++;
    end
  end

  always @(negedge presetn) begin
    apb_fall_edges = 0;
  end

  always @(negedge pclk) begin
    #0.1;
    if (apb_fall_edges >= 3 && (!presetn || apb_rise_edges <= 3) && (apb_pready || apb_pslverr || irq)) begin
      fail($sformatf("APB outputs active in APB reset: pready %0d pslverr %0d irq %0d", apb_pready, apb_pslverr, irq));
    end
  end

  // Every port is sampled mid-cycle, after the bench's drivers have moved;
  // a transfer found here happens at the next rising edge.
  always @(negedge clk) begin
    #0.1;
    monitor_step(edge_count + 1);
  end

  function automatic void monitor_step(longint at_edge);
    bit                valid [CHANNELS];
    logic [DATA_W-1:0] data [CHANNELS];
    logic [MASK_W-1:0] mask [CHANNELS];
    bit                hit [CHANNELS];
    tag_t              tag [CHANNELS];
    bit                dropped [CHANNELS];
    bit                any;

    // The internal reset is asserted from the third edge after rst_n falls
    // to the fourth after it rises, and rplN_ready rises one edge after its
    // release
    if (core_fall_edges >= 3 && (!rst_n || core_rise_edges <= 3)) begin
      if (ctx_in_ready || res_out_valid || res_out_last || res_out_error || rpl_ready != 0 || req_valid != 0) begin
        fail($sformatf("port active in core reset: ctx_in_ready %0d res_out_valid %0d last %0d error %0d rpl_ready %b req_valid %b",
                       ctx_in_ready, res_out_valid, res_out_last, res_out_error, rpl_ready, req_valid));
      end
    end
    if (core_fall_edges >= 3 && rst_n && core_rise_edges == 4 && rpl_ready != 0) begin
      fail($sformatf("rpl_ready %b at the fourth edge after rst_n rises", rpl_ready));
    end
    if (rst_n && core_rise_edges == 6 && rpl_ready != '1) begin
      fail($sformatf("rpl_ready %b at the sixth edge after rst_n rises", rpl_ready));
    end
    if (!rst_n) begin
      return;
    end

    // Ready rules of the context input
    if (ctx_in_ready && enable_quiet_edges >= 8) begin
      fail("ctx_in_ready high while CTRL.enable is clear");
    end
    if (!ctx_in_ready && !model.framing_idle()) begin
      fail("ctx_in_ready low in the middle of a context");
    end
    if (!ctx_in_ready && enable_known && model.framing_idle() && model.live() < CONTEXTS) begin
      fail($sformatf("ctx_in_ready low with CTRL.enable set and %0d identifiers held", model.live()));
    end

    if (result_edges.size() > 0 && model.live() > 0) begin
      if (ctx_in_valid && !ctx_in_ready) input_stalls++;
      if (!res_out_valid) output_idle++;
    end

    // Context beats
    if (ctx_in_valid && ctx_in_ready) begin
      check(model.context_beat(ctx_in_data, ctx_in_profile, ctx_in_last, at_edge));
    end

    // Replies, all channels of one edge together
    any = 1'b0;
    for (int n = 0; n < CHANNELS; n++) begin
      valid[n] = rpl_valid[n] && rpl_ready[n];
      data[n]  = rpl_data[n];
      mask[n]  = rpl_mask[n];
      hit[n]   = rpl_hit[n];
      tag[n]   = tag_t'(rpl_tag[n]);
      any      = any || valid[n];
      if (valid[n]) begin
        reply_take_edge[n] = at_edge;
      end
    end
    for (int n = 1; n < CHANNELS; n++) begin
      for (int m = 0; m < n; m++) begin
        if (valid[n] && valid[m]) begin
          shared_reply_edge = at_edge;
        end
      end
    end
    for (int n = 0; n < CHANNELS; n++) begin
      if (valid[n] && at_edge == early_edge && tag[n].ctx == early_ctx) begin
        early_waiting = 1'b1;
        early_data    = data[n];
        early_mask    = mask[n];
        early_hit     = hit[n];
        early_tag     = tag[n];
        early_channel = n;
        valid[n]      = 1'b0;
      end
    end
    if (any) begin
      check(model.reply_cycle(valid, data, mask, hit, tag, at_edge, dropped));
      replies_seen++;
      for (int n = 0; n < CHANNELS; n++) begin
        if (valid[n] && !dropped[n]) begin
          queue_entries[tag[n].ctx % BANKS]++;
        end
      end
      for (int n = 0; n < CHANNELS; n++) begin
        if (valid[n] && dropped[n]) begin
          $display("%0t ps: reply on channel %0d for context %0d (sequence %0d) dropped", $realtime, n,
                   tag[n].ctx, tag[n].seq);
        end
      end
    end

    // Requests
    for (int n = 0; n < CHANNELS; n++) begin
      if (req_valid[n]) begin
        int unsigned bank;
        check(model.request(n, req_data[n], tag_t'(req_tag[n]), at_edge));
        requests_seen++;
        if (early_waiting && req_tag[n][CTX_W-1:0] == early_ctx) begin
          apply_early_reply(at_edge);
        end
        request_ctx[n].push_back(req_tag[n][CTX_W-1:0]);
        bank = model.last_bank;
        if (model.last_first) begin
          if (first_request_max[bank] < model.last_latency) first_request_max[bank] = model.last_latency;
          if (first_request_min[bank] < 0 || first_request_min[bank] > model.last_latency) begin
            first_request_min[bank] = model.last_latency;
          end
        end else begin
          int unsigned channel;
          channel = model.last_reply_channel;
          if (reply_request_max[bank][channel] < model.last_latency) begin
            reply_request_max[bank][channel] = model.last_latency;
          end
          if (reply_request_min[bank][channel] < 0 || reply_request_min[bank][channel] > model.last_latency) begin
            reply_request_min[bank][channel] = model.last_latency;
          end
        end
      end
    end

    // Results, which hold while stalled
    if (stall_seen && !reset_since_stall) begin
      if (!res_out_valid || res_out_data !== stall_data || res_out_last !== stall_last
          || res_out_error !== stall_error) begin
        fail("res_out_ changed while stalled");
      end
    end
    if (res_out_valid && res_out_ready) begin
      check(model.result_beat(res_out_data, res_out_last, res_out_error));
      result_beats++;
      if (res_out_last) begin
        result_edges.push_back(at_edge);
        if (res_out_error) begin
          result_errors++;
        end
      end
    end
    stall_seen        = res_out_valid && !res_out_ready;
    reset_since_stall = 1'b0;
    stall_data        = res_out_data;
    stall_last        = res_out_last;
    stall_error       = res_out_error;
  endfunction

  function automatic void apply_early_reply(longint at_edge);
    bit                valid [CHANNELS];
    logic [DATA_W-1:0] data [CHANNELS];
    logic [MASK_W-1:0] mask [CHANNELS];
    bit                hit [CHANNELS];
    tag_t              tag [CHANNELS];
    bit                dropped [CHANNELS];

    for (int n = 0; n < CHANNELS; n++) begin
      valid[n] = (n == early_channel);
      data[n]  = early_data;
      mask[n]  = early_mask;
      hit[n]   = early_hit;
      tag[n]   = early_tag;
    end
    check(model.reply_cycle(valid, data, mask, hit, tag, early_edge, dropped));
    if (dropped[early_channel]) begin
      fail($sformatf("bench: early reply for context %0d judged a drop after its request", early_ctx));
    end
    queue_entries[early_ctx % BANKS]++;
    early_request_edge = at_edge;
    early_waiting      = 1'b0;
    early_ctx          = -1;
  endfunction

  // ----------------------------------------------------------------------------
  // Waiting
  // ----------------------------------------------------------------------------

  task automatic wait_edges(int count);
    repeat (count) @(posedge clk);
  endtask

  // One process evaluates the condition that the run waits for, so each
  // wait in a run is a single event wait.
  typedef enum int {
    WAIT_NONE,
    WAIT_REQUEST,
    WAIT_ENDED,
    WAIT_DRAINED,
    WAIT_SENDER_IDLE,
    WAIT_BEATS_SENT,
    WAIT_BEATS_TAKEN,
    WAIT_PENDING
  } wait_kind_e;

  wait_kind_e  wait_kind = WAIT_NONE;
  int unsigned wait_a = 0;
  int unsigned wait_b = 0;
  longint      wait_deadline = 0;
  bit          wait_met = 1'b0;

  function automatic bit wait_condition();
    lks_context c;
    case (wait_kind)
      WAIT_REQUEST: begin
        c = model.find(wait_a);
        return c != null && c.requests >= wait_b && c.state == CTX_PENDING;
      end
      WAIT_ENDED: begin
        c = model.find(wait_a);
        return c != null && c.state == CTX_ENDED;
      end
      WAIT_DRAINED:     return u_sender.idle() && model.framing_idle() && model.live() == 0;
      WAIT_SENDER_IDLE: return u_sender.idle();
      WAIT_BEATS_SENT:  return u_sender.beats_sent >= wait_a;
      WAIT_BEATS_TAKEN: return u_receiver.taken >= wait_a;
      WAIT_PENDING:     return model.count_state(CTX_PENDING) >= wait_a;
      default:          return 1'b1;
    endcase
  endfunction

  function automatic string wait_failure();
    lks_context c;
    c = model.find(wait_a);
    case (wait_kind)
      WAIT_REQUEST: return $sformatf("context %0d never sent request %0d (state %s, requests %0d)", wait_a, wait_b,
                                     c == null ? "free" : c.state.name(), c == null ? 0 : c.requests);
      WAIT_ENDED:   return $sformatf("context %0d never ended", wait_a);
      WAIT_DRAINED: return $sformatf("block does not drain: %0d contexts held (%0d waiting to issue, %0d waiting for a reply, %0d ended), %0d beats unsent",
                                     model.live(), model.count_state(CTX_ISSUE), model.count_state(CTX_PENDING),
                                     model.count_state(CTX_ENDED), u_sender.source.beats.size());
      default:      return $sformatf("wait %s for %0d not met", wait_kind.name(), wait_a);
    endcase
  endfunction

  always @(posedge clk) begin
    if (wait_kind != WAIT_NONE) begin
      if (wait_condition()) begin
        wait_kind = WAIT_NONE;
        wait_met  = 1'b1;
      end else if (edge_count > wait_deadline) begin
        fail(wait_failure());
      end
    end
  end

  task automatic wait_for(wait_kind_e kind, int unsigned a, int unsigned b, int limit);
    wait_met      = 1'b0;
    wait_a        = a;
    wait_b        = b;
    wait_deadline = edge_count + limit;
    wait_kind     = kind;
    wait (wait_met);
  endtask

  task automatic wait_request(int unsigned id, int unsigned requests, int limit = 2000);
    wait_for(WAIT_REQUEST, id % CONTEXTS, requests, limit);
  endtask

  task automatic wait_ended(int unsigned id, int limit = 2000);
    wait_for(WAIT_ENDED, id % CONTEXTS, 0, limit);
  endtask

  // Every context offered has left the block
  task automatic drain(int limit = 5000);
    wait_for(WAIT_DRAINED, 0, 0, limit);
  endtask

  // ----------------------------------------------------------------------------
  // Register access
  // ----------------------------------------------------------------------------

  // A CTRL write clears what the bench knows of CTRL.enable until it ends
  // without error and with no core reset during it
  task automatic apb_access(bit write, logic [12:0] address, logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    int unsigned ticket;
    int unsigned resets;
    bit          control;
    control = write && address == A_CTRL;
    if (control) begin
      enable_known = 1'b0;
    end
    resets = core_resets;
    ticket = u_apb.post(write, address, data);
    wait (u_apb.completed > ticket);
    read_data = u_apb.done_data;
    error     = u_apb.done_error || u_apb.aborted;
    if (control && !error && data[0] && resets == core_resets) begin
      enable_known = 1'b1;
    end
  endtask

  task automatic reg_write(logic [12:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    apb_access(1'b1, address, data, unused, error);
    if (error) begin
      fail($sformatf("APB write of 0x%h to 0x%h ends with pslverr", data, address));
    end
  endtask

  task automatic reg_read(logic [12:0] address, output logic [31:0] data);
    bit error;
    apb_access(1'b0, address, '0, data, error);
    if (error) begin
      fail($sformatf("APB read of 0x%h ends with pslverr", address));
    end
  endtask

  task automatic reg_expect(logic [12:0] address, logic [31:0] expected, logic [31:0] mask, string name);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s reads 0x%h, expected 0x%h (mask 0x%h)", name, data, expected, mask));
    end
  endtask

  task automatic reg_expect_error(bit write, logic [12:0] address);
    logic [31:0] data;
    bit          error;
    apb_access(write, address, 32'h0000_0001, data, error);
    if (!error) begin
      fail($sformatf("APB %s of 0x%h ends without pslverr", write ? "write" : "read", address));
    end
  endtask

  // The check of ctx_in_ready stops before the write, because the core
  // takes the write well before the APB side sees it acknowledged
  task automatic enable_block();
    enable_expected = 1'b1;
    reg_write(A_CTRL, 32'h1);
  endtask

  // Counters as the model has them
  task automatic check_counters();
    reg_expect(A_DROP_COUNT, model.drops, 32'hFFFF, "DROP_COUNT");
    reg_expect(A_ERROR_COUNT, model.error_ends, 32'hFFFF, "ERROR_COUNT");
  endtask

  // ----------------------------------------------------------------------------
  // Profiles
  // ----------------------------------------------------------------------------

  function automatic logic [DATA_W-1:0] random_row();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [MASK_W-1:0] random_key_mask();
    int unsigned pick;
    pick = $urandom_range(99);
    if (pick < 30) return '1;
    if (pick < 38) return '0;
    return MASK_W'($urandom);
  endfunction

  function automatic logic [MASK_W-1:0] partial_mask();
    logic [MASK_W-1:0] mask;
    do begin
      mask = MASK_W'($urandom);
    end while (mask == '0 || mask == '1);
    return mask;
  endfunction

  function automatic logic [ENTRY_W-1:0] make_entry(int engine, int key_row, logic [MASK_W-1:0] key_mask,
                                                    int result_row, logic [3:0] next_hit,
                                                    logic [3:0] next_miss, bit valid = 1'b1);
    profile_entry_t entry;
    entry.reserved   = {$urandom, $urandom};
    entry.valid      = valid;
    entry.next_miss  = next_miss;
    entry.next_hit   = next_hit;
    entry.result_row = 2'(result_row);
    entry.key_mask   = key_mask;
    entry.key_row    = 2'(key_row);
    entry.engine     = 2'(engine);
    return entry;
  endfunction

  function automatic logic [3:0] step_code(int step);
    return {1'b0, 3'(step)};
  endfunction

  task automatic load_entry(int profile, int step, logic [ENTRY_W-1:0] entry);
    int unsigned address;
    address = profile * STEPS + step;
    reg_write(13'(8 * address), entry[31:0]);
    reg_write(13'(8 * address + 4), entry[63:32]);
    model.write_profile(address, entry);
  endtask

  // Every path is four lookups and every context uses each engine once
  task automatic load_walk_profile(int profile);
    int engine [4];
    engine = '{0, 1, 2, 3};
    engine.shuffle();
    load_entry(profile, 0, make_entry(engine[0], $urandom_range(3), random_key_mask(), $urandom_range(3),
                                      step_code(1), step_code(4)));
    load_entry(profile, 1, make_entry(engine[1], $urandom_range(3), random_key_mask(), $urandom_range(3),
                                      step_code(2), step_code(2)));
    load_entry(profile, 2, make_entry(engine[2], $urandom_range(3), random_key_mask(), $urandom_range(3),
                                      step_code(3), step_code(3)));
    load_entry(profile, 3, make_entry(engine[3], $urandom_range(3), random_key_mask(), $urandom_range(3),
                                      DONE, DONE));
    load_entry(profile, 4, make_entry(engine[2], $urandom_range(3), random_key_mask(), $urandom_range(3),
                                      step_code(5), step_code(5)));
    load_entry(profile, 5, make_entry(engine[3], $urandom_range(3), random_key_mask(), $urandom_range(3),
                                      step_code(6), step_code(6)));
    load_entry(profile, 6, make_entry(engine[1], $urandom_range(3), random_key_mask(), $urandom_range(3),
                                      DONE, DONE));
  endtask

  // Two profiles in each profile memory of a copy, at the same word address
  // in both. Each memory is written after the other at least once, so a
  // write that reaches both memories corrupts a profile in use.
  task automatic load_walk_profiles();
    load_walk_profile(P_WALK);
    load_walk_profile(P_WALK_HIGH);
    load_walk_profile(P_WALK_HIGH + 1);
    load_walk_profile(P_WALK + 1);
  endtask

  function automatic int walk_profile();
    int unsigned pick;
    pick = $urandom_range(3);
    return (pick < 2) ? P_WALK + pick : P_WALK_HIGH + pick - 2;
  endfunction

  task automatic load_one_profiles();
    for (int n = 0; n < CHANNELS; n++) begin
      load_entry(P_ONE + n, 0, make_entry(n, $urandom_range(3), random_key_mask(), $urandom_range(3), DONE, DONE));
    end
  endtask

  task automatic load_error_profiles();
    load_entry(P_BAD0, 0, make_entry(0, 0, '1, 0, DONE, DONE, 1'b0));
    load_entry(P_BAD1, 0, make_entry(0, 1, '1, 2, step_code(1), step_code(1)));
    load_entry(P_BAD1, 1, make_entry(1, 2, '1, 3, DONE, DONE, 1'b0));
    load_entry(P_BACK, 0, make_entry(1, 0, partial_mask(), 1, step_code(1), step_code(1)));
    load_entry(P_BACK, 1, make_entry(2, 1, '1, 1, step_code(1), DONE));
    load_entry(P_MISSBACK, 0, make_entry(2, 3, '1, 0, step_code(2), step_code(2)));
    load_entry(P_MISSBACK, 2, make_entry(3, 0, '1, 3, DONE, step_code(1)));
  endtask

  task automatic load_hazard_profiles();
    load_entry(P_SAMEROW, 0, make_entry(0, 1, '1, 2, step_code(1), step_code(1)));
    load_entry(P_SAMEROW, 1, make_entry(1, 0, '1, 2, step_code(2), step_code(2)));
    load_entry(P_SAMEROW, 2, make_entry(2, 2, '1, 3, DONE, DONE));
    load_entry(P_RAW_FULL, 0, make_entry(1, 0, '1, 1, step_code(1), step_code(1)));
    load_entry(P_RAW_FULL, 1, make_entry(2, 1, '1, 3, DONE, DONE));
    load_entry(P_RAW_PART, 0, make_entry(1, 0, '1, 1, step_code(1), step_code(1)));
    load_entry(P_RAW_PART, 1, make_entry(2, 1, partial_mask(), 3, DONE, DONE));
    load_entry(P_KEYROW2, 0, make_entry(3, 2, '1, 0, DONE, DONE));
    load_entry(P_TWO, 0, make_entry(0, 0, '1, 1, step_code(1), step_code(1)));
    load_entry(P_TWO, 1, make_entry(1, 1, '1, 2, DONE, DONE));
    load_entry(P_TWOWRITE, 0, make_entry(0, 0, '1, 2, step_code(1), step_code(1)));
    load_entry(P_TWOWRITE, 1, make_entry(1, 3, '1, 2, DONE, DONE));
  endtask

  task automatic load_queue_profiles();
    for (int n = 0; n < CHANNELS; n++) begin
      load_entry(P_HOLD + n, 0, make_entry(n, 0, '1, 1, step_code(1), step_code(1)));
      load_entry(P_HOLD + n, 1, make_entry((n + 1) % CHANNELS, 1, '1, 3, DONE, DONE));
    end
    load_entry(P_MERGE, 0, make_entry(3, 0, '1, 2, step_code(1), step_code(1)));
    load_entry(P_MERGE, 1, make_entry(0, 1, '1, 2, step_code(2), step_code(2)));
    load_entry(P_MERGE, 2, make_entry(1, 2, '1, 3, DONE, DONE));
    load_entry(P_SKIP, 0, make_entry(1, 0, '1, 1, step_code(1), step_code(1)));
    load_entry(P_SKIP, 1, make_entry(2, 3, '1, 3, DONE, DONE));
    load_entry(P_EARLY, 0, make_entry(3, 0, '1, 2, step_code(1), step_code(1)));
    load_entry(P_EARLY, 1, make_entry(2, 0, '1, 3, step_code(2), step_code(2)));
    load_entry(P_EARLY, 2, make_entry(0, 2, '1, 1, DONE, DONE));
  endtask

  task automatic load_latency_profiles();
    for (int k = 0; k < 4; k++) begin
      for (int s = 0; s < 4; s++) begin
        load_entry(P_LATENCY + k, s, make_entry((s + k) % CHANNELS, s, '1, (s + 1) % ROWS,
                                                s == 3 ? DONE : step_code(s + 1),
                                                s == 3 ? DONE : step_code(s + 1)));
      end
    end
  endtask

  // ----------------------------------------------------------------------------
  // Traffic
  // ----------------------------------------------------------------------------

  function automatic void send_context(int profile, int beats = ROWS, longint not_before = 0);
    u_sender.source.send(profile, beats, not_before);
  endfunction

  // Identifier of the k-th context queued from now, with the sender idle
  function automatic int unsigned next_id(int k = 0);
    return (model.next_id + k) % CONTEXTS;
  endfunction

  // One-beat contexts take identifiers until the next one lies in the bank
  task automatic align_bank(int bank);
    if (next_id(0) % BANKS != bank) begin
      repeat ((bank + BANKS - next_id(0) % BANKS) % BANKS) send_context(P_ONE, 1);
    end
    drain();
  endtask

  // Every taken reply fills the next slot of its bank's queue of four, from
  // slot 0 after a core reset. One-lookup contexts in the bank move the
  // drained queue on to the given slot.
  task automatic set_queue(int bank, int slot);
    while (queue_entries[bank] % INFLIGHT_DEPTH != slot) begin
      align_bank(bank);
      send_context(P_ONE + 0);
      drain();
    end
  endtask

  // A one-beat context takes an identifier when the next one has the other
  // parity, so that the next context issues from the given pipeline
  task automatic align_parity(int parity);
    if (next_id(0) % 2 != parity) begin
      send_context(P_ONE, 1);
      drain();
    end
  endtask

  function automatic void send_random(int count, int profile_base, int profile_count);
    for (int i = 0; i < count; i++) begin
      send_context(profile_base + $urandom_range(profile_count - 1));
    end
  endfunction

  // ----------------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------------

  task automatic bring_up();
    rst_n   = 1'b0;
    presetn = 1'b0;
    #41.3;
    presetn = 1'b1;
    #7.9;
    rst_n = 1'b1;
    repeat (8) @(posedge pclk);
  endtask

  // Core reset held for the given time, starting off any edge
  task automatic core_reset_pulse(real width_ns);
    rst_n = 1'b0;
    #(width_ns);
    rst_n = 1'b1;
  endtask

  // Enables the block again once the core side answers without pslverr
  task automatic enable_after_reset();
    logic [31:0] unused;
    bit          error;
    for (int i = 0; i < 50; i++) begin
      enable_expected = 1'b1;
      apb_access(1'b1, A_CTRL, 32'h1, unused, error);
      if (!error) begin
        return;
      end
    end
    fail("core side still answers pslverr 50 accesses after its reset");
  endtask

  // ----------------------------------------------------------------------------
  // Common checks
  // ----------------------------------------------------------------------------

  task automatic expect_irq(bit level, int limit = 8);
    for (int i = 0; i < limit; i++) begin
      if (irq === level) begin
        return;
      end
      @(posedge pclk);
    end
    fail($sformatf("irq not %0d within %0d pclk cycles", level, limit));
  endtask

  task automatic expect_irq_stays(bit level, int cycles = 16);
    for (int i = 0; i < cycles; i++) begin
      @(posedge pclk);
      if (irq !== level) begin
        fail($sformatf("irq went to %0d", irq));
      end
    end
  endtask

  // Registers of an idle, drained block
  task automatic check_idle_registers(logic [31:0] status);
    check_counters();
    reg_expect(A_STATUS, status, 32'h1F, "STATUS");
    reg_expect(A_LIVE, 0, 32'h1FF, "LIVE");
    reg_expect(A_CREDITS, 32'h8888, 32'hFFFF, "CREDITS");
  endtask

  function automatic logic [CTX_W-1:0] id8(int unsigned id);
    return CTX_W'(id % CONTEXTS);
  endfunction

  // ----------------------------------------------------------------------------
  // Sustained workload
  // ----------------------------------------------------------------------------

  task automatic run_workload();
    localparam int TOTAL        = 800;
    localparam int MARGIN       = 64;
    localparam int WINDOW_START = MARGIN;
    localparam int WINDOW_END   = TOTAL - MARGIN;
    longint cycles;
    longint packets;

    load_walk_profiles();
    reg_write(A_IRQ_ENABLE, 32'h1F);
    enable_block();
    u_fabric.latency_min = 4;
    u_fabric.latency_max = 24;
    // The receiver starts late so that finished contexts queue up. The window
    // then measures the block's own rate; with the receiver ready from the
    // start it would also carry the latency difference of its two end contexts.
    u_receiver.hold = 1'b1;
    for (int i = 0; i < TOTAL; i++) begin
      send_context(walk_profile());
    end
    wait_edges(400);
    u_receiver.hold = 1'b0;

    drain(20 * TOTAL);
    if (result_edges.size() != TOTAL) begin
      fail($sformatf("%0d contexts left the block, %0d sent", result_edges.size(), TOTAL));
    end

    // From the last beat of the 64th context to that of the 64th before the end
    cycles  = result_edges[WINDOW_END - 1] - result_edges[WINDOW_START - 1];
    packets = WINDOW_END - WINDOW_START;
    $display("FIGURE sustained_cycles %0d", cycles);
    $display("FIGURE sustained_packets %0d", packets);
    $display("workload: %0d edges with ctx_in_valid and not ctx_in_ready, %0d without res_out_valid, after the first context",
             input_stalls, output_idle);

    if (irq !== 1'b0) begin
      fail("irq raised by the workload");
    end
    check_idle_registers(0);
    if (cycles > 4 * packets) begin
      fail($sformatf("steady window holds %0d contexts in %0d cycles, more than 4 cycles each", packets, cycles));
    end
  endtask

  // ----------------------------------------------------------------------------
  // Latency on an idle block
  // ----------------------------------------------------------------------------

  task automatic run_latency();
    longint key_read_max;
    longint key_read_min;
    longint reply_max;

    load_latency_profiles();
    enable_block();
    u_fabric.latency_min = 6;
    u_fabric.latency_max = 6;

    // One context at a time; rotation k = i / BANKS covers every reply
    // channel in every bank
    for (int i = 0; i < 4 * BANKS; i++) begin
      send_context(P_LATENCY + (i / BANKS) % 4);
      drain();
    end

    key_read_max = -1;
    key_read_min = -1;
    reply_max    = -1;
    for (int b = 0; b < BANKS; b++) begin
      string line;
      if (first_request_min[b] < 0) begin
        fail($sformatf("no first request measured in bank %0d", b));
      end
      line = $sformatf("bank %0d: first request %0d cycles, key read %0d cycles, reply to request",
                       b, first_request_max[b], first_request_max[b] - 6);
      if (first_request_min[b] != first_request_max[b]) begin
        fail($sformatf("bank %0d first-request latency varies from %0d to %0d on an idle block",
                       b, first_request_min[b], first_request_max[b]));
      end
      if (key_read_max < first_request_max[b] - 6) key_read_max = first_request_max[b] - 6;
      if (key_read_min < 0 || key_read_min > first_request_max[b] - 6) key_read_min = first_request_max[b] - 6;
      for (int n = 0; n < CHANNELS; n++) begin
        if (reply_request_max[b][n] < 0) begin
          fail($sformatf("no reply-to-request latency measured for bank %0d channel %0d", b, n));
        end
        line = {line, $sformatf(" rpl%0d %0d", n, reply_request_max[b][n])};
        if (reply_max < reply_request_max[b][n]) reply_max = reply_request_max[b][n];
      end
      $display("%s", line);
    end
    $display("FIGURE key_read_cycles %0d", key_read_max);
    $display("FIGURE reply_to_request_cycles %0d", reply_max);

    if (key_read_min != key_read_max) begin
      fail($sformatf("key read takes %0d to %0d cycles depending on the bank", key_read_min, key_read_max));
    end
    if (key_read_max > 6) begin
      fail($sformatf("key read of %0d cycles exceeds 6", key_read_max));
    end
    if (reply_max > 11) begin
      fail($sformatf("reply to request of %0d cycles exceeds 11", reply_max));
    end
    check_idle_registers(0);
  endtask

  // ----------------------------------------------------------------------------
  // Pipeline hazards
  // ----------------------------------------------------------------------------

  // The egress head H becomes done around the cycle in which its half
  // selects X, eight identifiers later and in the same bank
  task automatic egress_booking_case(int offset);
    int unsigned head;
    int unsigned other;
    longint      at;
    longint      select;

    head  = next_id(0);
    other = next_id(BANKS);
    send_context(P_ONE + 0);
    repeat (BANKS - 1) send_context(P_BAD0);
    send_context(P_RAW_FULL);
    wait_request(head, 1);
    wait_request(other, 1);

    at = edge_count + 12;
    if (u_fabric.release_reply(head, at) < 0 || u_fabric.release_reply(other, at + offset) < 0) begin
      fail("held reply not found");
    end
    wait_request(other, 2);
    select = model.find(other).request_edge - 8;
    void'(u_fabric.release_reply(other, edge_count + 2));
    drain();
    $display("egress booking case, offset %0d: head reply at edge +0, its last result beat at +%0d, I0 of the other context at +%0d",
             offset, result_edges[result_edges.size() - BANKS - 1] - at, select - at);
  endtask

  // A reply write to row 1 of C waits behind the ingress writes of D, in
  // the same bank, and lands near the K1 edge of C's next key read of row 1
  task automatic same_row_case(int profile, int offset);
    int unsigned ctx;
    longint      at;

    ctx = next_id(0);
    send_context(profile);
    repeat (BANKS - 1) send_context(P_BAD0);
    wait_request(ctx, 1);
    wait_for(WAIT_SENDER_IDLE, 0, 0, 4000);

    at = edge_count + 10;
    send_context(P_BAD0, ROWS, at - 1);
    if (u_fabric.release_reply(ctx, at + offset, 1'b1, random_row(), partial_mask(), 1'(($urandom))) < 0) begin
      fail("held reply not found");
    end
    wait_request(ctx, 2);
    begin
      lks_context c;
      c = model.find(ctx);
      $display("same-row case, offset %0d: ingress macro writes at edges +2 to +5, reply at +%0d, K1 of the key read at +%0d",
               offset, c.ready_edge - at, c.request_edge - 5 - at);
    end
    void'(u_fabric.release_reply(ctx, edge_count + 2));
    drain();
  endtask

  // Bank write backlog: `count` contexts in the bank of the head context,
  // whose own first reply comes last. With ring_full the ring holds all
  // 256 identifiers and the next context reuses the head's identifier.
  task automatic backlog_case(int head_profile, int count, bit ring_full, int head_delay = 1, bit ingress = 1'b0);
    int unsigned head;
    int unsigned total;
    longint      at;

    head  = next_id(0);
    total = ring_full ? CONTEXTS : BANKS * count;
    u_fabric.hold_replies = 1'b1;
    for (int i = 0; i < total; i++) begin
      if (i == 0) begin
        send_context(head_profile);
      end else if (i % BANKS == 0) begin
        send_context(P_ONE + (i / BANKS) % CHANNELS);
      end else begin
        send_context(P_BAD0);
      end
    end
    for (int k = 0; k < count; k++) begin
      wait_request(head + BANKS * k, 1, 4000);
    end
    wait_for(WAIT_SENDER_IDLE, 0, 0, 4000);

    if (ring_full) begin
      logic [31:0] live;
      int unsigned serial;
      serial = model.serial;
      send_context(P_KEYROW2);
      repeat (BANKS - 1) send_context(P_BAD0);
      wait_edges(40);
      if (model.serial != serial) begin
        fail("context taken with every identifier held");
      end
      reg_expect(A_LIVE, CONTEXTS, 32'h1FF, "LIVE with the ring full");
    end

    // The others fill the bank's write queue, then the head's reply follows
    at = edge_count + 3;
    for (int k = 1; k < count; k++) begin
      void'(u_fabric.release_reply((head + BANKS * k) % CONTEXTS, at, 1'b1, random_row(), '1, 1'b1));
    end
    void'(u_fabric.release_reply(head, at + head_delay, 1'b1, random_row(), partial_mask(), 1'(($urandom))));
    if (ingress) begin
      repeat (2 * BANKS) send_context(P_BAD0);
    end
    u_fabric.latency_min   = 1;
    u_fabric.latency_max   = 2;
    u_fabric.partial_masks = 1'b1;
    u_fabric.hold_replies  = 1'b0;
    drain(8000);
    u_fabric.partial_masks = 1'b0;
    u_fabric.latency_min   = 4;
    u_fabric.latency_max   = 24;
  endtask

  // Contexts c and c + 128 share a bank and a macro row address, in deep
  // pairs 0 and 1, with different data. Their key reads of row 2 come at
  // consecutive edges, followed by a read of c + 4 in pair 0, in each bank.
  task automatic deep_pair_case();
    int unsigned base;
    int unsigned far;

    load_entry(P_DEEP, 0, make_entry(0, 1, '1, 0, step_code(1), step_code(1)));
    load_entry(P_DEEP, 1, make_entry(1, 2, '1, 3, DONE, DONE));
    base = next_id(0);
    far  = base + CONTEXTS / 2;
    u_fabric.hold_replies = 1'b1;
    for (int i = 0; i < CONTEXTS / 2 + BANKS; i++) begin
      send_context((i < 2 * BANKS || i >= CONTEXTS / 2) ? P_DEEP : P_BAD0);
    end
    for (int k = 0; k < BANKS; k++) begin
      wait_request(base + k, 1, 4000);
      wait_request(base + BANKS + k, 1, 4000);
      wait_request(far + k, 1, 4000);
    end

    for (int k = 0; k < BANKS; k++) begin
      longint      at;
      lks_context  near_context;
      lks_context  far_context;
      lks_context  next_context;
      at = edge_count + 4;
      void'(u_fabric.release_reply((base + k) % CONTEXTS, at));
      void'(u_fabric.release_reply((far + k) % CONTEXTS, at));
      void'(u_fabric.release_reply((base + BANKS + k) % CONTEXTS, at + 2));
      wait_request(base + k, 2);
      wait_request(far + k, 2);
      wait_request(base + BANKS + k, 2);
      near_context = model.find((base + k) % CONTEXTS);
      far_context  = model.find((far + k) % CONTEXTS);
      next_context = model.find((base + BANKS + k) % CONTEXTS);
      $display("deep pair case, bank %0d: K1 of contexts %0d, %0d and %0d at edges +%0d, +%0d and +%0d",
               (base + k) % BANKS, near_context.id, far_context.id, next_context.id,
               near_context.request_edge - 5 - at, far_context.request_edge - 5 - at,
               next_context.request_edge - 5 - at);
    end
    u_fabric.hold_replies = 1'b0;
    u_fabric.release_all(edge_count + 2);
    drain();
  endtask

  // Two result writes of one row of C, the egress head, are both still queued
  // at the K1 edge of the key read of that row. The replies of D1, D2 and D3
  // in C's bank come in the same cycle as C's first, on lower channels, so
  // their writes go first. Ingress holds the bank's write port at 8 of the
  // next 11 edges. D1 and D2 key on the rows they wrote, and their reads
  // hold their writes back one cycle each (Y, in the half's other bank,
  // spaces their selects). C's second reply comes at the first edge after
  // its request is taken. Edges are counted from C's first reply.
  task automatic merge_case(int bank);
    int unsigned head;
    int unsigned d1;
    int unsigned d2;
    int unsigned d3;
    int unsigned y;
    longint      at;
    longint      second;
    longint      key_read;
    longint      d1_read;
    longint      d2_read;
    lks_context  c;

    align_bank(bank);
    head = next_id(0);
    d3   = head + 4;
    d1   = head + 8;
    y    = head + 10;
    d2   = head + 12;
    u_fabric.hold_replies = 1'b1;
    for (int i = 0; i < 16; i++) begin
      case (i)
        0:          send_context(P_MERGE);
        4:          send_context(P_HOLD + 2);
        8:          send_context(P_HOLD + 0);
        10:         send_context(P_HOLD + 0);
        12:         send_context(P_HOLD + 1);
        13, 14, 15: send_context(P_ONE, 1);
        default:    send_context(P_BAD0);
      endcase
    end
    wait_request(head, 1);
    wait_request(d1, 1);
    wait_request(d2, 1);
    wait_request(d3, 1);
    wait_request(y, 1);
    wait_for(WAIT_SENDER_IDLE, 0, 0, 4000);

    // Replies at edge 0 in channel order D1, D2, D3, C, ingress from edge 1
    at = edge_count + 8;
    void'(u_fabric.release_reply(d1 % CONTEXTS, at));
    void'(u_fabric.release_reply(d2 % CONTEXTS, at));
    void'(u_fabric.release_reply(d3 % CONTEXTS, at));
    void'(u_fabric.release_reply(head, at, 1'b1, random_row(), '1, 1'b0));
    void'(u_fabric.release_reply(y % CONTEXTS, at + 3));
    send_context(P_BAD0, ROWS, at);
    repeat (BANKS - 1) send_context(P_ONE, 1);
    send_context(P_BAD0);

    // C's second reply at the edge after the fabric takes its request
    wait_request(head, 2);
    void'(u_fabric.release_reply(head, edge_count + 1, 1'b1, random_row(), partial_mask(), 1'b0));
    wait_request(head, 3);
    c        = model.find(head);
    second   = c.ready_edge - at;
    key_read = c.request_edge - 5 - at;
    d1_read  = model.find(d1 % CONTEXTS).request_edge - 5 - at;
    d2_read  = model.find(d2 % CONTEXTS).request_edge - 5 - at;
    $display("merge case: context %0d, second reply at edge +%0d, K1 of the key read at +%0d, K1 of D1 at +%0d and of D2 at +%0d",
             head, second, key_read, d1_read, d2_read);
    if (second != 11 || key_read != 16 || d1_read != 7 || d2_read != 9) begin
      fail("bench: merge case edges are not +11, +16, +7 and +9, so its two writes need not be queued at the key read");
    end
    u_fabric.hold_replies = 1'b0;
    u_fabric.release_all(edge_count + 2);
    drain();
  endtask

  // As the merge case, with D2's write let through at once and D3's held at
  // edge 14 instead, so that D1 and D2 have left the queue at the key read
  // and the two writes of C sit at its second and third places. Six
  // contexts Y1 to Y6 of the half's other bank, ready from edges 2 and 3,
  // fill the selects between C, D1, D2 and D3.
  task automatic merge_late_case(int bank, int slot = -1, int other_slot = -1);
    int unsigned head;
    int unsigned member [10];
    longint      at;
    longint      second;
    longint      key_read;
    longint      d1_read;
    longint      d2_read;
    longint      d3_read;

    // C, Y1, D1, Y2, D2, Y3 to Y6 and D3 in age order
    if (slot >= 0) begin
      set_queue((bank + 2) % BANKS, other_slot);
      set_queue(bank, slot);
    end
    align_bank(bank);
    head   = next_id(0);
    member = '{0, 2, 4, 6, 8, 10, 14, 18, 22, 24};
    u_fabric.hold_replies = 1'b1;
    for (int i = 0; i < 32; i++) begin
      case (i)
        0:                    send_context(P_MERGE);
        4:                    send_context(P_HOLD + 0);
        8:                    send_context(P_SKIP);
        24:                   send_context(P_HOLD + 2);
        2, 6, 10, 14, 18, 22: send_context(P_HOLD + (i / 4) % CHANNELS);
        29, 30, 31:           send_context(P_ONE, 1);
        default:              send_context(P_BAD0);
      endcase
    end
    foreach (member[k]) begin
      wait_request(head + member[k], 1);
    end
    wait_for(WAIT_SENDER_IDLE, 0, 0, 4000);

    // D1, D2, D3 and C at edge 0, Y1 to Y4 at edge 1, Y5 and Y6 at edge 2
    at = edge_count + 8;
    void'(u_fabric.release_reply((head + 4) % CONTEXTS, at));
    void'(u_fabric.release_reply((head + 8) % CONTEXTS, at));
    void'(u_fabric.release_reply((head + 24) % CONTEXTS, at));
    void'(u_fabric.release_reply(head, at, 1'b1, random_row(), '1, 1'b0));
    for (int k = 0; k < 6; k++) begin
      void'(u_fabric.release_reply((head + 2 + 4 * k) % CONTEXTS, at + 1 + k / 4));
    end
    send_context(P_BAD0, ROWS, at);
    repeat (BANKS - 1) send_context(P_ONE, 1);
    send_context(P_BAD0);

    wait_request(head, 2);
    void'(u_fabric.release_reply(head, edge_count + 1, 1'b1, random_row(), partial_mask(), 1'b0));
    wait_request(head, 3);
    wait_request(head + 24, 2);
    second   = model.find(head).ready_edge - at;
    key_read = model.find(head).request_edge - 5 - at;
    d1_read  = model.find((head + 4) % CONTEXTS).request_edge - 5 - at;
    d2_read  = model.find((head + 8) % CONTEXTS).request_edge - 5 - at;
    d3_read  = model.find((head + 24) % CONTEXTS).request_edge - 5 - at;
    $display("late merge case: context %0d, second reply at edge +%0d, K1 of the key read at +%0d, K1 of D1, D2 and D3 at +%0d, +%0d and +%0d",
             head, second, key_read, d1_read, d2_read, d3_read);
    if (second != 11 || key_read != 16 || d1_read != 7 || d2_read != 9 || d3_read != 14) begin
      fail("bench: late merge case edges are not +11, +16, +7, +9 and +14, so its two writes need not be queued at the key read");
    end
    u_fabric.hold_replies = 1'b0;
    u_fabric.release_all(edge_count + 2);
    drain();
  endtask

  // C, the egress head, ends on a reply whose write waits behind the writes
  // of D1, D2 and D3, replies of C's bank in the same cycle on lower
  // channels, and four ingress writes. C must not be read for the output
  // before its write is in the bank. D3 takes a second lookup, so each case
  // moves the bank's queue on by one slot.
  task automatic egress_wait_case(int bank);
    int unsigned head;
    int unsigned first;
    longint      at;

    align_bank(bank);
    head  = next_id(0);
    first = result_edges.size();
    u_fabric.hold_replies = 1'b1;
    for (int i = 0; i < 16; i++) begin
      case (i)
        0:          send_context(P_ONE + 3);
        4, 8:       send_context(P_ONE + i / 4 - 1);
        12:         send_context(P_HOLD + 2);
        13, 14, 15: send_context(P_ONE, 1);
        default:    send_context(P_BAD0);
      endcase
    end
    for (int k = 0; k < 4; k++) begin
      wait_request(head + 4 * k, 1);
    end
    wait_for(WAIT_SENDER_IDLE, 0, 0, 4000);

    at = edge_count + 8;
    for (int k = 1; k < 4; k++) begin
      void'(u_fabric.release_reply((head + 4 * k) % CONTEXTS, at));
    end
    void'(u_fabric.release_reply(head, at, 1'b1, random_row(), '1, 1'b0));
    send_context(P_BAD0, ROWS, at);
    wait_ended(head);
    u_fabric.hold_replies = 1'b0;
    u_fabric.release_all(edge_count + 2);
    drain();
    $display("egress wait case, bank %0d: head %0d replied at edge +0, its last result beat at +%0d", bank, head,
             result_edges[first] - at);
  endtask

  // Two queued writes of one row of C, the egress head, with a third entry
  // between them in age at the K1 edge of the key read of that row. The
  // fabric's reply interval cannot bring this about, so the second write
  // comes from a reply with the tag of C's outstanding step 1 request, taken
  // at that request's I2 edge, which the block takes as the genuine reply.
  // Edges count from C's first reply at edge 0, which the older context in
  // C's bank and the other one in the half's other bank share on lower
  // channels. Ingress writes the bank at edges 3 to 6, the older context's
  // key read holds its write at edge 7, and C's key read holds C's first
  // write at edge 9. The reply of the context between, at edge 1, takes the
  // queue slot between C's two writes.
  task automatic early_reply_case(int bank, int slot);
    int unsigned head;
    int unsigned older;
    int unsigned other;
    int unsigned between;
    longint      at;
    longint      request;
    longint      key_read;
    longint      older_read;
    longint      other_read;
    int unsigned drops;
    reply_t      first;
    int          channel;
    tag_t        tag;

    set_queue(bank, (slot + INFLIGHT_DEPTH - 1) % INFLIGHT_DEPTH);
    align_bank(bank);
    head    = next_id(0);
    other   = next_id(2);
    older   = next_id(4);
    between = next_id(8);
    u_fabric.hold_replies = 1'b1;
    for (int i = 0; i < 12; i++) begin
      case (i)
        0:       send_context(P_EARLY);
        2:       send_context(P_HOLD + 1);
        4:       send_context(P_HOLD + 0);
        8:       send_context(P_ONE + 1);
        default: send_context(P_BAD0);
      endcase
    end
    wait_request(head, 1);
    wait_request(older, 1);
    wait_request(other, 1);
    wait_request(between, 1);
    wait_for(WAIT_SENDER_IDLE, 0, 0, 4000);

    // Replies at edges 0 and 1, ingress from edge 1, the early reply at
    // edge 4 with a partial mask over C's full one
    void'(u_fabric.peek_reply(head, first, channel));
    at = edge_count + 8;
    void'(u_fabric.release_reply(older, at));
    void'(u_fabric.release_reply(other, at));
    void'(u_fabric.release_reply(head, at, 1'b1, random_row(), '1, 1'b0));
    void'(u_fabric.release_reply(between, at + 1));
    send_context(P_BAD0, ROWS, at);
    tag           = first.tag;
    tag.row       = 2'd2;
    tag.next_hit  = step_code(2);
    tag.next_miss = step_code(2);
    tag.seq       = ~first.tag.seq;
    early_ctx          = head;
    early_edge         = at + 4;
    early_request_edge = -1;
    u_fabric.inject(channel, tag, random_row(), partial_mask(), 1'b0, at + 4);

    // The genuine reply of step 1 is dropped once step 2 is outstanding
    wait_request(head, 3);
    request    = early_request_edge - at;
    key_read   = model.find(head).request_edge - 5 - at;
    older_read = model.find(older).request_edge - 5 - at;
    other_read = model.find(other).request_edge - 5 - at;
    $display("early reply case, bank %0d, slot %0d: context %0d, step 1 request taken at edge +%0d, K1 of the key read at +%0d, K1 of the older and the other context at +%0d and +%0d",
             bank, slot, head, request, key_read, older_read, other_read);
    if (request != 10 || key_read != 9 || older_read != 7 || other_read != 6) begin
      fail("bench: early reply case edges are not +10, +9, +7 and +6, so the reply need not be taken at the I2 edge or its write queued at the key read");
    end
    drops = model.drops;
    u_fabric.hold_replies = 1'b0;
    u_fabric.release_all(edge_count + 2);
    drain();
    if (model.drops != drops + 1) begin
      fail($sformatf("genuine step 1 reply of context %0d judged %0d drops after the early reply", head,
                     model.drops - drops));
    end
  endtask

  // Every slot of every bank queue, and every offset between the two queues
  // of a half, since each merge case moves its own bank's queue on by one
  // slot and the other queue of the half by two
  task automatic run_queues();
    load_one_profiles();
    load_error_profiles();
    load_queue_profiles();
    enable_block();
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int round = 0; round < INFLIGHT_DEPTH; round++) begin
        merge_case(bank);
      end
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int round = 0; round < INFLIGHT_DEPTH; round++) begin
        merge_late_case(bank);
      end
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int round = 0; round < INFLIGHT_DEPTH; round++) begin
        egress_wait_case(bank);
      end
    end

    // Both writes at slots 0 and 1 with the oldest entry at slot 3, and the
    // other queue of the half moved on to slot 1 at the key read
    for (int bank = 0; bank < BANKS; bank++) begin
      merge_late_case(bank, 1, 3);
    end

    // Two writes two places apart, from a reply taken at the I2 edge
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int slot = 0; slot < INFLIGHT_DEPTH; slot++) begin
        early_reply_case(bank, slot);
      end
    end
    check_counters();
  endtask

  task automatic run_hazards();
    load_one_profiles();
    load_error_profiles();
    load_hazard_profiles();
    enable_block();

    // Egress booking against selection
    u_fabric.hold_replies = 1'b1;
    for (int offset = -10; offset <= 10; offset++) begin
      egress_booking_case(offset);
    end

    // Same-row write and key read, full and partial key masks
    for (int offset = -8; offset <= 6; offset++) begin
      same_row_case(P_RAW_FULL, offset);
      same_row_case(P_RAW_PART, offset);
    end

    // Several entries of one row, and two queued writes before the end, the
    // head of each parity
    backlog_case(P_SAMEROW, 28, 1'b0);
    backlog_case(P_SAMEROW, 28, 1'b0, 0, 1'b1);
    backlog_case(P_SAMEROW, 28, 1'b0, 4, 1'b1);
    for (int parity = 0; parity < 2; parity++) begin
      align_parity(parity);
      backlog_case(P_TWOWRITE, 28, 1'b0);
      align_parity(parity);
      backlog_case(P_TWOWRITE, 28, 1'b0, 2, 1'b1);
    end
    backlog_case(P_SAMEROW, 12, 1'b0);

    // Both deep pairs of every bank
    deep_pair_case();
    u_fabric.hold_replies = 1'b0;
    check_counters();
  endtask

  // ----------------------------------------------------------------------------
  // Error ends
  // ----------------------------------------------------------------------------

  task automatic run_errors();
    int error_profiles [4];

    load_one_profiles();
    load_error_profiles();
    load_hazard_profiles();
    enable_block();
    error_profiles = '{P_BAD0, P_BAD1, P_BACK, P_MISSBACK};

    // Framing errors and step errors among good contexts
    for (int i = 0; i < 160; i++) begin
      int unsigned pick;
      pick = $urandom_range(99);
      if (pick < 10) begin
        send_context(P_ONE + $urandom_range(3), $urandom_range(3, 1));
      end else if (pick < 20) begin
        send_context(P_ONE + $urandom_range(3), $urandom_range(7, 5));
      end else if (pick < 40) begin
        send_context(error_profiles[$urandom_range(3)]);
      end else if (pick < 70) begin
        send_context(P_TWO);
      end else begin
        send_context(P_ONE + $urandom_range(3));
      end
    end
    drain();
    check_counters();

    // Exact 3-, 5-, 8- and 12-beat contexts between good ones. The dropped
    // beats of the 8- and 12-beat contexts end with ctx_in_last on a fourth
    // beat of their own, which must not start a context.
    send_context(P_ONE + 1);
    send_context(P_ONE + 2, 3);
    send_context(P_ONE + 3);
    send_context(P_ONE + 0, 5);
    send_context(P_ONE + 1);
    send_context(P_ONE + 2, 8);
    send_context(P_ONE + 3);
    send_context(P_ONE + 0, 12);
    send_context(P_ONE + 1);
    drain();

    // Error at step 1 under a bank write backlog with the ring full
    backlog_case(P_BAD1, CONTEXTS / BANKS, 1'b1);
    check_counters();
  endtask

  // ----------------------------------------------------------------------------
  // Duplicate and stray replies
  // ----------------------------------------------------------------------------

  // A late copy of the step 0 reply meets the genuine step 1 reply on the
  // next channel up, in one cycle. The copy fails its sequence check and
  // must not shadow the genuine reply.
  task automatic stale_copy_case(int profile, int copy_channel);
    reply_t      reply;
    reply_t      genuine;
    int          channel;
    int          genuine_channel;
    int unsigned ctx;
    int unsigned drops;
    longint      at;

    ctx = next_id(0);
    send_context(profile);
    wait_request(ctx, 1);
    void'(u_fabric.peek_reply(ctx, reply, channel));
    void'(u_fabric.release_reply(ctx, edge_count + 2));
    wait_request(ctx, 2);
    void'(u_fabric.peek_reply(ctx, genuine, genuine_channel));
    if (channel != copy_channel || genuine_channel != copy_channel + 1 || genuine.tag.seq == reply.tag.seq) begin
      fail($sformatf("bench: stale-copy case expects channels %0d and %0d with differing sequence bits, has %0d and %0d",
                     copy_channel, copy_channel + 1, channel, genuine_channel));
    end

    drops = model.drops;
    at    = edge_count + 3;
    u_fabric.inject(copy_channel, reply.tag, random_row(), '1, ~reply.hit, at);
    void'(u_fabric.release_reply(ctx, at, 1'b1, random_row(), partial_mask(), 1'b0));
    wait_edges(30);
    if (shared_reply_edge != at) begin
      fail($sformatf("bench: stale copy and genuine reply not taken together at edge %0d", at));
    end
    if (model.drops != drops + 1) begin
      fail($sformatf("stale copy with the genuine reply judged %0d drops", model.drops - drops));
    end
    $display("stale-copy case: context %0d, sequence %0d copy on rpl%0d and sequence %0d reply on rpl%0d at edge %0d",
             ctx, reply.tag.seq, copy_channel, genuine.tag.seq, genuine_channel, at);
    drain();
  endtask

  // Every context of bank 0 from base on replies on channel 0 and base on
  // channel 1, X at base + offset walks P_CHAIN, and the rest spread over
  // channels 1 to 3. All replies are held and credits return one cycle
  // after each take.
  task automatic hold_contexts(int count, int offset);
    u_fabric.hold_replies = 1'b1;
    u_fabric.credit_min   = 1;
    u_fabric.credit_max   = 1;
    for (int i = 0; i < count; i++) begin
      if (i == 0) begin
        send_context(P_ONE + 1);
      end else if (i == offset) begin
        send_context(P_CHAIN);
      end else if (i % BANKS == 0) begin
        send_context(P_ONE + 0);
      end else begin
        send_context(P_ONE + 1 + i % 3);
      end
    end
    wait_for(WAIT_PENDING, count, 0, 4000);
    wait_for(WAIT_SENDER_IDLE, 0, 0, 4000);
  endtask

  // Bank 0 replies on channel 0 from edge at, base's on channel 1 at at + 4
  function automatic void release_stream(int unsigned base, int count, longint at);
    for (int k = 1; k < count / BANKS; k++) begin
      void'(u_fabric.release_reply((base + BANKS * k) % CONTEXTS, at));
    end
    void'(u_fabric.release_reply(base, at + 4));
  endfunction

  // A reply waits in the skid register of channel 1 while its R0 waits for
  // a bank 0 entry, and channel 0 takes every entry that bank 0 frees. The
  // waiting reply is an exact copy of the step 0 reply of X (identifier
  // base + 1), or a stray with X's identifier and the sequence bit of that
  // step 0 request, taken when X has no request outstanding. X makes its
  // step 1 and step 2 requests while the reply waits, so that the sequence
  // bit matches again when it reaches R0. Edges count from the first reply
  // of channel 0's stream, and credits return one cycle after each take.
  task automatic skid_wait_case(bit stray);
    localparam int CONTEXTS_HELD = 200;
    int unsigned base;
    int unsigned ctx;
    int unsigned drops;
    longint      at;
    longint      copy_edge;
    longint      step1;
    longint      step2;
    longint      rise;
    reply_t      first;
    int          channel;
    tag_t        tag;
    string       kind;

    kind = stray ? "stray" : "copy";
    align_bank(0);
    base = next_id(0);
    ctx  = next_id(1);
    hold_contexts(CONTEXTS_HELD, 1);

    // Stream on channel 0, base's reply waits in R0 of channel 1 from edge
    // 4, X's step 0 reply at edge 5, the waiting reply at edge 7 or 8
    void'(u_fabric.peek_reply(ctx, first, channel));
    drops = model.drops;
    at    = edge_count + 8;
    release_stream(base, CONTEXTS_HELD, at);
    void'(u_fabric.release_reply(ctx, at + 5));
    if (stray) begin
      tag           = first.tag;
      tag.row       = 2'd0;
      tag.next_hit  = step_code(3);
      tag.next_miss = step_code(3);
      u_fabric.inject(1, tag, random_row(), '1, 1'b0, at + 8);
    end else begin
      u_fabric.inject(1, first.tag, first.data, first.mask, first.hit, at + 7);
    end

    // Step 1 reply at the edge after its request, step 2 reply held
    wait_request(ctx, 2);
    step1 = model.find(ctx).request_edge - at;
    void'(u_fabric.release_reply(ctx, at + 16));
    wait_request(ctx, 3);
    step2     = model.find(ctx).request_edge - at;
    copy_edge = reply_take_edge[1] - at;
    @(negedge clk);
    #0.1;
    if (channel != 2 || first.tag.seq != 1'b1 || step1 != 15 || step2 != 26 || copy_edge != (stray ? 8 : 7) || rpl_ready[1] !== 1'b0) begin
      fail($sformatf("bench: skid case has step 0 reply on rpl%0d with sequence %0d, step 1 and 2 requests at edges +%0d and +%0d, last take on rpl1 at +%0d and rpl1_ready %0d, so the reply need not wait in the skid register through two requests",
                     channel, first.tag.seq, step1, step2, copy_edge, rpl_ready[1]));
    end
    while (rpl_ready[1] !== 1'b1) begin
      @(negedge clk);
      #0.1;
    end
    rise = edge_count - at;

    // The genuine step 2 reply, then everything held
    wait_edges(int'(at + 145 - edge_count));
    void'(u_fabric.release_reply(ctx, at + 146));
    wait_request(ctx, 4);
    u_fabric.hold_replies = 1'b0;
    u_fabric.release_all(edge_count + 2);
    drain();
    u_fabric.credit_min = 1;
    u_fabric.credit_max = 4;
    $display("skid case, %s: context %0d, step 0 reply on rpl2 at edge +5, %s on rpl1 at +%0d, step 1 and 2 requests at +%0d and +%0d, rpl1_ready high again at +%0d",
             kind, ctx, kind, copy_edge, step1, step2, rise);
    if (model.drops != drops + 1) begin
      fail($sformatf("skid case judged %0d drops, expected 1", model.drops - drops));
    end
    check_counters();
  endtask

  // A stray with X's identifier and the sequence bit of X's coming step 1
  // request is taken into the skid register of channel 1 at edge F - 1,
  // before that request is outstanding. R0 of channel 1 gets its bank 0
  // entry at F, the I2 edge of the request, and the stray moves to R0 at
  // that edge, so only the check of its last cycle in the skid register
  // can fail it. X is at base + offset, in bank 1 or bank 2.
  task automatic skid_issue_case(int offset);
    localparam int CONTEXTS_HELD = 52;
    localparam int FREE_EDGE     = 19;
    int unsigned base;
    int unsigned ctx;
    int unsigned drops;
    longint      at;
    longint      stray_edge;
    longint      step1;
    longint      rise;
    reply_t      first;
    int          channel;
    tag_t        tag;

    align_bank(0);
    base = next_id(0);
    ctx  = next_id(offset);
    hold_contexts(CONTEXTS_HELD, offset);

    void'(u_fabric.peek_reply(ctx, first, channel));
    drops = model.drops;
    at    = edge_count + 8;
    release_stream(base, CONTEXTS_HELD, at);
    void'(u_fabric.release_reply(ctx, at + FREE_EDGE - 4));
    tag           = first.tag;
    tag.seq       = ~first.tag.seq;
    tag.row       = 2'd0;
    tag.next_hit  = step_code(3);
    tag.next_miss = step_code(3);
    u_fabric.inject(1, tag, random_row(), '1, 1'b0, at + FREE_EDGE - 1);

    wait_edges(int'(at + FREE_EDGE - 1 - edge_count));
    do begin
      @(negedge clk);
      #0.1;
    end while (rpl_ready[1] !== 1'b1 && edge_count < at + 200);
    rise       = edge_count - at;
    stray_edge = reply_take_edge[1] - at;
    wait_request(ctx, 2);
    step1 = model.find(ctx).request_edge - at;
    if (channel != 2 || stray_edge != FREE_EDGE - 1 || rise != FREE_EDGE || step1 != FREE_EDGE + 6) begin
      fail($sformatf("bench: skid issue case has step 0 reply on rpl%0d, stray on rpl1 at edge +%0d, rpl1_ready high again at +%0d and the step 1 request at +%0d, not +%0d, +%0d and +%0d",
                     channel, stray_edge, rise, step1, FREE_EDGE - 1, FREE_EDGE, FREE_EDGE + 6));
    end

    u_fabric.hold_replies = 1'b0;
    u_fabric.release_all(edge_count + 2);
    drain();
    u_fabric.credit_min = 1;
    u_fabric.credit_max = 4;
    $display("skid issue case: context %0d, stray on rpl1 at edge +%0d, moved to R0 at +%0d, step 1 request at +%0d",
             ctx, stray_edge, rise, step1);
    if (model.drops != drops + 1) begin
      fail($sformatf("skid issue case judged %0d drops, expected 1", model.drops - drops));
    end
    check_counters();
  endtask

  task automatic run_replies();
    reply_t                reply;
    int                    channel;
    int unsigned           ctx;
    int unsigned           drops;
    tag_t                  tag;

    load_one_profiles();
    load_hazard_profiles();
    reg_write(A_IRQ_ENABLE, 32'h10);
    enable_block();

    // A copy and a stray that wait in a skid register through two requests.
    // They come first, so that X's identifier is new and its step 0 request
    // carries sequence 1.
    load_entry(P_CHAIN, 0, make_entry(2, 0, '1, 1, step_code(1), step_code(1)));
    load_entry(P_CHAIN, 1, make_entry(3, 1, '1, 2, step_code(2), step_code(2)));
    load_entry(P_CHAIN, 2, make_entry(1, 2, '1, 3, step_code(3), step_code(3)));
    load_entry(P_CHAIN, 3, make_entry(0, 3, '1, 0, DONE, DONE));
    skid_wait_case(1'b0);
    skid_wait_case(1'b1);
    skid_issue_case(1);
    skid_issue_case(2);
    u_fabric.hold_replies = 1'b1;

    // Duplicate of the first reply after the second request has left
    ctx = next_id(0);
    send_context(P_TWO);
    wait_request(ctx, 1);
    void'(u_fabric.peek_reply(ctx, reply, channel));
    void'(u_fabric.release_reply(ctx, edge_count + 2));
    wait_request(ctx, 2);
    drops = model.drops;
    u_fabric.inject((channel + 2) % CHANNELS, reply.tag, random_row(), '1, reply.hit, edge_count + 2);
    wait_edges(30);
    if (model.drops != drops + 1) begin
      fail("duplicate reply was not judged a drop by the model");
    end
    void'(u_fabric.release_reply(ctx, edge_count + 2));
    drain();
    expect_irq(1'b1);
    reg_expect(A_STATUS, 32'h10, 32'h1F, "STATUS after a dropped reply");

    // Replies for identifiers that hold no context, both sequence values
    for (int n = 0; n < CHANNELS; n++) begin
      tag           = '0;
      tag.ctx       = id8(next_id(3 + n));
      tag.seq       = 1'(n);
      tag.row       = 2'(n);
      tag.next_hit  = DONE;
      tag.next_miss = step_code(1);
      u_fabric.inject(n, tag, random_row(), '1, n[0], edge_count + 2 + n);
    end
    wait_edges(30);
    for (int i = 0; i < 2 * BANKS; i++) begin
      send_context(P_ONE + i % CHANNELS);
    end
    u_fabric.hold_replies = 1'b0;
    drain();
    u_fabric.hold_replies = 1'b1;

    // Replies for a context that has ended and waits for egress
    u_receiver.hold = 1'b1;
    ctx = next_id(0);
    send_context(P_ONE + 1);
    wait_request(ctx, 1);
    void'(u_fabric.peek_reply(ctx, reply, channel));
    void'(u_fabric.release_reply(ctx, edge_count + 2));
    wait_ended(ctx);
    drops = model.drops;
    tag = reply.tag;
    u_fabric.inject(0, tag, random_row(), '1, 1'b0, edge_count + 2);
    tag.seq = ~tag.seq;
    u_fabric.inject(3, tag, random_row(), '1, 1'b0, edge_count + 2);
    wait_edges(30);
    if (model.drops != drops + 2) begin
      fail("replies for an ended context not judged drops by the model");
    end
    u_receiver.hold = 1'b0;
    drain();

    // Two replies for one context in one cycle, copy on a higher and on a
    // lower channel than the original, in both halves
    for (int variant = 0; variant < 4; variant++) begin
      longint at;
      align_parity(variant / 2);
      ctx = next_id(0);
      send_context(variant % 2 == 0 ? P_TWO : P_ONE + 3);
      wait_request(ctx, 1);
      void'(u_fabric.peek_reply(ctx, reply, channel));
      at = edge_count + 3;
      u_fabric.inject(variant % 2 == 0 ? 2 : 1, reply.tag, random_row(), partial_mask(), ~reply.hit, at);
      void'(u_fabric.release_reply(ctx, at));
      wait_edges(30);
      u_fabric.hold_replies = 1'b0;
      u_fabric.release_all(edge_count + 2);
      drain();
      u_fabric.hold_replies = 1'b1;
    end

    // Late copies of a step 0 reply with the genuine step 1 reply one
    // channel up, in both halves
    reg_write(A_STATUS, 32'h10);
    expect_irq(1'b0);
    reg_expect(A_STATUS, 32'h0, 32'h1F, "STATUS before the stale copy");
    load_entry(P_TWO12, 0, make_entry(1, 0, '1, 1, step_code(1), step_code(1)));
    load_entry(P_TWO12, 1, make_entry(2, 1, '1, 2, DONE, DONE));
    for (int parity = 0; parity < 2; parity++) begin
      align_parity(parity);
      stale_copy_case(P_TWO, 0);
      align_parity(parity);
      stale_copy_case(P_TWO12, 1);
    end
    drain();
    expect_irq(1'b1);
    reg_expect(A_STATUS, 32'h10, 32'h1F, "STATUS after a stale copy");
    check_counters();
    u_fabric.hold_replies = 1'b0;

    check_counters();
    reg_write(A_STATUS, 32'h10);
    expect_irq(1'b0);
    reg_expect(A_STATUS, 32'h0, 32'h1F, "STATUS after clearing");
    reg_write(A_DROP_COUNT, 32'h0);
    model.drops = 0;
    check_counters();
  endtask

  // ----------------------------------------------------------------------------
  // Core reset
  // ----------------------------------------------------------------------------

  task automatic check_profiles_kept();
    for (int a = 0; a < PROFILES * STEPS; a++) begin
      if (model.profile_loaded[a]) begin
        reg_expect(13'(8 * a), model.profile_table[a][31:0], '1, $sformatf("PROFILE[%0d] word 0", a));
        reg_expect(13'(8 * a + 4), model.profile_table[a][63:32], '1, $sformatf("PROFILE[%0d] word 1", a));
      end
    end
  endtask

  // A core reset falls at each clk edge in turn around the write of an
  // entry's high word. The entry must read back whole, as before or after
  // the write, or as the high word over the cleared holding register when
  // the access phase began after rst_n fell. Both pipelines must then walk
  // it alike, one context of each parity.
  task automatic profile_commit_case(int trial);
    int unsigned        address;
    logic [ENTRY_W-1:0] previous;
    logic [ENTRY_W-1:0] update;
    logic [ENTRY_W-1:0] found;
    logic [31:0]        unused;
    bit                 error;
    realtime            start;
    realtime            fall;
    realtime            phase;
    string              outcome;

    address = (P_COMMIT + trial) * STEPS;
    previous = make_entry(trial % CHANNELS, trial % ROWS, random_key_mask(), $urandom_range(3), DONE, DONE);
    update   = make_entry((trial + 1) % CHANNELS, (trial + 1) % ROWS, random_key_mask(), $urandom_range(3), DONE, DONE);
    load_entry(P_COMMIT + trial, 0, previous);
    reg_write(13'(8 * address), update[31:0]);

    @(posedge pclk);
    start = $realtime;
    #0.3;
    fork
      apb_access(1'b1, 13'(8 * address + 4), update[63:32], unused, error);
      begin
        #(5.0 + trial * period_ns);
        fall = $realtime;
        core_reset_pulse(3.0);
      end
    join
    phase = u_apb.last_phase;
    enable_after_reset();

    reg_read(13'(8 * address), found[31:0]);
    reg_read(13'(8 * address + 4), found[63:32]);
    if (found === update) begin
      outcome = "written";
    end else if (found === previous && error) begin
      outcome = "not written";
    end else if (found === {update[63:32], 32'h0} && error && phase > fall) begin
      outcome = "written after the reset";
    end else begin
      fail($sformatf("PROFILE[%0d] reads %h after a core reset at %0.0f ps through its high-word write (previous %h, update %h, pslverr %0d)",
                     address, found, fall * 1000.0, previous, update, error));
    end
    $display("profile commit case %0d: rst_n fell %0.2f ns after the write was posted, access phase at pclk edge %0d after the fall, pslverr %0d, %s",
             trial, fall - start, pclk_edges(fall, phase), error, outcome);
    model.write_profile(address, found);
  endtask

  task automatic run_core_reset();
    tag_t tag;

    load_walk_profile(P_WALK);
    load_one_profiles();
    load_hazard_profiles();
    enable_block();

    // Mid-traffic, with requests and replies queued in the fabric
    send_random(60, P_WALK, 1);
    send_random(60, P_ONE, 4);
    wait_edges(180);
    #0.37;
    core_reset_pulse(20.3);
    enable_after_reset();
    check_profiles_kept();
    send_random(20, P_WALK, 1);
    drain();
    check_idle_registers(0);

    // The holding register is cleared by the core reset
    begin
      int unsigned address;
      logic [31:0] high;
      address = (P_SPARE + 1) * STEPS + 3;
      high    = $urandom;
      reg_write(13'(8 * address), $urandom | 32'h1);
      core_reset_pulse(9.7);
      enable_after_reset();
      reg_write(13'(8 * address + 4), high);
      model.write_profile(address, {high, 32'h0});
      check_profiles_kept();
    end

    // Reset after each beat on ctx_in_
    for (int k = 0; k < ROWS; k++) begin
      u_sender.stop_after = u_sender.beats_sent + k + 1;
      send_context(P_ONE + k);
      wait_for(WAIT_BEATS_SENT, u_sender.stop_after, 0, 2000);
      wait_edges(2);
      core_reset_pulse(13.1);
      u_sender.stop_after = -1;
      enable_after_reset();
      send_context(P_TWO);
      drain();
      reg_expect(A_ERROR_COUNT, k < ROWS - 1 ? 1 : 0, 32'hFFFF, "ERROR_COUNT after a cut context");
    end

    // Reset after each beat on res_out_
    for (int k = 0; k < ROWS; k++) begin
      u_receiver.stop_after = u_receiver.taken + k + 1;
      send_context(P_ONE + k);
      send_context(P_ONE + (k + 1) % CHANNELS);
      wait_for(WAIT_BEATS_TAKEN, u_receiver.stop_after, 0, 2000);
      wait_edges(2);
      core_reset_pulse(11.7);
      u_receiver.stop_after = -1;
      wait_for(WAIT_SENDER_IDLE, 0, 0, 4000);
      enable_after_reset();
      send_context(P_TWO);
      drain();
    end

    // Idle channels with stale credit counts
    u_fabric.hold_credits = 1'b1;
    repeat (5) send_context(P_ONE + 0);
    repeat (3) send_context(P_ONE + 1);
    drain();
    reg_expect(A_CREDITS, 32'h8853, 32'hFFFF, "CREDITS with credits held back");
    wait_edges(20);
    core_reset_pulse(15.0);
    enable_after_reset();
    reg_expect(A_CREDITS, 32'h8888, 32'hFFFF, "CREDITS after reset");
    repeat (9) send_context(P_ONE + 0);
    wait_edges(300);
    if (model.count_state(CTX_ISSUE) != 1 || model.count_state(CTX_PENDING) != 0 && u_fabric.taken[0] == 0) begin
      fail($sformatf("with no credit returned, %0d contexts still wait to issue, expected 1",
                     model.count_state(CTX_ISSUE)));
    end
    reg_expect(A_CREDITS, 32'h8880, 32'hFFFF, "CREDITS with all eight used");
    u_fabric.hold_credits = 1'b0;
    drain();

    // First APB access at the sixth pclk edge after rst_n rises, once for
    // each of four phases of the release against pclk. It must not need a
    // retry.
    for (int phase = 0; phase < 4; phase++) begin
      realtime     rise;
      int          edges;
      logic [31:0] unused;
      bit          error;
      @(posedge pclk);
      #0.3;
      rst_n = 1'b0;
      #(40.0 + phase * 2.5);
      rst_n = 1'b1;
      rise  = $realtime;
      repeat (4) @(posedge pclk);
      enable_expected = 1'b1;
      apb_access(1'b1, A_CTRL, 32'h1, unused, error);
      edges = pclk_edges(rise, u_apb.last_phase);
      if (edges != 6) begin
        fail($sformatf("bench: access phase at pclk edge %0d after rst_n rose, not 6", edges));
      end
      $display("first access after a core reset: rst_n rose at %0.0f ps, access phase at %0.0f ps (pclk edge %0d), pslverr %0d",
               rise * 1000.0, u_apb.last_phase * 1000.0, edges, error);
      if (error) begin
        fail($sformatf("CTRL write with its access phase at the sixth pclk edge after rst_n rose (%0.0f ps) ends with pslverr",
                       u_apb.last_phase * 1000.0));
      end
      reg_expect(A_CTRL, 32'h1, 32'h1, "CTRL after the first write following a core reset");
      send_context(P_TWO);
      drain();
    end

    // Core reset at each clk edge around a profile commit, then contexts of
    // both parities on every entry
    for (int trial = 0; trial < 16; trial++) begin
      profile_commit_case(trial);
    end
    for (int trial = 0; trial < 16; trial++) begin
      send_context(P_COMMIT + trial);
      send_context(P_COMMIT + trial);
    end
    drain();

    // Transfers in the first cycle after the reset ends: a stray reply and
    // a context wait at the ports, and APB starts at once
    send_context(P_TWO);
    wait_edges(3);
    rst_n = 1'b0;
    #23.9;
    tag     = '0;
    tag.ctx = 8'd200;
    rst_n   = 1'b1;
    u_fabric.inject(2, tag, random_row(), '1, 1'b1, 0);
    send_context(P_ONE + 2);
    enable_after_reset();
    drain();
    if (model.drops != 1) begin
      fail($sformatf("stray reply at reset release judged %0d drops", model.drops));
    end
    check_idle_registers(32'h10);
  endtask

  // ----------------------------------------------------------------------------
  // APB reset and reset pulses around APB writes
  // ----------------------------------------------------------------------------

  task automatic presetn_pulse(real width_ns);
    presetn = 1'b0;
    #(width_ns);
    presetn = 1'b1;
  endtask

  // An access that begins before the APB internal reset has asserted and
  // released may end with pslverr, so wait past its release
  task automatic presetn_settle();
    repeat (8) @(posedge pclk);
  endtask

  // Rising edges of pclk after t0, up to and including t1
  function automatic int pclk_edges(realtime t0, realtime t1);
    return int'($floor((t1 - 8.37) / 10.0 + 0.0001)) - int'($floor((t0 - 8.37) / 10.0 + 0.0001));
  endfunction

  task automatic overflow_credit(int channel);
    u_fabric.extra_credits[channel]++;
  endtask

  task automatic run_apb_reset();
    logic [31:0] data;
    bit          error;

    load_walk_profile(P_WALK);
    load_one_profiles();
    enable_block();
    reg_write(A_IRQ_ENABLE, 32'h1F);

    // APB reset alone in mid-traffic; the core's registers and traffic go on
    overflow_credit(3);
    wait_edges(20);
    expect_irq(1'b1);
    send_random(80, P_WALK, 1);
    wait_edges(150);
    #0.91;
    presetn_pulse(47.3);
    if (irq !== 1'b0) begin
      fail("irq high with presetn asserted");
    end
    reg_expect(A_CTRL, 32'h1, 32'h1, "CTRL after an APB reset");
    reg_expect(A_IRQ_ENABLE, 32'h1F, 32'h1F, "IRQ_ENABLE after an APB reset");
    expect_irq(1'b1);
    drain();
    reg_write(A_STATUS, 32'h8);
    expect_irq(1'b0);

    // 3 ns APB reset just after a write: CTRL 0 then 1 must end at 1, and a
    // STATUS clear must not repeat over a later overflow
    for (int step = 0; step < 10; step++) begin
      reg_write(A_CTRL, 32'h0);
      enable_expected = 1'b0;
      #(step * 3.7);
      presetn_pulse(3.0);
      presetn_settle();
      enable_expected = 1'b1;
      reg_write(A_CTRL, 32'h1);
      wait_edges(40);
      reg_expect(A_CTRL, 32'h1, 32'h1, "CTRL after a write, an APB reset pulse and a second write");

      overflow_credit(0);
      wait_edges(20);
      reg_write(A_STATUS, 32'h1);
      #(step * 3.7);
      presetn_pulse(3.0);
      overflow_credit(0);
      #20.0;
      overflow_credit(0);
      presetn_settle();
      reg_expect(A_STATUS, 32'h1, 32'h1F, "STATUS overflow set after a clear and an APB reset pulse");
      reg_write(A_STATUS, 32'h1);
      reg_expect(A_STATUS, 32'h0, 32'h1F, "STATUS after clearing");
    end
    send_random(8, P_ONE, 4);
    drain();

    // 3 ns APB reset at points before and through a write that the master
    // holds on the bus. One in flight or begun before the internal reset may
    // complete before it and otherwise ends with pslverr after the release;
    // one begun while the internal reset is asserted is performed.
    u_apb.hold_in_reset = 1'b1;
    for (int step = 0; step < 25; step++) begin
      realtime offset;
      realtime fall;
      int      phase_edges;
      int      ready_edges;
      reg_write(A_IRQ_ENABLE, 32'h0);
      offset = step * 4.3 - 45.0;
      fork
        begin
          if (offset < 0.0) #(-offset);
          apb_access(1'b1, A_IRQ_ENABLE, 32'h15, data, error);
        end
        begin
          if (offset > 0.0) #(offset);
          fall = $realtime;
          presetn_pulse(3.0);
        end
      join
      phase_edges = (u_apb.last_phase <= fall) ? 0 : pclk_edges(fall, u_apb.last_phase);
      ready_edges = pclk_edges(fall, u_apb.last_ready);
      $display("APB write held through presetn: access phase at edge %0d, ends at edge %0d after the fall, pslverr %0d",
               phase_edges, ready_edges, error);
      if (phase_edges <= 2 && ready_edges >= 4 && !error) begin
        fail($sformatf("APB write begun %0d edges after presetn fell at %0.0f ps ends without pslverr %0d edges after it",
                       phase_edges, fall * 1000.0, ready_edges));
      end
      if (phase_edges >= 4 && error) begin
        fail($sformatf("APB write begun %0d edges after presetn fell, in the APB internal reset, ends with pslverr",
                       phase_edges));
      end
      presetn_settle();
      if (phase_edges >= 4) begin
        reg_expect(A_IRQ_ENABLE, 32'h15, 32'h1F, "IRQ_ENABLE after a write begun in the APB reset");
      end
    end
    u_apb.hold_in_reset = 1'b0;
    reg_write(A_IRQ_ENABLE, 32'h0);

    // 3 ns core reset at points through and after a write. An access whose
    // access phase began before rst_n fell is never performed after the
    // reset; one that began later ends with pslverr and may land either side.
    for (int step = 0; step < 16; step++) begin
      realtime fall;
      reg_write(A_IRQ_ENABLE, 32'h0);
      fork
        apb_access(1'b1, A_IRQ_ENABLE, 32'h1F, data, error);
        begin
          #(step * 4.3 + 0.29);
          fall = $realtime;
          core_reset_pulse(3.0);
        end
      join
      if (u_apb.last_end <= fall && error) begin
        fail("APB write that ended before rst_n fell ends with pslverr");
      end
      if (u_apb.last_phase > fall && !error) begin
        fail("APB write whose access phase began after rst_n fell ends without pslverr");
      end
      enable_after_reset();
      if (u_apb.last_phase <= fall) begin
        reg_expect(A_IRQ_ENABLE, 32'h0, 32'h1F, "IRQ_ENABLE after a write and a core reset pulse");
      end
      reg_write(A_IRQ_ENABLE, 32'h0);
    end
    send_random(8, P_ONE, 4);
    send_random(8, P_WALK, 1);
    drain();
  endtask

  // ----------------------------------------------------------------------------
  // APB reset boundary
  // ----------------------------------------------------------------------------

  // presetn falls just after a pclk edge and the APB internal reset asserts
  // at the second edge after the fall. A write that the master holds through
  // the reset has its setup phase at the given edge after the fall. From
  // setup edge 2 on, its access phase begins while the internal reset is
  // asserted, so it must be performed once and end without pslverr.
  task automatic apb_boundary_case(int setup_edge);
    realtime     fall;
    logic [31:0] value;
    logic [31:0] unused;
    bit          error;
    int          phase_edges;
    int          ready_edges;

    value = 32'h1 << (setup_edge % 5) | 32'h10;
    reg_write(A_IRQ_ENABLE, 32'h0);
    u_apb.hold_in_reset = 1'b1;
    @(posedge pclk);
    #0.5;
    fall = $realtime;
    fork
      presetn_pulse(3.0);
      begin
        #(10.0 * (setup_edge - 1) + 1.0);
        apb_access(1'b1, A_IRQ_ENABLE, value, unused, error);
      end
    join
    u_apb.hold_in_reset = 1'b0;
    phase_edges = pclk_edges(fall, u_apb.last_phase);
    ready_edges = pclk_edges(fall, u_apb.last_ready);
    $display("APB reset boundary: setup phase at pclk edge %0d after presetn fell, access phase at %0d, ends at %0d, pslverr %0d",
             setup_edge, phase_edges, ready_edges, error);
    if (phase_edges != setup_edge + 1) begin
      fail($sformatf("bench: access phase at pclk edge %0d after presetn fell, not %0d", phase_edges, setup_edge + 1));
    end
    presetn_settle();
    if (setup_edge == 1 && !error) begin
      fail("APB write whose access phase began before the APB internal reset asserted ends without pslverr after the release");
    end
    if (setup_edge >= 2) begin
      if (error) begin
        fail($sformatf("APB write with its setup phase at pclk edge %0d after presetn fell, its access phase in the APB internal reset, ends with pslverr",
                       setup_edge));
      end
      reg_expect(A_IRQ_ENABLE, value, 32'h1F, "IRQ_ENABLE after a write begun in the APB reset");
    end
  endtask

  task automatic run_apb_boundary();
    load_one_profiles();
    enable_block();
    // Setup phase at the edge of the assertion comes last
    apb_boundary_case(1);
    apb_boundary_case(3);
    apb_boundary_case(4);
    apb_boundary_case(5);
    apb_boundary_case(2);
    reg_write(A_IRQ_ENABLE, 32'h0);
    send_random(8, P_ONE, 4);
    drain();
  endtask

  // ----------------------------------------------------------------------------
  // Credits
  // ----------------------------------------------------------------------------

  // Even contexts issue from pipeline 0 and odd ones from pipeline 1. With
  // both output FIFOs filled behind an exhausted channel, credits returned
  // one per cycle must serve the two pipelines in turn.
  task automatic round_robin_case(int channel);
    longint      taken;
    int unsigned waiting [2];
    int unsigned turns;

    u_fabric.hold_credits = 1'b1;
    taken = u_fabric.taken[channel];
    repeat (3 * CREDITS) send_context(P_ONE + channel);
    wait_for(WAIT_SENDER_IDLE, 0, 0, 4000);
    wait_edges(60);
    if (u_fabric.taken[channel] - taken != CREDITS) begin
      fail($sformatf("channel %0d sent %0d requests on %0d credits", channel, u_fabric.taken[channel] - taken,
                     CREDITS));
    end

    waiting = '{0, 0};
    for (int i = 0; i < model.live(); i++) begin
      if (model.order[i].state == CTX_ISSUE) begin
        waiting[model.order[i].id % 2]++;
      end
    end
    turns = 2 * ((waiting[0] < waiting[1]) ? waiting[0] : waiting[1]);
    if (turns > 2 * REQ_FIFO_DEPTH) begin
      turns = 2 * REQ_FIFO_DEPTH;
    end
    if (turns < 8) begin
      fail($sformatf("round-robin case on channel %0d: only %0d even and %0d odd contexts wait",
                     channel, waiting[0], waiting[1]));
    end

    request_ctx[channel].delete();
    u_fabric.hold_credits = 1'b0;
    drain();
    for (int i = 1; i < turns; i++) begin
      if (request_ctx[channel][i] % 2 == request_ctx[channel][i - 1] % 2) begin
        fail($sformatf("channel %0d request %0d after the credits returned: contexts %0d and %0d both from pipeline %0d",
                       channel, i, request_ctx[channel][i - 1], request_ctx[channel][i],
                       request_ctx[channel][i] % 2));
      end
    end
    $display("round-robin case, channel %0d: %0d even and %0d odd contexts waited, %0d requests alternated",
             channel, waiting[0], waiting[1], turns);
  endtask

  // One channel with no credit and a request waiting: a credit returned at
  // edge e must carry that request, which the fabric takes at e + 2
  task automatic credit_edge_case(int channel);
    longint taken;
    longint credit_edge;

    u_fabric.hold_credits = 1'b1;
    taken = u_fabric.taken[channel];
    repeat (CREDITS + 1) send_context(P_ONE + channel);
    wait_for(WAIT_SENDER_IDLE, 0, 0, 4000);
    wait_edges(60);
    if (u_fabric.taken[channel] - taken != CREDITS) begin
      fail($sformatf("channel %0d sent %0d requests on %0d credits", channel, u_fabric.taken[channel] - taken,
                     CREDITS));
    end

    u_fabric.credit_grants[channel] = 1;
    wait_edges(8);
    credit_edge = u_fabric.last_credit_edge[channel];
    $display("credit edge case, channel %0d: credit at edge %0d, request taken at edge %0d", channel,
             credit_edge, u_fabric.last_take_edge[channel]);
    if (u_fabric.taken[channel] - taken != CREDITS + 1) begin
      fail($sformatf("channel %0d: the waiting request did not use the credit returned at edge %0d", channel,
                     credit_edge));
    end else if (u_fabric.last_take_edge[channel] != credit_edge + 2) begin
      fail($sformatf("channel %0d: credit returned at edge %0d, waiting request taken at edge %0d, expected %0d",
                     channel, credit_edge, u_fabric.last_take_edge[channel], credit_edge + 2));
    end
    u_fabric.hold_credits = 1'b0;
    drain();
  endtask

  task automatic run_credits();
    longint taken [CHANNELS];

    load_one_profiles();
    load_walk_profile(P_WALK);
    enable_block();

    // A credit at the full count, with and without its interrupt enable
    for (int n = 0; n < CHANNELS; n++) begin
      reg_write(A_IRQ_ENABLE, 32'h1F & ~(32'h1 << n));
      overflow_credit(n);
      wait_edges(20);
      reg_expect(A_STATUS, 32'h1 << n, 32'h1F, "STATUS after a credit at the full count");
      expect_irq_stays(1'b0);
      reg_write(A_IRQ_ENABLE, 32'h1F);
      expect_irq(1'b1);
      reg_expect(A_CREDITS, 32'h8888, 32'hFFFF, "CREDITS after a credit at the full count");
      reg_write(A_STATUS, 32'h1 << n);
      expect_irq(1'b0);
    end

    // Credits exhausted on every channel
    u_fabric.hold_credits = 1'b1;
    for (int n = 0; n < CHANNELS; n++) begin
      taken[n] = u_fabric.taken[n];
    end
    for (int i = 0; i < 10; i++) begin
      for (int n = 0; n < CHANNELS; n++) begin
        send_context(P_ONE + n);
      end
    end
    wait_edges(400);
    for (int n = 0; n < CHANNELS; n++) begin
      if (u_fabric.taken[n] - taken[n] != CREDITS) begin
        fail($sformatf("channel %0d sent %0d requests on %0d credits", n, u_fabric.taken[n] - taken[n], CREDITS));
      end
    end
    reg_expect(A_CREDITS, 32'h0000, 32'hFFFF, "CREDITS with every credit used");
    u_fabric.hold_credits = 1'b0;
    drain();

    // A returned credit used at the next edge
    for (int n = 0; n < CHANNELS; n++) begin
      credit_edge_case(n);
    end

    // Both pipelines waiting at one channel
    for (int n = 0; n < CHANNELS; n++) begin
      round_robin_case(n);
    end

    // Slow credit return under load
    u_fabric.credit_min = 10;
    u_fabric.credit_max = 40;
    send_random(120, P_WALK, 1);
    drain();
    u_fabric.credit_min = 1;
    u_fabric.credit_max = 4;
    check_idle_registers(0);
    expect_irq(1'b0);
  endtask

  // ----------------------------------------------------------------------------
  // Back-pressure on every port
  // ----------------------------------------------------------------------------

  task automatic run_pressure();
    load_walk_profile(P_WALK);
    load_walk_profile(P_WALK + 1);
    load_one_profiles();
    enable_block();

    // Result port held until the ring is full
    u_receiver.hold = 1'b1;
    send_random(300, P_ONE, 4);
    wait_edges(1600);
    reg_expect(A_LIVE, CONTEXTS, 32'h1FF, "LIVE with the result port held");
    if (u_sender.idle()) begin
      fail("all contexts taken with the result port held");
    end
    u_receiver.hold = 1'b0;
    drain();

    // Random gaps everywhere and long engine latencies
    u_receiver.gap_percent = 50;
    u_sender.gap_percent   = 30;
    u_fabric.gap_percent   = 40;
    u_fabric.latency_min   = 1;
    u_fabric.latency_max   = 40;
    send_random(200, P_WALK, 2);
    drain(8000);
    u_receiver.gap_percent = 0;
    u_sender.gap_percent   = 0;
    u_fabric.gap_percent   = 0;

    // Replies held, then released in one burst on all channels
    u_fabric.hold_replies = 1'b1;
    send_random(64, P_ONE, 4);
    wait_for(WAIT_PENDING, 64, 0, 4000);
    u_fabric.hold_replies = 1'b0;
    u_fabric.release_all(edge_count + 2);
    drain();

    // The oldest context finishes last with the result port held, so every
    // context behind it is booked as fast as the result FIFO allows
    for (int round = 0; round < 4; round++) begin
      int unsigned head;
      head = next_id(0);
      u_fabric.hold_replies = 1'b1;
      u_receiver.hold       = 1'b1;
      send_random(24, P_ONE, 4);
      wait_for(WAIT_PENDING, 24, 0, 4000);
      for (int k = 1; k < 24; k++) begin
        void'(u_fabric.release_reply((head + k) % CONTEXTS, edge_count + 2));
      end
      wait_edges(60 + 3 * round);
      void'(u_fabric.release_reply(head, edge_count + 2));
      wait_edges(80);
      u_receiver.hold       = 1'b0;
      u_fabric.hold_replies = 1'b0;
      drain();
    end
    check_idle_registers(0);
  endtask

  // ----------------------------------------------------------------------------
  // Register map and profile table
  // ----------------------------------------------------------------------------

  task automatic run_registers();
    logic [12:0] bad_address [8];
    tag_t        tag;

    // Reset values
    reg_expect(A_CTRL, 32'h0, 32'h1, "CTRL reset value");
    reg_expect(A_STATUS, 32'h0, 32'h1F, "STATUS reset value");
    reg_expect(A_IRQ_ENABLE, 32'h0, 32'h1F, "IRQ_ENABLE reset value");
    reg_expect(A_DROP_COUNT, 32'h0, 32'hFFFF, "DROP_COUNT reset value");
    reg_expect(A_ERROR_COUNT, 32'h0, 32'hFFFF, "ERROR_COUNT reset value");
    reg_expect(A_CREDITS, 32'h8888, 32'hFFFF, "CREDITS reset value");
    reg_expect(A_LIVE, 32'h0, 32'h1FF, "LIVE reset value");

    // Read-write fields
    reg_write(A_IRQ_ENABLE, 32'h15);
    reg_expect(A_IRQ_ENABLE, 32'h15, 32'h1F, "IRQ_ENABLE");
    reg_write(A_IRQ_ENABLE, 32'h0A);
    reg_expect(A_IRQ_ENABLE, 32'h0A, 32'h1F, "IRQ_ENABLE");
    reg_write(A_IRQ_ENABLE, 32'hFFFF_FFE0);
    reg_expect(A_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after writing reserved bits");
    reg_write(A_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(A_IRQ_ENABLE, 32'h1F, 32'hFFFF_FFFF, "IRQ_ENABLE with reserved bits");
    reg_write(A_IRQ_ENABLE, 32'h0);
    reg_write(A_CTRL, 32'hFFFF_FFFE);
    reg_expect(A_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after writing reserved bits");
    enable_expected = 1'b1;
    reg_write(A_CTRL, 32'h1);
    reg_expect(A_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL");
    reg_write(A_CTRL, 32'h0);
    enable_expected = 1'b0;
    reg_expect(A_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL");

    // Writes to read-only registers end without error and change nothing
    reg_write(A_CREDITS, 32'h0);
    reg_write(A_LIVE, 32'h1FF);
    reg_expect(A_CREDITS, 32'h8888, 32'hFFFF_FFFF, "CREDITS after a write");
    reg_expect(A_LIVE, 32'h0, 32'hFFFF_FFFF, "LIVE after a write");

    // Unmapped and misaligned addresses
    bad_address = '{13'h101C, 13'h1020, 13'h1FFC, 13'h1002, 13'h1005, 13'h0001, 13'h0806, 13'h0FFF};
    foreach (bad_address[i]) begin
      reg_expect_error(1'b0, bad_address[i]);
      reg_expect_error(1'b1, bad_address[i]);
    end
    reg_expect(A_CTRL, 32'h0, 32'h1, "CTRL after unmapped writes");
    reg_expect(A_IRQ_ENABLE, 32'h0, 32'h1F, "IRQ_ENABLE after unmapped writes");

    // Profile entries, both words, reserved bits included
    for (int i = 0; i < 20; i++) begin
      int unsigned address;
      address = (i == 0) ? 0 : (i == 1) ? PROFILES * STEPS - 1 : $urandom_range(PROFILES * STEPS - 1);
      load_entry(address / STEPS, address % STEPS, {$urandom, $urandom});
    end
    check_profiles_kept();

    // A low word alone stays in the holding register
    begin
      logic [31:0] low;
      logic [31:0] high;
      low  = $urandom;
      high = $urandom;
      load_entry(P_SPARE + 7, 7, {high, low});
      reg_write(13'(8 * ((P_SPARE + 7) * STEPS + 7)), ~low);
      reg_expect(13'(8 * ((P_SPARE + 7) * STEPS + 7)), low, '1, "profile low word before its high word");
      reg_expect(13'(8 * ((P_SPARE + 7) * STEPS + 7) + 4), high, '1, "profile high word before its write");
      reg_write(13'(8 * ((P_SPARE + 7) * STEPS + 7) + 4), ~high);
      model.write_profile((P_SPARE + 7) * STEPS + 7, {~high, ~low});
      check_profiles_kept();
    end

    // Profiles loaded and read back while traffic runs on others
    load_walk_profile(P_WALK);
    load_walk_profile(P_WALK + 1);
    load_one_profiles();
    load_error_profiles();
    enable_block();
    send_random(150, P_WALK, 2);
    for (int p = 0; p < 4; p++) begin
      load_entry(P_SPARE + p, 0, make_entry(p, $urandom_range(3), random_key_mask(), $urandom_range(3), DONE, DONE));
    end
    check_profiles_kept();
    send_random(20, P_SPARE, 4);
    drain();

    // Counters clear on a write
    send_context(P_BAD0);
    tag     = '0;
    tag.ctx = 8'd77;
    u_fabric.inject(1, tag, random_row(), '1, 1'b0, edge_count + 2);
    drain();
    wait_edges(20);
    check_counters();
    reg_write(A_DROP_COUNT, 32'h0);
    reg_write(A_ERROR_COUNT, 32'h0);
    model.drops      = 0;
    model.error_ends = 0;
    check_counters();
    reg_expect(A_STATUS, 32'h10, 32'h1F, "STATUS after a dropped reply");
    reg_write(A_STATUS, 32'h10);
    check_idle_registers(0);
  endtask

  // ----------------------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------------------

  // Each run is its own process, to keep every process small
  bit started   = 1'b0;
  bit test_done = 1'b0;

  initial begin wait (started); if (test_name == "workload")   begin run_workload();   test_done = 1'b1; end end
  initial begin wait (started); if (test_name == "latency")    begin run_latency();    test_done = 1'b1; end end
  initial begin wait (started); if (test_name == "hazards")    begin run_hazards();    test_done = 1'b1; end end
  initial begin wait (started); if (test_name == "queues")     begin run_queues();     test_done = 1'b1; end end
  initial begin wait (started); if (test_name == "errors")     begin run_errors();     test_done = 1'b1; end end
  initial begin wait (started); if (test_name == "replies")    begin run_replies();    test_done = 1'b1; end end
  initial begin wait (started); if (test_name == "core_reset") begin run_core_reset(); test_done = 1'b1; end end
  initial begin wait (started); if (test_name == "apb_reset")  begin run_apb_reset();  test_done = 1'b1; end end
  initial begin wait (started); if (test_name == "credits")    begin run_credits();    test_done = 1'b1; end end
  initial begin wait (started); if (test_name == "pressure")   begin run_pressure();   test_done = 1'b1; end end
  initial begin wait (started); if (test_name == "registers")  begin run_registers();  test_done = 1'b1; end end
  initial begin wait (started); if (test_name == "apb_boundary") begin run_apb_boundary(); test_done = 1'b1; end end

  initial begin
    int unsigned seed;
    real         watchdog_us;

    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    watchdog_us = 40.0;

    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog after %0.1f us", watchdog_us));
      end
    join_none

    bring_up();
    if (!(test_name inside {"workload", "latency", "hazards", "queues", "errors", "replies", "core_reset",
                            "apb_reset", "apb_boundary", "credits", "pressure", "registers"})) begin
      fail($sformatf("unknown test %s", test_name));
    end
    started = 1'b1;
    wait (test_done);

    if (!finished) begin
      finished = 1'b1;
      $display("%s: %0d contexts in, %0d out (%0d with error), %0d requests, %0d replies dropped, %0d edges",
               test_name, model.serial, result_edges.size(), result_errors, requests_seen, model.drops,
               edge_count);
      $display("%s: %0d first requests of a context with sequence 0 on a reused identifier", test_name,
               model.reuse_zero_first);
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
