// Clock-path NAND2, kept as a named kit cell
module phb_clock_nand2 (
  input  logic a,
  input  logic b,
  output logic y
);

  sky130_fd_sc_hd__nand2_4 u_nand (
    .A(a),
    .B(b),
    .Y(y)
  );

endmodule
