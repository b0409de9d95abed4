// Behavioural model of the kit buffer, for simulation only.
module sky130_fd_sc_hd__buf_4 (
  input  wire A,
  output wire X
);

  assign X = A;

endmodule
