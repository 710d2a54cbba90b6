// Four-state reset testbench
`timescale 1ns/1ps

module xcheck_tb;

  localparam realtime CORE_HALF_PERIOD = 0.45714;
  localparam realtime FABRIC_HALF_PERIOD = 1.25;
  localparam realtime RESET_LENGTH = 20.0;
  localparam realtime DRIVE_DELAY = 0.1;
  localparam int SETTLE_CYCLES = 5;
  localparam logic [11:0] STATUS = 12'h00C;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         fabric_rst_n = 1'b0;
  logic         cap_valid = 1'b0;
  logic         cap_ready;
  logic [127:0] cap_data = '0;
  logic         lbl_valid = 1'b0;
  logic         lbl_ready;
  logic [15:0]  lbl_data = '0;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [31:0]  hwdata = '0;
  logic         hready = 1'b1;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         irq_done;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  bit checking = 1'b0;
  int core_checks;
  int fabric_checks;
  int unknowns;
  logic [31:0] status_value;

  hessian_tsa dut (.*);

  // Run both clocks at their functional periods
  always #CORE_HALF_PERIOD core_clk = !core_clk;
  always #FABRIC_HALF_PERIOD fabric_clk = !fabric_clk;

  // Check the core's control outputs in the middle of every core cycle
  always @(negedge core_clk) begin
    if (checking) begin
      core_checks++;
      if ($isunknown({cap_ready, lbl_ready})) begin
        unknowns++;
        if (unknowns <= 5) begin
          $display("xcheck: %0.1f ns: cap_ready %b, lbl_ready %b", $realtime, cap_ready, lbl_ready);
        end
      end
    end
  end

  // Check the bus's control outputs in the middle of every fabric cycle
  always @(negedge fabric_clk) begin
    if (checking) begin
      fabric_checks++;
      if ($isunknown({hreadyout, hresp, irq_done})) begin
        unknowns++;
        if (unknowns <= 5) begin
          $display("xcheck: %0.1f ns: hreadyout %b, hresp %b, irq_done %b", $realtime, hreadyout, hresp, irq_done);
        end
      end
    end
  end

  // Read one register as a single AHB-Lite transfer
  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    @(posedge fabric_clk);
    #DRIVE_DELAY;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = 1'b0;
    hsize = 3'd2;

    // Leave the address phase and wait for the slave in the data phase
    @(posedge fabric_clk);
    #DRIVE_DELAY;
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = '0;
    for (int wait_cycle = 0; wait_cycle < 16; wait_cycle++) begin
      @(negedge fabric_clk);
      if (hreadyout === 1'b1) begin
        value = hrdata;
        @(posedge fabric_clk);
        #DRIVE_DELAY;
        hready = 1'b1;
        return;
      end
      hready = hreadyout;
    end
    $error("xcheck: FAIL, the read of 0x%03h got no response in 16 fabric cycles", address);
    $finish;
  endtask

  initial begin
    // Hold both resets for their minimum length with the clocks running
    $display("xcheck: both resets asserted for %0.1f ns, test_mode and scan_en low", RESET_LENGTH);
    #RESET_LENGTH;
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    $display("xcheck: both resets released at %0.1f ns", $realtime);

    // Start checking once the slower domain has left reset
    repeat (SETTLE_CYCLES) @(posedge fabric_clk);
    checking = 1'b1;
    $display("xcheck: %0.1f ns: checking cap_ready %b, lbl_ready %b, hreadyout %b, hresp %b, irq_done %b", $realtime,
             cap_ready, lbl_ready, hreadyout, hresp, irq_done);

    // Read STATUS and keep checking
    repeat (10) @(posedge fabric_clk);
    read_register(STATUS, status_value);
    $display("xcheck: %0.1f ns: STATUS read as %h", $realtime, status_value);
    repeat (10) @(posedge fabric_clk);
    $display("xcheck: %0.1f ns: after the read, cap_ready %b, lbl_ready %b, hreadyout %b, hresp %b, irq_done %b",
             $realtime, cap_ready, lbl_ready, hreadyout, hresp, irq_done);

    // Report
    $display("xcheck: %0d core and %0d fabric cycles checked, %0d with an unknown control output", core_checks,
             fabric_checks, unknowns);
    if (unknowns != 0 || core_checks == 0 || fabric_checks == 0) begin
      $error("xcheck: FAIL, a control output is unknown after reset");
    end else begin
      $display("xcheck: PASS");
    end
    $finish;
  end

endmodule
