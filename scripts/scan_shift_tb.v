`timescale 1ns/1ps
// Scan shift flush of the weald_iov gate netlist, with the cells the Liberty models leave out

module scan_shift_tb;
  localparam chain_count = 8;
  localparam max_length = 4096;
  localparam marker_offset = 8;
  localparam search_range = 64;
  localparam tail_bits = 32;
  localparam half_period = 20.0;

  reg clk = 1'b0;
  reg rst_n = 1'b1;
  reg axil_rst_n = 1'b1;
  reg scan_en = 1'b1;
  reg scan_mode = 1'b1;
  reg [chain_count-1:0] scan_in = {chain_count{1'b0}};
  wire [chain_count-1:0] scan_out;

  // Functional inputs are left floating, so unknown values reach the
  // functional logic and only the scan muxes keep them out of the chains.
  weald_iov dut (
    .clk(clk),
    .rst_n(rst_n),
    .axil_rst_n(axil_rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  reg [31:0] lengths [0:chain_count-1];
  reg pattern [0:chain_count-1][0:2*max_length+tail_bits-1];
  integer pattern_length [0:chain_count-1];
  integer compared [0:chain_count-1];
  integer mismatches [0:chain_count-1];
  integer first_bad_cycle [0:chain_count-1];
  reg first_expected [0:chain_count-1];
  reg first_seen [0:chain_count-1];
  integer measured [0:chain_count-1];
  reg observed [0:chain_count-1][0:3*max_length+tail_bits];
  reg [31:0] lfsr;
  reg [1023:0] lengths_file;
  reg expected;
  reg seen;
  integer chain;
  integer index;
  integer cycle;
  integer last_cycle;
  integer passed;
  integer failed;

  // Pattern of each chain
  // One chain length of 0011 pairs, one of pseudo-random bits, then a single
  // one among zeros, whose arrival gives the measured length on a mismatch.
  task build_pattern(input integer k);
    integer length;
    begin
      length = lengths[k];
      lfsr = 32'hace1_0000 + k;
      for (index = 0; index < length; index = index + 1)
        pattern[k][index] = ((index >> 1) & 1) ^ (k & 1);
      for (index = length; index < 2 * length; index = index + 1) begin
        pattern[k][index] = lfsr[0];
        lfsr = {1'b0, lfsr[31:1]} ^ (lfsr[0] ? 32'h8020_0003 : 32'h0);
      end
      for (index = 2 * length; index < 2 * length + tail_bits; index = index + 1)
        pattern[k][index] = (index == 2 * length + marker_offset);
      pattern_length[k] = 2 * length + tail_bits;
    end
  endtask

  function pattern_bit(input integer k, input integer position);
    begin
      if (position < 0 || position >= pattern_length[k])
        pattern_bit = 1'b0;
      else
        pattern_bit = pattern[k][position];
    end
  endfunction

  // Length seen on a failing chain
  // Every bit out after the flush must match the pattern at one shift, and
  // -1 means that no shift within the search range explains the output.
  task measure_length(input integer k);
    integer length;
    integer shift;
    integer position;
    reg matched;
    begin
      length = lengths[k];
      measured[k] = -1;
      for (shift = length - search_range; shift <= length + search_range && measured[k] < 0; shift = shift + 1) begin
        if (shift >= 1) begin
          matched = 1'b1;
          for (position = shift; position <= last_cycle && matched; position = position + 1)
            if (observed[k][position] !== pattern_bit(k, position - shift))
              matched = 1'b0;
          if (matched)
            measured[k] = shift;
        end
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("FAIL  no +lengths file given");
      $finish;
    end
    for (chain = 0; chain < chain_count; chain = chain + 1)
      lengths[chain] = 32'hx;
    $readmemh(lengths_file, lengths);

    last_cycle = 0;
    for (chain = 0; chain < chain_count; chain = chain + 1) begin
      if (^lengths[chain] === 1'bx || lengths[chain] < 1 || lengths[chain] > max_length) begin
        $display("FAIL  chain %0d has no usable length", chain);
        $finish;
      end
      build_pattern(chain);
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_bad_cycle[chain] = -1;
      if (pattern_length[chain] + lengths[chain] > last_cycle)
        last_cycle = pattern_length[chain] + lengths[chain];
    end

    // Shift
    // scan_in changes and scan_out is read at the falling edge, half a
    // period from the rising edge at which the chains move.
    for (cycle = 0; cycle < last_cycle; cycle = cycle + 1) begin
      for (chain = 0; chain < chain_count; chain = chain + 1)
        scan_in[chain] = pattern_bit(chain, cycle);
      #(half_period) clk = 1'b1;
      #(half_period) clk = 1'b0;
      if (cycle % 500 == 499) begin
        $display("cycle %0d of %0d", cycle + 1, last_cycle);
        $fflush;
      end

      for (chain = 0; chain < chain_count; chain = chain + 1) begin
        index = cycle + 1 - lengths[chain];
        seen = scan_out[chain];
        observed[chain][cycle + 1] = seen;
        if (index >= 0) begin
          expected = pattern_bit(chain, index);
          compared[chain] = compared[chain] + 1;
          if (seen !== expected) begin
            if (mismatches[chain] == 0) begin
              first_bad_cycle[chain] = cycle + 1;
              first_expected[chain] = expected;
              first_seen[chain] = seen;
            end
            mismatches[chain] = mismatches[chain] + 1;
          end
        end
      end
    end

    // Results
    passed = 0;
    failed = 0;
    for (chain = 0; chain < chain_count; chain = chain + 1) begin
      if (mismatches[chain] == 0 && compared[chain] >= pattern_length[chain]) begin
        passed = passed + 1;
        $display("pass  chain %0d: %0d flops, %0d bits out in order", chain, lengths[chain], compared[chain]);
      end else begin
        failed = failed + 1;
        measure_length(chain);
        $display("FAIL  chain %0d: %0d flops, %0d of %0d bits wrong, first after %0d cycles (expected %b, got %b), output matches a length of %0d",
                 chain, lengths[chain], mismatches[chain], compared[chain], first_bad_cycle[chain],
                 first_expected[chain], first_seen[chain], measured[chain]);
      end
    end
    $display("scan shift: %0d passed, %0d failed", passed, failed);
    $finish;
  end
endmodule

// Integrated clock gates
// The Liberty describes them by a statetable, which the generated models
// leave out. The latch is open while CLK is low.
module scan_clock_gate (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__sdlclkp_1 (input CLK, input GATE, input SCE, output GCLK);
  scan_clock_gate gate (.CLK(CLK), .GATE(GATE), .SCE(SCE), .GCLK(GCLK));
endmodule

module sky130_fd_sc_hd__sdlclkp_2 (input CLK, input GATE, input SCE, output GCLK);
  scan_clock_gate gate (.CLK(CLK), .GATE(GATE), .SCE(SCE), .GCLK(GCLK));
endmodule

module sky130_fd_sc_hd__sdlclkp_4 (input CLK, input GATE, input SCE, output GCLK);
  scan_clock_gate gate (.CLK(CLK), .GATE(GATE), .SCE(SCE), .GCLK(GCLK));
endmodule

module sky130_fd_sc_hd__dlclkp_1 (input CLK, input GATE, output GCLK);
  scan_clock_gate gate (.CLK(CLK), .GATE(GATE), .SCE(1'b0), .GCLK(GCLK));
endmodule

module sky130_fd_sc_hd__dlclkp_2 (input CLK, input GATE, output GCLK);
  scan_clock_gate gate (.CLK(CLK), .GATE(GATE), .SCE(1'b0), .GCLK(GCLK));
endmodule

module sky130_fd_sc_hd__dlclkp_4 (input CLK, input GATE, output GCLK);
  scan_clock_gate gate (.CLK(CLK), .GATE(GATE), .SCE(1'b0), .GCLK(GCLK));
endmodule

// Cells without logic
module sky130_fd_sc_hd__tapvpwrvgnd_1;
endmodule

// SRAM stub
// The SRAMs are in no chain, so their read data is left unknown.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input clk0,
  input csb0,
  input web0,
  input [3:0] wmask0,
  input [8:0] addr0,
  input [31:0] din0,
  output [31:0] dout0,
  input clk1,
  input csb1,
  input [8:0] addr1,
  output [31:0] dout1
);
  assign dout0 = 32'hx;
  assign dout1 = 32'hx;
endmodule
