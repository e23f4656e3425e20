// Reset synchroniser on the falling edge: asserts at once, releases after two falling edges of clk
module phb_reset_sync_fall (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  logic meta;

  always_ff @(negedge clk or negedge arst_n) begin
    if (!arst_n) begin
      meta <= 1'b0;
      rst_n <= 1'b0;
    end else begin
      meta <= 1'b1;
      rst_n <= meta;
    end
  end

endmodule
