// SRAM clock gate intent checks

// Counts of the test mode check per bank, which a bench reads to see that the check fired
package tsa_sram_intent_counts;

  typedef struct packed {
    int checks;
    int edges;
    int writes;
    int reads;
  } counts_t;

  counts_t banks[string];

endpackage

module tsa_sram_intent (
  input logic clk,
  input logic macro_clk,
  input logic enable,
  input logic write,
  input logic test_mode
);

  logic  sampled;
  logic  sampled_write;
  logic  sampled_test;
  logic  rose = 1'b0;
  string bank;

  // Register this bank with zero counts
  initial begin
    bank = $sformatf("%m");
    tsa_sram_intent_counts::banks[bank] = '0;
  end

  // Take the enable and test mode that the gate holds at each core clock edge
  always @(posedge clk) begin
    sampled = enable;
    sampled_write = write;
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
      tsa_sram_intent_counts::banks[bank].checks += 1;
      tsa_sram_intent_counts::banks[bank].edges += int'(rose);
      tsa_sram_intent_counts::banks[bank].writes += int'(sampled === 1'b1 && sampled_write === 1'b1);
      tsa_sram_intent_counts::banks[bank].reads += int'(sampled === 1'b1 && sampled_write === 1'b0);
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
  .write     (write),
  .test_mode (test_mode)
);
