// ----------------------------------------------------------------------------
// lks_ref_model.sv
// Reference model of the lookup scheduler
// ----------------------------------------------------------------------------

package lks_ref_model;

  import lks_pkg::*;

  typedef enum int {
    CTX_ISSUE,
    CTX_PENDING,
    CTX_ENDED
  } ctx_state_e;

  // Byte mask to bit mask
  function automatic logic [DATA_W-1:0] expand_mask(logic [MASK_W-1:0] mask);
    logic [DATA_W-1:0] bits;
    for (int i = 0; i < MASK_W; i++) begin
      bits[8*i +: 8] = {8{mask[i]}};
    end
    return bits;
  endfunction

  // Next-step field points forward from step
  function automatic bit next_forward(logic [STEP_W-1:0] next, int unsigned step);
    return next[3] || (int'(next[2:0]) > int'(step));
  endfunction

  // ----------------------------------------------------------------------------
  // One packet context
  // ----------------------------------------------------------------------------

  class lks_context;
    int unsigned       serial;
    int unsigned       id;
    int unsigned       profile;
    logic [DATA_W-1:0] rows [ROWS];
    int unsigned       step;
    ctx_state_e        state;
    bit                error;
    bit                framing_error;
    bit                seq;
    int unsigned       requests;
    int unsigned       beats_out;

    // Request due in CTX_ISSUE
    int unsigned       engine;
    logic [DATA_W-1:0] key;
    tag_t              tag;

    // Edge at which the context last became ready, and what made it ready
    longint            ready_edge;
    bit                ready_by_reply;
    int unsigned       ready_channel;
    longint            request_edge;
  endclass

  // ----------------------------------------------------------------------------
  // Block model
  // ----------------------------------------------------------------------------

  class lks_model;

    // Profile table as software wrote it
    logic [ENTRY_W-1:0] profile_table [PROFILES*STEPS];
    bit                 profile_loaded [PROFILES*STEPS];

    // Contexts by identifier and in arrival order
    lks_context         by_id [CONTEXTS];
    lks_context         order [$];

    // Sequence bit of each identifier, kept from one context to the next
    bit                 id_seq [CONTEXTS];
    int unsigned        next_id;
    int unsigned        serial;

    // Ingress framing
    int unsigned        beat_count;
    bit                 dropping;
    int unsigned        frame_profile;
    logic [DATA_W-1:0]  frame_rows [ROWS];

    // Counters since the last core reset or clear
    int unsigned        drops;
    int unsigned        error_ends;
    int unsigned        contexts_in;
    int unsigned        contexts_out;
    int unsigned        requests_seen;
    int unsigned        replies_taken;
    int unsigned        reuse_zero_first;

    // Results of the last request check, for latency figures
    longint             last_latency;
    bit                 last_first;
    int unsigned        last_reply_channel;
    int unsigned        last_bank;

    function new();
      for (int i = 0; i < PROFILES*STEPS; i++) begin
        profile_loaded[i] = 1'b0;
        profile_table[i]  = '0;
      end
      core_reset();
    endfunction

    // Core reset keeps the profile table
    function void core_reset();
      for (int i = 0; i < CONTEXTS; i++) begin
        by_id[i]  = null;
        id_seq[i] = 1'b0;
      end
      order.delete();
      next_id          = 0;
      beat_count       = 0;
      dropping         = 1'b0;
      frame_profile    = 0;
      drops            = 0;
      error_ends       = 0;
      contexts_in      = 0;
      contexts_out     = 0;
      requests_seen    = 0;
      replies_taken    = 0;
      reuse_zero_first = 0;
    endfunction

    function void write_profile(int unsigned address, logic [ENTRY_W-1:0] entry);
      profile_table[address]  = entry;
      profile_loaded[address] = 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // Step entry and readiness
    // ------------------------------------------------------------------------

    // Evaluates the step that the context has just reached, as the issue
    // pipeline does at I2. Returns an error text for a bench fault.
    function string enter_step(lks_context c, int unsigned step, longint at_edge);
      profile_entry_t entry;
      int unsigned    address;

      address = c.profile * STEPS + step;
      c.step  = step;
      if (!profile_loaded[address]) begin
        return $sformatf("bench: profile %0d step %0d reached but never loaded", c.profile, step);
      end
      entry = profile_entry_t'(profile_table[address]);

      if (!entry.valid || !next_forward(entry.next_hit, step) || !next_forward(entry.next_miss, step)) begin
        end_context(c, 1'b1);
        return "";
      end

      c.state         = CTX_ISSUE;
      c.engine        = entry.engine;
      c.key           = c.rows[entry.key_row] & expand_mask(entry.key_mask);
      c.tag.ctx       = c.id[CTX_W-1:0];
      c.tag.row       = entry.result_row;
      c.tag.next_hit  = entry.next_hit;
      c.tag.next_miss = entry.next_miss;
      c.tag.seq       = 1'b0;
      c.ready_edge    = at_edge;
      return "";
    endfunction

    function void end_context(lks_context c, bit error);
      c.state = CTX_ENDED;
      c.error = error;
      if (error) begin
        error_ends++;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Context input
    // ------------------------------------------------------------------------

    function string context_beat(logic [DATA_W-1:0] data, logic [PROFILE_W-1:0] profile,
                                 bit last, longint at_edge);
      if (dropping) begin
        if (last) begin
          dropping = 1'b0;
        end
        return "";
      end

      if (beat_count == 0) begin
        frame_profile = profile;
      end
      frame_rows[beat_count] = data;

      if (last && beat_count < ROWS - 1) begin
        beat_count = 0;
        return allocate(1'b1, at_edge);
      end
      if (beat_count == ROWS - 1) begin
        beat_count = 0;
        if (!last) begin
          dropping = 1'b1;
        end
        return allocate(!last, at_edge);
      end
      beat_count++;
      return "";
    endfunction

    function string allocate(bit framing_error, longint at_edge);
      lks_context c;

      if (by_id[next_id] != null && by_id[next_id].state != CTX_ENDED) begin
        return $sformatf("context taken into identifier %0d, which context %0d still holds",
                         next_id, by_id[next_id].serial);
      end

      c               = new();
      c.serial        = serial;
      c.id            = next_id;
      c.profile       = frame_profile;
      c.rows          = frame_rows;
      c.framing_error = framing_error;
      c.requests      = 0;
      c.beats_out     = 0;
      c.ready_by_reply = 1'b0;
      serial++;
      next_id = (next_id + 1) % CONTEXTS;
      by_id[c.id] = c;
      order.push_back(c);
      contexts_in++;

      if (framing_error) begin
        end_context(c, 1'b1);
        return "";
      end
      return enter_step(c, 0, at_edge);
    endfunction

    // ------------------------------------------------------------------------
    // Requests
    // ------------------------------------------------------------------------

    function string request(int unsigned channel, logic [DATA_W-1:0] data, tag_t tag, longint at_edge);
      lks_context c;

      c = by_id[tag.ctx];
      if (c == null || c.state != CTX_ISSUE) begin
        return $sformatf("request on channel %0d for context %0d, which has no request due (tag %h)",
                         channel, tag.ctx, tag);
      end
      if (channel != c.engine) begin
        return $sformatf("context %0d step %0d: request on channel %0d, expected %0d",
                         c.id, c.step, channel, c.engine);
      end
      if (tag.row != c.tag.row || tag.next_hit != c.tag.next_hit || tag.next_miss != c.tag.next_miss) begin
        return $sformatf("context %0d step %0d: tag %h, expected row %0d hit %h miss %h",
                         c.id, c.step, tag, c.tag.row, c.tag.next_hit, c.tag.next_miss);
      end
      if (tag.seq != !id_seq[c.id]) begin
        return $sformatf("context %0d step %0d: sequence bit %0d, expected %0d after %0d on identifier %0d",
                         c.id, c.step, tag.seq, !id_seq[c.id], id_seq[c.id], c.id);
      end
      if (data !== c.key) begin
        return $sformatf("context %0d step %0d: key %h, expected %h", c.id, c.step, data, c.key);
      end

      if (c.requests == 0 && !tag.seq) begin
        reuse_zero_first++;
      end
      last_latency       = at_edge - c.ready_edge;
      last_first         = (c.requests == 0);
      last_reply_channel = c.ready_channel;
      last_bank          = c.id % BANKS;
      id_seq[c.id]       = tag.seq;
      c.seq              = tag.seq;
      c.requests++;
      c.request_edge     = at_edge;
      c.state            = CTX_PENDING;
      requests_seen++;
      return "";
    endfunction

    // ------------------------------------------------------------------------
    // Replies of one cycle
    // ------------------------------------------------------------------------

    // Every reply is judged at the edge that takes it at the port, against
    // the state before that edge, however long it then waits in the block.
    // Of those that pass for one context, the lowest channel's is taken, so
    // a stale copy on a lower channel does not shadow the genuine reply.
    function string reply_cycle(bit valid [CHANNELS], logic [DATA_W-1:0] data [CHANNELS],
                                logic [MASK_W-1:0] mask [CHANNELS], bit hit [CHANNELS],
                                tag_t tag [CHANNELS], longint at_edge, output bit dropped [CHANNELS]);
      bit    passed [CHANNELS];
      string message;

      // Pending and sequence checks
      for (int n = 0; n < CHANNELS; n++) begin
        lks_context c;
        c         = by_id[tag[n].ctx];
        passed[n] = valid[n] && c != null && c.state == CTX_PENDING && tag[n].seq == c.seq;
      end

      // Lowest passing channel per context
      message = "";
      for (int n = 0; n < CHANNELS; n++) begin
        bit         duplicate;
        lks_context c;

        dropped[n] = 1'b0;
        if (!valid[n]) begin
          continue;
        end
        duplicate = 1'b0;
        for (int m = 0; m < n; m++) begin
          if (passed[m] && tag[m].ctx == tag[n].ctx) begin
            duplicate = 1'b1;
          end
        end
        if (!passed[n] || duplicate) begin
          dropped[n] = 1'b1;
          drops++;
          continue;
        end

        c = by_id[tag[n].ctx];
        replies_taken++;
        c.rows[tag[n].row] = (c.rows[tag[n].row] & ~expand_mask(mask[n])) | (data[n] & expand_mask(mask[n]));
        begin
          logic [STEP_W-1:0] next;
          next = hit[n] ? tag[n].next_hit : tag[n].next_miss;
          if (next[3]) begin
            end_context(c, 1'b0);
          end else begin
            message = enter_step(c, next[2:0], at_edge);
            c.ready_by_reply = 1'b1;
            c.ready_channel  = n;
            if (message != "") begin
              return message;
            end
          end
        end
      end
      return message;
    endfunction

    // ------------------------------------------------------------------------
    // Results, in arrival order
    // ------------------------------------------------------------------------

    function string result_beat(logic [DATA_W-1:0] data, bit last, bit error);
      lks_context c;

      if (order.size() == 0) begin
        return "result beat with no context in the block";
      end
      c = order[0];
      if (c.state != CTX_ENDED) begin
        return $sformatf("result beat for context %0d (serial %0d) before it ended, state %s step %0d",
                         c.id, c.serial, c.state.name(), c.step);
      end
      if (last != (c.beats_out == ROWS - 1)) begin
        return $sformatf("context %0d result beat %0d: last %0d", c.id, c.beats_out, last);
      end
      if (error != c.error) begin
        return $sformatf("context %0d result beat %0d: error %0d, expected %0d",
                         c.id, c.beats_out, error, c.error);
      end
      if (!c.framing_error && data !== c.rows[c.beats_out]) begin
        return $sformatf("context %0d result beat %0d: data %h, expected %h",
                         c.id, c.beats_out, data, c.rows[c.beats_out]);
      end
      c.beats_out++;
      if (last) begin
        void'(order.pop_front());
        if (by_id[c.id] == c) begin
          by_id[c.id] = null;
        end
        contexts_out++;
      end
      return "";
    endfunction

    // ------------------------------------------------------------------------
    // Queries for the bench
    // ------------------------------------------------------------------------

    function int unsigned live();
      return order.size();
    endfunction

    function int unsigned count_state(ctx_state_e state);
      int unsigned count;
      count = 0;
      foreach (order[i]) begin
        if (order[i].state == state) begin
          count++;
        end
      end
      return count;
    endfunction

    function lks_context find(int unsigned id);
      return by_id[id];
    endfunction

    function bit framing_idle();
      return beat_count == 0 && !dropping;
    endfunction

  endclass

endpackage
