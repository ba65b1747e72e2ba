// ----------------------------------------------------------------------------
// lks_reply_in.sv
// Reply port register with one skid entry
// ----------------------------------------------------------------------------

module lks_reply_in
  import lks_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              rst_early,
  input  logic              scan_en,

  // Reply port
  input  logic              rpl_valid,
  output logic              rpl_ready,
  input  logic [DATA_W-1:0] rpl_data,
  input  logic [MASK_W-1:0] rpl_mask,
  input  logic              rpl_hit,
  input  logic [TAG_W-1:0]  rpl_tag,

  // Oldest reply held
  output logic              head_valid,
  output logic [DATA_W-1:0] head_data,
  output logic [MASK_W-1:0] head_mask,
  output logic              head_hit,
  output tag_t              head_tag,
  output logic              head_stale,
  input  logic              head_take,

  // Reply waiting in the skid entry, checked every cycle
  output logic              skid_held,
  output tag_t              skid_tag,
  input  logic              skid_stale
);

  localparam int PAYLOAD_W = DATA_W + MASK_W + 1 + TAG_W;

  logic                 port_valid;
  logic                 skid_valid;
  logic [PAYLOAD_W-1:0] port_payload;
  logic [PAYLOAD_W-1:0] skid_payload;
  logic [PAYLOAD_W-1:0] incoming;
  logic                 accept;
  logic                 port_free;
  logic                 port_load;
  logic                 skid_load;
  logic                 port_valid_next;
  logic                 skid_valid_next;
  logic                 port_clk;
  logic                 skid_clk;
  logic                 ready_q;
  logic                 skid_failed;
  logic                 port_failed;

  assign rpl_ready = ready_q;
  assign incoming  = {rpl_data, rpl_mask, rpl_hit, rpl_tag};
  assign accept    = rpl_valid & rpl_ready;
  assign port_free = ~port_valid | head_take;

  // Port register refills from the skid entry first to keep channel order
  assign port_load = port_free & (skid_valid | accept);
  assign skid_load = accept & (skid_valid | ~port_free);

  always_comb begin
    port_valid_next = port_valid;
    skid_valid_next = skid_valid;
    if (port_free) begin
      port_valid_next = skid_valid | accept;
      skid_valid_next = skid_valid & accept;
    end else if (accept) begin
      skid_valid_next = 1'b1;
    end
  end

  // Control
  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      port_valid <= port_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  // A reply can wait in the skid entry while its context makes further
  // requests, and its sequence bit can then match again. A failed check is
  // therefore kept with the entry and carried into the port register.
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_failed <= 1'b0;
      port_failed <= 1'b0;
    end else begin
      if (skid_load) begin
        skid_failed <= 1'b0;
      end else if (skid_valid) begin
        skid_failed <= skid_failed | skid_stale;
      end
      if (port_load) begin
        port_failed <= skid_valid & (skid_failed | skid_stale);
      end
    end
  end

  // Port register, cleared one cycle ahead of the reset, so the port is
  // closed from the first reset cycle
  always_ff @(posedge clk) begin
    if (rst || rst_early) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ~skid_valid_next;
    end
  end

  // Payload registers
  lks_clock_gate u_cg_port (
    .clk         (clk),
    .enable      (port_load | rst),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  lks_clock_gate u_cg_skid (
    .clk         (clk),
    .enable      (skid_load | rst),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge port_clk) begin
    port_payload <= skid_valid ? skid_payload : incoming;
  end

  always_ff @(posedge skid_clk) begin
    skid_payload <= incoming;
  end

  assign head_valid = port_valid;
  assign head_stale = port_failed;
  assign {head_data, head_mask, head_hit, head_tag} = port_payload;

  assign skid_held = skid_valid;
  assign skid_tag  = skid_payload[TAG_W-1:0];

  // Assertions
  a_no_overflow: assert property (@(posedge clk) disable iff (rst)
    !(accept & skid_valid & ~port_free));

endmodule
