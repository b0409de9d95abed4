// Four-state check that no control output is unknown once both resets have acted
`timescale 1ns/1ps

module weald_iov_xcheck_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axil_rst_n = 1'b0;
  logic         a_valid = 1'b0;
  logic         a_first = 1'b0;
  logic [127:0] a_data = '0;
  logic [15:0]  a_parity = '0;
  logic         a_ready;
  logic         b_valid = 1'b0;
  logic         b_first = 1'b0;
  logic [127:0] b_data = '0;
  logic [15:0]  b_parity = '0;
  logic         b_ready;
  logic         rel_valid;
  logic         rel_first;
  logic [127:0] rel_data;
  logic [15:0]  rel_parity;
  logic         rel_ready = 1'b1;
  logic         freeze;
  logic         axil_awvalid = 1'b0;
  logic         axil_awready;
  logic [15:0]  axil_awaddr = '0;
  logic         axil_wvalid = 1'b0;
  logic         axil_wready;
  logic [31:0]  axil_wdata = '0;
  logic [3:0]   axil_wstrb = '0;
  logic         axil_bvalid;
  logic         axil_bready = 1'b1;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid = 1'b0;
  logic         axil_arready;
  logic [15:0]  axil_araddr = '0;
  logic         axil_rvalid;
  logic         axil_rready = 1'b1;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         axil_phase;
  logic [7:0]   scan_out;

  weald_iov dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .axil_rst_n   (axil_rst_n),
    .a_valid      (a_valid),
    .a_first      (a_first),
    .a_data       (a_data),
    .a_parity     (a_parity),
    .a_ready      (a_ready),
    .b_valid      (b_valid),
    .b_first      (b_first),
    .b_data       (b_data),
    .b_parity     (b_parity),
    .b_ready      (b_ready),
    .rel_valid    (rel_valid),
    .rel_first    (rel_first),
    .rel_data     (rel_data),
    .rel_parity   (rel_parity),
    .rel_ready    (rel_ready),
    .freeze       (freeze),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .axil_phase   (axil_phase),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out)
  );

  always #6.25 clk = ~clk;

  integer cycle = 0;
  integer errors = 0;
  reg     checking = 1'b0;

  always @(posedge clk) cycle <= cycle + 1;

  // sampled just before each rising edge
  always @(negedge clk) begin
    #6.1;
    if (checking && ^{a_ready, b_ready, rel_valid, freeze, axil_awready, axil_wready, axil_bvalid,
                      axil_arready, axil_rvalid, axil_phase} === 1'bx) begin
      errors = errors + 1;
      if (errors <= 10)
        $display("XCHECK FAIL cycle %0d: a_ready %b b_ready %b rel_valid %b freeze %b awready %b wready %b bvalid %b arready %b rvalid %b axil_phase %b",
                 cycle, a_ready, b_ready, rel_valid, freeze, axil_awready, axil_wready, axil_bvalid,
                 axil_arready, axil_rvalid, axil_phase);
    end
  end

  function [15:0] parity_of(input [127:0] data);
    integer i;
    begin
      for (i = 0; i < 16; i = i + 1) parity_of[i] = ^data[8*i +: 8];
    end
  endfunction

  // one beat on both sides, held until both take it
  task send_beat(input first, input [127:0] data);
    begin
      @(negedge clk);
      a_valid = 1'b1;
      b_valid = 1'b1;
      a_first = first;
      b_first = first;
      a_data = data;
      b_data = data;
      a_parity = parity_of(data);
      b_parity = parity_of(data);
      @(posedge clk);
      while (!(a_ready === 1'b1 && b_ready === 1'b1)) @(posedge clk);
      @(negedge clk);
      a_valid = 1'b0;
      b_valid = 1'b0;
    end
  endtask

  // +bad_input leaves axil_rst_n unknown, which this check must catch
  initial begin
    if ($test$plusargs("bad_input")) axil_rst_n = 1'bx;
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    if (!$test$plusargs("bad_input")) axil_rst_n = 1'b1;
    repeat (3) @(posedge clk);
    checking = 1'b1;

    // a write of two beats and a doorbell, then a STATUS read
    send_beat(1'b1, {70'h0, 2'd0, 1'b0, 3'd2, 4'd1, 48'h0000_1234_5678});
    send_beat(1'b0, 128'h0123_4567_89AB_CDEF_0011_2233_4455_6677);
    send_beat(1'b0, 128'hFEDC_BA98_7654_3210_8899_AABB_CCDD_EEFF);
    send_beat(1'b1, {70'h0, 2'd1, 1'b0, 3'd0, 4'd2, 48'h0000_0000_0040});
    @(negedge clk);
    axil_arvalid = 1'b1;
    axil_araddr = 16'h000C;
    repeat (8) @(negedge clk);
    axil_arvalid = 1'b0;
    repeat (60) @(posedge clk);

    if (errors == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL %0d cycles with an unknown control output", errors);
    $finish;
  end

endmodule
