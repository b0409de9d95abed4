// Self-checking top-level testbench of Weald-IOV
module weald_iov_tb;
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
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // register map
  localparam bit [15:0] REG_ID          = 16'h0000;
  localparam bit [15:0] REG_CONFIG      = 16'h0004;
  localparam bit [15:0] REG_SKEW_LIMIT  = 16'h0008;
  localparam bit [15:0] REG_STATUS      = 16'h000C;
  localparam bit [15:0] REG_FAIL_A_SLOT = 16'h0020;
  localparam bit [15:0] REG_FAIL_A_CRC  = 16'h0024;
  localparam bit [15:0] REG_FAIL_A_TIME = 16'h0028;
  localparam bit [15:0] REG_FAIL_B_SLOT = 16'h0030;
  localparam bit [15:0] REG_FAIL_B_CRC  = 16'h0034;
  localparam bit [15:0] REG_FAIL_B_TIME = 16'h0038;
  localparam bit [15:0] BANK_A_BASE     = 16'h4000;
  localparam bit [15:0] BANK_B_BASE     = 16'h6000;
  localparam bit [31:0] ID_VALUE        = 32'h5749_4F56;
  localparam bit [1:0]  OKAY            = 2'b00;
  localparam bit [1:0]  SLVERR          = 2'b10;

  localparam longint WATCHDOG_CYCLES = 400000;

  // run state
  string  test_name = "workload";
  int     seed = 1;
  int     errors = 0;
  int     num_queues = 0;
  int     ring_depth = 0;
  weald_iov_model model;

  // side senders
  typedef struct {
    bit     first;
    beat_t  data;
    bit [15:0] parity;
    longint not_before;
  } port_beat_t;

  port_beat_t send_queue_a[$];
  port_beat_t send_queue_b[$];
  bit         presenting[2];
  int         valid_pct[2];
  longint     last_transfer[2];
  int         beats_into_txn[2];
  int         txn_remaining[2];
  bit         idle_noise = 0;
  bit         expect_no_hold = 0;

  // release receiver
  int     rel_ready_pct = 100;
  beat_t  rel_txn_beats[$];
  bit [15:0] rel_txn_parity[$];
  int     rel_txn_expected = 0;
  bit     rel_pending = 0;
  bit     rel_prev_stall = 0;
  bit     rel_prev_first;
  beat_t  rel_prev_data;
  bit [15:0] rel_prev_parity;
  longint rel_visible_cycle = 0;
  longint released_txns = 0;
  longint released_beats = 0;

  // rate and latency figures
  bit     rate_enable = 0;
  longint rate_first = -1;
  longint rate_last = -1;
  longint rate_beats = 0;
  bit     rate_gap = 0;
  bit     latency_enable = 0;
  int     latency_max = -1;
  int     latency_samples = 0;

  // reset mirrors, one per domain: input at the last edge and the one before
  bit     core_edge_1 = 0;
  bit     core_edge_2 = 0;
  bit     axil_edge_1 = 0;
  bit     axil_edge_2 = 0;
  longint axil_reset_end = -1;
  bit     phase_prev = 0;
  bit     freeze_seen = 0;
  longint freeze_rise = -1;

  // AXI4-Lite response registers seen at the previous axil_clk edge
  bit        axil_prev_ok = 0;
  bit        prev_bvalid;
  bit [1:0]  prev_bresp;
  bit        prev_rvalid;
  bit [1:0]  prev_rresp;
  bit [31:0] prev_rdata;
  bit        prev_bready;
  bit        prev_rready;

  // With scan_mode high the reset inputs bypass the synchronizers, so a
  // domain is in reset exactly while its input is low.
  function automatic bit core_in_reset();
    return scan_mode === 1'b1 ? !rst_n : !core_edge_2;
  endfunction

  function automatic bit axil_in_reset();
    return scan_mode === 1'b1 ? !axil_rst_n : !axil_edge_2;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL [%s] cycle %0d: %s", test_name, cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL [%s] stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  // clock with the sample point 0.1 ns ahead of each rising edge
  initial begin
    real half;
    if ($value$plusargs("period_ns=%f", period_ns)) begin end
    half = period_ns / 2.0;
    #(half);
    forever begin
      clk = 1'b1;
      cycle++;
      core_edge_2 = core_edge_1;
      core_edge_1 = rst_n;
      axil_edge_2 = axil_edge_1;
      axil_edge_1 = axil_rst_n;
      #(half);
      clk = 1'b0;
      #(half - 0.1);
      -> sample_point;
      #(0.1);
    end
  end

  initial begin
    #1;
    wait (cycle >= WATCHDOG_CYCLES);
    fail("watchdog expired");
    $display("BENCH FAIL [%s] watchdog", test_name);
    $finish;
  end

  // sender beats on a and b, and rel_ready, change after the falling edge
  function automatic bit queue_empty(int side);
    return side == SIDE_A ? send_queue_a.size() == 0 : send_queue_b.size() == 0;
  endfunction

  function automatic port_beat_t queue_head(int side);
    return side == SIDE_A ? send_queue_a[0] : send_queue_b[0];
  endfunction

  always @(negedge clk) begin
    port_beat_t head;
    for (int side = 0; side < 2; side++) begin
      if (!presenting[side] && !queue_empty(side)) begin
        head = queue_head(side);
        if (cycle >= head.not_before && $urandom_range(99) < valid_pct[side]) presenting[side] = 1;
      end
      if (presenting[side]) head = queue_head(side);
      // Idle cycles may carry a beat that reads as a header of length 5 to 7
      if (!presenting[side] && idle_noise) begin
        head.first  = 1'($urandom());
        head.data   = random_beat();
        head.data[54:52] = 3'(5 + $urandom_range(2));
        head.parity = 16'($urandom());
      end
      if (side == SIDE_A) begin
        a_valid = presenting[side];
        if (presenting[side] || idle_noise) begin
          a_first  = head.first;
          a_data   = head.data;
          a_parity = head.parity;
        end
      end else begin
        b_valid = presenting[side];
        if (presenting[side] || idle_noise) begin
          b_first  = head.first;
          b_data   = head.data;
          b_parity = head.parity;
        end
      end
    end
    rel_ready = rel_ready_pct >= 100 ? 1'b1 : (rel_ready_pct <= 0 ? 1'b0 : ($urandom_range(99) < rel_ready_pct));
  end

  // monitor
  always @(sample_point) monitor_cycle();

  // Outputs are judged from the third cycle, once rst_n has acted.
  function automatic void monitor_cycle();
    bit entering_core;
    entering_core = !core_edge_1;
    if (cycle < 3) return;

    if (core_edge_2 && !entering_core) model.tick(cycle);

    // with every queue nearly empty, no side may be held back
    if (expect_no_hold && !core_in_reset() && !freeze_seen) begin
      if (a_valid === 1'b1 && a_ready !== 1'b1) fail("side A held back with room in its queue");
      if (b_valid === 1'b1 && b_ready !== 1'b1) fail("side B held back with room in its queue");
    end

    sample_side(SIDE_A, a_valid, a_ready, entering_core);
    sample_side(SIDE_B, b_valid, b_ready, entering_core);
    sample_release();

    if (entering_core && core_edge_2) begin
      model.reset();
      rel_txn_beats.delete();
      rel_txn_parity.delete();
      rel_pending = 0;
      rate_gap = 1;
    end

    // core reset
    if (core_in_reset()) begin
      if (a_ready !== 1'b0 || b_ready !== 1'b0) fail("a_ready or b_ready high while the core is in reset");
      if (rel_valid !== 1'b0) fail("rel_valid high while the core is in reset");
      if (freeze !== 1'b0) fail("freeze high while the core is in reset");
      freeze_seen = 0;
      rel_prev_stall = 0;
    end else begin
      if (freeze === 1'b1) begin
        if (!freeze_seen) freeze_rise = cycle;
        freeze_seen = 1;
        if (a_ready !== 1'b0 || b_ready !== 1'b0) fail("a_ready or b_ready high while frozen");
      end else if (freeze_seen) begin
        fail("freeze fell without rst_n");
      end
      if ($isunknown({a_ready, b_ready, rel_valid, freeze})) fail("control output unknown out of reset");
    end

    // AXI4-Lite domain reset and phase
    if (axil_in_reset()) begin
      if (axil_awready !== 1'b0 || axil_wready !== 1'b0 || axil_arready !== 1'b0) fail("AXI4-Lite ready high while its domain is in reset");
      if (axil_bvalid !== 1'b0 || axil_rvalid !== 1'b0) fail("AXI4-Lite response valid while its domain is in reset");
      if (axil_phase !== 1'b0) fail("axil_phase high while the AXI4-Lite domain is in reset");
      axil_reset_end = -1;
      axil_prev_ok = 0;
    end else begin
      if (axil_reset_end < 0) axil_reset_end = cycle;
      if (cycle == axil_reset_end + 1 && !phase_prev && !axil_phase) fail("no axil_clk edge within two cycles after the AXI4-Lite reset");
      if (cycle >= axil_reset_end + 2 && axil_phase === phase_prev) fail("axil_phase does not alternate");
      check_axil_responses();
    end
    phase_prev = axil_phase;
  endfunction

  // A response may change only at an axil_clk edge, and once valid it
  // holds until the master takes it.
  function automatic void check_axil_responses();
    if (axil_prev_ok && !phase_prev) begin
      if (axil_bvalid !== prev_bvalid || (axil_bvalid && axil_bresp !== prev_bresp)) fail("write response changed between axil_clk edges");
      if (axil_rvalid !== prev_rvalid || (axil_rvalid && (axil_rresp !== prev_rresp || axil_rdata !== prev_rdata))) fail("read response changed between axil_clk edges");
    end
    if (axil_prev_ok && phase_prev) begin
      if (prev_bvalid && !prev_bready && (axil_bvalid !== 1'b1 || axil_bresp !== prev_bresp)) fail("write response dropped before bready");
      if (prev_rvalid && !prev_rready && (axil_rvalid !== 1'b1 || axil_rresp !== prev_rresp || axil_rdata !== prev_rdata)) fail("read response dropped or changed before rready");
    end
    if ($isunknown({axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid})) fail("AXI4-Lite control output unknown out of reset");
    prev_bvalid  = axil_bvalid;
    prev_bresp   = axil_bresp;
    prev_rvalid  = axil_rvalid;
    prev_rresp   = axil_rresp;
    prev_rdata   = axil_rdata;
    prev_bready  = axil_bready;
    prev_rready  = axil_rready;
    axil_prev_ok = 1;
  endfunction

  // one side's port
  function automatic void sample_side(int side, logic valid, logic ready, bit entering_core);
    port_beat_t beat;
    if (!(valid === 1'b1 && ready === 1'b1)) return;
    if (side == SIDE_A) beat = send_queue_a.pop_front();
    else beat = send_queue_b.pop_front();
    presenting[side] = 0;
    last_transfer[side] = cycle;

    if (beat.first) begin
      beats_into_txn[side] = 1;
      txn_remaining[side] = header_length(beat.data);
    end else begin
      beats_into_txn[side]++;
      if (txn_remaining[side] > 0) txn_remaining[side]--;
    end

    if (core_in_reset()) begin
      fail($sformatf("side %0d beat accepted while the core is in reset", side));
      return;
    end
    if (entering_core) return;
    model.accept(side, beat.first, beat.data, beat.parity, cycle);
  endfunction

  // release link
  function automatic void sample_release();
    weald_pair pair;
    bit stall_now;

    if (core_in_reset()) return;

    if (rel_prev_stall) begin
      if (rel_valid !== 1'b1) fail("rel_valid fell before its beat transferred");
      else if (rel_first !== rel_prev_first || rel_data !== rel_prev_data || rel_parity !== rel_prev_parity) fail("release beat changed while rel_ready was low");
    end

    if (rel_valid === 1'b1 && !rel_prev_stall && rel_first === 1'b1) rel_visible_cycle = cycle;

    stall_now = rel_valid === 1'b1 && rel_ready !== 1'b1;
    rel_prev_stall  = stall_now;
    rel_prev_first  = rel_first;
    rel_prev_data   = rel_data;
    rel_prev_parity = rel_parity;

    if (rate_enable && rel_valid === 1'b1 && rel_ready === 1'b1) begin
      if (rate_first < 0) rate_first = cycle;
      rate_last = cycle;
      rate_beats++;
    end

    if (!(rel_valid === 1'b1 && rel_ready === 1'b1)) return;
    released_beats++;

    if (rel_first === 1'b1) begin
      if (rel_pending) fail($sformatf("new header after %0d of %0d beats of the previous transaction", rel_txn_beats.size(), rel_txn_expected + 1));
      rel_txn_beats.delete();
      rel_txn_parity.delete();
      rel_txn_expected = header_length(rel_data);
      rel_pending = 1;
      if (rel_txn_expected > 4) fail($sformatf("released header with length %0d", rel_txn_expected));
    end else if (!rel_pending) begin
      fail($sformatf("data beat released with no header before it: %h", rel_data));
      return;
    end

    rel_txn_beats.push_back(rel_data);
    rel_txn_parity.push_back(rel_parity);
    if (rel_txn_beats.size() < rel_txn_expected + 1) return;

    rel_pending = 0;
    released_txns++;
    if (!model.check_release(rel_txn_beats, rel_txn_parity, pair)) begin
      fail(model.last_error);
      return;
    end
    if (latency_enable) begin
      int latency;
      latency = int'(rel_visible_cycle - pair.later_last);
      if (latency > latency_max) latency_max = latency;
      latency_samples++;
      if (latency != 8) fail($sformatf("queue %0d: header on rel_data %0d cycles after the later side's last beat, the specification's figure is 8", pair.queue, latency));
    end
  endfunction

  // stimulus helpers
  function automatic bit [69:0] random_reserved();
    return {$urandom(), $urandom(), 6'($urandom())};
  endfunction

  function automatic beat_t random_beat();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // A data beat that reads as a valid doorbell header, so that a receiver
  // which takes payload for a header will release it.
  function automatic beat_t header_like_beat();
    return make_header({$urandom(), 16'($urandom())}, $urandom_range(num_queues - 1), 0, 1, random_reserved(), 1'($urandom()));
  endfunction

  function automatic weald_txn new_txn(int queue, int length, int kind, bit header_like_payload = 0);
    weald_txn txn = new();
    txn.beats.push_back(make_header({$urandom(), 16'($urandom())}, queue, length, kind, random_reserved(), 1'($urandom())));
    for (int i = 0; i < length; i++) txn.beats.push_back(header_like_payload ? header_like_beat() : random_beat());
    return txn;
  endfunction

  function automatic weald_txn random_txn(int queue, bit header_like_payload = 0);
    int length;
    length = $urandom_range(4);
    if (length == 0 && $urandom_range(1)) return new_txn(queue, 0, 1, header_like_payload);
    return new_txn(queue, length, 0, header_like_payload);
  endfunction

  function automatic void push_beat(int side, bit first, beat_t data, bit [15:0] parity, longint not_before);
    port_beat_t beat;
    beat.first      = first;
    beat.data       = data;
    beat.parity     = parity;
    beat.not_before = not_before;
    if (side == SIDE_A) send_queue_a.push_back(beat);
    else send_queue_b.push_back(beat);
  endfunction

  // last_start delays only the final beat, to place a transaction's end
  function automatic void send(int side, weald_txn txn, longint not_before = 0, longint last_start = 0);
    foreach (txn.beats[i]) begin
      push_beat(side, i == 0, txn.beats[i], parity_of(txn.beats[i]),
                i == txn.beats.size() - 1 && last_start > not_before ? last_start : not_before);
    end
  endfunction

  function automatic void send_both(weald_txn txn);
    send(SIDE_A, txn);
    send(SIDE_B, txn);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit senders_idle();
    return send_queue_a.size() == 0 && send_queue_b.size() == 0 && !presenting[0] && !presenting[1];
  endfunction

  task automatic wait_senders(int limit);
    int waited = 0;
    while (!senders_idle()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("senders still hold %0d and %0d beats", send_queue_a.size(), send_queue_b.size()));
        return;
      end
    end
  endtask

  // every pair released and nothing left in flight
  task automatic wait_drained(int limit);
    int waited = 0;
    wait_senders(limit);
    while (model.outstanding() != 0 || rel_pending || rel_valid === 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d paired transactions not released", model.outstanding()));
        return;
      end
    end
  endtask

  task automatic flush_senders();
    @(negedge clk);
    send_queue_a.delete();
    send_queue_b.delete();
    presenting[0] = 0;
    presenting[1] = 0;
    a_valid = 0;
    b_valid = 0;
  endtask

  // resets, driven after a falling edge; length counts rising edges with the input low
  task automatic pulse_reset(bit core, bit axil, int length);
    @(negedge clk);
    if (core) rst_n = 1'b0;
    if (axil) axil_rst_n = 1'b0;
    repeat (length) @(negedge clk);
    if (core) rst_n = 1'b1;
    if (axil) axil_rst_n = 1'b1;
  endtask

  // back in the first cycle after the domain leaves reset
  task automatic reset_and_wait(bit core, bit axil, int length);
    pulse_reset(core, axil, length);
    @(posedge clk);
    @(posedge clk);
  endtask

  // AXI4-Lite master on clk, using axil_phase as its clock enable
  int axil_edges_taken;

  task automatic axil_write(input bit [15:0] address, input bit [31:0] data, input bit [3:0] strobe,
                            output bit [1:0] response, output bit done,
                            input int aw_wait = 0, input int w_wait = 0, input int b_hold = 0);
    bit aw_done = 0;
    bit w_done = 0;
    int edges = 0;
    int held = 0;
    done = 0;
    response = 2'bxx;
    @(negedge clk);
    forever begin
      axil_awvalid = !aw_done && edges >= aw_wait;
      axil_awaddr  = address;
      axil_wvalid  = !w_done && edges >= w_wait;
      axil_wdata   = data;
      axil_wstrb   = strobe;
      @(sample_point);
      if (axil_in_reset() || !axil_edge_1) begin
        @(negedge clk);
        axil_awvalid = 0;
        axil_wvalid = 0;
        return;
      end
      if (axil_phase === 1'b1) begin
        if (axil_awvalid && axil_awready === 1'b1) aw_done = 1;
        if (axil_wvalid && axil_wready === 1'b1) w_done = 1;
        edges++;
      end
      @(negedge clk);
      if (aw_done && w_done) break;
      if (edges > 40) begin
        fail($sformatf("write to %h not accepted", address));
        axil_awvalid = 0;
        axil_wvalid = 0;
        return;
      end
    end
    axil_awvalid = 0;
    axil_wvalid = 0;
    axil_bready = b_hold == 0;
    forever begin
      @(sample_point);
      if (axil_in_reset() || !axil_edge_1) begin
        @(negedge clk);
        axil_bready = 0;
        return;
      end
      if (axil_phase === 1'b1) begin
        edges++;
        if (axil_bvalid === 1'b1 && axil_bready) begin
          response = axil_bresp;
          done = 1;
        end else if (axil_bvalid === 1'b1) begin
          held++;
        end
      end
      @(negedge clk);
      if (held >= b_hold) axil_bready = 1;
      if (done) break;
      if (edges > 60) begin
        fail($sformatf("no write response from %h", address));
        axil_bready = 0;
        return;
      end
    end
    axil_bready = 0;
    axil_edges_taken = edges;
  endtask

  task automatic axil_read(input bit [15:0] address, output bit [31:0] data, output bit [1:0] response,
                           output bit done, input int r_hold = 0);
    bit ar_done = 0;
    int edges = 0;
    int held = 0;
    done = 0;
    data = 'x;
    response = 2'bxx;
    @(negedge clk);
    forever begin
      axil_arvalid = !ar_done;
      axil_araddr  = address;
      @(sample_point);
      if (axil_in_reset() || !axil_edge_1) begin
        @(negedge clk);
        axil_arvalid = 0;
        return;
      end
      if (axil_phase === 1'b1) begin
        if (axil_arready === 1'b1) ar_done = 1;
        edges++;
      end
      @(negedge clk);
      if (ar_done) break;
      if (edges > 40) begin
        fail($sformatf("read of %h not accepted", address));
        axil_arvalid = 0;
        return;
      end
    end
    axil_arvalid = 0;
    axil_rready = r_hold == 0;
    forever begin
      @(sample_point);
      if (axil_in_reset() || !axil_edge_1) begin
        @(negedge clk);
        axil_rready = 0;
        return;
      end
      if (axil_phase === 1'b1) begin
        edges++;
        if (axil_rvalid === 1'b1 && axil_rready) begin
          data = axil_rdata;
          response = axil_rresp;
          done = 1;
        end else if (axil_rvalid === 1'b1) begin
          held++;
        end
      end
      @(negedge clk);
      if (held >= r_hold) axil_rready = 1;
      if (done) break;
      if (edges > 60) begin
        fail($sformatf("no read response from %h", address));
        axil_rready = 0;
        return;
      end
    end
    axil_rready = 0;
    axil_edges_taken = edges;
  endtask

  // checked accesses
  task automatic read_expect(bit [15:0] address, bit [31:0] expected, bit [1:0] expected_response, int max_edges = 8);
    bit [31:0] data;
    bit [1:0]  response;
    bit        done;
    axil_read(address, data, response, done);
    if (!done) begin
      fail($sformatf("read of %h abandoned", address));
      return;
    end
    if (response !== expected_response) fail($sformatf("read of %h answered %b, expected %b", address, response, expected_response));
    else if (data !== expected) fail($sformatf("read of %h returned %h, expected %h", address, data, expected));
    if (axil_edges_taken > max_edges) fail($sformatf("read of %h took %0d axil_clk cycles", address, axil_edges_taken));
  endtask

  task automatic read_value(bit [15:0] address, output bit [31:0] data);
    bit [1:0] response;
    bit       done;
    axil_read(address, data, response, done);
    if (!done || response !== OKAY) fail($sformatf("read of %h failed (%b)", address, response));
  endtask

  task automatic write_expect(bit [15:0] address, bit [31:0] data, bit [3:0] strobe, bit [1:0] expected_response);
    bit [1:0] response;
    bit       done;
    axil_write(address, data, strobe, response, done);
    if (!done) fail($sformatf("write to %h abandoned", address));
    else if (response !== expected_response) fail($sformatf("write to %h answered %b, expected %b", address, response, expected_response));
    if (axil_edges_taken > 8) fail($sformatf("write to %h took %0d axil_clk cycles", address, axil_edges_taken));
  endtask

  task automatic set_limit(int limit);
    write_expect(REG_SKEW_LIMIT, limit, 4'b1111, OKAY);
    model.set_limit(limit);
  endtask

  task automatic expect_status(int cause, int side, int queue);
    bit [31:0] expected;
    expected = 32'h8000_0000;
    if (cause != CAUSE_NONE) begin
      expected[0]   = 1'b1;
      expected[3:1] = 3'(cause);
      if (cause == CAUSE_PARITY || cause == CAUSE_FORMAT || cause == CAUSE_SKEW) expected[4] = 1'(side);
      if (cause >= CAUSE_HEADER) expected[11:8] = 4'(queue);
    end
    read_expect(REG_STATUS, expected, OKAY);
  endtask

  // freeze checks
  task automatic wait_freeze(int limit, output bit seen);
    int waited = 0;
    seen = 0;
    while (!freeze_seen) begin
      @(posedge clk);
      waited++;
      if (waited > limit) return;
    end
    seen = 1;
  endtask

  // A pair that passed well before the freeze must have been released.
  task automatic check_frozen_outcome(int cause, int side, int queue);
    if (model.cause != cause) fail($sformatf("model predicts cause %0d for a case built for %0d", model.cause, cause));
    if (!freeze_seen) begin
      fail($sformatf("no freeze, expected cause %0d", cause));
      return;
    end
    expect_status(cause, side, queue);
    rel_ready_pct = 100;
    wait_cycles(40);
    for (int q = 0; q < num_queues; q++) begin
      foreach (model.pairs[q][i]) begin
        weald_pair pair = model.pairs[q][i];
        if (pair.outcome == PAIR_PASS && pair.later_last + 12 < freeze_rise && !pair.released)
          fail($sformatf("queue %0d pair %0d passed before the freeze but was not released", q, i));
      end
    end
    if (rel_pending) fail("a transaction was left cut on the release link");
  endtask

  task automatic start_clean();
    $display("INFO clean start in cycle %0d", cycle);
    flush_senders();
    rel_ready_pct = 100;
    valid_pct[0] = 100;
    valid_pct[1] = 100;
    reset_and_wait(1, 0, 4);
    wait_cycles(2);
  endtask

  // bank readout of one stored transaction, beat by beat and word by word
  task automatic check_bank(int side, int start_slot, weald_txn txn);
    int queue;
    int slot;
    bit [31:0] data;
    queue = txn.queue();
    foreach (txn.beats[i]) begin
      slot = queue * ring_depth + (start_slot - queue * ring_depth + i) % ring_depth;
      for (int word = 0; word < 4; word++) begin
        read_value((side == SIDE_A ? BANK_A_BASE : BANK_B_BASE) + 16'(slot * 16 + word * 4), data);
        if (data !== txn.beats[i][32*word +: 32])
          fail($sformatf("bank %s slot %0d word %0d reads %h, stored beat holds %h", side == SIDE_A ? "A" : "B", slot, word, data, txn.beats[i][32*word +: 32]));
      end
    end
  endtask

  // rel_ready low, a transaction that passed partly out on the link
  weald_txn held_txn;

  task automatic hold_a_transaction(int queue);
    int waited;
    longint released_before;
    rel_ready_pct = 0;
    held_txn = new_txn(queue, 4, 0);
    send_both(held_txn);
    waited = 0;
    while (!(rel_valid === 1'b1 && rel_first === 1'b1)) begin
      @(posedge clk);
      if (++waited > 40) begin
        fail("held transaction never reached rel_data");
        return;
      end
    end
    released_before = released_beats;
    rel_ready_pct = 100;
    while (released_beats < released_before + 2) @(posedge clk);
    @(negedge clk);
    rel_ready_pct = 0;
    rel_ready = 0;
  endtask

  task automatic check_held();
    if (held_txn != null && model.pairs[held_txn.queue()].size() > 0 && !model.pairs[held_txn.queue()][0].released)
      fail("the transaction whose header passed before the freeze did not complete");
  endtask

  // runs
  task automatic run_workload();
    int total;
    int order[$];
    weald_txn txn;
    rate_enable = 1;
    total = 0;

    // The first transaction is a longest one, so that store-and-forward
    // leaves no bubble and a design that meets the rate shows exactly 100.
    txn = new_txn(0, 4, 0);
    send_both(txn);
    for (int round = 0; round < 220; round++) begin
      order.delete();
      for (int q = 0; q < num_queues; q++) order.push_back(q);
      order.shuffle();
      foreach (order[i]) begin
        txn = random_txn(order[i], round % 3 == 0);
        send_both(txn);
        total++;
      end
    end
    wait_drained(20000);
    rate_enable = 0;
    if (freeze_seen) fail("workload froze the block");
    begin
      longint span = rate_last - rate_first + 1;
      int pct = int'((rate_beats * 100) / span);
      $display("INFO release beats %0d over %0d cycles", rate_beats, span);
      $display("FIGURE release_beat_rate_pct %0d", pct);
      if (pct != 100) fail($sformatf("release beat rate %0d%%, the specification's rate is 100%%", pct));
    end
  endtask

  task automatic run_latency();
    weald_txn txn;
    int lead;
    int later;
    latency_enable = 1;
    idle_noise = 1;
    expect_no_hold = 1;
    for (int i = 0; i < 48; i++) begin
      txn = random_txn($urandom_range(num_queues - 1));
      lead = $urandom_range(12);
      later = $urandom_range(1);
      send(later == SIDE_A ? SIDE_B : SIDE_A, txn, cycle + 2);
      send(later, txn, cycle + 2 + lead, i % 4 == 3 ? cycle + 2 + lead + 6 : 0);
      wait_drained(200);
      wait_cycles(12);
    end

    // every queue, each side later, lengths 2 to 4
    for (int queue = 0; queue < num_queues; queue++) begin
      for (int side = 0; side < 2; side++) begin
        for (int length = 2; length <= 4; length++) begin
          txn = new_txn(queue, length, 0);
          lead = $urandom_range(3);
          send(1 - side, txn, cycle + 2);
          send(side, txn, cycle + 2 + lead);
          wait_drained(200);
          wait_cycles(12);
        end
      end
    end
    latency_enable = 0;
    idle_noise = 0;
    expect_no_hold = 0;
    if (latency_samples < 48 + 6 * num_queues) fail($sformatf("only %0d latency samples", latency_samples));
    if (freeze_seen) fail("latency run froze the block");
    $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  task automatic run_doorbell();
    weald_txn txn;
    int queue;
    for (int burst = 0; burst < 3; burst++) begin
      queue = $urandom_range(num_queues - 1);
      rate_first = -1;
      rate_last = -1;
      rate_beats = 0;
      rate_enable = 1;
      for (int i = 0; i < 300; i++) begin
        txn = new_txn(queue, 0, 1);
        send_both(txn);
      end
      wait_drained(2000);
      rate_enable = 0;
      $display("INFO doorbell burst to queue %0d: %0d beats over %0d cycles", queue, rate_beats, rate_last - rate_first + 1);
      if (rate_beats != 300 || rate_last - rate_first + 1 != 300) fail("doorbells to one queue did not leave at one per cycle");
      wait_cycles(20);
    end

    // the same with back-pressure, checked for order only
    rel_ready_pct = 50;
    queue = (queue + 1) % num_queues;
    for (int i = 0; i < 200; i++) send_both(new_txn(queue, 0, 1));
    wait_drained(4000);
    if (freeze_seen) fail("doorbell run froze the block");
  endtask

  task automatic run_backpressure();
    weald_txn txn;
    for (int phase = 0; phase < 8; phase++) begin
      valid_pct[0] = 50 + $urandom_range(50);
      valid_pct[1] = 50 + $urandom_range(50);
      rel_ready_pct = 40 + $urandom_range(60);
      if (phase == 6) rel_ready_pct = 100;
      $display("INFO phase %0d: a valid %0d%%, b valid %0d%%, rel_ready %0d%%", phase, valid_pct[0], valid_pct[1], rel_ready_pct);
      for (int i = 0; i < 180; i++) begin
        int queue = phase == 3 ? $urandom_range(1) : $urandom_range(num_queues - 1);
        txn = random_txn(queue, i % 2 == 0);
        send_both(txn);
      end
      wait_drained(20000);
    end
    if (freeze_seen) fail("back-pressure run froze the block");
    if (model.unpaired_count() != 0) fail("transactions left unpaired");
  endtask

  // ingress causes: parity and format on each side
  task automatic ingress_case(string name, int expected_side, int kind);
    weald_txn good;
    weald_txn bad;
    weald_txn behind_same;
    weald_txn behind_other;
    longint fault_sent;
    bit seen;
    $display("INFO case %s", name);
    start_clean();
    hold_a_transaction(0);

    good = new_txn(1, 3, 0);
    bad  = good.copy();
    behind_same  = new_txn(1, 2, 0);
    behind_other = new_txn(2, 1, 0);
    fault_sent = cycle;

    case (kind)
      0: begin
        // parity on a data beat
        send(1 - expected_side, good);
        foreach (bad.beats[i]) push_beat(expected_side, i == 0, bad.beats[i], parity_of(bad.beats[i]) ^ (i == 2 ? 16'h0100 : 16'h0), 0);
      end
      1: begin
        // parity on the header
        send(1 - expected_side, good);
        foreach (bad.beats[i]) push_beat(expected_side, i == 0, bad.beats[i], parity_of(bad.beats[i]) ^ (i == 0 ? 16'h8000 : 16'h0), 0);
      end
      2: begin
        bad.beats[0][54:52] = 3'd5;
        send(1 - expected_side, good);
        send(expected_side, bad);
      end
      3: begin
        bad.beats[0][51:48] = 4'(num_queues + $urandom_range(15 - num_queues));
        send(1 - expected_side, good);
        send(expected_side, bad);
      end
      4: begin
        bad.beats[0][57:56] = 2'(2 + $urandom_range(1));
        send(1 - expected_side, good);
        send(expected_side, bad);
      end
      5: begin
        bad.beats[0][57:56] = 2'd1;
        send(1 - expected_side, good);
        send(expected_side, bad);
      end
      6: begin
        // first high where a data beat is expected
        send(1 - expected_side, good);
        foreach (bad.beats[i]) push_beat(expected_side, i == 0 || i == 2, bad.beats[i], parity_of(bad.beats[i]), 0);
      end
      7: begin
        // first low where a header is expected
        send(1 - expected_side, good);
        foreach (bad.beats[i]) push_beat(expected_side, 1'b0, bad.beats[i], parity_of(bad.beats[i]), 0);
      end
      8: begin
        // parity on B and format on A in one cycle: parity ranks first
        foreach (good.beats[i]) push_beat(SIDE_B, i == 0, good.beats[i], parity_of(good.beats[i]) ^ (i == 0 ? 16'h0001 : 16'h0), 0);
        bad.beats[0][57:56] = 2'd3;
        send(SIDE_A, bad);
      end
      9: begin
        // parity on both sides in one cycle: side A ranks first
        foreach (good.beats[i]) push_beat(SIDE_A, i == 0, good.beats[i], parity_of(good.beats[i]) ^ (i == 1 ? 16'h0002 : 16'h0), 0);
        foreach (good.beats[i]) push_beat(SIDE_B, i == 0, good.beats[i], parity_of(good.beats[i]) ^ (i == 1 ? 16'h0004 : 16'h0), 0);
      end
      default: ;
    endcase
    send_both(behind_same);
    send_both(behind_other);

    wait_freeze(40, seen);
    if (seen && model.cause != CAUSE_NONE && freeze_rise > model.cause_cycle + 3)
      fail($sformatf("freeze rose %0d cycles after the error was detected", freeze_rise - model.cause_cycle));
    check_frozen_outcome(kind <= 1 || kind >= 8 ? CAUSE_PARITY : CAUSE_FORMAT, expected_side, 0);
    check_held();
    read_expect(REG_FAIL_A_SLOT, 32'h0, OKAY);
    read_expect(REG_FAIL_A_CRC, 32'h0, OKAY);
    read_expect(REG_FAIL_B_SLOT, 32'h0, OKAY);
    read_expect(REG_FAIL_B_TIME, 32'h0, OKAY);
  endtask

  task automatic run_freeze_ingress();
    ingress_case("parity error on a data beat of side A", SIDE_A, 0);
    ingress_case("parity error on the header of side B", SIDE_B, 1);
    ingress_case("length above 4 on side A", SIDE_A, 2);
    ingress_case("queue out of range on side B", SIDE_B, 3);
    ingress_case("type 2 or 3 on side A", SIDE_A, 4);
    ingress_case("doorbell with a length on side B", SIDE_B, 5);
    ingress_case("first where a data beat is expected on side A", SIDE_A, 6);
    ingress_case("no first where a header is expected on side B", SIDE_B, 7);
    ingress_case("parity on B and format on A together", SIDE_B, 8);
    ingress_case("parity on both sides together", SIDE_A, 9);
  endtask

  // Flip a multiple of the CRC-32 generator into a data beat. Messages of
  // equal length that differ by a multiple of the generator have equal CRCs.
  function automatic beat_t crc_neutral_difference(int offset);
    int exponents[15] = '{32, 26, 23, 22, 16, 12, 11, 10, 8, 7, 5, 4, 2, 1, 0};
    beat_t difference = '0;
    foreach (exponents[i]) difference[offset + 32 - exponents[i]] = 1'b1;
    return difference;
  endfunction

  task automatic compare_case(string name, int kind);
    weald_txn copy_a;
    weald_txn copy_b;
    weald_txn behind_same;
    bit seen;
    int expected_cause;
    bit [31:0] slot_a;
    bit [31:0] slot_b;
    bit [31:0] value;
    $display("INFO case %s", name);
    start_clean();
    hold_a_transaction(0);

    copy_a = new_txn(3, 4, 0);
    copy_b = copy_a.copy();
    case (kind)
      0: copy_b.beats[0][12] = ~copy_b.beats[0][12];
      1: copy_b.beats[0][100] = ~copy_b.beats[0][100];
      2: copy_b.beats[3][77] = ~copy_b.beats[3][77];
      3: begin
        copy_b.beats[2] = copy_b.beats[2] ^ crc_neutral_difference(40);
        copy_b.beats[4] = copy_b.beats[4] ^ crc_neutral_difference(7);
      end
      default: ;
    endcase
    expected_cause = kind <= 1 ? CAUSE_HEADER : (kind == 2 ? CAUSE_CRC : CAUSE_DATA);
    if (kind == 3 && copy_a.crc() != copy_b.crc()) fail("the two payloads built for equal CRC-32 differ in CRC");
    if (kind == 3 && copy_a.beats[2] == copy_b.beats[2]) fail("the two payloads built for a data mismatch are equal");
    behind_same = new_txn(3, 1, 0);
    send(SIDE_A, copy_a);
    send(SIDE_B, copy_b, cycle + 5);
    send_both(behind_same);

    // reads of the failing pair may need credits held by the stalled link
    wait_freeze(60, seen);
    if (!seen) begin
      $display("INFO no freeze with rel_ready low; raising rel_ready");
      rel_ready_pct = 100;
      wait_freeze(60, seen);
    end
    check_frozen_outcome(expected_cause, 0, 3);
    check_held();

    // failing descriptors
    read_value(REG_FAIL_A_SLOT, slot_a);
    read_value(REG_FAIL_B_SLOT, slot_b);
    if (slot_a[18:16] != 3'd4 || slot_b[18:16] != 3'd4) fail($sformatf("FAIL_*_SLOT length %0d and %0d, expected 4", slot_a[18:16], slot_b[18:16]));
    if (slot_a[24] || slot_b[24]) fail("FAIL_*_SLOT format flag set");
    if (slot_a[8:0] < 3 * ring_depth || slot_a[8:0] >= 4 * ring_depth || slot_b[8:0] < 3 * ring_depth || slot_b[8:0] >= 4 * ring_depth)
      fail($sformatf("failing start slots %0d and %0d outside queue 3's ring", slot_a[8:0], slot_b[8:0]));
    read_expect(REG_FAIL_A_CRC, copy_a.crc(), OKAY);
    read_expect(REG_FAIL_B_CRC, copy_b.crc(), OKAY);
    begin
      bit [31:0] time_a;
      bit [31:0] time_b;
      weald_pair pair;
      read_value(REG_FAIL_A_TIME, time_a);
      read_value(REG_FAIL_B_TIME, time_b);
      pair = model.pairs[3].size() > 0 ? model.pairs[3][0] : null;
      if (pair != null && 16'(time_b[15:0] - time_a[15:0]) != 16'(pair.b.last_cycle - pair.a.last_cycle))
        fail($sformatf("push times %h and %h are %0d apart, last beats %0d", time_a[15:0], time_b[15:0], 16'(time_b[15:0] - time_a[15:0]), pair.b.last_cycle - pair.a.last_cycle));
      if (time_a[31:16] != 0 || time_b[31:16] != 0) fail("FAIL_*_TIME upper bits set");
    end
    check_bank(SIDE_A, slot_a[8:0], copy_a);
    check_bank(SIDE_B, slot_b[8:0], copy_b);
    if (kind == 3) begin
      if (model.pairs[3].size() == 0 || !model.pairs[3][0].released) fail("the data-mismatch transaction was not released with inverted parity");
    end
  endtask

  task automatic run_freeze_compare();
    compare_case("header mismatch in the address", 0);
    compare_case("header mismatch in a reserved bit", 1);
    compare_case("CRC mismatch", 2);
    compare_case("data mismatch with equal CRC-32", 3);
  endtask

  // skew: one transaction whose later last beat comes lag cycles after the earlier one
  task automatic skew_pair(int queue, int leading, int lag, int length, output weald_txn txn);
    longint start;
    start = cycle + 3;
    txn = new_txn(queue, length, length == 0 ? 1 : 0);
    send(leading, txn, start);
    send(1 - leading, txn, start, start + length + lag);
  endtask

  task automatic check_lag(weald_txn txn, int lag);
    weald_pair pair;
    int queue = txn.queue();
    if (model.pairs[queue].size() == 0) return;
    pair = model.pairs[queue][model.pairs[queue].size() - 1];
    if (pair.a.beats[0] == txn.beats[0]) begin
      longint seen_lag = pair.a.last_cycle > pair.b.last_cycle ? pair.a.last_cycle - pair.b.last_cycle : pair.b.last_cycle - pair.a.last_cycle;
      if (seen_lag != lag) fail($sformatf("bench placed last beats %0d apart, meant %0d", seen_lag, lag));
    end
  endtask

  task automatic run_skew();
    weald_txn txn;
    bit seen;
    bit [1:0] response;
    bit done;
    longint handshake;

    // default limit: 1023 passes, 1024 freezes
    start_clean();
    read_expect(REG_SKEW_LIMIT, 32'h400, OKAY);
    skew_pair(4, SIDE_A, 1023, 0, txn);
    wait_drained(1200);
    check_lag(txn, 1023);
    if (freeze_seen) fail("lag of 1023 froze at limit 1024");
    skew_pair(4, SIDE_A, 1024, 0, txn);
    wait_freeze(1100, seen);
    check_frozen_outcome(CAUSE_SKEW, SIDE_A, 4);
    flush_senders();

    // a written limit, side B leading, a write with data beats
    start_clean();
    set_limit(40);
    skew_pair(5, SIDE_B, 39, 3, txn);
    wait_drained(200);
    check_lag(txn, 39);
    if (freeze_seen) fail("lag of 39 froze at limit 40");
    skew_pair(5, SIDE_B, 40, 3, txn);
    wait_freeze(200, seen);
    check_frozen_outcome(CAUSE_SKEW, SIDE_B, 5);
    flush_senders();

    // the review's case: D1 and D2 at 0 and 1 on A, 99 and 198 on B
    start_clean();
    set_limit(100);
    begin
      weald_txn d1 = new_txn(0, 0, 1);
      weald_txn d2 = new_txn(0, 0, 1);
      longint start = cycle + 3;
      send(SIDE_A, d1, start);
      send(SIDE_A, d2, start + 1);
      send(SIDE_B, d1, start + 99);
      send(SIDE_B, d2, start + 198);
      wait_freeze(300, seen);
      if (seen && freeze_rise > start + 1 + 100 + 8) fail("skew freeze late for the second doorbell");
      check_frozen_outcome(CAUSE_SKEW, SIDE_A, 0);
    end
    flush_senders();

    // A slow drift of 3 cycles per doorbell freezes once the lag reaches 100.
    // The doorbells are far enough apart that the leading side never fills
    // its four descriptor entries, which would hold it back.
    start_clean();
    set_limit(100);
    begin
      longint start = cycle + 3;
      for (int k = 0; k < 40; k++) begin
        txn = new_txn(6, 0, 1);
        send(SIDE_A, txn, start + 40 * k);
        send(SIDE_B, txn, start + 43 * k);
      end
      wait_freeze(2000, seen);
      check_frozen_outcome(CAUSE_SKEW, SIDE_A, 6);
      if (model.pairs[6].size() < 33) fail("drift froze before the lag reached the limit");
      else if (!model.pairs[6][32].released) fail("doorbell with a lag of 96 was not released");
    end
    flush_senders();

    // a steady lead of 3 cycles never freezes, however many doorbells
    start_clean();
    set_limit(100);
    begin
      longint start = cycle + 3;
      for (int k = 0; k < 300; k++) begin
        txn = new_txn(2, 0, 1);
        send(SIDE_A, txn, start + 2 * k);
        send(SIDE_B, txn, start + 2 * k + 3);
      end
      wait_drained(2000);
      if (freeze_seen) fail("a steady lead of 3 cycles froze at limit 100");
    end

    // a limit lowered below a running age freezes after the write
    start_clean();
    begin
      txn = new_txn(7, 0, 1);
      send(SIDE_A, txn, cycle + 2);
      wait_cycles(300);
      if (freeze_seen) fail("froze at an age of 300 with limit 1024");
      fork
        axil_write(REG_SKEW_LIMIT, 200, 4'b1111, response, done);
      join_none
      handshake = -1;
      while (!done) begin
        @(sample_point);
        if (handshake < 0 && axil_phase === 1'b1 && axil_wvalid && axil_wready === 1'b1) handshake = cycle;
        if (freeze_seen && handshake < 0) fail("froze before the SKEW_LIMIT write");
        @(posedge clk);
      end
      model.set_limit(200);
      model.tick(cycle);
      $display("INFO limit lowered to 200: handshake in cycle %0d, response %b in cycle %0d", handshake, response, cycle);
      wait_freeze(20, seen);
      check_frozen_outcome(CAUSE_SKEW, SIDE_A, 7);
    end
    flush_senders();

    // Two skew causes in one cycle, side A leading on the last queue and side
    // B on queue 0: side A comes before side B, whatever the queue numbers.
    start_clean();
    set_limit(10);
    begin
      longint start = cycle + 3;
      send(SIDE_A, new_txn(num_queues - 1, 0, 1), start);
      send(SIDE_B, new_txn(0, 0, 1), start);
      wait_freeze(60, seen);
      check_frozen_outcome(CAUSE_SKEW, SIDE_A, num_queues - 1);
    end
    flush_senders();

    // limit 0 with one side a cycle ahead
    start_clean();
    set_limit(0);
    skew_pair(num_queues - 1, SIDE_B, 1, 0, txn);
    wait_freeze(40, seen);
    check_frozen_outcome(CAUSE_SKEW, SIDE_B, num_queues - 1);
    flush_senders();

    // Every queue at limit 100, so that each age bit up to bit 6 is seen
    // both clear and set below the limit: lags 63, 64 and 99 pass, 100 freezes.
    for (int queue = 0; queue < num_queues; queue++) begin
      int leading = queue % 2;
      int lags[3] = '{63, 64, 99};
      start_clean();
      set_limit(100);
      foreach (lags[i]) begin
        skew_pair(queue, leading, lags[i], (queue + i) % 5, txn);
        wait_drained(300);
        check_lag(txn, lags[i]);
        if (freeze_seen) fail($sformatf("queue %0d: lag of %0d froze at limit 100", queue, lags[i]));
      end
      skew_pair(queue, leading, 100, queue % 5, txn);
      wait_freeze(300, seen);
      check_frozen_outcome(CAUSE_SKEW, leading, queue);
      flush_senders();
    end

    // Four unpaired transactions on one side of every queue: the oldest
    // still ages to the limit once all four are queued.
    for (int queue = 0; queue < num_queues; queue++) begin
      for (int leading = 0; leading < 2; leading++) begin
        longint start;
        start_clean();
        set_limit(60);
        start = cycle + 3;
        for (int k = 0; k < 4; k++) send(leading, new_txn(queue, k, k == 0 ? 1 : 0), start);
        wait_freeze(200, seen);
        if (seen && freeze_rise < start + 60) fail($sformatf("queue %0d: four unpaired transactions froze %0d cycles after the first, before the limit", queue, freeze_rise - start));
        check_frozen_outcome(CAUSE_SKEW, leading, queue);
        flush_senders();
      end
    end
  endtask

  // Traffic whose payload reads as headers, with rst_n asserted while the
  // chosen side is inside a transaction. Both senders then finish their
  // transaction and go on from the same point.
  task automatic reset_mid_transaction(bit on_a, bit on_b, bit core, bit axil, int length);
    weald_txn txn;
    int waited = 0;
    valid_pct[0] = 85;
    valid_pct[1] = 85;
    rel_ready_pct = 80;
    for (int i = 0; i < 120; i++) send_both(random_txn($urandom_range(num_queues - 1), 1));
    wait_cycles(30 + $urandom_range(40));
    while (!((!on_a || (beats_into_txn[0] >= 2 && txn_remaining[0] >= 2)) &&
             (!on_b || (beats_into_txn[1] >= 2 && txn_remaining[1] >= 2)) &&
             (on_a || txn_remaining[0] == 0) && (on_b || txn_remaining[1] == 0))) begin
      @(posedge clk);
      if (++waited > 3000) begin
        fail("never found the side inside a transaction");
        return;
      end
    end
    pulse_reset(core, axil, length);
    resync_senders();
    wait_drained(20000);
    if (freeze_seen) fail("traffic after the reset froze the block");
  endtask

  // Keep only the data beats left of a transaction already begun, so that
  // both sides restart at one boundary. A sender that shows a header drops
  // its valid, which the link allows.
  function automatic void trim_to_boundary(int side);
    port_beat_t list[$];
    port_beat_t kept[$];
    list = side == SIDE_A ? send_queue_a : send_queue_b;
    foreach (list[i]) begin
      if (list[i].first) break;
      kept.push_back(list[i]);
    end
    if (kept.size() == 0) presenting[side] = 0;
    if (side == SIDE_A) send_queue_a = kept;
    else send_queue_b = kept;
  endfunction

  task automatic resync_senders();
    @(negedge clk);
    trim_to_boundary(SIDE_A);
    trim_to_boundary(SIDE_B);
    for (int i = 0; i < 60; i++) send_both(random_txn($urandom_range(num_queues - 1), 1));
  endtask

  task automatic run_reset_core();
    bit [31:0] data;
    bit [1:0]  response;
    bit        done;

    // rst_n inside a transaction on A, on B, on both
    reset_mid_transaction(1, 0, 1, 0, 4);
    reset_mid_transaction(0, 1, 1, 0, 6);
    reset_mid_transaction(1, 1, 1, 0, 5);

    // registers during a long core reset
    set_limit(321);
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(3);
    read_expect(REG_ID, ID_VALUE, OKAY);
    read_expect(REG_STATUS, 32'h0, SLVERR);
    read_expect(REG_SKEW_LIMIT, 32'h0, SLVERR);
    read_expect(REG_FAIL_A_CRC, 32'h0, SLVERR);
    read_expect(BANK_B_BASE + 16'h40, 32'h0, SLVERR);
    write_expect(REG_SKEW_LIMIT, 32'h77, 4'b1111, SLVERR);
    read_expect(REG_CONFIG, config_value(), OKAY);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    @(posedge clk);
    model.set_limit(1024);

    // first cycle after the core reset: a register read and a transaction
    send_both(new_txn(1, 2, 0));
    read_expect(REG_STATUS, 32'h8000_0000, OKAY);
    read_expect(REG_SKEW_LIMIT, 32'h400, OKAY);
    wait_drained(200);

    // A STATUS read and a SKEW_LIMIT write whose handshake falls on the first
    // axil_clk edge after the core leaves reset. The access and the rise of
    // rst_n come in a clk cycle that ends with an axil_clk edge, so the slave
    // raises its ready there and takes the access two clk edges later.
    for (int kind = 0; kind < 2; kind++) begin
      @(negedge clk);
      rst_n = 1'b0;
      wait_cycles(6);
      @(negedge clk);
      while (axil_phase !== 1'b0) @(negedge clk);
      done = 0;
      fork
        if (kind == 0) axil_read(REG_STATUS, data, response, done);
        else axil_write(REG_SKEW_LIMIT, 32'h0000_0123, 4'b1111, response, done);
      join_none
      @(negedge clk);
      rst_n = 1'b1;
      wait_cycles(20);
      if (!done) fail("access around the end of the core reset not answered");
      else if (kind == 0 && (response !== OKAY || data !== 32'h8000_0000))
        fail($sformatf("STATUS read on the first axil_clk edge after the core reset answered %b with %h, expected OKAY with 80000000", response, data));
      else if (kind == 1 && response !== OKAY)
        fail($sformatf("SKEW_LIMIT write on the first axil_clk edge after the core reset answered %b, expected OKAY", response));
      if (kind == 1) begin
        read_expect(REG_SKEW_LIMIT, 32'h123, OKAY);
        set_limit(1024);
      end
      model.set_limit(1024);
    end

    // rst_n in mid-traffic with AXI4-Lite reads running
    for (int i = 0; i < 4; i++) begin
      valid_pct[0] = 90;
      valid_pct[1] = 70;
      for (int k = 0; k < 60; k++) send_both(random_txn($urandom_range(num_queues - 1), 1));
      fork
        begin
          wait_cycles(20 + $urandom_range(60));
          pulse_reset(1, 0, 4 + $urandom_range(4));
          resync_senders();
        end
        begin
          for (int k = 0; k < 12; k++) begin
            axil_read(REG_SKEW_LIMIT, data, response, done);
            if (done && response == OKAY && data != 32'h400) fail($sformatf("SKEW_LIMIT read %h in mid-traffic", data));
            if (done && response == SLVERR && data != 0) fail("SLVERR with nonzero data");
          end
        end
      join
      wait_drained(20000);
      if (freeze_seen) fail("rst_n in mid-traffic left a freeze");
    end

    reset_core_bypass();
  endtask

  // With scan_mode high, rst_n reaches the core flops directly. It must act
  // before the next clk edge, where the synchronizer would take two edges.
  task automatic reset_core_bypass();
    weald_txn txn;
    bit seen;
    int waited;

    start_clean();
    @(negedge clk);
    scan_mode = 1'b1;
    set_limit(32'h0155);
    for (int k = 0; k < 30; k++) send_both(random_txn($urandom_range(num_queues - 1), 1));
    wait_drained(4000);

    // a beat held on the release link, both sides idle and ready
    rel_ready_pct = 0;
    send_both(new_txn(3, 2, 0));
    waited = 0;
    while (rel_valid !== 1'b1 && waited < 40) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(2);
    @(negedge clk);
    if (rel_valid !== 1'b1 || a_ready !== 1'b1 || b_ready !== 1'b1) fail("scan_mode reset: no beat held on the release link, or a side not ready");
    rst_n = 1'b0;
    #(period_ns / 8.0);
    if (rel_valid !== 1'b0 || a_ready !== 1'b0 || b_ready !== 1'b0) fail("rst_n with scan_mode high left rel_valid or a ready high until a clk edge");
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    rel_ready_pct = 100;
    read_expect(REG_STATUS, 32'h8000_0000, OKAY);
    read_expect(REG_SKEW_LIMIT, 32'h400, OKAY);

    // a freeze cleared before the next clk edge
    txn = new_txn(2, 1, 0);
    send(SIDE_B, txn);
    foreach (txn.beats[i]) push_beat(SIDE_A, i == 0, txn.beats[i], parity_of(txn.beats[i]) ^ (i == 1 ? 16'h0020 : 16'h0), 0);
    wait_freeze(40, seen);
    if (!seen) fail("parity error did not freeze with scan_mode high");
    expect_status(CAUSE_PARITY, SIDE_A, 0);
    flush_senders();
    rst_n = 1'b0;
    #(period_ns / 8.0);
    if (freeze !== 1'b0) fail("rst_n with scan_mode high left freeze high until a clk edge");
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // normal traffic afterwards, still in scan_mode
    for (int k = 0; k < 30; k++) send_both(random_txn($urandom_range(num_queues - 1), 1));
    wait_drained(4000);
    expect_status(CAUSE_NONE, 0, 0);
    if (freeze_seen) fail("traffic after an rst_n with scan_mode high froze the block");
    @(negedge clk);
    scan_mode = 1'b0;
    wait_cycles(2);
  endtask

  function automatic bit [31:0] config_value();
    bit [31:0] value = '0;
    value[3:0]   = 4'(num_queues);
    value[15:8]  = 8'(ring_depth);
    value[18:16] = 3'd4;
    return value;
  endfunction

  task automatic run_reset_axil();
    bit [31:0] data;
    bit [1:0]  response;
    bit        done;
    bit        seen;
    weald_txn  txn;

    // axil_rst_n alone in mid-traffic and mid-access
    set_limit(32'h155);
    for (int i = 0; i < 6; i++) begin
      valid_pct[0] = 80;
      valid_pct[1] = 90;
      rel_ready_pct = 70;
      for (int k = 0; k < 40; k++) send_both(random_txn($urandom_range(num_queues - 1)));
      fork
        begin
          wait_cycles(10 + $urandom_range(30));
          pulse_reset(0, 1, 4 + $urandom_range(3));
        end
        begin
          // accesses until the reset abandons one
          for (int k = 0; k < 40; k++) begin
            axil_write(REG_SKEW_LIMIT, 32'h155, 4'b0011, response, done);
            if (!done) break;
            axil_read(REG_STATUS, data, response, done);
            if (!done) break;
            if (response != OKAY || data != 32'h8000_0000) fail($sformatf("STATUS %h %b during traffic", data, response));
          end
        end
      join
      // first cycle after the AXI4-Lite reset
      @(posedge clk);
      @(posedge clk);
      read_expect(REG_SKEW_LIMIT, 32'h155, OKAY);
      wait_drained(20000);
      if (freeze_seen) fail("axil_rst_n froze the block");
    end

    // axil_rst_n alone after a freeze keeps the cause, freeze and limit
    start_clean();
    set_limit(32'h0234);
    txn = new_txn(2, 1, 0);
    send(SIDE_B, txn);
    foreach (txn.beats[i]) push_beat(SIDE_A, i == 0, txn.beats[i], parity_of(txn.beats[i]) ^ (i == 1 ? 16'h0010 : 16'h0), 0);
    wait_freeze(40, seen);
    if (!seen) fail("parity error did not freeze");
    reset_and_wait(0, 1, 4);
    expect_status(CAUSE_PARITY, SIDE_A, 0);
    read_expect(REG_SKEW_LIMIT, 32'h0234, OKAY);
    if (freeze !== 1'b1) fail("axil_rst_n cleared freeze");
    reset_and_wait(0, 1, 9);
    read_expect(REG_STATUS, 32'h8000_0003, OKAY);
    if (freeze !== 1'b1) fail("axil_rst_n cleared freeze");

    // A readout refused while not frozen, abandoned by axil_rst_n at each
    // offset, must leave no trace in the next readout once frozen.
    for (int offset = 0; offset < 12; offset++) begin
      weald_txn bad;
      start_clean();
      txn = new_txn(2, 2, 0);
      send_both(txn);
      wait_drained(200);
      fork
        axil_read(BANK_B_BASE + 16'(2 * ring_depth * 16 + 4), data, response, done);
        begin
          wait_cycles(offset);
          pulse_reset(0, 1, 4);
        end
      join
      @(posedge clk);
      @(posedge clk);
      if (done && (response != SLVERR || data != 0)) fail($sformatf("readout while not frozen answered %b %h", response, data));
      bad = new_txn(5, 0, 1);
      send(SIDE_A, bad);
      push_beat(SIDE_B, 1'b1, bad.beats[0], parity_of(bad.beats[0]) ^ 16'h0040, 0);
      wait_freeze(40, seen);
      if (!seen) fail("parity error did not freeze");
      read_expect(BANK_B_BASE + 16'(2 * ring_depth * 16 + 4), txn.beats[0][63:32], OKAY, 11);
    end

    // frozen readouts abandoned by axil_rst_n at each offset, then repeated
    for (int offset = 0; offset < 20; offset++) begin
      int word = offset % 4;
      int side = (offset / 4) % 2;
      bit [15:0] address = (side == SIDE_A ? BANK_A_BASE : BANK_B_BASE) + 16'(2 * ring_depth * 16 + word * 4);
      fork
        axil_read(address, data, response, done);
        begin
          wait_cycles(offset);
          pulse_reset(0, 1, 4);
        end
      join
      @(posedge clk);
      @(posedge clk);
      if (done && (response != OKAY || data != txn.beats[0][32*word +: 32])) fail($sformatf("readout at reset offset %0d answered %b %h", offset, response, data));
      read_expect(address, txn.beats[0][32*word +: 32], OKAY, 11);
      read_expect(address ^ 16'h0004, txn.beats[0][32*(word ^ 1) +: 32], OKAY, 11);
    end
    expect_status(CAUSE_PARITY, SIDE_B, 0);

    reset_axil_bypass();
  endtask

  // With scan_mode high, axil_rst_n reaches the AXI4-Lite flops directly. It
  // must stop axil_clk and drop a waiting response before the next clk edge,
  // while the core runs on.
  task automatic reset_axil_bypass();
    bit [31:0] data;
    bit [1:0]  response;
    bit        done;
    int        waited;

    start_clean();
    set_limit(32'h0177);
    @(negedge clk);
    scan_mode = 1'b1;
    valid_pct[0] = 90;
    valid_pct[1] = 80;
    rel_ready_pct = 70;
    for (int k = 0; k < 60; k++) send_both(random_txn($urandom_range(num_queues - 1)));

    // a read response held back by rready, then the reset in a high phase of axil_phase
    fork
      axil_read(REG_STATUS, data, response, done, 1000);
    join_none
    waited = 0;
    while (axil_rvalid !== 1'b1 && waited < 40) begin
      @(posedge clk);
      waited++;
    end
    @(negedge clk);
    while (axil_phase !== 1'b1) @(negedge clk);
    if (axil_rvalid !== 1'b1) fail("scan_mode reset: no read response waiting");
    axil_rst_n = 1'b0;
    #(period_ns / 8.0);
    if (axil_phase !== 1'b0 || axil_rvalid !== 1'b0) fail("axil_rst_n with scan_mode high left axil_phase or rvalid high until a clk edge");
    repeat (4) @(negedge clk);
    axil_rst_n = 1'b1;
    if (done) fail("a read abandoned by axil_rst_n was answered");

    // served from the first cycle after, limit kept, core undisturbed
    read_expect(REG_SKEW_LIMIT, 32'h0177, OKAY);
    read_expect(REG_STATUS, 32'h8000_0000, OKAY);
    wait_drained(20000);
    if (freeze_seen) fail("axil_rst_n with scan_mode high froze the block");
    @(negedge clk);
    scan_mode = 1'b0;
    wait_cycles(2);
  endtask

  // resets at their minimum length, from random states
  task automatic random_state(bit with_fault);
    valid_pct[0] = 60 + $urandom_range(40);
    valid_pct[1] = 60 + $urandom_range(40);
    rel_ready_pct = 30 + $urandom_range(70);
    for (int k = 0; k < 30; k++) send_both(random_txn($urandom_range(num_queues - 1), 1));
    if (with_fault && $urandom_range(3) == 0) begin
      weald_txn txn = new_txn(0, 1, 0);
      foreach (txn.beats[i]) push_beat(SIDE_A, i == 0, txn.beats[i], parity_of(txn.beats[i]) ^ 16'h0001, 0);
    end
  endtask

  task automatic check_recovered(bit core_was_reset);
    bit [31:0] data;
    if (freeze_seen) begin
      reset_and_wait(1, 0, 4);
      model.set_limit(1024);
    end
    flush_senders();
    valid_pct[0] = 100;
    valid_pct[1] = 100;
    rel_ready_pct = 100;
    for (int k = 0; k < 8; k++) send_both(random_txn($urandom_range(num_queues - 1)));
    wait_drained(400);
    read_expect(REG_ID, ID_VALUE, OKAY);
    read_value(REG_SKEW_LIMIT, data);
    if (core_was_reset && data != 32'h400) fail($sformatf("SKEW_LIMIT %h after rst_n", data));
    if (freeze_seen) fail("frozen after recovery traffic");
  endtask

  task automatic run_reset_min();
    bit [31:0] data;
    bit [1:0]  response;
    bit        done;

    for (int i = 0; i < 12; i++) begin
      int which = i % 4;
      $display("INFO minimum-length reset %0d, kind %0d", i, which);
      random_state(which != 1);
      wait_cycles(20 + $urandom_range(80));
      case (which)
        0: pulse_reset(1, 0, 4);
        1: pulse_reset(0, 1, 4);
        2: pulse_reset(1, 1, 4);
        default: begin
          fork
            begin
              pulse_reset(1, 0, 4);
              flush_senders();
            end
            begin
              wait_cycles($urandom_range(3));
              pulse_reset(0, 1, 4);
            end
          join
        end
      endcase
      // the core is still in reset here, so no transaction is left half sent
      if (which != 1) flush_senders();
      else wait_drained(20000);
      wait_cycles(30);
      check_recovered(which != 1);
    end

    // each cycle of a SKEW_LIMIT write, with each reset
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 20; offset++) begin
        bit core = kind != 1;
        bit axil = kind != 0;
        set_limit(32'h00FF);
        fork
          axil_write(REG_SKEW_LIMIT, 32'h0000_AB00, 4'b1111, response, done);
          begin
            wait_cycles(offset);
            pulse_reset(core, axil, 4);
          end
        join
        wait_cycles(4);
        read_value(REG_SKEW_LIMIT, data);
        if (core && data != 32'h400 && data != 32'hAB00) fail($sformatf("SKEW_LIMIT %h after rst_n at offset %0d", data, offset));
        if (!core && data != 32'h00FF && data != 32'hAB00) fail($sformatf("SKEW_LIMIT %h after axil_rst_n at offset %0d, a mix of old and new", data, offset));
        if (done && response == SLVERR && data != 32'h400) fail("a write answered SLVERR took effect");
        model.set_limit(int'(data));
      end
    end

    // each cycle of a bank readout, with rst_n
    for (int offset = 0; offset < 16; offset++) begin
      weald_txn copy_a;
      weald_txn copy_b;
      bit seen;
      bit [31:0] slot;
      start_clean();
      copy_a = new_txn(1, 0, 1);
      copy_b = copy_a.copy();
      copy_b.beats[0][30] = ~copy_b.beats[0][30];
      send(SIDE_A, copy_a);
      send(SIDE_B, copy_b);
      wait_freeze(40, seen);
      read_value(REG_FAIL_A_SLOT, slot);
      fork
        axil_read(BANK_A_BASE + 16'(slot[8:0] * 16), data, response, done);
        begin
          wait_cycles(offset);
          pulse_reset(1, 0, 4);
        end
      join
      if (!done) fail($sformatf("bank readout with rst_n at offset %0d never answered", offset));
      else if (response == OKAY && data != copy_a.beats[0][31:0]) fail($sformatf("bank readout with rst_n at offset %0d returned %h", offset, data));
      else if (response == SLVERR && data != 0) fail("SLVERR readout with nonzero data");
      else if (response != OKAY && response != SLVERR) fail("readout answered neither OKAY nor SLVERR");
      wait_cycles(4);
    end
  endtask

  task automatic run_axil();
    bit [31:0] data;
    bit [1:0]  response;
    bit        done;
    bit        seen;
    bit [1:0]  write_response;
    bit        write_done;
    bit [15:0] unmapped[$] = '{16'h0010, 16'h0014, 16'h0018, 16'h001C, 16'h002C, 16'h003C, 16'h0040, 16'h0100, 16'h1000, 16'h3FFC, 16'h8000, 16'hFFFC};

    // identification and configuration
    read_expect(REG_ID, ID_VALUE, OKAY);
    read_expect(REG_CONFIG, config_value(), OKAY);
    read_expect(REG_SKEW_LIMIT, 32'h400, OKAY);
    read_expect(REG_STATUS, 32'h8000_0000, OKAY);
    read_expect(REG_FAIL_A_SLOT, 0, OKAY);
    read_expect(REG_FAIL_A_CRC, 0, OKAY);
    read_expect(REG_FAIL_A_TIME, 0, OKAY);
    read_expect(REG_FAIL_B_SLOT, 0, OKAY);
    read_expect(REG_FAIL_B_CRC, 0, OKAY);
    read_expect(REG_FAIL_B_TIME, 0, OKAY);

    // SKEW_LIMIT and its strobes
    write_expect(REG_SKEW_LIMIT, 32'hFFFF_FFFF, 4'b1111, OKAY);
    read_expect(REG_SKEW_LIMIT, 32'h0000_FFFF, OKAY);
    write_expect(REG_SKEW_LIMIT, 32'h1234_5678, 4'b0001, OKAY);
    read_expect(REG_SKEW_LIMIT, 32'h0000_FF78, OKAY);
    write_expect(REG_SKEW_LIMIT, 32'h1234_5678, 4'b0010, OKAY);
    read_expect(REG_SKEW_LIMIT, 32'h0000_5678, OKAY);
    write_expect(REG_SKEW_LIMIT, 32'hABCD_0000, 4'b1100, OKAY);
    read_expect(REG_SKEW_LIMIT, 32'h0000_5678, OKAY);
    write_expect(REG_SKEW_LIMIT, 32'h0000_1111, 4'b0000, OKAY);
    read_expect(REG_SKEW_LIMIT, 32'h0000_5678, OKAY);
    write_expect(REG_SKEW_LIMIT + 16'h3, 32'h0000_0456, 4'b0011, OKAY);
    read_expect(REG_SKEW_LIMIT + 16'h2, 32'h0000_0456, OKAY);
    read_expect(REG_ID + 16'h1, ID_VALUE, OKAY);

    // address before data, data before address, response held back
    begin
      axil_write(REG_SKEW_LIMIT, 32'h0000_0321, 4'b1111, response, done, 0, 3, 0);
      if (!done || response != OKAY) fail("write with data after address failed");
      axil_write(REG_SKEW_LIMIT, 32'h0000_0322, 4'b1111, response, done, 4, 0, 0);
      if (!done || response != OKAY) fail("write with address after data failed");
      axil_write(REG_SKEW_LIMIT, 32'h0000_0323, 4'b1111, response, done, 0, 0, 5);
      if (!done || response != OKAY) fail("write with held response failed");
      axil_read(REG_SKEW_LIMIT, data, response, done, 5);
      if (!done || response != OKAY || data != 32'h323) fail("read with held response failed");
    end

    // read-only, unmapped and bank addresses
    foreach (unmapped[i]) read_expect(unmapped[i], 0, SLVERR);
    foreach (unmapped[i]) write_expect(unmapped[i], 32'hFFFF_FFFF, 4'b1111, SLVERR);
    write_expect(REG_ID, 32'h0, 4'b1111, SLVERR);
    write_expect(REG_CONFIG, 32'h0, 4'b1111, SLVERR);
    write_expect(REG_STATUS, 32'hFFFF_FFFF, 4'b1111, SLVERR);
    write_expect(REG_FAIL_A_SLOT, 32'hFFFF_FFFF, 4'b1111, SLVERR);
    write_expect(REG_FAIL_B_TIME, 32'hFFFF_FFFF, 4'b1111, SLVERR);
    write_expect(BANK_A_BASE + 16'h10, 32'hFFFF_FFFF, 4'b1111, SLVERR);
    write_expect(BANK_B_BASE + 16'h1FFC, 32'hFFFF_FFFF, 4'b1111, SLVERR);
    read_expect(REG_ID, ID_VALUE, OKAY);
    read_expect(REG_CONFIG, config_value(), OKAY);
    read_expect(REG_STATUS, 32'h8000_0000, OKAY);
    read_expect(REG_FAIL_A_SLOT, 0, OKAY);
    read_expect(REG_SKEW_LIMIT, 32'h323, OKAY);

    // bank readout while not frozen
    read_expect(BANK_A_BASE, 0, SLVERR);
    read_expect(BANK_B_BASE + 16'h1230, 0, SLVERR);

    // a write and a read waiting together: the write goes first
    for (int i = 0; i < 4; i++) begin
      bit [31:0] value = 32'h100 + i * 32'h11;
      fork
        axil_write(REG_SKEW_LIMIT, value, 4'b1111, write_response, write_done);
        axil_read(REG_SKEW_LIMIT, data, response, done);
      join
      if (!write_done || write_response != OKAY) fail("write beside a read failed");
      if (!done || response != OKAY || data != value) fail($sformatf("read beside a write returned %h, expected the new %h", data, value));
    end
    set_limit(1024);

    // traffic with register reads running alongside
    valid_pct[0] = 90;
    valid_pct[1] = 90;
    rel_ready_pct = 80;
    for (int k = 0; k < 200; k++) send_both(random_txn($urandom_range(num_queues - 1)));
    while (!senders_idle()) begin
      read_expect(REG_STATUS, 32'h8000_0000, OKAY);
      read_expect(REG_SKEW_LIMIT, 32'h400, OKAY);
    end
    wait_drained(4000);

    // frozen with rel_ready low and reads still owed (finding R3)
    start_clean();
    rel_ready_pct = 0;
    begin
      weald_txn held[3];
      weald_txn bad;
      int waited = 0;
      for (int i = 0; i < 3; i++) begin
        held[i] = new_txn(i, 4, 0);
        send_both(held[i]);
      end
      while (!(rel_valid === 1'b1 && rel_first === 1'b1)) begin
        @(posedge clk);
        if (++waited > 60) break;
      end
      wait_cycles(10);
      bad = new_txn(5, 0, 1);
      send(SIDE_B, bad);
      push_beat(SIDE_A, 1'b1, bad.beats[0], parity_of(bad.beats[0]) ^ 16'h0200, 0);
      wait_freeze(40, seen);
      if (!seen) fail("parity error did not freeze with rel_ready low");
      expect_status(CAUSE_PARITY, SIDE_A, 0);
      find_and_check(SIDE_A, held[0]);
      find_and_check(SIDE_B, held[0]);
      find_and_check(SIDE_A, held[2]);
      find_and_check(SIDE_B, held[1]);
      if (rel_ready !== 1'b0) fail("rel_ready rose during the readout");
      rel_ready_pct = 100;
      wait_cycles(40);
      if (!model.pairs[0][0].released) fail("the transaction at the head of the link did not complete after the readout");
      if (rel_pending) fail("a transaction was cut after the readout");
      find_and_check(SIDE_B, held[2]);
    end

    // Frozen with four transactions waiting in every queue, then rel_ready
    // high at once: the readout wait must not grow with the waiting work.
    start_clean();
    rel_ready_pct = 0;
    begin
      weald_txn first_txn[16];
      weald_txn bad;
      for (int k = 0; k < 4; k++) begin
        for (int q = 0; q < num_queues; q++) begin
          weald_txn txn = new_txn(q, 4, 0);
          if (k == 0) first_txn[q] = txn;
          send_both(txn);
        end
      end
      wait_senders(400);
      wait_cycles(10);
      bad = new_txn(0, 0, 1);
      send(SIDE_B, bad);
      push_beat(SIDE_A, 1'b1, bad.beats[0], parity_of(bad.beats[0]) ^ 16'h0001, 0);
      wait_freeze(40, seen);
      if (!seen) fail("parity error did not freeze with transactions waiting");
      rel_ready_pct = 100;
      for (int q = 0; q < num_queues; q++) begin
        for (int side = 0; side < 2; side++) begin
          for (int word = 0; word < 4; word += 3) begin
            axil_read((side == SIDE_A ? BANK_A_BASE : BANK_B_BASE) + 16'(q * ring_depth * 16 + word * 4), data, response, done);
            if (!done || response != OKAY) fail($sformatf("readout of queue %0d's first slot answered %b", q, response));
            else if (data != first_txn[q].beats[0][32*word +: 32]) fail($sformatf("readout of queue %0d's first slot word %0d reads %h", q, word, data));
            if (axil_edges_taken > 11) fail($sformatf("readout took %0d axil_clk cycles after a freeze with transactions waiting", axil_edges_taken));
          end
        end
      end
      expect_status(CAUSE_PARITY, SIDE_A, 0);
      wait_cycles(40);
      if (rel_pending) fail("a transaction was cut after the readouts");
    end
  endtask

  // Find a stored transaction by its header in its queue's ring, then
  // check every word of it.
  task automatic find_and_check(int side, weald_txn txn);
    int queue = txn.queue();
    bit [31:0] data;
    bit [1:0]  response;
    bit        done;
    int        found = -1;
    bit [15:0] base = side == SIDE_A ? BANK_A_BASE : BANK_B_BASE;
    for (int i = 0; i < ring_depth && found < 0; i++) begin
      int slot = queue * ring_depth + i;
      axil_read(base + 16'(slot * 16), data, response, done);
      if (!done || response != OKAY) begin
        fail($sformatf("readout of slot %0d answered %b", slot, response));
        return;
      end
      if (axil_edges_taken > 11) fail($sformatf("readout took %0d axil_clk cycles with rel_ready low", axil_edges_taken));
      if (data == txn.beats[0][31:0]) begin
        axil_read(base + 16'(slot * 16 + 4), data, response, done);
        if (data == txn.beats[0][63:32]) found = slot;
      end
    end
    if (found < 0) begin
      fail($sformatf("header of a queue %0d transaction not found in bank %s", queue, side == SIDE_A ? "A" : "B"));
      return;
    end
    check_bank(side, found, txn);
  endtask

  // main
  bit setup_done = 1'b0;
  bit run_done = 1'b0;

  initial begin
    bit [31:0] config_word;
    if ($value$plusargs("test=%s", test_name)) begin end
    if ($value$plusargs("seed=%d", seed)) begin end
    void'($urandom(seed));
    valid_pct[0] = 100;
    valid_pct[1] = 100;
    model = new(16);

    // both resets, then the configuration
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    wait_cycles(3);
    read_value(REG_CONFIG, config_word);
    num_queues = config_word[3:0] == 0 ? 16 : int'(config_word[3:0]);
    ring_depth = int'(config_word[15:8]);
    $display("INFO %s: NUM_QUEUES %0d, DEPTH %0d, seed %0d, period %0.3f ns", test_name, num_queues, ring_depth, seed, period_ns);
    if (num_queues < 6 || num_queues > 12) fail($sformatf("CONFIG gives NUM_QUEUES %0d", num_queues));
    if (ring_depth != 512 / num_queues) fail($sformatf("CONFIG gives DEPTH %0d for %0d queues", ring_depth, num_queues));
    if (config_word[18:16] != 3'd4) fail("CONFIG gives other than four descriptor entries");
    model.num_queues = num_queues;

    if (!(test_name inside {"workload", "latency", "doorbell", "backpressure", "freeze_ingress", "freeze_compare", "skew", "reset_core", "reset_axil", "reset_min", "axil"})) begin
      fail($sformatf("unknown test %s", test_name));
      run_done = 1'b1;
    end
    setup_done = 1'b1;
    wait (run_done);

    wait_cycles(4);
    if (rel_pending) fail("run ended with a transaction cut on the release link");
    $display("INFO %s: %0d transactions and %0d beats released in %0d cycles", test_name, released_txns, released_beats, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL [%s] %0d errors", test_name, errors);
    $finish;
  end


  // runs
  // Each run starts from its own initial block, so Verilator builds each as a
  // separate function; one block holding every run took gcc over ten minutes.
  initial begin
    wait (setup_done);
    if (test_name == "workload") begin
      run_workload();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "latency") begin
      run_latency();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "doorbell") begin
      run_doorbell();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "backpressure") begin
      run_backpressure();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "freeze_ingress") begin
      run_freeze_ingress();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "freeze_compare") begin
      run_freeze_compare();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "skew") begin
      run_skew();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "reset_core") begin
      run_reset_core();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "reset_axil") begin
      run_reset_axil();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "reset_min") begin
      run_reset_min();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "axil") begin
      run_axil();
      run_done = 1'b1;
    end
  end

endmodule
