// Bank readouts that meet release reads on the read port, at every offset
module weald_iov_readout_tb;
  import weald_ref_model::*;

  timeunit 1ns;
  timeprecision 1ps;

  // clock, cycle count and sample point
  real    period_ns = 12.5;
  logic   clk = 1'b0;
  longint cycle = 0;
  event   sample_point;

  // ports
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
  logic         rel_ready = 1'b0;
  logic         freeze;
  logic         axil_awvalid = 1'b0;
  logic         axil_awready;
  logic [15:0]  axil_awaddr = '0;
  logic         axil_wvalid = 1'b0;
  logic         axil_wready;
  logic [31:0]  axil_wdata = '0;
  logic [3:0]   axil_wstrb = '0;
  logic         axil_bvalid;
  logic         axil_bready = 1'b0;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid = 1'b0;
  logic         axil_arready;
  logic [15:0]  axil_araddr = '0;
  logic         axil_rvalid;
  logic         axil_rready = 1'b0;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         axil_phase;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  weald_iov dut (.*);

  localparam bit [15:0] REG_CONFIG  = 16'h0004;
  localparam bit [15:0] BANK_A_BASE = 16'h4000;
  localparam bit [1:0]  OKAY        = 2'b00;
  localparam int        OFFSETS     = 29;

  // A register access takes at most eight axil_clk cycles, and a frozen
  // block's release reads delay a readout by at most five clk cycles.
  localparam int READOUT_EDGES = 11;

  int errors = 0;
  int ring_depth = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // clock, with the sample point 0.1 ns before each rising edge
  initial begin
    real half;
    if ($value$plusargs("period_ns=%f", period_ns)) begin end
    half = period_ns / 2.0;
    #(half);
    forever begin
      clk = 1'b1;
      cycle++;
      #(half);
      clk = 1'b0;
      #(half - 0.1);
      -> sample_point;
      #(0.1);
    end
  end

  initial begin
    #1;
    wait (cycle >= 20000);
    fail("watchdog expired");
    $finish;
  end

  // link senders: one beat a cycle while a side's list holds beats
  beat_t     send_data[2][$];
  bit        send_first[2][$];
  bit [15:0] send_parity[2][$];

  always @(negedge clk) begin
    a_valid = send_data[SIDE_A].size() != 0;
    b_valid = send_data[SIDE_B].size() != 0;
    if (a_valid) begin
      a_first  = send_first[SIDE_A][0];
      a_data   = send_data[SIDE_A][0];
      a_parity = send_parity[SIDE_A][0];
    end
    if (b_valid) begin
      b_first  = send_first[SIDE_B][0];
      b_data   = send_data[SIDE_B][0];
      b_parity = send_parity[SIDE_B][0];
    end
  end

  always @(sample_point) begin
    if (a_valid && a_ready === 1'b1) begin
      void'(send_data[SIDE_A].pop_front());
      void'(send_first[SIDE_A].pop_front());
      void'(send_parity[SIDE_A].pop_front());
    end
    if (b_valid && b_ready === 1'b1) begin
      void'(send_data[SIDE_B].pop_front());
      void'(send_first[SIDE_B].pop_front());
      void'(send_parity[SIDE_B].pop_front());
    end
  end

  function automatic void push_beat(int side, bit first, beat_t data, bit [15:0] parity);
    send_data[side].push_back(data);
    send_first[side].push_back(first);
    send_parity[side].push_back(parity);
  endfunction

  function automatic void send(int side, weald_txn txn);
    foreach (txn.beats[i]) push_beat(side, i == 0, txn.beats[i], parity_of(txn.beats[i]));
  endfunction

  function automatic weald_txn new_txn(int queue, int length);
    weald_txn txn = new();
    txn.beats.push_back(make_header({$urandom(), 16'($urandom())}, queue, length, 0, '0, 1'b0));
    for (int i = 0; i < length; i++) txn.beats.push_back({$urandom(), $urandom(), $urandom(), $urandom()});
    return txn;
  endfunction

  // release receiver: every beat must be the next one expected, in order
  beat_t expected_beats[$];
  bit    expected_first[$];
  int    beats_owed = 0;

  always @(sample_point) begin
    if (rel_valid === 1'b1 && rel_ready === 1'b1) begin
      if (expected_beats.size() == 0) begin
        fail($sformatf("beat released that was not expected: %h", rel_data));
      end else begin
        if (rel_data !== expected_beats[0] || rel_first !== expected_first[0] || rel_parity !== parity_of(expected_beats[0]))
          fail($sformatf("released beat %h, first %b, expected %h, first %b", rel_data, rel_first, expected_beats[0], expected_first[0]));
        void'(expected_beats.pop_front());
        void'(expected_first.pop_front());
      end
      if (rel_first === 1'b1) beats_owed = header_length(rel_data);
      else beats_owed--;
    end
  end

  function automatic void expect_release(weald_txn txn);
    foreach (txn.beats[i]) begin
      expected_beats.push_back(txn.beats[i]);
      expected_first.push_back(i == 0);
    end
  endfunction

  // AXI4-Lite read on clk, with axil_phase as its clock enable
  task automatic axil_read(input bit [15:0] address, output bit [31:0] data, output bit [1:0] response,
                           output bit done, output int edges);
    done = 0;
    edges = 0;
    @(negedge clk);
    axil_arvalid = 1'b1;
    axil_araddr  = address;
    while (1) begin
      @(sample_point);
      if (axil_phase === 1'b1) begin
        edges++;
        if (axil_arready === 1'b1) break;
      end
      if (edges > 40) begin
        @(negedge clk);
        axil_arvalid = 1'b0;
        return;
      end
    end
    @(negedge clk);
    axil_arvalid = 1'b0;
    axil_rready  = 1'b1;
    while (!done && edges <= 40) begin
      @(sample_point);
      if (axil_phase === 1'b1) begin
        edges++;
        if (axil_rvalid === 1'b1) begin
          data = axil_rdata;
          response = axil_rresp;
          done = 1;
        end
      end
    end
    @(negedge clk);
    axil_rready = 1'b0;
  endtask

  // both domains reset for eight cycles, then idle links
  task automatic reset_block();
    @(negedge clk);
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    rel_ready = 1'b0;
    axil_arvalid = 1'b0;
    axil_rready = 1'b0;
    for (int side = 0; side < 2; side++) begin
      send_data[side].delete();
      send_first[side].delete();
      send_parity[side].delete();
    end
    expected_beats.delete();
    expected_first.delete();
    beats_owed = 0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    repeat (4) @(negedge clk);
  endtask

  // One frozen readout. With rel_ready low the release buffer's credits run
  // out after the third transaction's header, so its four data beats' reads
  // are owed. rel_ready rises offset cycles after arvalid, and the owed reads
  // then take the read port, in the readout's first cycles at some offsets.
  task automatic readout_at(int offset);
    weald_txn held[3];
    weald_txn bad;
    bit [31:0] data;
    bit [1:0]  response;
    bit        done;
    int        edges;
    int        waited;

    reset_block();
    for (int i = 0; i < 3; i++) begin
      held[i] = new_txn(i, i == 0 ? 2 : 4);
      send(SIDE_A, held[i]);
      send(SIDE_B, held[i]);
      expect_release(held[i]);
    end

    waited = 0;
    while (!(rel_valid === 1'b1 && rel_first === 1'b1) && waited < 60) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 60) fail($sformatf("offset %0d: no header reached rel_data", offset));
    repeat (10) @(posedge clk);

    // parity error on side A's header of a queue 5 doorbell
    bad = new_txn(5, 0);
    send(SIDE_B, bad);
    push_beat(SIDE_A, 1'b1, bad.beats[0], parity_of(bad.beats[0]) ^ 16'h0010);
    waited = 0;
    while (freeze !== 1'b1 && waited < 40) begin
      @(posedge clk);
      waited++;
    end
    if (freeze !== 1'b1) begin
      fail($sformatf("offset %0d: parity error did not freeze the block", offset));
      return;
    end
    repeat (4) @(posedge clk);

    // readout of the second transaction's header, word 1
    fork
      axil_read(BANK_A_BASE + 16'(ring_depth * 16 + 4), data, response, done, edges);
      begin
        @(negedge clk);
        repeat (offset) @(negedge clk);
        rel_ready = 1'b1;
      end
    join
    if (!done) fail($sformatf("offset %0d: no readout response", offset));
    else if (response !== OKAY) fail($sformatf("offset %0d: readout answered %b", offset, response));
    else if (data !== held[1].beats[0][63:32]) fail($sformatf("offset %0d: readout %h, stored word %h", offset, data, held[1].beats[0][63:32]));
    if (done && edges > READOUT_EDGES) fail($sformatf("offset %0d: readout took %0d axil_clk cycles", offset, edges));

    // the held transactions complete and nothing else leaves
    @(negedge clk);
    rel_ready = 1'b1;
    repeat (40) @(posedge clk);
    if (expected_beats.size() != 0) fail($sformatf("offset %0d: %0d beats of the held transactions not released", offset, expected_beats.size()));
    if (beats_owed != 0) fail($sformatf("offset %0d: transaction cut on the release link", offset));
  endtask

  initial begin
    bit [31:0] config_word;
    bit [1:0]  response;
    bit        done;
    int        edges;

    reset_block();
    axil_read(REG_CONFIG, config_word, response, done, edges);
    if (!done || response !== OKAY) fail("CONFIG read failed");
    ring_depth = int'(config_word[15:8]);
    $display("INFO ring depth %0d, period %0.3f ns", ring_depth, period_ns);

    for (int offset = 0; offset < OFFSETS; offset++) readout_at(offset);

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
