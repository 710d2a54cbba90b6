// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN_BITS = 512;
  localparam realtime HALF_PERIOD = 5.0;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         fabric_clk = 1'b0;
  logic         fabric_rst_n = 1'b1;
  logic         cap_valid = 1'b0;
  logic         cap_ready;
  logic [127:0] cap_data = '0;
  logic         lbl_valid = 1'b0;
  logic         lbl_ready;
  logic [15:0]  lbl_data = '0;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = '0;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [31:0]  hwdata = '0;
  logic         hready = 1'b1;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         irq_done;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  int length [CHAINS];
  int inverted [CHAINS];
  int mismatches [CHAINS];
  int compared [CHAINS];
  bit pattern [CHAINS][];
  int longest;
  int cycles;
  int failed;

  hessian_tsa dut (.*);

  // Run both clocks at 10 ns
  always #HALF_PERIOD core_clk = !core_clk;
  always #HALF_PERIOD fabric_clk = !fabric_clk;

  initial begin
    // Read each chain's length and inversion
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain])) begin
        $fatal(1, "scan_shift: FAIL, no length or inversion given for chain %0d", chain);
      end
      if (length[chain] < 1) begin
        $fatal(1, "scan_shift: FAIL, chain %0d has length %0d", chain, length[chain]);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    cycles = longest + PATTERN_BITS;

    // Draw a pattern for every chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[cycles];
      for (int cycle = 0; cycle < cycles; cycle++) begin
        pattern[chain][cycle] = $urandom_range(0, 1);
      end
    end
    $display("scan_shift: shifting %0d cycles at 10 ns, %0d bits through each chain after its fill", cycles,
             PATTERN_BITS);

    // Shift, checking each output bit against the input bit one chain length earlier
    // Inputs change and outputs are read at the falling edge, half a period away from the rising one.
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][0];
    end
    for (int cycle = 1; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][cycle - length[chain]] ^ inverted[chain][0])) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("scan_shift: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                       pattern[chain][cycle - length[chain]] ^ inverted[chain][0]);
            end
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
      if (cycle % 250 == 0) begin
        $display("scan_shift: cycle %0d of %0d", cycle, cycles);
      end
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d, %0d flops, %s, %0d bits compared, %0d mismatches: %s", chain, length[chain],
               inverted[chain] ? "inverted" : "not inverted", compared[chain], mismatches[chain],
               (mismatches[chain] == 0 && compared[chain] > 0) ? "PASS" : "FAIL");
      if (mismatches[chain] != 0 || compared[chain] == 0) begin
        failed++;
      end
    end
    $display("scan_shift: %0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0) begin
      $error("scan_shift: FAIL, %0d of %0d chains do not shift", failed, CHAINS);
    end
    $finish;
  end

endmodule
