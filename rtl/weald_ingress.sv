// Side ingress: takes one side's link, checks each beat and writes it to the bank.
// A beat is checked for parity and framing in the input register, then waits in a
// two-entry skid buffer if its header is held for lack of ring or descriptor room.
// The processing stage runs the 128-bit CRC-32, assigns bank slots and loads the
// write register, and the descriptor is pushed in the cycle after the last beat.
module weald_ingress #(
  parameter  int NUM_QUEUES = 8,
  localparam int DEPTH      = 512 / NUM_QUEUES,
  localparam int INDEX_W    = $clog2(DEPTH),
  localparam int PTR_W      = INDEX_W + 1
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                freeze,

  input  logic                                in_valid,
  input  logic                                in_first,
  input  logic [127:0]                        in_data,
  input  logic [15:0]                         in_parity,
  output logic                                in_ready,

  input  logic [4:0][NUM_QUEUES-1:0]          room_ok,
  input  logic [NUM_QUEUES-1:0][PTR_W-1:0]    alloc_ptr,
  output logic                                admit_valid,
  output logic [3:0]                          admit_queue,
  output logic [2:0]                          admit_length,
  output logic [PTR_W-1:0]                    admit_ptr,

  output logic                                write_valid,
  output logic [8:0]                          write_slot,
  output logic [127:0]                        write_data,

  output logic                                push_valid,
  output logic [3:0]                          push_queue,
  output logic [8:0]                          push_start,
  output logic [2:0]                          push_length,
  output logic [31:0]                         push_crc,

  output logic                                parity_error,
  output logic                                format_error
);

  localparam logic [31:0] CRC_POLY = 32'hEDB88320;

  // Tap masks of a 128-bit step of the reflected CRC-32. Bits 127:0 select
  // beat bits, bits 159:128 select state bits. The serial update is run
  // symbolically at elaboration, so each next-state bit is a plain XOR of
  // 70 to 89 inputs, which synthesis builds as a seven-level tree.
  function automatic logic [31:0][159:0] crc_taps();
    logic [31:0][159:0] taps;
    logic [159:0]       feedback;
    for (int j = 0; j < 32; j++) begin
      taps[j] = 160'(1) << (128 + j);
    end
    for (int k = 0; k < 128; k++) begin
      feedback = taps[0] ^ (160'(1) << k);
      for (int j = 0; j < 31; j++) begin
        taps[j] = CRC_POLY[j] ? (taps[j+1] ^ feedback) : taps[j+1];
      end
      taps[31] = CRC_POLY[31] ? feedback : '0;
    end
    return taps;
  endfunction

  localparam logic [31:0][159:0] CRC_TAPS = crc_taps();

  // input register
  logic         ready_q;
  logic         port_valid_q;
  logic         port_first_q;
  logic [127:0] port_data_q;
  logic [15:0]  port_parity_q;
  logic         accept;

  assign in_ready = ready_q & ~freeze;
  assign accept = in_valid & in_ready;

  always_ff @(posedge clk) begin
    port_first_q <= in_first;
    port_data_q <= in_data;
    port_parity_q <= in_parity;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
    end else begin
      port_valid_q <= accept;
    end
  end

  // parity check
  logic [15:0] parity_calc;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      parity_calc[i] = ^port_data_q[8*i +: 8];
    end
  end

  // framing
  // After reset, and after a header that fails its field checks or a beat
  // without first where a header belongs, we hunt for the next first bit.
  // Beats dropped while hunting are neither checked nor reported.
  logic       hunting;
  logic [2:0] data_owed;
  logic [3:0] port_queue;
  logic [2:0] port_length;
  logic [1:0] port_type;
  logic       field_error;
  logic       expect_header;
  logic       checked;
  logic       take_header;
  logic       take_data;
  logic       framing_error;
  logic       beat_bad_parity;
  logic       beat_last;
  logic       beat_enter;

  assign port_queue = port_data_q[51:48];
  assign port_length = port_data_q[54:52];
  assign port_type = port_data_q[57:56];

  assign field_error = (port_length > 3'd4) | (32'(port_queue) >= NUM_QUEUES) | port_type[1] | (port_type[0] & (port_length != 3'd0));
  assign expect_header = (data_owed == 3'd0);
  assign checked = port_valid_q & ~(hunting & ~port_first_q);
  assign take_header = checked & port_first_q & ~field_error;
  assign take_data = checked & ~port_first_q & ~expect_header;
  assign framing_error = checked & ((port_first_q & (field_error | ~expect_header)) | (~port_first_q & expect_header));
  assign beat_bad_parity = checked & (parity_calc != port_parity_q);
  assign beat_last = take_header ? (port_length == 3'd0) : (data_owed == 3'd1);
  assign beat_enter = take_header | take_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hunting <= 1'b1;
      data_owed <= 3'd0;
    end else if (take_header) begin
      hunting <= 1'b0;
      data_owed <= port_length;
    end else if (take_data) begin
      data_owed <= data_owed - 3'd1;
    end else if (checked) begin
      hunting <= 1'b1;
      data_owed <= 3'd0;
    end
  end

  // error pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_error <= 1'b0;
      format_error <= 1'b0;
    end else begin
      parity_error <= beat_bad_parity;
      format_error <= framing_error;
    end
  end

  // skid buffer
  // Two entries with their own pointers. An incoming beat is written into the
  // free entry whether or not processing takes it at once, and only the
  // one-bit pointers see the late consume, so the 262 data flops load on an
  // early enable. The registered ready keeps an entry free for every beat
  // that can reach the input register.
  typedef struct packed {
    logic         header;
    logic         last;
    logic         bad_parity;
    logic [127:0] data;
  } beat_t;

  beat_t      port_beat;
  beat_t      skid_entry [2];
  logic       skid_write_ptr;
  logic       skid_read_ptr;
  logic [1:0] skid_count;
  logic [1:0] skid_count_next;
  logic       skid_nonempty;
  logic       skid_pop;
  logic       skid_push;
  logic       bypass;

  assign port_beat.header = take_header;
  assign port_beat.last = beat_last;
  assign port_beat.bad_parity = beat_bad_parity;
  assign port_beat.data = port_data_q;

  // processing input
  beat_t      cand;
  logic       cand_valid;
  logic [3:0] cand_queue;
  logic [2:0] cand_length;
  logic       room_selected;
  logic       consume;

  assign cand = skid_nonempty ? skid_entry[skid_read_ptr] : port_beat;
  assign cand_valid = skid_nonempty | beat_enter;
  assign cand_queue = cand.data[51:48];
  assign cand_length = cand.data[54:52];

  always_comb begin
    room_selected = 1'b0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (cand_queue == 4'(q)) begin
        room_selected = room_ok[cand_length][q];
      end
    end
  end

  assign consume = cand_valid & (~cand.header | room_selected);
  assign skid_pop = skid_nonempty & consume;
  assign bypass = ~skid_nonempty & consume;
  assign skid_push = beat_enter & ~bypass;
  assign skid_count_next = skid_count - 2'(skid_pop) + 2'(skid_push);

  always_ff @(posedge clk) begin
    if (beat_enter) begin
      skid_entry[skid_write_ptr] <= port_beat;
    end
  end

  // Ready for the next cycle only if the buffer can still take every beat
  // that may be in the input register by then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      skid_nonempty <= 1'b0;
      skid_write_ptr <= 1'b0;
      skid_read_ptr <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      skid_nonempty <= (skid_count_next != 2'd0);
      skid_write_ptr <= skid_write_ptr ^ skid_push;
      skid_read_ptr <= skid_read_ptr ^ skid_pop;
      ready_q <= (skid_count_next == 2'd0) | ((skid_count_next == 2'd1) & ~accept);
    end
  end

  // admission
  logic [INDEX_W-1:0] alloc_index;
  logic               alloc_lap;
  logic [8:0]         ring_base;
  logic [8:0]         ring_last;
  logic [INDEX_W:0]   end_index;
  logic               end_wraps;

  always_comb begin
    alloc_index = '0;
    alloc_lap = 1'b0;
    ring_base = '0;
    ring_last = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (cand_queue == 4'(q)) begin
        alloc_index = alloc_ptr[q][INDEX_W-1:0];
        alloc_lap = alloc_ptr[q][INDEX_W];
        ring_base = 9'(q * DEPTH);
        ring_last = 9'(q * DEPTH + DEPTH - 1);
      end
    end
  end

  assign end_index = (INDEX_W+1)'(alloc_index) + (INDEX_W+1)'(cand_length) + 1'b1;
  assign end_wraps = (32'(end_index) >= DEPTH);

  assign admit_valid = cand_valid & cand.header & room_selected;
  assign admit_queue = cand_queue;
  assign admit_length = cand_length;
  assign admit_ptr = end_wraps ? {~alloc_lap, INDEX_W'(32'(end_index) - DEPTH)} : {alloc_lap, end_index[INDEX_W-1:0]};

  // transaction state and slot address
  logic [3:0]  txn_queue;
  logic [8:0]  txn_start;
  logic [2:0]  txn_length;
  logic [8:0]  txn_slot;
  logic [8:0]  txn_ring_base;
  logic [8:0]  txn_ring_last;
  logic        txn_bad_parity;
  logic [8:0]  header_slot;
  logic [8:0]  data_slot;
  logic [8:0]  beat_slot;
  logic        bad_parity_so_far;

  assign header_slot = ring_base + 9'(alloc_index);
  assign data_slot = (txn_slot == txn_ring_last) ? txn_ring_base : txn_slot + 9'd1;
  assign beat_slot = cand.header ? header_slot : data_slot;
  assign bad_parity_so_far = cand.bad_parity | (~cand.header & txn_bad_parity);

  always_ff @(posedge clk) begin
    if (consume) begin
      txn_slot <= beat_slot;
      txn_bad_parity <= bad_parity_so_far;
    end
    if (admit_valid) begin
      txn_queue <= cand_queue;
      txn_start <= header_slot;
      txn_length <= cand_length;
      txn_ring_base <= ring_base;
      txn_ring_last <= ring_last;
    end
  end

  // CRC-32
  logic [31:0] crc_state;
  logic [31:0] crc_seed;
  logic [31:0] crc_next;

  assign crc_seed = cand.header ? 32'hFFFFFFFF : crc_state;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      crc_next[i] = ^({crc_seed, cand.data} & CRC_TAPS[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (consume) begin
      crc_state <= crc_next;
    end
  end

  // write register
  always_ff @(posedge clk) begin
    write_slot <= beat_slot;
    write_data <= cand.data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      push_valid <= 1'b0;
    end else begin
      write_valid <= consume;
      push_valid <= consume & cand.last & ~bad_parity_so_far;
    end
  end

  // descriptor push
  // A transaction with a parity error is written but never pushed, so it can
  // never pair. The freeze that the error raises stops everything behind it.
  assign push_queue = txn_queue;
  assign push_start = txn_start;
  assign push_length = txn_length;
  assign push_crc = ~crc_state;

endmodule
