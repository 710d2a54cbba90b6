// Reset synchronizer

module tsa_reset_sync #(
  parameter bit DELAYED = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset,
  output logic reset_delayed
);

  logic stage_meta;
  logic stage_sync;
  logic pin_reset;
  logic test_mode_n;
  logic bypass;
  logic sync_kept;

  // Shift in the asserted level
  // Assertion is synchronized as well as release, because the kit has no scan flop with an asynchronous reset.
  always_ff @(posedge clk) begin
    stage_meta <= !rst_n;
    stage_sync <= stage_meta;
  end

  // Pass the pin straight through in test mode
  // The bypass is built from kit cells, so that synthesis cannot merge it into the logic behind it. With
  // test_mode held low, the AND gate then blocks the raw pin in timing and crossing analysis.
  INVx1_ASAP7_75t_R u_pin_inverter (.A(rst_n), .Y(pin_reset));
  INVx1_ASAP7_75t_R u_test_inverter (.A(test_mode), .Y(test_mode_n));
  AND2x2_ASAP7_75t_R u_bypass (.A(test_mode), .B(pin_reset), .Y(bypass));
  AND2x2_ASAP7_75t_R u_sync_select (.A(test_mode_n), .B(stage_sync), .Y(sync_kept));
  OR2x2_ASAP7_75t_R u_reset (.A(bypass), .B(sync_kept), .Y(reset));

  // Add a third stage where the logic must reset a cycle after its outputs
  if (DELAYED) begin : g_delayed
    logic stage_delayed;
    logic delayed_kept;

    always_ff @(posedge clk) begin
      stage_delayed <= stage_sync;
    end

    AND2x2_ASAP7_75t_R u_delayed_select (.A(test_mode_n), .B(stage_delayed), .Y(delayed_kept));
    OR2x2_ASAP7_75t_R u_reset_delayed (.A(bypass), .B(delayed_kept), .Y(reset_delayed));
  end else begin : g_direct
    assign reset_delayed = reset;
  end

endmodule
