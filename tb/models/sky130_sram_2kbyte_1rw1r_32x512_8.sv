// Simulation model of the kit's 512 x 32 SRAM with one read/write and one read port.
// Inputs are registered at the rising edge, port 0 writes at the falling edge,
// and read data leave after the falling edge and turn unknown after the next
// rising edge, as in the kit's own model. Updates use nonblocking assignments
// at the edges themselves, so that registers clocked on the same rising edge
// still take the previous cycle's data with no delay in the model.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
  inout  wire        vccd1,
  inout  wire        vssd1,
`endif
  input  wire        clk0,
  input  wire        csb0,
  input  wire        web0,
  input  wire [3:0]  wmask0,
  input  wire [8:0]  addr0,
  input  wire [31:0] din0,
  output wire [31:0] dout0,
  input  wire        clk1,
  input  wire        csb1,
  input  wire [8:0]  addr1,
  output wire [31:0] dout1
);

  reg [31:0] mem [0:511];

  // Each port's read data hold their value only until the next rising edge.
  // A one-bit cycle tag, flipped at every rising edge, tells whether the last
  // read belongs to the current cycle, which avoids driving dout from both
  // edges.
  reg        cycle0;
  reg        cycle1;
  reg        tag0;
  reg        tag1;
  reg [31:0] data0;
  reg [31:0] data1;

  initial begin
    cycle0 = 1'b0;
    cycle1 = 1'b0;
    tag0   = 1'b1;
    tag1   = 1'b1;
  end

  assign dout0 = tag0 == cycle0 ? data0 : 32'bx;
  assign dout1 = tag1 == cycle1 ? data1 : 32'bx;

  // port 0 input registers
  reg        csb0_reg;
  reg        web0_reg;
  reg [3:0]  wmask0_reg;
  reg [8:0]  addr0_reg;
  reg [31:0] din0_reg;

  always @(posedge clk0) begin
    csb0_reg   <= csb0;
    web0_reg   <= web0;
    wmask0_reg <= wmask0;
    addr0_reg  <= addr0;
    din0_reg   <= din0;
    cycle0     <= ~cycle0;
  end

  // port 1 input registers
  reg        csb1_reg;
  reg [8:0]  addr1_reg;

  always @(posedge clk1) begin
    csb1_reg  <= csb1;
    addr1_reg <= addr1;
    cycle1    <= ~cycle1;
  end

  // port 0 write and read
  wire        write0;
  wire [31:0] write_bits;

  assign write0     = !csb0_reg && !web0_reg;
  assign write_bits = {{8{wmask0_reg[3]}}, {8{wmask0_reg[2]}}, {8{wmask0_reg[1]}}, {8{wmask0_reg[0]}}};

  always @(negedge clk0) begin
    if (write0) begin
      mem[addr0_reg] <= (mem[addr0_reg] & ~write_bits) | (din0_reg & write_bits);
    end
    if (!csb0_reg && web0_reg) begin
      data0 <= mem[addr0_reg];
      tag0  <= cycle0;
    end else begin
      tag0 <= ~cycle0;
    end
  end

  // port 1 read
  // A read of the word that port 0 writes in the same cycle gives unknown
  // bits wherever the write mask is set, since the macro does not define it.
  wire        collide1;
  wire [31:0] read1;

  assign collide1 = write0 && !csb1_reg && addr0_reg == addr1_reg;
  assign read1    = collide1 ? (mem[addr1_reg] & ~write_bits) | ({32{1'bx}} & write_bits) : mem[addr1_reg];

  always @(negedge clk1) begin
    if (!csb1_reg) begin
      data1 <= read1;
      tag1  <= cycle1;
    end else begin
      tag1 <= ~cycle1;
    end
  end

endmodule
