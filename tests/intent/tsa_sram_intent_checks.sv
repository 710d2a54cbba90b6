// SRAM clock gate intent checks

module tsa_sram_intent (
  input logic clk,
  input logic macro_clk,
  input logic enable,
  input logic test_mode
);

  logic sampled;
  logic sampled_test;
  logic rose = 1'b0;

  // Take the enable and test mode that the gate holds at each core clock edge
  always @(posedge clk) begin
    sampled = enable;
    sampled_test = test_mode;
  end

  always @(posedge macro_clk) begin
    rose = 1'b1;
  end

  // Compare the macro's edge with its enable half a cycle later
  // A gate held open or shut changes only power or a repeated read word, which the ports may not show. In test
  // mode the gate must pass every edge. An enable still unknown at power-up is skipped.
  always @(negedge clk) begin
    if (sampled_test === 1'b1) begin
      macro_clock_in_test: assert (rose)
        else $error("intent macro_clock_in_test: %m saw no macro clock edge in test mode");
    end else if (sampled_test === 1'b0 && !$isunknown(sampled)) begin
      macro_clock_on_access: assert (rose == sampled)
        else $error("intent macro_clock_on_access: %m gave the macro %0s clock edge with the enable %b",
                    rose ? "a" : "no", sampled);
    end
    rose = 1'b0;
  end

endmodule

bind tsa_sram tsa_sram_intent u_sram_intent (
  .clk       (clk),
  .macro_clk (macro_clk),
  .enable    (enable),
  .test_mode (test_mode)
);
