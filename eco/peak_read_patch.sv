// Peak registers on the read bus

module peak_read_patch (
  input  logic        hready,
  input  logic        hsel,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [11:0] haddr,

  input  logic        address_write_n,
  input  logic [11:0] address_n,
  input  logic [2:0]  address_size_n,
  input  logic [2:0]  bus_state_n,
  input  logic        fabric_reset,

  input  logic [31:0] peak_error_x_n,
  input  logic [12:0] peak_symbol_x_n,
  input  logic [31:0] peak_error_y_n,
  input  logic [12:0] peak_symbol_y_n,

  input  logic [31:0] read_next_old,
  output logic [31:0] read_next
);

  // Inputs ending in _n come from the inverting outputs of the register file's flops.
  logic        current_write;
  logic [11:0] current_address;
  logic [2:0]  current_size;
  logic        respond;
  logic        load;
  logic [31:0] peak_read;

  // Select the transfer being answered, as the register file does
  assign current_write   = hready ? hwrite : !address_write_n;
  assign current_address = hready ? haddr : ~address_n;
  assign current_size    = hready ? hsize : ~address_size_n;
  assign respond         = (hready && hsel && htrans[1]) || (!hready && ~bus_state_n == 3'd4);
  assign load            = !fabric_reset && respond && !current_write && current_size == 3'd2
                           && current_address[1:0] == 2'd0;

  // Read the new words, and the PEAK bit of CAPS
  always_comb begin
    peak_read = '0;
    if (current_address[11:7] == 5'd0) begin
      case (current_address[6:2])
        5'h01:   peak_read = 32'h0000_0100;
        5'h19:   peak_read = ~peak_error_x_n;
        5'h1a:   peak_read = {19'd0, ~peak_symbol_x_n};
        5'h1b:   peak_read = ~peak_error_y_n;
        5'h1c:   peak_read = {19'd0, ~peak_symbol_y_n};
        default: peak_read = '0;
      endcase
    end
  end

  // Add them to the compact derivative's next read data, which is zero at these words
  assign read_next = read_next_old | ({32{load}} & peak_read);

endmodule
