// ----------------------------------------------------------------------------
// lks_reset_sync.sv
// Reset synchronizer with timed assertion
// ----------------------------------------------------------------------------

module lks_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst,
  output logic rst_early
);

  logic meta;
  logic sync;
  logic released;
  logic pipe1;
  logic pipe2;

  // Asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync <= meta;
    end
  end

  // Test mode bypasses meta and sync. pipe1 and pipe2 stay off the scan
  // chains, so the pin still reaches rst through them, two edges late.
  assign released = test_mode ? rst_n_async : sync;

  // Two plain stages, so that assertion is a timed path as well
  always_ff @(posedge clk) begin
    pipe1 <= !released;
    pipe2 <= pipe1;
  end

  // Port registers clear on rst_early, so they are low from the first
  // cycle of rst without a gate after the register
  assign rst       = pipe2;
  assign rst_early = pipe1;

endmodule
