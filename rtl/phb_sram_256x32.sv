// 256x32 macro, read-write port 0 only; port 1 is tied off
module phb_sram_256x32 (
  input  logic        clk,
  input  logic        cs_n,
  input  logic        we_n,
  input  logic [3:0]  wmask,
  input  logic [7:0]  addr,
  input  logic [31:0] din,
  output logic [31:0] dout
);

  logic [31:0] unused_dout1;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0(clk),
    .csb0(cs_n),
    .web0(we_n),
    .wmask0(wmask),
    .addr0(addr),
    .din0(din),
    .dout0(dout),
    .clk1(1'b0),
    .csb1(1'b1),
    .addr1(8'd0),
    .dout1(unused_dout1)
  );

endmodule
