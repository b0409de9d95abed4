// Behavioural model of the kit clock inverter, for simulation only.
module sky130_fd_sc_hd__clkinv_4 (
  input  wire A,
  output wire Y
);

  assign Y = ~A;

endmodule
