// Pairing scheduler: chooses the next device queue whose head is present on both
// sides and reads that transaction from both banks, one beat per cycle on credit.
// The round-robin loop runs on registered per-queue request flags and the unscheduled
// counts of both sides, which sit here beside the arbiter. The unit also owns the
// cycle counter, SKEW_LIMIT and the skew check, and lets a bank readout use the
// read ports in any cycle that carries no release read.
module weald_pair_sched #(
  parameter  int NUM_QUEUES = 8,
  localparam int DEPTH      = 512 / NUM_QUEUES
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                freeze,

  output logic [15:0]                         cycle_count,
  output logic [15:0]                         skew_limit,
  input  logic                                limit_write,
  input  logic [15:0]                         limit_data,

  input  logic                                push_valid_a,
  input  logic [3:0]                          push_queue_a,
  input  logic                                push_valid_b,
  input  logic [3:0]                          push_queue_b,
  input  logic [NUM_QUEUES-1:0][60:0]         head_desc_a,
  input  logic [NUM_QUEUES-1:0][60:0]         head_desc_b,
  input  logic [NUM_QUEUES-1:0][15:0]         pair_time_a,
  input  logic [NUM_QUEUES-1:0][15:0]         pair_time_b,
  output logic [NUM_QUEUES-1:0]               pop,

  input  logic [1:0]                          credit_return,
  input  logic                                readout_request,
  input  logic [8:0]                          readout_slot,
  output logic                                readout_issue,

  output logic                                read_valid,
  output logic [8:0]                          read_slot_a,
  output logic [8:0]                          read_slot_b,
  output logic                                beat_valid,
  output logic                                beat_first,
  output logic                                beat_last,
  output logic                                beat_readout,
  output logic [3:0]                          beat_queue,
  output logic [60:0]                         beat_desc_a,
  output logic [60:0]                         beat_desc_b,

  output logic                                skew_error,
  output logic [3:0]                          skew_queue,
  output logic                                skew_side
);

  localparam int CREDITS = 8;

  function automatic logic [NUM_QUEUES-1:0] below(input int index);
    return NUM_QUEUES'((64'(1) << index) - 64'(1));
  endfunction

  // cycle counter and skew limit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= 16'd0;
    end else begin
      cycle_count <= cycle_count + 16'd1;
    end
  end

  // limit_write stays high for two cycles with the same data, so loading on
  // both is harmless.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skew_limit <= 16'd1024;
    end else if (limit_write) begin
      skew_limit <= limit_data;
    end
  end

  // unscheduled counts and request flags
  logic [NUM_QUEUES-1:0][2:0] count_a;
  logic [NUM_QUEUES-1:0][2:0] count_b;
  logic [NUM_QUEUES-1:0]      request;
  logic [NUM_QUEUES-1:0]      push_hit_a;
  logic [NUM_QUEUES-1:0]      push_hit_b;
  logic [NUM_QUEUES-1:0]      grant;

  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      push_hit_a[q] = push_valid_a & (push_queue_a == 4'(q));
      push_hit_b[q] = push_valid_b & (push_queue_b == 4'(q));
    end
  end

  // A queue requests in the next cycle if both sides still hold an
  // unscheduled descriptor after this cycle's grant and pushes. The grant
  // only selects between two precomputed flags, so no count arithmetic sits
  // in the loop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_a <= '0;
      count_b <= '0;
      request <= '0;
    end else begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        if (push_hit_a[q] & ~grant[q]) begin
          count_a[q] <= count_a[q] + 3'd1;
        end else if (~push_hit_a[q] & grant[q]) begin
          count_a[q] <= count_a[q] - 3'd1;
        end
        if (push_hit_b[q] & ~grant[q]) begin
          count_b[q] <= count_b[q] + 3'd1;
        end else if (~push_hit_b[q] & grant[q]) begin
          count_b[q] <= count_b[q] - 3'd1;
        end
        request[q] <= (push_hit_a[q] | (grant[q] ? (count_a[q] >= 3'd2) : (count_a[q] != 3'd0))) & (push_hit_b[q] | (grant[q] ? (count_b[q] >= 3'd2) : (count_b[q] != 3'd0)));
      end
    end
  end

  // round-robin arbiter
  // after_last marks the queues above the one served last. The first request
  // among them wins, or else the first request overall.
  logic [NUM_QUEUES-1:0] after_last;
  logic [NUM_QUEUES-1:0] upper;
  logic [NUM_QUEUES-1:0] upper_below;
  logic [NUM_QUEUES-1:0] request_below;
  logic [NUM_QUEUES-1:0] pick;
  logic                  upper_any;
  logic                  can_grant;
  logic                  granted;

  logic [2:0]            owed;
  logic [3:0]            credits;
  logic                  credit_ok;
  logic                  data_issue;
  logic                  release_issue;

  assign upper = request & after_last;
  assign upper_any = |upper;

  always_comb begin
    for (int i = 0; i < NUM_QUEUES; i++) begin
      upper_below[i] = |(upper & below(i));
      request_below[i] = |(request & below(i));
    end
  end

  assign pick = upper_any ? (upper & ~upper_below) : (request & ~request_below);
  assign credit_ok = (credits != 4'd0);
  assign can_grant = (owed == 3'd0) & credit_ok & ~freeze;
  assign grant = can_grant ? pick : '0;
  assign granted = can_grant & (|request);
  assign pop = grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      after_last <= '0;
    end else if (granted) begin
      after_last <= upper_any ? upper_below : request_below;
    end
  end

  // granted descriptors
  logic [60:0] granted_desc_a;
  logic [60:0] granted_desc_b;
  logic [3:0]  granted_queue;
  logic [8:0]  granted_ring_base;
  logic [8:0]  granted_ring_last;
  logic [2:0]  granted_length;

  always_comb begin
    granted_desc_a = '0;
    granted_desc_b = '0;
    granted_queue = '0;
    granted_ring_base = '0;
    granted_ring_last = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      granted_desc_a = granted_desc_a | (head_desc_a[q] & {61{pick[q]}});
      granted_desc_b = granted_desc_b | (head_desc_b[q] & {61{pick[q]}});
      granted_queue = granted_queue | (4'(q) & {4{pick[q]}});
      granted_ring_base = granted_ring_base | (9'(q * DEPTH) & {9{pick[q]}});
      granted_ring_last = granted_ring_last | (9'(q * DEPTH + DEPTH - 1) & {9{pick[q]}});
    end
  end

  // Side A's length sets the number of reads. If the sides disagree, the
  // header compare fails and every beat of the pair is dropped.
  assign granted_length = granted_desc_a[51:49];

  // read sequence and credits
  assign data_issue = (owed != 3'd0) & credit_ok;
  assign release_issue = granted | data_issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owed <= 3'd0;
      credits <= 4'(CREDITS);
    end else begin
      if (granted) begin
        owed <= granted_length;
      end else if (data_issue) begin
        owed <= owed - 3'd1;
      end
      credits <= credits - 4'(release_issue) + 4'(credit_return);
    end
  end

  // read port arbitration
  // A readout takes the port in a cycle without a release read. We skip the
  // cycle after an issued readout, because readout_request falls only once
  // the compare has seen readout_issue.
  logic       readout_go;
  logic [8:0] release_slot_a;
  logic [8:0] release_slot_b;
  logic [8:0] ring_base;
  logic [8:0] ring_last;
  logic [8:0] next_slot_a;
  logic [8:0] next_slot_b;

  assign readout_go = ~release_issue & readout_request & ~beat_readout;
  assign readout_issue = beat_readout;

  assign next_slot_a = (release_slot_a == ring_last) ? ring_base : release_slot_a + 9'd1;
  assign next_slot_b = (release_slot_b == ring_last) ? ring_base : release_slot_b + 9'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      beat_last <= 1'b0;
      beat_readout <= 1'b0;
    end else begin
      read_valid <= release_issue | readout_go;
      beat_valid <= release_issue;
      beat_first <= granted;
      beat_last <= granted ? (granted_length == 3'd0) : (owed == 3'd1);
      beat_readout <= readout_go;
    end
  end

  always_ff @(posedge clk) begin
    if (readout_go) begin
      read_slot_a <= readout_slot;
      read_slot_b <= readout_slot;
    end else if (granted) begin
      read_slot_a <= granted_desc_a[60:52];
      read_slot_b <= granted_desc_b[60:52];
    end else begin
      read_slot_a <= next_slot_a;
      read_slot_b <= next_slot_b;
    end

    if (granted) begin
      release_slot_a <= granted_desc_a[60:52];
      release_slot_b <= granted_desc_b[60:52];
      ring_base <= granted_ring_base;
      ring_last <= granted_ring_last;
      beat_queue <= granted_queue;
      beat_desc_a <= granted_desc_a;
      beat_desc_b <= granted_desc_b;
    end else if (data_issue) begin
      release_slot_a <= next_slot_a;
      release_slot_b <= next_slot_b;
    end
  end

  // skew check, stage 1
  // The leading side's oldest unpaired descriptor is aged against the state
  // of this cycle, which counts every push of earlier cycles.
  logic [NUM_QUEUES-1:0][15:0] skew_age;
  logic [NUM_QUEUES-1:0]       skew_pending;
  logic [NUM_QUEUES-1:0]       skew_leader_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skew_pending <= '0;
      skew_leader_b <= '0;
    end else begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        skew_pending[q] <= (count_a[q] != count_b[q]);
        skew_leader_b[q] <= (count_b[q] > count_a[q]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      skew_age[q] <= cycle_count - ((count_b[q] > count_a[q]) ? pair_time_b[q] : pair_time_a[q]);
    end
  end

  // skew check, stage 2
  // Among the queues over the limit, those led by side A rank first and those
  // led by side B only when no A-led queue is over; within a side the lowest
  // queue ranks first.
  logic [NUM_QUEUES-1:0] skew_over;
  logic [NUM_QUEUES-1:0] skew_over_a;
  logic [NUM_QUEUES-1:0] skew_over_side;
  logic [NUM_QUEUES-1:0] skew_over_below;
  logic [NUM_QUEUES-1:0] skew_first;
  logic [3:0]            skew_first_queue;
  logic                  skew_first_side;

  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      skew_over[q] = skew_pending[q] & (skew_age[q] >= skew_limit);
    end
    skew_over_a = skew_over & ~skew_leader_b;
    skew_first_side = ~|skew_over_a;
    skew_over_side = skew_first_side ? skew_over : skew_over_a;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      skew_over_below[q] = |(skew_over_side & below(q));
    end
    skew_first = skew_over_side & ~skew_over_below;
    skew_first_queue = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      skew_first_queue = skew_first_queue | (4'(q) & {4{skew_first[q]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skew_error <= 1'b0;
      skew_queue <= '0;
      skew_side <= 1'b0;
    end else begin
      skew_error <= |skew_over;
      skew_queue <= skew_first_queue;
      skew_side <= skew_first_side;
    end
  end

endmodule
