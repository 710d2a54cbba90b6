// Start handshake and resets testbench
`timescale 1ns/1ps

module handshake_tb #(
  parameter int LANES = 6
);

  // The core period is 914 ps, the period at 1.09375 GHz rounded to the simulator's 1 ps step.
  localparam int      CORE_HALF_PS     = 457;
  localparam int      FABRIC_HALF_PS   = 1250;
  localparam int      CORE_PERIOD_PS   = 2 * CORE_HALF_PS;
  localparam int      FABRIC_PERIOD_PS = 2 * FABRIC_HALF_PS;
  localparam longint  RESET_LENGTH_PS  = 20000;
  localparam realtime DRIVE_DELAY      = 0.1;
  localparam realtime SAMPLE_DELAY     = 0.02;

  localparam int BEATS         = 64;
  localparam int PASS_COUNT    = 1;
  localparam int PASS_LENGTH   = 1024;
  localparam int NOISE_A       = 100;
  localparam int NOISE_B       = 2000;
  localparam int NOISE_REFUSED = 777;
  localparam int SOURCE_GAP    = 20;

  // Record sizes
  localparam int FABRIC_EDGES = 1 << 16;
  localparam int CORE_EDGES   = 1 << 18;
  localparam int TRANSFERS    = 4096;

  localparam logic [11:0] ADDRESS_ID             = 12'h000;
  localparam logic [11:0] ADDRESS_CAPS           = 12'h004;
  localparam logic [11:0] ADDRESS_CTRL           = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS         = 12'h00C;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE     = 12'h010;
  localparam logic [11:0] ADDRESS_PATTERN_BLOCKS = 12'h014;
  localparam logic [11:0] ADDRESS_LABEL_OFFSET   = 12'h018;
  localparam logic [11:0] ADDRESS_PILOT_OFFSET   = 12'h01C;
  localparam logic [11:0] ADDRESS_PASS_COUNT     = 12'h020;
  localparam logic [11:0] ADDRESS_PASS_LENGTH    = 12'h024;
  localparam logic [11:0] ADDRESS_STEP_SHIFT     = 12'h028;
  localparam logic [11:0] ADDRESS_REF_AMPLITUDE  = 12'h02C;
  localparam logic [11:0] ADDRESS_NOISE_POWER    = 12'h030;
  localparam logic [11:0] ADDRESS_TAP_INIT       = 12'h034;
  localparam logic [11:0] ADDRESS_FIRST_RESULT   = 12'h040;
  localparam logic [11:0] ADDRESS_LAST           = 12'h0BC;

  localparam logic [31:0] STATUS_BUSY       = 32'h1;
  localparam logic [31:0] STATUS_DONE       = 32'h2;
  localparam logic [31:0] STATUS_ABORTED    = 32'h4;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h8;
  localparam logic [31:0] CTRL_CAPTURE      = 32'h1;
  localparam logic [31:0] CTRL_ANALYZE      = 32'h2;

  localparam int RESULT_WORDS = 9;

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
  string        kind;
  string        start_kind;
  string        access_kind;
  string        sample_path;
  string        label_path;
  int           fabric_offset_ps;
  int           done_edge;
  int           start_at;
  int           reset_at;
  int           reset_offset_ps;
  int           config_at;
  int           errors;

  // Edge counts and records
  int           core_edge;
  int           fabric_edge;
  bit           irq_after [FABRIC_EDGES];
  bit [1:0]     ready_after [CORE_EDGES];
  logic [31:0]  status_after [FABRIC_EDGES];
  bit           status_known [FABRIC_EDGES];
  int           expect_from [$];
  logic [31:0]  expect_value [$];

  // Bus program
  bit           transfer_write [TRANSFERS];
  logic [11:0]  transfer_address [TRANSFERS];
  logic [31:0]  transfer_data [TRANSFERS];
  int           transfer_earliest [TRANSFERS];
  bit           transfer_filler [TRANSFERS];
  int           transfer_edge [TRANSFERS];
  int           transfer_end [TRANSFERS];
  int           transfer_waits [TRANSFERS];
  bit           transfer_error [TRANSFERS];
  logic [31:0]  transfer_read_data [TRANSFERS];
  bit           transfer_complete [TRANSFERS];
  int           queued;
  int           next_transfer;
  int           address_index;
  int           data_index;
  bit           data_phase;
  logic         seen_ready;
  logic         seen_response;
  logic [31:0]  seen_read_data;

  logic [31:0]  caps;
  logic [31:0]  prefix_results [RESULT_WORDS];

  // Generate the clocks
  initial begin
    core_clk = 1'b0;
    core_edge = 0;
    forever begin
      #(CORE_HALF_PS / 1000.0);
      core_edge++;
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

  tsa_stream_source #(.WIDTH(128), .DEPTH(BEATS)) sample_source (
    .clk   (core_clk),
    .valid (cap_valid),
    .data  (cap_data),
    .ready (cap_ready)
  );

  tsa_stream_source #(.WIDTH(16), .DEPTH(BEATS)) label_source (
    .clk   (core_clk),
    .valid (lbl_valid),
    .data  (lbl_data),
    .ready (lbl_ready)
  );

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

  function automatic longint core_time(input int edge_index);
    return longint'(CORE_HALF_PS) + longint'(edge_index - 1) * CORE_PERIOD_PS;
  endfunction

  // Give the first edge strictly after a time
  function automatic int fabric_after(input longint time_ps);
    if (time_ps < fabric_offset_ps) return 1;
    return int'((time_ps - fabric_offset_ps) / FABRIC_PERIOD_PS) + 2;
  endfunction

  function automatic int core_after(input longint time_ps);
    if (time_ps < CORE_HALF_PS) return 1;
    return int'((time_ps - CORE_HALF_PS) / CORE_PERIOD_PS) + 2;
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
    $display("handshake_tb: %s", text);
  endfunction

  function automatic void check(input bit condition, input string text);
    if (!condition) begin
      errors++;
      $display("handshake_tb: FAIL, %s", text);
    end
  endfunction

  function automatic string relative(input int offset);
    return offset < 0 ? $sformatf("E0-%0d", -offset) : $sformatf("E0+%0d", offset);
  endfunction

  function automatic string response(input bit error);
    if (error) return "ERROR";
    return "OKAY";
  endfunction

  function automatic string status_text(input logic [31:0] value);
    return $sformatf("%08h (BUSY %0d DONE %0d ABORTED %0d CORE_RESET %0d)", value, value[0], value[1], value[2],
                     value[3]);
  endfunction

  // Record the outputs after every edge
  always @(posedge fabric_clk) begin
    #(SAMPLE_DELAY);
    if (fabric_edge < FABRIC_EDGES) begin
      irq_after[fabric_edge] = irq_done;
    end
  end

  always @(posedge core_clk) begin
    #(SAMPLE_DELAY);
    if (core_edge < CORE_EDGES) begin
      ready_after[core_edge] = {lbl_ready, cap_ready};
    end
  end

`ifdef HANDSHAKE_STATE
  // Note the register file's handshake before every fabric edge
  // This only reports which state each reset meets, and no check reads it.
  bit [3:0] handshake_state [FABRIC_EDGES];

  always @(negedge fabric_clk) begin
    if (fabric_edge + 1 < FABRIC_EDGES) begin
      handshake_state[fabric_edge + 1] = {dut.fabric_reset, dut.core_reset_in_fabric, dut.u_regs.busy,
                                          dut.start_request};
    end
  end
`endif

  // Give the handshake's state at the first edge from an edge on that sees a reset
  function automatic string state_at_reset(input int from_edge, input bit fabric);
`ifdef HANDSHAKE_STATE
    for (int edge_index = from_edge; edge_index < from_edge + 8; edge_index++) begin
      if (handshake_state[edge_index][fabric ? 3 : 2]) begin
        case (handshake_state[edge_index][1:0])
          2'b10:   return "waiting";
          2'b11:   return "requested";
          2'b00:   return "idle";
          default: return "released";
        endcase
      end
    end
    return "unseen";
`else
    return "unrecorded";
`endif
  endfunction

  // Give the first edge from an edge on at which the request to the core is high, or -1
  function automatic int request_edge(input int from_edge);
`ifdef HANDSHAKE_STATE
    for (int edge_index = from_edge + 1; edge_index < from_edge + 12; edge_index++) begin
      if (handshake_state[edge_index][0]) return edge_index - 1;
    end
`endif
    return -1;
  endfunction

  // Note what the next fabric edge will see
  always @(negedge fabric_clk) begin
    seen_ready = hready;
    seen_response = hresp;
    seen_read_data = hrdata;
  end

  // Queue one transfer for an address phase at an edge or later
  function automatic int queue_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                                        input int earliest, input bit filler = 1'b0);
    int index;
    index = queued;
    if (index >= TRANSFERS) begin
      $fatal(1, "handshake_tb: FAIL, more than %0d transfers queued", TRANSFERS);
    end
    transfer_write[index] = write;
    transfer_address[index] = address;
    transfer_data[index] = data;
    transfer_earliest[index] = earliest;
    transfer_filler[index] = filler;
    transfer_edge[index] = -1;
    transfer_end[index] = -1;
    transfer_waits[index] = 0;
    transfer_error[index] = 1'b0;
    transfer_read_data[index] = 32'h0;
    transfer_complete[index] = 1'b0;
    queued = index + 1;
    return index;
  endfunction

  function automatic void queue_status_reads(input int first, input int last);
    for (int edge_index = first; edge_index <= last; edge_index++) begin
      void'(queue_transfer(1'b0, ADDRESS_STATUS, 32'h0, edge_index, 1'b1));
    end
  endfunction

  // Drive the bus for the next edge
  // Each transfer's address phase goes out as soon as the bus is free and its earliest edge has come.
  task automatic step_bus();
    if (seen_ready) begin
      if (data_index >= 0) begin
        transfer_error[data_index] = seen_response;
        transfer_read_data[data_index] = seen_read_data;
        transfer_end[data_index] = fabric_edge;
        transfer_complete[data_index] = 1'b1;
      end
      data_index = address_index;
      if (data_index >= 0) begin
        transfer_edge[data_index] = fabric_edge;
      end
      address_index = -1;
    end else if (data_index >= 0) begin
      transfer_waits[data_index]++;
    end

    // Put the next address out, also in a wait state, where AHB-Lite lets IDLE change to NONSEQ
    // A STATUS read that fills a cycle is dropped once its cycle has passed, so that the program keeps its edges
    // after a longer response than planned.
    while (address_index < 0 && next_transfer < queued && transfer_earliest[next_transfer] <= fabric_edge + 1) begin
      if (transfer_filler[next_transfer] && transfer_earliest[next_transfer] < fabric_edge + 1) begin
        transfer_complete[next_transfer] = 1'b1;
      end else begin
        address_index = next_transfer;
      end
      next_transfer++;
    end

    if (address_index >= 0) begin
      hsel = 1'b1;
      htrans = 2'b10;
      haddr = transfer_address[address_index];
      hwrite = transfer_write[address_index];
    end else begin
      hsel = 1'b0;
      htrans = 2'b00;
      haddr = 12'h000;
      hwrite = 1'b0;
    end
    hsize = 3'd2;
    data_phase = data_index >= 0;
    hwdata = data_index >= 0 && transfer_write[data_index] ? transfer_data[data_index] : 32'h0;
  endtask

  initial begin
    queued = 0;
    next_transfer = 0;
    address_index = -1;
    data_index = -1;
    data_phase = 1'b0;
    seen_ready = 1'b1;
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

  task automatic wait_transfer(input int index);
    wait (transfer_complete[index]);
  endtask

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit error);
    int index;
    index = queue_transfer(write, address, data, 0);
    wait_transfer(index);
    read_data = transfer_read_data[index];
    error = transfer_error[index];
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input bit error_expected,
                              input string what);
    logic [31:0] unused;
    bit          error;
    access(1'b1, address, data, unused, error);
    check(error == error_expected, $sformatf("%s: write of %08h to %03h answered %s, not %s", what, data, address,
                                             response(error), response(error_expected)));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    bit          error;
    access(1'b0, address, 32'h0, value, error);
    check(!error, $sformatf("%s: read of %03h answered ERROR", what, address));
    check(value === expected, $sformatf("%s: %03h reads %08h, not %08h", what, address, value, expected));
  endtask

  // Keep the STATUS values that zero-wait reads return
  // A read whose address phase ends at edge n returns STATUS as it stood after edge n - 1.
  function automatic void collect_status(input int first_index, input int last_index);
    for (int index = first_index; index <= last_index; index++) begin
      if (!transfer_write[index] && transfer_address[index] == ADDRESS_STATUS && transfer_complete[index]
          && transfer_waits[index] == 0 && !transfer_error[index] && transfer_edge[index] > 0
          && transfer_edge[index] < FABRIC_EDGES) begin
        status_after[transfer_edge[index] - 1] = transfer_read_data[index];
        status_known[transfer_edge[index] - 1] = 1'b1;
      end
    end
  endfunction

  // Give the edge before the last address phase of the program from an index on
  function automatic int program_end(input int first_index);
    int last;
    last = 0;
    for (int index = first_index; index < queued; index++) begin
      if (transfer_edge[index] > last) last = transfer_edge[index];
    end
    return last - 1;
  endfunction

  function automatic void expect_status(input int from_edge, input logic [31:0] value);
    expect_from.push_back(from_edge);
    expect_value.push_back(value);
  endfunction

  // Compare every known STATUS value with the expected one
  function automatic void check_status(input int first, input int last, input string what);
    logic [31:0] expected;
    bit          have;
    int          checked;
    checked = 0;
    for (int edge_index = first; edge_index <= last; edge_index++) begin
      if (edge_index <= 0 || edge_index >= FABRIC_EDGES || !status_known[edge_index]) continue;
      have = 1'b0;
      expected = 32'h0;
      foreach (expect_from[entry]) begin
        if (expect_from[entry] <= edge_index) begin
          expected = expect_value[entry];
          have = 1'b1;
        end
      end
      if (!have) continue;
      checked++;
      check(status_after[edge_index] === expected,
            $sformatf("%s: STATUS after fabric edge %s is %s, not %s", what, relative(edge_index - done_edge),
                      status_text(status_after[edge_index]), status_text(expected)));
    end
    note($sformatf("%s: %0d STATUS values checked from %s to %s", what, checked, relative(first - done_edge),
                   relative(last - done_edge)));
  endfunction

  function automatic void check_irq(input int first, input int last, input bit value, input string what);
    for (int edge_index = first; edge_index <= last; edge_index++) begin
      if (irq_after[edge_index] != value) begin
        check(1'b0, $sformatf("%s: irq_done is %0d after fabric edge %s", what, irq_after[edge_index],
                              relative(edge_index - done_edge)));
        return;
      end
    end
  endfunction

  // Check that both ready outputs stay low at every core edge in a time window
  function automatic void check_ready_low(input longint from_ps, input longint to_ps, input string what);
    for (int edge_index = core_after(from_ps - 1); core_time(edge_index) <= to_ps; edge_index++) begin
      if (ready_after[edge_index] != 2'b00) begin
        check(1'b0, $sformatf("%s: cap_ready %0d and lbl_ready %0d after a core edge %0d ps after the window opens",
                              what, ready_after[edge_index][0], ready_after[edge_index][1],
                              core_time(edge_index) - from_ps));
        return;
      end
    end
  endfunction

  // Give the time of the first core edge after a time at which both ready outputs are high, or -1
  function automatic longint ready_rise(input longint after_ps);
    for (int edge_index = core_after(after_ps); edge_index < core_edge; edge_index++) begin
      if (ready_after[edge_index] == 2'b11) begin
        return core_time(edge_index);
      end
    end
    return -1;
  endfunction

  // Wait for irq_done to rise and give the edge that raised it
  task automatic wait_irq(input longint limit_ps, input string what, output int raised);
    longint deadline;
    bit     previous;
    deadline = now_ps() + limit_ps;
    previous = irq_done;
    raised = -1;
    while (now_ps() < deadline) begin
      @(posedge fabric_clk);
      #(2 * SAMPLE_DELAY);
      if (irq_done && !previous) begin
        raised = fabric_edge;
        return;
      end
      previous = irq_done;
    end
    $fatal(1, "handshake_tb: FAIL, irq_done did not rise within %0d ns for %s", limit_ps / 1000, what);
  endtask

  function automatic longint analysis_limit_ps();
    return longint'(PASS_COUNT * (PASS_LENGTH * 120 / LANES + 64) + 8) * CORE_PERIOD_PS + 4 * FABRIC_PERIOD_PS;
  endfunction

  // Give the latest time for DONE or the ready outputs after a start
  // A start taken in the three edges after DONE waits for the acknowledge, which adds up to 3 fabric cycles.
  function automatic longint start_deadline(input int start_edge, input int ended_edge, input longint latency_ps);
    longint deadline;
    deadline = fabric_time(start_edge) + latency_ps;
    if (ended_edge > 0 && start_edge <= ended_edge + 3) begin
      deadline += 3 * FABRIC_PERIOD_PS;
    end
    return deadline;
  endfunction

  task automatic configure(input int noise);
    write_expect(ADDRESS_PATTERN_BLOCKS, 32'd1, 1'b0, "configuration");
    write_expect(ADDRESS_LABEL_OFFSET, 32'd37, 1'b0, "configuration");
    write_expect(ADDRESS_PILOT_OFFSET, 32'd41, 1'b0, "configuration");
    write_expect(ADDRESS_PASS_COUNT, 32'(PASS_COUNT), 1'b0, "configuration");
    write_expect(ADDRESS_PASS_LENGTH, 32'(PASS_LENGTH), 1'b0, "configuration");
    write_expect(ADDRESS_STEP_SHIFT, 32'd11, 1'b0, "configuration");
    write_expect(ADDRESS_REF_AMPLITUDE, 32'd504, 1'b0, "configuration");
    write_expect(ADDRESS_NOISE_POWER, 32'(noise), 1'b0, "configuration");
    write_expect(ADDRESS_TAP_INIT, 32'h3f00, 1'b0, "configuration");
    write_expect(ADDRESS_IRQ_ENABLE, 32'h1, 1'b0, "configuration");
  endtask

  function automatic logic [31:0] reset_value(input logic [11:0] address);
    case (address)
      ADDRESS_ID:             return 32'h5453_4131;
      ADDRESS_CAPS:           return caps;
      ADDRESS_PATTERN_BLOCKS: return 32'd64;
      ADDRESS_PASS_COUNT:     return 32'd1;
      ADDRESS_PASS_LENGTH:    return 32'd8192;
      ADDRESS_STEP_SHIFT:     return 32'd12;
      ADDRESS_REF_AMPLITUDE:  return 32'd512;
      ADDRESS_TAP_INIT:       return 32'h4000;
      default:                return 32'h0;
    endcase
  endfunction

  task automatic check_reset_values(input string what);
    for (int address = 0; address <= int'(ADDRESS_LAST); address += 4) begin
      read_expect(12'(address), reset_value(12'(address)), what);
    end
  endtask

  task automatic read_results(output logic [31:0] values [RESULT_WORDS]);
    bit error;
    for (int word = 0; word < RESULT_WORDS; word++) begin
      access(1'b0, ADDRESS_FIRST_RESULT + 12'(4 * word), 32'h0, values[word], error);
      check(!error, "a result read answered ERROR");
    end
  endtask

  // Print the results for comparison with the other runs
  task automatic report_results(input string tag);
    logic [31:0] values [RESULT_WORDS];
    string       text;
    read_results(values);
    text = "";
    for (int word = 0; word < RESULT_WORDS; word++) begin
      text = {text, $sformatf(" %08h", values[word])};
    end
    note({"results ", tag, text});
  endtask

  task automatic restart_sources();
    sample_source.restart(BEATS, SOURCE_GAP, 3, BEATS, 32'd11);
    label_source.restart(BEATS, SOURCE_GAP, 3, BEATS, 32'd13);
  endtask

  task automatic start_capture(output int start_edge);
    int index;
    restart_sources();
    index = queue_transfer(1'b1, ADDRESS_CTRL, CTRL_CAPTURE, 0);
    wait_transfer(index);
    check(!transfer_error[index], "a capture start answered ERROR");
    start_edge = transfer_edge[index] + 1;
  endtask

  // Clear DONE, wait for the running analysis and check its latency
  task automatic finish_analysis(input int start_edge, input int ended_edge, input string what);
    int finished;
    write_expect(ADDRESS_STATUS, STATUS_DONE | STATUS_ABORTED, 1'b0, what);
    read_expect(ADDRESS_STATUS, STATUS_BUSY, {what, ", STATUS while the analysis runs"});
    wait_irq(analysis_limit_ps() + 40000, what, finished);
    check(fabric_time(finished) <= start_deadline(start_edge, ended_edge, analysis_limit_ps()),
          $sformatf("%s: DONE set %0d ps after the start's edge, the limit is %0d ps", what,
                    fabric_time(finished) - fabric_time(start_edge),
                    start_deadline(start_edge, ended_edge, analysis_limit_ps()) - fabric_time(start_edge)));
    note($sformatf("%s: DONE set %0d ps after the start's edge", what,
                   fabric_time(finished) - fabric_time(start_edge)));
    read_expect(ADDRESS_STATUS, STATUS_DONE, {what, ", STATUS after the analysis"});
  endtask

  // Capture with the readiness latency checked, then analyze
  task automatic capture_and_analyze(input int start_edge, input int ended_edge, input string tag,
                                     input string what);
    longint rise;
    longint deadline;
    int     finished;
    int     analysis_edge;
    int     index;
    longint last_beat;

    // Check the ready outputs
    deadline = start_deadline(start_edge, ended_edge, 8 * CORE_PERIOD_PS);
    if (now_ps() < deadline + 10) #((deadline + 10 - now_ps()) / 1000.0);
    rise = ready_rise(fabric_time(start_edge));
    check(rise >= 0, $sformatf("%s: the ready outputs do not rise after the start's edge", what));
    check(rise <= deadline, $sformatf("%s: the ready outputs rise %0d ps after the start's edge, the limit is %0d ps",
                                      what, rise - fabric_time(start_edge), deadline - fabric_time(start_edge)));
    note($sformatf("%s: ready outputs high %0d ps after the start's edge", what, rise - fabric_time(start_edge)));

    // Finish the capture
    write_expect(ADDRESS_STATUS, STATUS_DONE | STATUS_ABORTED, 1'b0, what);
    wait_irq(200000, {what, ", capture"}, finished);
    check(sample_source.transferred == BEATS && label_source.transferred == BEATS,
          $sformatf("%s: %0d sample and %0d label beats taken", what, sample_source.transferred,
                    label_source.transferred));
    last_beat = longint'($rtoi(sample_source.last_transfer * 1000.0 + 0.5));
    if (label_source.last_transfer > sample_source.last_transfer) begin
      last_beat = longint'($rtoi(label_source.last_transfer * 1000.0 + 0.5));
    end
    check(fabric_time(finished) <= last_beat + 8 * CORE_PERIOD_PS + 4 * FABRIC_PERIOD_PS,
          $sformatf("%s: the capture's DONE set %0d ps after its last beat", what, fabric_time(finished) - last_beat));
    read_expect(ADDRESS_STATUS, STATUS_DONE, {what, ", STATUS after the capture"});

    // Analyze it
    write_expect(ADDRESS_STATUS, STATUS_DONE, 1'b0, what);
    index = queue_transfer(1'b1, ADDRESS_CTRL, CTRL_ANALYZE, 0);
    wait_transfer(index);
    check(!transfer_error[index], $sformatf("%s: the analysis after the capture answered ERROR", what));
    analysis_edge = transfer_edge[index] + 1;
    finish_analysis(analysis_edge, finished, what);
    report_results(tag);
  endtask

  // Start the capture that ends at E0
  // A primed run first captures, analyzes with NOISE_POWER A, and sets NOISE_POWER B, so that the results and
  // the configuration differ from their reset values.
  task automatic prefix(input bit primed, output int first_done);
    int start_edge;
    int finished;
    int index;
    first_done = -1;
    start_capture(start_edge);
    if (!primed) return;

    wait_irq(200000, "the first capture", first_done);
    wait (fabric_edge >= first_done + 40);
    write_expect(ADDRESS_STATUS, STATUS_DONE, 1'b0, "prefix");
    index = queue_transfer(1'b1, ADDRESS_CTRL, CTRL_ANALYZE, 0);
    wait_transfer(index);
    check(!transfer_error[index], "the prefix analysis answered ERROR");
    wait_irq(analysis_limit_ps() + 40000, "the prefix analysis", finished);
    read_results(prefix_results);
    report_results("A");
    write_expect(ADDRESS_STATUS, STATUS_DONE, 1'b0, "prefix");
    write_expect(ADDRESS_NOISE_POWER, NOISE_B, 1'b0, "prefix");
    start_capture(start_edge);
  endtask

  // Wait for the capture that ends at E0 and check that it ends at the calibrated edge
  task automatic wait_e0(input int first_queued);
    int finished;
    wait_irq(200000, "the capture that ends at E0", finished);
    if (finished != done_edge) begin
      $fatal(1, "handshake_tb: FAIL, E0 is fabric edge %0d, not %0d as calibrated", finished, done_edge);
    end
    wait_transfer(queued - 1);
    collect_status(first_queued, queued - 1);
  endtask

  task automatic offer_again();
    fork
      begin
        sample_source.wait_transferred(BEATS);
        label_source.wait_transferred(BEATS);
        restart_sources();
      end
    join_none
  endtask

  function automatic bit start_response_ok(input int index, input bit error_expected, input string what);
    int length;
    length = error_expected ? 3 : 2;
    check(transfer_error[index] == error_expected,
          $sformatf("%s: CTRL write with its address phase at %s answered %s", what,
                    relative(transfer_edge[index] - done_edge), response(transfer_error[index])));
    check(transfer_end[index] - transfer_edge[index] == length,
          $sformatf("%s: the write's data phase took %0d cycles, not %0d", what,
                    transfer_end[index] - transfer_edge[index], length));
    return transfer_error[index] == error_expected;
  endfunction

  // A start at E0 + start_at, with STATUS read in each cycle around it
  task automatic run_start();
    int     start_index;
    int     start_edge;
    int     first;
    int     last_edge;
    bit     refused;
    logic [31:0] bits;
    string  what;
    bits = start_kind == "capture" ? CTRL_CAPTURE : CTRL_ANALYZE;
    what = $sformatf("%s start at %s", start_kind, relative(start_at));
    refused = start_at < 0;

    // Queue the program around E0
    if (start_kind == "capture") offer_again();
    wait (fabric_edge >= done_edge - 6);
    first = queued;
    queue_status_reads(done_edge - 4, done_edge + start_at - 1);
    start_index = queue_transfer(1'b1, ADDRESS_CTRL, bits, done_edge + start_at);
    queue_status_reads(done_edge + start_at + 2, done_edge + start_at + 14);
    wait_e0(first);
    last_edge = program_end(first);
    check(transfer_edge[start_index] == done_edge + start_at,
          $sformatf("%s: the write went out at %s", what, relative(transfer_edge[start_index] - done_edge)));
    void'(start_response_ok(start_index, refused, what));
    start_edge = transfer_edge[start_index] + 1;

    if (!refused && request_edge(start_edge) >= 0) begin
      note($sformatf("%s: the request rises at %s", what, relative(request_edge(start_edge) - done_edge)));
    end

    // Check STATUS and irq_done around E0
    expect_status(0, STATUS_BUSY);
    expect_status(done_edge, STATUS_DONE);
    if (!refused) expect_status(start_edge, STATUS_BUSY | STATUS_DONE);
    check_status(done_edge - 5, last_edge, what);
    check_irq(done_edge, last_edge, 1'b1, what);

    // Start again after a refused start
    if (refused) begin
      int index;
      index = queue_transfer(1'b1, ADDRESS_CTRL, bits, 0);
      wait_transfer(index);
      check(!transfer_error[index], $sformatf("%s: the start after the refused one answered ERROR", what));
      start_edge = transfer_edge[index] + 1;
    end

    // See the started operation through
    if (start_kind == "capture") begin
      capture_and_analyze(start_edge, done_edge, "A", what);
    end else begin
      finish_analysis(start_edge, done_edge, what);
      report_results("A");
    end
  endtask

  // A start at E0 + start_at and a reset from E0 + reset_at
  task automatic run_reset();
    int     start_index;
    int     start_edge;
    int     refused_index;
    int     read_index;
    int     restart_index;
    int     access_index;
    int     first;
    int     fall_edge;
    int     rise_edge;
    int     set_edge;
    int     last_edge;
    int     new_start;
    bit     core_reset;
    bit     fabric_reset;
    bit     accepted;
    logic [31:0] aborted_flag;
    longint fall_ps;
    longint rise_ps;
    logic [31:0] bits;
    logic [31:0] values [RESULT_WORDS];
    string  what;
    core_reset = kind == "core" || kind == "both";
    fabric_reset = kind == "fabric" || kind == "both";
    bits = start_kind == "capture" ? CTRL_CAPTURE : CTRL_ANALYZE;
    what = $sformatf("%s reset at %s + %0d ps, %s start at %s", kind, relative(reset_at), reset_offset_ps,
                     start_kind, relative(start_at));

    // Time the reset
    fall_ps = clear_of_edges(fabric_time(done_edge + reset_at) + reset_offset_ps);
    rise_ps = clear_of_edges(fall_ps + RESET_LENGTH_PS);
    fall_edge = fabric_after(fall_ps);
    rise_edge = fabric_after(rise_ps);
    if (fall_ps != fabric_time(done_edge + reset_at) + reset_offset_ps) begin
      note($sformatf("the reset falls %0d ps later, off a clock edge", fall_ps - fabric_time(done_edge + reset_at)
                     - reset_offset_ps));
    end

    // Queue the program around E0 and the reset
    if (start_kind == "capture") offer_again();
    wait (fabric_edge >= done_edge - 6);
    first = queued;
    queue_status_reads(done_edge - 4, done_edge + start_at - 1);
    start_index = queue_transfer(1'b1, ADDRESS_CTRL, bits, done_edge + start_at);
    refused_index = -1;
    read_index = -1;
    restart_index = -1;
    access_index = -1;
    if (!fabric_reset) begin
      queue_status_reads(done_edge + start_at + 2, rise_edge - 1);
      refused_index = queue_transfer(1'b1, ADDRESS_CTRL, CTRL_ANALYZE, rise_edge);
      read_index = queue_transfer(1'b0, ADDRESS_STATUS, 32'h0, rise_edge + 3);
      restart_index = queue_transfer(1'b1, ADDRESS_CTRL, CTRL_ANALYZE, rise_edge + 4);
      queue_status_reads(rise_edge + 6, rise_edge + 12);
    end else begin
      queue_status_reads(done_edge + start_at + 2, fall_edge + 1);
      access_index = queue_transfer(1'b0, ADDRESS_STATUS, 32'h0, access_kind == "held" ? fall_edge + 3 : rise_edge);
    end

    // Pulse the reset pins
    fork
      begin
        #((fall_ps - now_ps()) / 1000.0);
        if (core_reset) core_rst_n = 1'b0;
        if (fabric_reset) fabric_rst_n = 1'b0;
        #((rise_ps - fall_ps) / 1000.0);
        core_rst_n = 1'b1;
        fabric_rst_n = 1'b1;
      end
    join_none

    wait_e0(first);
    last_edge = program_end(first);
    note($sformatf("%s: the reset meets state %s, the request rises %s", what, state_at_reset(fall_edge, fabric_reset),
                   request_edge(done_edge + start_at) < 0 ? "never"
                   : {"at ", relative(request_edge(done_edge + start_at) - done_edge)}));
    check(transfer_edge[start_index] == done_edge + start_at,
          $sformatf("%s: the start went out at %s", what, relative(transfer_edge[start_index] - done_edge)));
    if (fabric_reset && !transfer_error[start_index] && transfer_waits[start_index] > 1) begin
      $fatal(1, "handshake_tb: FAIL, %s: the start was held through the reset, so it runs with the reset configuration, which this bench does not follow",
             what);
    end
    if (fabric_reset) void'(start_response_ok(start_index, 1'b0, what));
    start_edge = transfer_edge[start_index] + 1;
    expect_status(0, STATUS_BUSY);
    expect_status(done_edge, STATUS_DONE);

    if (!fabric_reset) begin
      // Find the edge at which CORE_RESET sets
      // It sets at the second or third edge after the pin falls, and a start whose wait state ends after it is
      // refused. The STATUS reads and the start's response leave one edge that fits.
      accepted = !transfer_error[start_index];
      set_edge = -1;
      for (int candidate = fall_edge + 1; candidate <= fall_edge + 2; candidate++) begin
        bit fits;
        fits = accepted == (candidate >= start_edge);
        for (int edge_index = fall_edge - 1; edge_index <= fall_edge + 2; edge_index++) begin
          if (status_known[edge_index] && status_after[edge_index][3] != (edge_index >= candidate)) fits = 1'b0;
        end
        if (fits && set_edge < 0) set_edge = candidate;
      end
      check(set_edge >= 0, $sformatf("%s: no edge for CORE_RESET fits, the start answered %s", what,
                                     response(!accepted)));
      if (set_edge < 0) set_edge = fall_edge + 1;
      void'(start_response_ok(start_index, !accepted, what));
      aborted_flag = accepted ? STATUS_ABORTED : 32'h0;
      note($sformatf("%s: CORE_RESET sets at %s, the start answered %s", what, relative(set_edge - done_edge),
                     response(!accepted)));
      if (accepted) begin
        expect_status(start_edge, STATUS_BUSY | STATUS_DONE);
        expect_status(set_edge, STATUS_BUSY | STATUS_DONE | STATUS_CORE_RESET);
        expect_status(set_edge + 1, STATUS_DONE | STATUS_ABORTED | STATUS_CORE_RESET);
      end else begin
        expect_status(set_edge, STATUS_DONE | STATUS_CORE_RESET);
      end

      // Check the starts around the release
      check(transfer_edge[refused_index] == rise_edge,
            $sformatf("%s: the start after the reset went out at %s, not in the first cycle after the rise",
                      what, relative(transfer_edge[refused_index] - done_edge)));
      check(transfer_error[refused_index], $sformatf("%s: a start in the first cycle after the rise answered OKAY", what));
      check(!transfer_error[read_index] && transfer_read_data[read_index] == (STATUS_DONE | aborted_flag),
            $sformatf("%s: STATUS after the third edge after the rise is %s, not %s", what,
                      status_text(transfer_read_data[read_index]), status_text(STATUS_DONE | aborted_flag)));
      check(!transfer_error[restart_index], $sformatf("%s: the start once CORE_RESET cleared answered ERROR", what));
      new_start = transfer_edge[restart_index] + 1;
      expect_status(rise_edge + 2, STATUS_DONE | aborted_flag);
      expect_status(new_start, STATUS_BUSY | STATUS_DONE | aborted_flag);
      check_status(done_edge - 5, last_edge, what);
      check_irq(done_edge, last_edge, 1'b1, what);
      check_ready_low(core_time(core_after(fall_ps) + 3), now_ps(), what);

      // Check that the results stayed, then see the new analysis through
      read_results(values);
      foreach (values[word]) begin
        check(values[word] === prefix_results[word],
              $sformatf("%s: result word %03h reads %08h, %08h before the reset", what, ADDRESS_FIRST_RESULT + 4 * word,
                        values[word], prefix_results[word]));
      end
      finish_analysis(new_start, 0, what);
      report_results("B");
    end else begin
      // Check the bus and irq_done through the reset
      expect_status(start_edge, STATUS_BUSY | STATUS_DONE);
      check_status(done_edge - 5, fall_edge, what);
      check(transfer_edge[access_index] == (access_kind == "held" ? fall_edge + 3 : rise_edge),
            $sformatf("%s: the access went out at %s", what, relative(transfer_edge[access_index] - done_edge)));
      check(transfer_waits[access_index] > 0 && !transfer_error[access_index],
            $sformatf("%s: the access in reset took %0d wait states and answered %s", what,
                      transfer_waits[access_index], response(transfer_error[access_index])));
      check((transfer_read_data[access_index] & ~(kind == "both" ? STATUS_CORE_RESET : 32'h0)) == 32'h0,
            $sformatf("%s: the read held through the reset returns STATUS %s", what,
                      status_text(transfer_read_data[access_index])));
      check(irq_after[fall_edge + 1] && !irq_after[fall_edge + 3],
            $sformatf("%s: irq_done after the second to fourth edges after the pin falls: %0d %0d %0d", what,
                      irq_after[fall_edge + 1], irq_after[fall_edge + 2], irq_after[fall_edge + 3]));
      check_irq(done_edge, fall_edge + 1, 1'b1, what);

      // Check every register and that nothing waits
      check_reset_values(what);
      check_irq(fall_edge + 3, fabric_edge, 1'b0, what);
      wait (fabric_edge >= rise_edge + 60);
      read_expect(ADDRESS_STATUS, 32'h0, {what, ", STATUS 60 cycles after the rise"});
      check_ready_low(core_time(core_after(fall_ps) + (core_reset ? 3 : 4)), now_ps(), what);

      // Capture and analyze again
      configure(NOISE_B);
      check_ready_low(core_time(core_after(fall_ps) + (core_reset ? 3 : 4)), now_ps(), what);
      start_capture(new_start);
      capture_and_analyze(new_start, 0, "B", what);
    end
  endtask

  // A configuration write at E0 + config_at, then a start and a refused write
  task automatic run_config();
    int config_index;
    int start_index;
    int refused_index;
    int first;
    int last_edge;
    int start_edge;
    bit refused;
    string what;
    what = $sformatf("configuration write at %s", relative(config_at));
    refused = config_at < 0;

    wait (fabric_edge >= done_edge - 6);
    first = queued;
    queue_status_reads(done_edge - 4, done_edge + config_at - 1);
    config_index = queue_transfer(1'b1, ADDRESS_NOISE_POWER, NOISE_B, done_edge + config_at);
    start_index = queue_transfer(1'b1, ADDRESS_CTRL, CTRL_ANALYZE, done_edge + config_at + 2);
    refused_index = queue_transfer(1'b1, ADDRESS_NOISE_POWER, NOISE_REFUSED, 0);
    for (int count = 0; count < 9; count++) begin
      void'(queue_transfer(1'b0, ADDRESS_STATUS, 32'h0, 0));
    end
    wait_e0(first);
    last_edge = program_end(first);

    // Check the three writes
    check(transfer_edge[config_index] == done_edge + config_at,
          $sformatf("%s: the write went out at %s", what, relative(transfer_edge[config_index] - done_edge)));
    check(transfer_error[config_index] == refused, $sformatf("%s: answered %s", what,
                                                             response(transfer_error[config_index])));
    check(!transfer_error[start_index], $sformatf("%s: the start at %s answered ERROR", what,
                                                  relative(transfer_edge[start_index] - done_edge)));
    check(transfer_error[refused_index], $sformatf("%s: the write at %s, after the start's edge, answered OKAY",
                                                   what, relative(transfer_edge[refused_index] - done_edge)));
    start_edge = transfer_edge[start_index] + 1;
    note($sformatf("%s: start at %s, refused write at %s", what, relative(transfer_edge[start_index] - done_edge),
                   relative(transfer_edge[refused_index] - done_edge)));

    expect_status(0, STATUS_BUSY);
    expect_status(done_edge, STATUS_DONE);
    expect_status(start_edge, STATUS_BUSY | STATUS_DONE);
    check_status(done_edge - 5, last_edge, what);
    check_irq(done_edge, last_edge, 1'b1, what);
    read_expect(ADDRESS_NOISE_POWER, refused ? NOISE_A : NOISE_B, what);

    finish_analysis(start_edge, done_edge, what);
    report_results(refused ? "A" : "B");
  endtask

  // Record E0 of both prefixes, and the results of analyses started long after DONE
  task automatic run_calibrate(input int first_done);
    int finished;
    int index;
    wait_irq(200000, "the capture that ends at E0", finished);
    note($sformatf("done_edge plain %0d", first_done));
    note($sformatf("done_edge primed %0d", finished));
    wait (fabric_edge >= finished + 40);
    write_expect(ADDRESS_STATUS, STATUS_DONE, 1'b0, "calibration");
    index = queue_transfer(1'b1, ADDRESS_CTRL, CTRL_ANALYZE, 0);
    wait_transfer(index);
    check(!transfer_error[index], "the calibration analysis answered ERROR");
    wait_irq(analysis_limit_ps() + 40000, "the calibration analysis", finished);
    report_results("B");
  endtask

  // Stop the test at a time limit
  initial begin
    #(200_000.0);
    $fatal(1, "handshake_tb: FAIL, time limit reached");
  end

  initial begin
    int  first_done;
    bit  primed;
    logic [31:0] value;
    bit  error;

    // Read the scenario
    errors = 0;
    if (!$value$plusargs("kind=%s", kind)) kind = "calibrate";
    if (!$value$plusargs("start_kind=%s", start_kind)) start_kind = "analyze";
    if (!$value$plusargs("access=%s", access_kind)) access_kind = "first";
    if (!$value$plusargs("done_edge=%d", done_edge)) done_edge = -1;
    if (!$value$plusargs("start_at=%d", start_at)) start_at = 0;
    if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = 1;
    if (!$value$plusargs("reset_offset_ps=%d", reset_offset_ps)) reset_offset_ps = 150;
    if (!$value$plusargs("config_at=%d", config_at)) config_at = 1;
    if (!$value$plusargs("samples=%s", sample_path)) $fatal(1, "handshake_tb: FAIL, no +samples file");
    if (!$value$plusargs("labels=%s", label_path)) $fatal(1, "handshake_tb: FAIL, no +labels file");
    if (!(kind == "calibrate" || kind == "start" || kind == "core" || kind == "fabric" || kind == "both"
          || kind == "config") || !(start_kind == "analyze" || start_kind == "capture")
        || !(access_kind == "first" || access_kind == "held")) begin
      $fatal(1, "handshake_tb: FAIL, unknown scenario %s %s %s", kind, start_kind, access_kind);
    end
    if (kind != "calibrate" && done_edge < 0) $fatal(1, "handshake_tb: FAIL, +done_edge is needed");
    primed = kind == "calibrate" || kind == "core" || kind == "fabric" || kind == "both";
    foreach (status_known[edge_index]) status_known[edge_index] = 1'b0;

    // Hold both domains in reset
    // Assertions wait for the first reset, because the power-up state is random and the synchronizers that
    // disable them start random too.
    $assertoff;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    sample_source.load(sample_path);
    label_source.load(label_path);
    #(clear_of_edges(RESET_LENGTH_PS + 350) / 1000.0);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    $asserton;
    note($sformatf("scenario %s lanes=%0d fabric_offset_ps=%0d done_edge=%0d start=%s at %0d reset_at=%0d+%0dps access=%s config_at=%0d",
                   kind, LANES, fabric_offset_ps, done_edge, start_kind, start_at, reset_at, reset_offset_ps,
                   access_kind, config_at));

    // Identify the block and configure it
    repeat (4) @(posedge fabric_clk);
    read_expect(ADDRESS_ID, 32'h5453_4131, "identification");
    access(1'b0, ADDRESS_CAPS, 32'h0, caps, error);
    check(!error && caps[3:0] == 4'(LANES), $sformatf("CAPS reads %08h with the bench at %0d lanes", caps, LANES));
    configure(NOISE_A);
    prefix(primed, first_done);

    case (kind)
      "calibrate": run_calibrate(first_done);
      "start":     run_start();
      "config":    run_config();
      default:     run_reset();
    endcase

    repeat (4) @(posedge fabric_clk);
    if (errors > 0) begin
      $fatal(1, "handshake_tb: FAIL, %0d checks failed", errors);
    end
    note("PASS");
    $finish;
  end

endmodule
