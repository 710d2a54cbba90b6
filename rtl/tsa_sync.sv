// Two-flop synchronizer

module tsa_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage_meta;
  logic [WIDTH-1:0] stage_sync;

  // Resample into this clock
  always_ff @(posedge clk) begin
    stage_meta <= d;
    stage_sync <= stage_meta;
  end

  assign q = stage_sync;

endmodule
