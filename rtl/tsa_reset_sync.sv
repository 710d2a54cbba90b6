// Reset synchronizer

module tsa_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic stage_meta;
  logic stage_sync;

  // Shift in the asserted level
  // Assertion is synchronized as well as release, because the kit has no scan flop with an asynchronous reset.
  always_ff @(posedge clk) begin
    stage_meta <= !rst_n;
    stage_sync <= stage_meta;
  end

  // Bypass for scan
  assign reset = test_mode ? !rst_n : stage_sync;

endmodule
