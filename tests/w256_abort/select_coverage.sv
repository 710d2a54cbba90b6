// Read select coverage of the 256-bit window

module select_coverage (
  input logic       clk,
  input logic       macro_read,
  input logic [2:0] macro_read_bank,
  input logic [1:0] macro_read_quarter,
  input logic       label_macro_read,
  input logic [3:0] label_macro_read_slot,
  input logic       label_macro_read_half
);

  longint sample_hits [8][4];
  longint label_hits [16][2];

  initial begin
    for (int bank = 0; bank < 8; bank++) begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        sample_hits[bank][quarter] = 0;
      end
    end
    for (int slot = 0; slot < 16; slot++) begin
      for (int half = 0; half < 2; half++) begin
        label_hits[slot][half] = 0;
      end
    end
  end

  // Count the selects of every valid read
  always @(posedge clk) begin
    if (macro_read === 1'b1) begin
      sample_hits[macro_read_bank][macro_read_quarter]++;
    end
    if (label_macro_read === 1'b1) begin
      label_hits[label_macro_read_slot][label_macro_read_half]++;
    end
  end

  final begin
    for (int bank = 0; bank < 8; bank++) begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        $display("select coverage: sample bank %0d quarter %0d hits %0d", bank, quarter,
                 sample_hits[bank][quarter]);
      end
    end
    for (int slot = 0; slot < 16; slot++) begin
      for (int half = 0; half < 2; half++) begin
        $display("select coverage: label slot %0d half %0d hits %0d", slot, half, label_hits[slot][half]);
      end
    end
  end

endmodule

bind tsa_window select_coverage u_select_coverage (
  .clk                   (clk),
  .macro_read            (macro_read),
  .macro_read_bank       (macro_read_bank),
  .macro_read_quarter    (macro_read_quarter),
  .label_macro_read      (label_macro_read),
  .label_macro_read_slot (label_macro_read_slot),
  .label_macro_read_half (label_macro_read_half)
);
