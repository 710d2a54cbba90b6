// Bus responses cut by a fabric reset testbench
`timescale 1ns/1ps

module bus_reset_tb #(
  parameter int LANES = 6
);

  // The core period is 914 ps, the period at 1.09375 GHz rounded to the simulator's 1 ps step.
  localparam int      CORE_HALF_PS     = 457;
  localparam int      FABRIC_HALF_PS   = 1250;
  localparam int      CORE_PERIOD_PS   = 2 * CORE_HALF_PS;
  localparam int      FABRIC_PERIOD_PS = 2 * FABRIC_HALF_PS;
  localparam longint  RESET_LENGTH_PS  = 20000;
  localparam realtime DRIVE_DELAY      = 0.1;

  localparam int TRANSFERS = 256;

  localparam logic [11:0] ADDRESS_ID         = 12'h000;
  localparam logic [11:0] ADDRESS_CAPS       = 12'h004;
  localparam logic [11:0] ADDRESS_CTRL       = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS     = 12'h00C;
  localparam logic [11:0] ADDRESS_PASS_COUNT = 12'h020;
  localparam logic [11:0] ADDRESS_STEP_SHIFT = 12'h028;

  localparam logic [31:0] ID_VALUE           = 32'h5453_4131;
  localparam logic [31:0] STATUS_BUSY        = 32'h1;
  localparam logic [31:0] CTRL_ANALYZE       = 32'h2;
  localparam logic [31:0] PASS_COUNT_RESET   = 32'd1;
  localparam logic [31:0] STEP_SHIFT_RESET   = 32'd12;
  localparam logic [31:0] STEP_SHIFT_WRITTEN = 32'd9;

  // Outcomes of the access under test
  localparam int OUTCOME_ERROR      = 0;
  localparam int OUTCOME_HELD_ERROR = 1;
  localparam int OUTCOME_HELD_OKAY  = 2;
  localparam int OUTCOME_OKAY       = 3;

  logic         core_clk;
  logic         core_rst_n;
  logic         fabric_clk;
  logic         fabric_rst_n;
  logic         cap_valid;
  logic         cap_ready;
  logic [127:0] cap_data;
  logic         lbl_valid;
  logic         lbl_ready;
  logic [15:0]  lbl_data;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         irq_done;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  // Scenario settings
  string        access_kind;
  int           fabric_offset_ps;
  int           reset_at;
  int           reset_offset_ps;
  longint       reset_length_ps;
  int           errors;

  int           fabric_edge;
  int           access_edge;
  longint       window_from_ps;
  longint       window_to_ps;

  // Bus program and the monitor's record of each transfer
  bit           transfer_write [TRANSFERS];
  logic [11:0]  transfer_address [TRANSFERS];
  logic [2:0]   transfer_size [TRANSFERS];
  logic [31:0]  transfer_data [TRANSFERS];
  int           transfer_earliest [TRANSFERS];
  bit           transfer_filler [TRANSFERS];
  int           transfer_edge [TRANSFERS];
  int           transfer_end [TRANSFERS];
  int           transfer_waits [TRANSFERS];
  int           transfer_first_errors [TRANSFERS];
  bit           transfer_error [TRANSFERS];
  bit           transfer_sent [TRANSFERS];
  logic [31:0]  transfer_read_data [TRANSFERS];
  bit           transfer_complete [TRANSFERS];
  int           queued;
  int           next_transfer;
  int           address_index;
  int           data_index;
  bit           data_phase;
  bit           error_open;
  logic         seen_readyout;
  logic         seen_response;
  logic [31:0]  seen_read_data;

  // Generate the clocks
  initial begin
    core_clk = 1'b0;
    forever begin
      #(CORE_HALF_PS / 1000.0);
      core_clk = 1'b1;
      #(CORE_HALF_PS / 1000.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    fabric_clk = 1'b0;
    fabric_edge = 0;
    if (!$value$plusargs("fabric_offset_ps=%d", fabric_offset_ps)) fabric_offset_ps = 300;
    #(fabric_offset_ps / 1000.0);
    forever begin
      fabric_edge++;
      fabric_clk = 1'b1;
      #(FABRIC_HALF_PS / 1000.0);
      fabric_clk = 1'b0;
      #(FABRIC_HALF_PS / 1000.0);
    end
  end

  hessian_tsa #(
    .LANES (LANES)
  ) dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .cap_valid    (cap_valid),
    .cap_ready    (cap_ready),
    .cap_data     (cap_data),
    .lbl_valid    (lbl_valid),
    .lbl_ready    (lbl_ready),
    .lbl_data     (lbl_data),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .irq_done     (irq_done),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Keep both streams idle
  assign cap_valid = 1'b0;
  assign cap_data  = '0;
  assign lbl_valid = 1'b0;
  assign lbl_data  = '0;

  // One slave on the bus, so the bus is ready whenever no data phase is open.
  assign hready = data_phase ? hreadyout : 1'b1;

  // Give times in picoseconds
  // The time goes through a real variable, because the simulator scales $realtime wrongly inside a longer expression.
  function automatic longint now_ps();
    real nanoseconds;
    nanoseconds = $realtime;
    return longint'($rtoi(nanoseconds * 1000.0 + 0.5));
  endfunction

  function automatic longint fabric_time(input int edge_index);
    return longint'(fabric_offset_ps) + longint'(edge_index - 1) * FABRIC_PERIOD_PS;
  endfunction

  function automatic longint core_time(input longint edge_index);
    return longint'(CORE_HALF_PS) + (edge_index - 1) * CORE_PERIOD_PS;
  endfunction

  // Give the first edge strictly after a time
  function automatic int fabric_after(input longint time_ps);
    if (time_ps < fabric_offset_ps) return 1;
    return int'((time_ps - fabric_offset_ps) / FABRIC_PERIOD_PS) + 2;
  endfunction

  function automatic longint core_after(input longint time_ps);
    if (time_ps < CORE_HALF_PS) return 1;
    return (time_ps - CORE_HALF_PS) / CORE_PERIOD_PS + 2;
  endfunction

  // Move a pin change off any clock edge
  // A change in the same time step as an edge races with it in the simulator, so it goes 5 ps later.
  function automatic longint clear_of_edges(input longint time_ps);
    longint moved;
    moved = time_ps;
    for (int attempt = 0; attempt < 4; attempt++) begin
      if (moved - core_time(core_after(moved) - 1) <= 2 || core_time(core_after(moved)) - moved <= 2
          || moved - fabric_time(fabric_after(moved) - 1) <= 2 || fabric_time(fabric_after(moved)) - moved <= 2) begin
        moved += 5;
      end
    end
    return moved;
  endfunction

  function automatic void note(input string text);
    $display("bus_reset_tb: %s", text);
  endfunction

  function automatic void check(input bit condition, input string text);
    if (!condition) begin
      errors++;
      $display("bus_reset_tb: FAIL, %s", text);
    end
  endfunction

  function automatic string relative(input int offset);
    if (offset == 0) return "A";
    return offset < 0 ? $sformatf("A-%0d", -offset) : $sformatf("A+%0d", offset);
  endfunction

  function automatic string outcome_text(input int outcome);
    case (outcome)
      OUTCOME_ERROR:      return "ERROR";
      OUTCOME_HELD_ERROR: return "held then ERROR";
      OUTCOME_HELD_OKAY:  return "held then OKAY";
      default:            return "OKAY without a hold";
    endcase
  endfunction

  function automatic string transfer_text(input int index);
    return $sformatf("%s of %03h with hsize %0d, address phase at %s", transfer_write[index] ? "write" : "read",
                     transfer_address[index], transfer_size[index], relative(transfer_edge[index] - access_edge));
  endfunction

  // Queue one transfer for an address phase at an edge or later
  function automatic int queue_transfer(input bit write, input logic [11:0] address, input logic [2:0] size,
                                        input logic [31:0] data, input int earliest, input bit filler = 1'b0);
    int index;
    index = queued;
    if (index >= TRANSFERS) begin
      $fatal(1, "bus_reset_tb: FAIL, more than %0d transfers queued", TRANSFERS);
    end
    transfer_write[index] = write;
    transfer_address[index] = address;
    transfer_size[index] = size;
    transfer_data[index] = data;
    transfer_earliest[index] = earliest;
    transfer_filler[index] = filler;
    transfer_edge[index] = -1;
    transfer_end[index] = -1;
    transfer_waits[index] = 0;
    transfer_first_errors[index] = 0;
    transfer_error[index] = 1'b0;
    transfer_sent[index] = 1'b0;
    transfer_read_data[index] = 32'h0;
    transfer_complete[index] = 1'b0;
    queued = index + 1;
    return index;
  endfunction

  // Note what the next fabric edge will see
  always @(negedge fabric_clk) begin
    seen_readyout = hreadyout;
    seen_response = hresp;
    seen_read_data = hrdata;
  end

  // Judge the response cycle that ends at this edge
  // Every transfer gets either OKAY or one whole two-cycle ERROR response, and hresp is low outside those.
  function automatic bit monitor_cycle();
    longint edge_ps;
    edge_ps = fabric_time(fabric_edge);
    if (data_index < 0) begin
      check(!seen_response, $sformatf("hresp high at fabric edge %s with no transfer in its data phase",
                                      relative(fabric_edge - access_edge)));
      check(seen_readyout || (edge_ps > window_from_ps && edge_ps < window_to_ps),
            $sformatf("hreadyout low at fabric edge %s with no transfer in its data phase, outside the reset",
                      relative(fabric_edge - access_edge)));
      return 1'b1;
    end

    case ({seen_readyout, seen_response})
      2'b00: begin
        check(!error_open, $sformatf("%s: first ERROR cycle followed by a stall at fabric edge %s",
                                     transfer_text(data_index), relative(fabric_edge - access_edge)));
        error_open = 1'b0;
        transfer_waits[data_index]++;
        return 1'b0;
      end
      2'b01: begin
        check(!error_open, $sformatf("%s: two first ERROR cycles in a row at fabric edge %s",
                                     transfer_text(data_index), relative(fabric_edge - access_edge)));
        transfer_first_errors[data_index]++;
        check(transfer_first_errors[data_index] == 1,
              $sformatf("%s: ERROR response number %0d for one transfer at fabric edge %s", transfer_text(data_index),
                        transfer_first_errors[data_index], relative(fabric_edge - access_edge)));
        error_open = 1'b1;
        return 1'b0;
      end
      2'b11: begin
        check(error_open, $sformatf("%s: second ERROR cycle without a first at fabric edge %s",
                                    transfer_text(data_index), relative(fabric_edge - access_edge)));
        error_open = 1'b0;
        transfer_error[data_index] = 1'b1;
      end
      default: begin
        check(!error_open, $sformatf("%s: first ERROR cycle ended with OKAY at fabric edge %s",
                                     transfer_text(data_index), relative(fabric_edge - access_edge)));
        error_open = 1'b0;
        transfer_error[data_index] = 1'b0;
      end
    endcase
    transfer_read_data[data_index] = seen_read_data;
    transfer_end[data_index] = fabric_edge;
    transfer_complete[data_index] = 1'b1;
    return 1'b1;
  endfunction

  // Drive the bus for the next edge
  // A read that fills a cycle is dropped once its cycle has passed, so that the program keeps its edges after a
  // held transfer.
  task automatic step_bus();
    if (monitor_cycle()) begin
      data_index = address_index;
      if (data_index >= 0) begin
        transfer_edge[data_index] = fabric_edge;
      end
      address_index = -1;
    end

    while (address_index < 0 && next_transfer < queued && transfer_earliest[next_transfer] <= fabric_edge + 1) begin
      if (transfer_filler[next_transfer] && transfer_earliest[next_transfer] < fabric_edge + 1) begin
        transfer_complete[next_transfer] = 1'b1;
      end else begin
        address_index = next_transfer;
        transfer_sent[next_transfer] = 1'b1;
      end
      next_transfer++;
    end

    if (address_index >= 0) begin
      hsel = 1'b1;
      htrans = 2'b10;
      haddr = transfer_address[address_index];
      hwrite = transfer_write[address_index];
      hsize = transfer_size[address_index];
    end else begin
      hsel = 1'b0;
      htrans = 2'b00;
      haddr = 12'h000;
      hwrite = 1'b0;
      hsize = 3'd2;
    end
    data_phase = data_index >= 0;
    hwdata = data_index >= 0 && transfer_write[data_index] ? transfer_data[data_index] : 32'h0;
  endtask

  initial begin
    queued = 0;
    next_transfer = 0;
    address_index = -1;
    data_index = -1;
    data_phase = 1'b0;
    error_open = 1'b0;
    access_edge = 0;
    window_from_ps = 0;
    window_to_ps = 0;
    seen_readyout = 1'b1;
    seen_response = 1'b0;
    seen_read_data = 32'h0;
    hsel = 1'b0;
    haddr = 12'h000;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = 32'h0;
    forever begin
      @(posedge fabric_clk);
      #(DRIVE_DELAY);
      step_bus();
    end
  end

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit error);
    int index;
    index = queue_transfer(write, address, 3'd2, data, 0);
    wait (transfer_complete[index]);
    read_data = transfer_read_data[index];
    error = transfer_error[index];
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    bit          error;
    access(1'b0, address, 32'h0, value, error);
    check(!error, $sformatf("%s: read of %03h answered ERROR", what, address));
    check(value === expected, $sformatf("%s: %03h reads %08h, not %08h", what, address, value, expected));
  endtask

  // Give the outcomes that the interface allows when the register file resets at an edge
  // A refused write is judged at the end of its wait state, a wrong size at once. A transfer whose judging edge
  // comes before the reset ends as judged. One that the reset reaches before it is judged is held and judged
  // afterwards, when BUSY is clear. A write whose wait state the reset cuts may or may not take effect.
  function automatic bit [3:0] allowed_at(input int reset_edge);
    bit [3:0] allowed;
    bit       refused_later;
    int       judge_edge;
    allowed = '0;
    refused_later = access_kind != "step_shift";
    judge_edge = access_kind == "step_shift" || access_kind == "pass_count" ? access_edge + 1 : access_edge;
    if (reset_edge > judge_edge) begin
      allowed[OUTCOME_ERROR] = 1'b1;
    end else begin
      allowed[refused_later ? OUTCOME_HELD_ERROR : OUTCOME_HELD_OKAY] = 1'b1;
      if (reset_edge > access_edge) allowed[OUTCOME_ERROR] = 1'b1;
    end
    return allowed;
  endfunction

  function automatic string allowed_text(input bit [3:0] allowed);
    string text;
    text = "";
    for (int outcome = 0; outcome < 4; outcome++) begin
      if (allowed[outcome]) text = {text, text == "" ? "" : " or ", outcome_text(outcome)};
    end
    return text;
  endfunction

  initial begin
    logic [31:0] caps;
    logic [31:0] value;
    logic [31:0] write_data;
    bit          error;
    int          index;
    int          fall_edge;
    int          rise_edge;
    int          out_edge;
    longint      fall_ps;
    longint      rise_ps;
    logic [11:0] address;
    logic [2:0]  size;
    bit          write;
    int          normal_waits;
    int          outcome;
    bit [3:0]    allowed;
    logic [11:0] check_address;
    logic [31:0] reset_value;
    logic [31:0] expected;

    errors = 0;
    if (!$value$plusargs("access=%s", access_kind)) access_kind = "step_shift";
    if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = -1;
    if (!$value$plusargs("reset_offset_ps=%d", reset_offset_ps)) reset_offset_ps = 1500;
    if (!$value$plusargs("reset_length_ps=%d", reset_length_ps)) reset_length_ps = RESET_LENGTH_PS;
    if (reset_length_ps < RESET_LENGTH_PS) begin
      $fatal(1, "bus_reset_tb: FAIL, a reset of %0d ps is shorter than the specification's %0d ps", reset_length_ps,
             RESET_LENGTH_PS);
    end
    if (reset_offset_ps <= 0 || reset_offset_ps >= FABRIC_PERIOD_PS) begin
      $fatal(1, "bus_reset_tb: FAIL, the reset offset %0d ps is outside the fabric period", reset_offset_ps);
    end

    // Choose the access under test
    case (access_kind)
      "step_shift": begin
        write = 1'b1; address = ADDRESS_STEP_SHIFT; size = 3'd2; write_data = STEP_SHIFT_WRITTEN;
        check_address = ADDRESS_STEP_SHIFT; reset_value = STEP_SHIFT_RESET;
      end
      "pass_count": begin
        write = 1'b1; address = ADDRESS_PASS_COUNT; size = 3'd2; write_data = 32'd0;
        check_address = ADDRESS_PASS_COUNT; reset_value = PASS_COUNT_RESET;
      end
      "byte_write": begin
        write = 1'b1; address = ADDRESS_STEP_SHIFT; size = 3'd0; write_data = STEP_SHIFT_WRITTEN;
        check_address = ADDRESS_STEP_SHIFT; reset_value = STEP_SHIFT_RESET;
      end
      "byte_read": begin
        write = 1'b0; address = ADDRESS_STEP_SHIFT; size = 3'd0; write_data = 32'd0;
        check_address = ADDRESS_STEP_SHIFT; reset_value = STEP_SHIFT_RESET;
      end
      default: $fatal(1, "bus_reset_tb: FAIL, unknown access %s", access_kind);
    endcase
    normal_waits = write && size == 3'd2 ? 1 : 0;

    // Hold both domains in reset
    // Assertions wait for the first reset, because the power-up state is random.
    $assertoff;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    #(clear_of_edges(RESET_LENGTH_PS + 350) / 1000.0);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    $asserton;
    note($sformatf("scenario access=%s lanes=%0d reset_at=%s offset=%0dps length=%0dps", access_kind, LANES,
                   relative(reset_at), reset_offset_ps, reset_length_ps));

    // Identify the block and start an analysis
    repeat (4) @(posedge fabric_clk);
    read_expect(ADDRESS_ID, ID_VALUE, "identification");
    access(1'b0, ADDRESS_CAPS, 32'h0, caps, error);
    check(!error && caps[3:0] == 4'(LANES), $sformatf("CAPS reads %08h with the bench at %0d lanes", caps, LANES));
    access(1'b1, ADDRESS_CTRL, CTRL_ANALYZE, value, error);
    check(!error, "the analysis start answered ERROR");
    read_expect(ADDRESS_STATUS, STATUS_BUSY, "STATUS after the start");

    // Queue the program around A
    // STATUS reads run up to three edges before A, and reads of ID follow the access through the reset.
    access_edge = fabric_edge + 10;
    for (int edge_index = fabric_edge + 2; edge_index <= access_edge - 3; edge_index++) begin
      void'(queue_transfer(1'b0, ADDRESS_STATUS, 3'd2, 32'h0, edge_index, 1'b1));
    end
    index = queue_transfer(write, address, size, write_data, access_edge);
    fall_ps = clear_of_edges(fabric_time(access_edge + reset_at) + reset_offset_ps);
    rise_ps = clear_of_edges(fall_ps + reset_length_ps);
    fall_edge = fabric_after(fall_ps);
    rise_edge = fabric_after(rise_ps);
    out_edge = rise_edge + 7;
    window_from_ps = fall_ps;
    window_to_ps = fabric_time(rise_edge + 4);
    for (int edge_index = access_edge + 1; edge_index <= rise_edge + 6; edge_index++) begin
      void'(queue_transfer(1'b0, ADDRESS_ID, 3'd2, 32'h0, edge_index, 1'b1));
    end

    // Pulse the fabric reset alone
    fork
      begin
        #((fall_ps - now_ps()) / 1000.0);
        fabric_rst_n = 1'b0;
        #((rise_ps - fall_ps) / 1000.0);
        fabric_rst_n = 1'b1;
      end
    join_none

    // Wait for the program, with a limit on a stalled bus
    fork
      wait (transfer_complete[queued - 1] && !data_phase);
      begin
        #((rise_ps - now_ps() + 40 * FABRIC_PERIOD_PS) / 1000.0);
        $fatal(1, "bus_reset_tb: FAIL, the bus is still busy 40 fabric cycles after the reset rises");
      end
    join_any
    disable fork;

    if (transfer_edge[index] != access_edge) begin
      $fatal(1, "bus_reset_tb: FAIL, the access went out at fabric edge %s",
             relative(transfer_edge[index] - access_edge));
    end

    // Check the fillers
    for (int filler = 0; filler < queued; filler++) begin
      if (transfer_filler[filler] && transfer_sent[filler]) begin
        check(!transfer_error[filler], $sformatf("%s answered ERROR", transfer_text(filler)));
        if (transfer_address[filler] == ADDRESS_ID) begin
          check(transfer_read_data[filler] === ID_VALUE, $sformatf("%s returned %08h", transfer_text(filler),
                                                                   transfer_read_data[filler]));
        end
        if (transfer_edge[filler] >= fall_edge && transfer_waits[filler] > 0) begin
          check(transfer_end[filler] <= out_edge,
                $sformatf("%s ended at fabric edge %s, %0d edges after the reset rises", transfer_text(filler),
                          relative(transfer_end[filler] - access_edge), transfer_end[filler] - rise_edge + 1));
        end
      end
    end

    // Classify the access
    if (transfer_waits[index] > normal_waits) begin
      outcome = transfer_error[index] ? OUTCOME_HELD_ERROR : OUTCOME_HELD_OKAY;
      check(transfer_end[index] <= out_edge,
            $sformatf("the held access ended at fabric edge %s, %0d edges after the reset rises",
                      relative(transfer_end[index] - access_edge), transfer_end[index] - rise_edge + 1));
    end else begin
      outcome = transfer_error[index] ? OUTCOME_ERROR : OUTCOME_OKAY;
    end

    // Check it against the interface
    // The register file resets at the third or fourth fabric edge after the pin falls.
    allowed = allowed_at(fall_edge + 2) | allowed_at(fall_edge + 3);
    check(allowed[outcome], $sformatf("the access ended with %s, the interface allows %s", outcome_text(outcome),
                                      allowed_text(allowed)));

    // Read the register back
    // A write answered OKAY after the reset holds its value, and any other leaves the reset value.
    expected = outcome == OUTCOME_HELD_OKAY && transfer_first_errors[index] == 0 ? write_data : reset_value;
    access(1'b0, check_address, 32'h0, value, error);
    check(!error && value === expected, $sformatf("%03h reads %08h after the reset, not %08h", check_address, value,
                                                  expected));
    read_expect(ADDRESS_STATUS, 32'h0, "STATUS after the reset");
    note({$sformatf("outcome %s, %0d wait cycles, %0d first ERROR cycles, %03h reads %08h after the reset; ",
                    outcome_text(outcome), transfer_waits[index], transfer_first_errors[index], check_address, value),
          $sformatf("the pin fell at %s+%0dps, the interface allows %s", relative(fall_edge - 1 - access_edge),
                    fall_ps - fabric_time(fall_edge - 1), allowed_text(allowed))});

    repeat (4) @(posedge fabric_clk);
    if (errors > 0) begin
      $fatal(1, "bus_reset_tb: FAIL, %0d checks failed", errors);
    end
    note("PASS");
    $finish;
  end

endmodule
