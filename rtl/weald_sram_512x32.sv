// One 512 x 32 slice of a bank: port 0 writes, port 1 reads.
// Every SRAM input has its own driver cell, which the floorplan places at
// the pin, because the macro's 0.04 ns input slew cannot be met from a
// shared net that spans the bank.
module weald_sram_512x32 (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [8:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_addr,
  output logic [31:0] read_data
);

  logic        csb0_pin;
  logic        csb1_pin;
  logic [8:0]  addr0_pin;
  logic [8:0]  addr1_pin;
  logic [31:0] din0_pin;
  logic [31:0] dout0_unused;

  // pin drivers
  sky130_fd_sc_hd__clkinv_4 u_drv_csb0 (.A(write_enable), .Y(csb0_pin));
  sky130_fd_sc_hd__clkinv_4 u_drv_csb1 (.A(read_enable), .Y(csb1_pin));

  for (genvar i = 0; i < 9; i++) begin : g_addr
    sky130_fd_sc_hd__buf_4 u_drv_addr0 (.A(write_addr[i]), .X(addr0_pin[i]));
    sky130_fd_sc_hd__buf_4 u_drv_addr1 (.A(read_addr[i]), .X(addr1_pin[i]));
  end

  for (genvar i = 0; i < 32; i++) begin : g_din
    sky130_fd_sc_hd__buf_4 u_drv_din0 (.A(write_data[i]), .X(din0_pin[i]));
  end

  // macro
  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0   (clk),
    .csb0   (csb0_pin),
    .web0   (1'b0),
    .wmask0 (4'b1111),
    .addr0  (addr0_pin),
    .din0   (din0_pin),
    .dout0  (dout0_unused),
    .clk1   (clk),
    .csb1   (csb1_pin),
    .addr1  (addr1_pin),
    .dout1  (read_data)
  );

endmodule
