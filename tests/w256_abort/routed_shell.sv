// Routed netlist under the RTL's name

module hessian_tsa #(
  parameter int LANES = 6
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic         cap_valid,
  output logic         cap_ready,
  input  logic [127:0] cap_data,
  input  logic         lbl_valid,
  output logic         lbl_ready,
  input  logic [15:0]  lbl_data,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,
  output logic         irq_done,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  hessian_tsa_routed u_routed (.*);

endmodule
