// AHB-Lite register file

module tsa_regs #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        fabric_reset,
  input  logic        core_reset_in_fabric,
  input  logic        test_mode,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq_done,

  output logic        start_request,
  output logic        start_analyze,
  output logic [6:0]  cfg_pattern_blocks,
  output logic [12:0] cfg_label_offset,
  output logic [5:0]  cfg_pilot_offset,
  output logic [4:0]  cfg_pass_count,
  output logic [13:0] cfg_pass_length,
  output logic [4:0]  cfg_step_shift,
  output logic [13:0] cfg_ref_amplitude,
  output logic [23:0] cfg_noise_power,
  output logic [15:0] cfg_tap_init,

  input  logic        start_acknowledge,
  input  logic [47:0] result_signal_x,
  input  logic [47:0] result_error_x,
  input  logic [47:0] result_signal_y,
  input  logic [47:0] result_error_y,
  input  logic [13:0] result_symbols
);

  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_WRITE_WAIT,
    BUS_ERROR_FIRST,
    BUS_ERROR_SECOND,
    BUS_STALL
  } bus_state_t;

  localparam logic [4:0] WORD_ID             = 5'h00;
  localparam logic [4:0] WORD_CAPS           = 5'h01;
  localparam logic [4:0] WORD_CTRL           = 5'h02;
  localparam logic [4:0] WORD_STATUS         = 5'h03;
  localparam logic [4:0] WORD_IRQ_ENABLE     = 5'h04;
  localparam logic [4:0] WORD_PATTERN_BLOCKS = 5'h05;
  localparam logic [4:0] WORD_LABEL_OFFSET   = 5'h06;
  localparam logic [4:0] WORD_PILOT_OFFSET   = 5'h07;
  localparam logic [4:0] WORD_PASS_COUNT     = 5'h08;
  localparam logic [4:0] WORD_PASS_LENGTH    = 5'h09;
  localparam logic [4:0] WORD_STEP_SHIFT     = 5'h0a;
  localparam logic [4:0] WORD_REF_AMPLITUDE  = 5'h0b;
  localparam logic [4:0] WORD_NOISE_POWER    = 5'h0c;
  localparam logic [4:0] WORD_TAP_INIT       = 5'h0d;
  localparam logic [4:0] WORD_SIGNAL_X_LO    = 5'h10;
  localparam logic [4:0] WORD_SIGNAL_X_HI    = 5'h11;
  localparam logic [4:0] WORD_ERROR_X_LO     = 5'h12;
  localparam logic [4:0] WORD_ERROR_X_HI     = 5'h13;
  localparam logic [4:0] WORD_SIGNAL_Y_LO    = 5'h14;
  localparam logic [4:0] WORD_SIGNAL_Y_HI    = 5'h15;
  localparam logic [4:0] WORD_ERROR_Y_LO     = 5'h16;
  localparam logic [4:0] WORD_ERROR_Y_HI     = 5'h17;
  localparam logic [4:0] WORD_SYMBOLS        = 5'h18;

  bus_state_t  bus_state;
  bus_state_t  bus_state_next;

  logic        address_write;
  logic [11:0] address;
  logic [2:0]  address_size;

  logic        new_transfer;
  logic        held_transfer;
  logic        current_write;
  logic [11:0] current_address;
  logic [2:0]  current_size;
  logic        respond;
  logic        access_error;
  logic [31:0] read_value;

  logic        write_now;
  logic        in_block;
  logic [4:0]  write_word;
  logic        config_select;
  logic        range_error;
  logic        ctrl_error;
  logic        write_error;
  logic        write_ok;
  logic [1:0]  start_bits;
  logic        start_accepted;

  logic        acknowledge;
  logic        operation_end;
  logic        busy;
  logic        done;
  logic        done_next;
  logic        aborted;
  logic        irq_enable;
  logic        irq_enable_next;

  logic        result_load;
  logic        result_clk;
  logic [47:0] signal_x;
  logic [47:0] error_x;
  logic [47:0] signal_y;
  logic [47:0] error_y;
  logic [13:0] symbols_counted;

  // Select the transfer being answered
  // A transfer held during reset comes from the address registers, a new one straight from the bus.
  assign current_write   = hready ? hwrite : address_write;
  assign current_address = hready ? haddr : address;
  assign current_size    = hready ? hsize : address_size;

  // Capture the address phase
  // These registers have no reset, so that a transfer that arrives during reset is kept and answered afterwards.
  always_ff @(posedge clk) begin
    address_write <= current_write;
    address       <= current_address;
    address_size  <= current_size;
  end

  // Decide the response
  // A bus that raises hready while this slave holds hreadyout low has dropped the transfer in its own reset, so
  // the pending write is skipped and the cycle is taken as a new address phase.
  assign new_transfer  = hready && hsel && htrans[1];
  assign held_transfer = !hready && (bus_state == BUS_STALL || bus_state == BUS_WRITE_WAIT);
  assign respond       = new_transfer || (!hready && bus_state == BUS_STALL);
  assign access_error  = current_size != 3'd2 || current_address[1:0] != 2'd0;

  always_comb begin
    bus_state_next = BUS_IDLE;
    if (bus_state == BUS_ERROR_FIRST && !hready) begin
      // An ERROR response whose first cycle has been given ends with its second cycle, in reset too.
      bus_state_next = BUS_ERROR_SECOND;
    end else if (fabric_reset) begin
      if (new_transfer || held_transfer) begin
        bus_state_next = BUS_STALL;
      end
    end else if (bus_state == BUS_WRITE_WAIT && !hready) begin
      if (write_error) begin
        bus_state_next = BUS_ERROR_FIRST;
      end
    end else if (respond) begin
      if (access_error) begin
        bus_state_next = BUS_ERROR_FIRST;
      end else if (current_write) begin
        bus_state_next = BUS_WRITE_WAIT;
      end
    end
  end

  always_ff @(posedge clk) begin
    bus_state <= bus_state_next;
    hreadyout <= bus_state_next == BUS_IDLE || bus_state_next == BUS_ERROR_SECOND;
    hresp     <= bus_state_next == BUS_ERROR_FIRST || bus_state_next == BUS_ERROR_SECOND;
  end

  // Multiplex the read data
  always_comb begin
    read_value = '0;
    if (current_address[11:7] == 5'd0) begin
      case (current_address[6:2])
        WORD_ID:             read_value = 32'h5453_4131;
        WORD_CAPS:           read_value = {28'd0, 4'(LANES)};
        WORD_STATUS:         read_value = {28'd0, core_reset_in_fabric, aborted, done, busy};
        WORD_IRQ_ENABLE:     read_value = {31'd0, irq_enable};
        WORD_PATTERN_BLOCKS: read_value = {25'd0, cfg_pattern_blocks};
        WORD_LABEL_OFFSET:   read_value = {19'd0, cfg_label_offset};
        WORD_PILOT_OFFSET:   read_value = {26'd0, cfg_pilot_offset};
        WORD_PASS_COUNT:     read_value = {27'd0, cfg_pass_count};
        WORD_PASS_LENGTH:    read_value = {18'd0, cfg_pass_length};
        WORD_STEP_SHIFT:     read_value = {27'd0, cfg_step_shift};
        WORD_REF_AMPLITUDE:  read_value = {18'd0, cfg_ref_amplitude};
        WORD_NOISE_POWER:    read_value = {8'd0, cfg_noise_power};
        WORD_TAP_INIT:       read_value = {16'd0, cfg_tap_init};
        WORD_SIGNAL_X_LO:    read_value = signal_x[31:0];
        WORD_SIGNAL_X_HI:    read_value = {{16{signal_x[47]}}, signal_x[47:32]};
        WORD_ERROR_X_LO:     read_value = error_x[31:0];
        WORD_ERROR_X_HI:     read_value = {{16{error_x[47]}}, error_x[47:32]};
        WORD_SIGNAL_Y_LO:    read_value = signal_y[31:0];
        WORD_SIGNAL_Y_HI:    read_value = {{16{signal_y[47]}}, signal_y[47:32]};
        WORD_ERROR_Y_LO:     read_value = error_y[31:0];
        WORD_ERROR_Y_HI:     read_value = {{16{error_y[47]}}, error_y[47:32]};
        WORD_SYMBOLS:        read_value = {18'd0, symbols_counted};
        default:             read_value = '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!fabric_reset && respond && !current_write && !access_error) begin
      hrdata <= read_value;
    end
  end

  // Check the write in its wait state
  // Writes take one wait state, so that the range checks on hwdata can end in a registered ERROR response.
  assign write_now     = bus_state == BUS_WRITE_WAIT && !hready && !fabric_reset;
  assign in_block      = address[11:7] == 5'd0;
  assign write_word    = address[6:2];
  assign config_select = in_block && write_word >= WORD_PATTERN_BLOCKS && write_word <= WORD_TAP_INIT;
  assign start_bits    = hwdata[1:0];

  always_comb begin
    range_error = 1'b0;
    if (in_block) begin
      case (write_word)
        WORD_PATTERN_BLOCKS: range_error = hwdata[6:0] == 7'd0 || hwdata[6:0] > 7'd64;
        WORD_PASS_COUNT:     range_error = hwdata[4:0] == 5'd0 || hwdata[4:0] > 5'd16;
        WORD_PASS_LENGTH:    range_error = hwdata[13:0] < 14'd1024 || hwdata[13:0] > 14'd8192;
        default:             range_error = 1'b0;
      endcase
    end
  end

  assign ctrl_error = in_block && write_word == WORD_CTRL && start_bits != 2'd0
                      && (busy || core_reset_in_fabric || start_bits == 2'd3
                          || (start_bits[1] && {1'b0, cfg_label_offset} >= {cfg_pattern_blocks, 7'd0}));
  assign write_error    = (config_select && (busy || range_error)) || ctrl_error;
  assign write_ok       = write_now && !write_error;
  assign start_accepted = write_ok && in_block && write_word == WORD_CTRL && start_bits != 2'd0;

  // Write the configuration
  always_ff @(posedge clk) begin
    if (fabric_reset) begin
      cfg_pattern_blocks <= 7'd64;
      cfg_label_offset   <= 13'd0;
      cfg_pilot_offset   <= 6'd0;
      cfg_pass_count     <= 5'd1;
      cfg_pass_length    <= 14'd8192;
      cfg_step_shift     <= 5'd12;
      cfg_ref_amplitude  <= 14'd512;
      cfg_noise_power    <= 24'd0;
      cfg_tap_init       <= 16'h4000;
    end else if (write_ok && in_block) begin
      case (write_word)
        WORD_PATTERN_BLOCKS: cfg_pattern_blocks <= hwdata[6:0];
        WORD_LABEL_OFFSET:   cfg_label_offset   <= hwdata[12:0];
        WORD_PILOT_OFFSET:   cfg_pilot_offset   <= hwdata[5:0];
        WORD_PASS_COUNT:     cfg_pass_count     <= hwdata[4:0];
        WORD_PASS_LENGTH:    cfg_pass_length    <= hwdata[13:0];
        WORD_STEP_SHIFT:     cfg_step_shift     <= hwdata[4:0];
        WORD_REF_AMPLITUDE:  cfg_ref_amplitude  <= hwdata[13:0];
        WORD_NOISE_POWER:    cfg_noise_power    <= hwdata[23:0];
        WORD_TAP_INIT:       cfg_tap_init       <= hwdata[15:0];
        default:             ;
      endcase
    end
  end

  // Synchronize the acknowledge
  tsa_sync u_acknowledge_sync (
    .clk (clk),
    .d   (start_acknowledge),
    .q   (acknowledge)
  );

  // Run the request handshake
  // An operation ends, and BUSY clears, at the edge that sees the acknowledge. A start taken before the
  // acknowledge has fallen waits for it with BUSY set, so that the core sees the request low between operations.
  // A core reset ends the handshake from this side alone, because the core clears its acknowledge in reset.
  assign operation_end = start_request && acknowledge && !core_reset_in_fabric;

  always_ff @(posedge clk) begin
    if (fabric_reset || core_reset_in_fabric) begin
      start_request <= 1'b0;
    end else if (acknowledge) begin
      start_request <= 1'b0;
    end else if (start_accepted || busy) begin
      start_request <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (fabric_reset) begin
      start_analyze <= 1'b0;
    end else if (start_accepted) begin
      start_analyze <= start_bits[1];
    end
  end

  always_ff @(posedge clk) begin
    if (fabric_reset || core_reset_in_fabric) begin
      busy <= 1'b0;
    end else if (start_accepted) begin
      busy <= 1'b1;
    end else if (operation_end) begin
      busy <= 1'b0;
    end
  end

  // Update the status flags
  // A set in the same cycle as a write of 1 wins over the clear.
  always_comb begin
    done_next = done;
    if (operation_end) begin
      done_next = 1'b1;
    end else if (write_ok && in_block && write_word == WORD_STATUS && hwdata[1]) begin
      done_next = 1'b0;
    end
  end

  always_comb begin
    irq_enable_next = irq_enable;
    if (write_ok && in_block && write_word == WORD_IRQ_ENABLE) begin
      irq_enable_next = hwdata[0];
    end
  end

  always_ff @(posedge clk) begin
    if (fabric_reset) begin
      done       <= 1'b0;
      irq_enable <= 1'b0;
      irq_done   <= 1'b0;
    end else begin
      done       <= done_next;
      irq_enable <= irq_enable_next;
      irq_done   <= done_next && irq_enable_next;
    end
  end

  always_ff @(posedge clk) begin
    if (fabric_reset) begin
      aborted <= 1'b0;
    end else if (core_reset_in_fabric && busy) begin
      aborted <= 1'b1;
    end else if (write_ok && in_block && write_word == WORD_STATUS && hwdata[2]) begin
      aborted <= 1'b0;
    end
  end

  // Gate the result registers
  assign result_load = operation_end && start_analyze;

  tsa_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load || fabric_reset),
    .test_enable (test_mode),
    .gated_clk   (result_clk)
  );

  // Load the results
  always_ff @(posedge result_clk) begin
    if (fabric_reset) begin
      signal_x        <= '0;
      error_x         <= '0;
      signal_y        <= '0;
      error_y         <= '0;
      symbols_counted <= '0;
    end else begin
      signal_x        <= result_signal_x;
      error_x         <= result_error_x;
      signal_y        <= result_signal_y;
      error_y         <= result_error_y;
      symbols_counted <= result_symbols;
    end
  end

endmodule
