module weald_iov #(
  parameter int NUM_QUEUES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axil_rst_n,

  input  logic         a_valid,
  input  logic         a_first,
  input  logic [127:0] a_data,
  input  logic [15:0]  a_parity,
  output logic         a_ready,

  input  logic         b_valid,
  input  logic         b_first,
  input  logic [127:0] b_data,
  input  logic [15:0]  b_parity,
  output logic         b_ready,

  output logic         rel_valid,
  output logic         rel_first,
  output logic [127:0] rel_data,
  output logic [15:0]  rel_parity,
  input  logic         rel_ready,

  output logic         freeze,

  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [15:0]  axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [15:0]  axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,
  output logic         axil_phase,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int QW    = 4;
  localparam int DEPTH = 512 / NUM_QUEUES;

  // resets
  logic core_rst_n;
  logic axil_dom_rst_n;

  weald_reset_sync u_core_rst_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  weald_reset_sync u_axil_rst_sync (
    .clk       (clk),
    .rst_in_n  (axil_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (axil_dom_rst_n)
  );

  // axil_clk divider
  // The phase flop is a copy of the divider so that it can sit at its west pin.
  logic axil_enable;
  (* keep *) logic axil_phase_q;
  logic axil_clk;

  always_ff @(posedge clk or negedge axil_dom_rst_n) begin
    if (!axil_dom_rst_n) begin
      axil_enable <= 1'b0;
    end else begin
      axil_enable <= ~axil_enable;
    end
  end

  always_ff @(posedge clk or negedge axil_dom_rst_n) begin
    if (!axil_dom_rst_n) begin
      axil_phase_q <= 1'b0;
    end else begin
      axil_phase_q <= ~axil_phase_q;
    end
  end

  assign axil_phase = axil_phase_q;

  weald_clock_gate u_axil_clk_gate (
    .clk       (clk),
    .enable    (axil_enable),
    .test_en   (scan_en),
    .gated_clk (axil_clk)
  );

  // scheduler and register interface
  logic [15:0]   skew_limit;
  logic          limit_write;
  logic [15:0]   limit_data;
  logic          skew_error;
  logic [QW-1:0] skew_queue;
  logic          skew_side;
  logic [1:0]    credit_return;
  logic          readout_request;
  logic [8:0]    readout_slot;
  logic          readout_issue;
  logic          beat_valid;
  logic          beat_first;
  logic          beat_last;
  logic          beat_readout;
  logic [QW-1:0] beat_queue;
  logic [60:0]   beat_desc_a, beat_desc_b;

  // ingress to queue managers and scheduler
  localparam int PTR_W = $clog2(DEPTH) + 1;

  logic           freeze_q;
  logic [15:0]    cycle_count;

  logic           admit_valid_a,  admit_valid_b;
  logic [QW-1:0]  admit_queue_a,  admit_queue_b;
  logic [2:0]     admit_length_a, admit_length_b;
  logic [PTR_W-1:0] admit_ptr_a,  admit_ptr_b;
  logic [4:0][NUM_QUEUES-1:0] room_ok_a, room_ok_b;
  logic [NUM_QUEUES-1:0][PTR_W-1:0] alloc_ptr_a, alloc_ptr_b;

  logic           write_valid_a, write_valid_b;
  logic [8:0]     write_slot_a,  write_slot_b;
  logic [127:0]   write_data_a,  write_data_b;

  logic           push_valid_a,  push_valid_b;
  logic [QW-1:0]  push_queue_a,  push_queue_b;
  logic [8:0]     push_start_a,  push_start_b;
  logic [2:0]     push_length_a, push_length_b;
  logic [31:0]    push_crc_a,    push_crc_b;

  logic           parity_error_a, parity_error_b;
  logic           format_error_a, format_error_b;

  weald_ingress #(.NUM_QUEUES(NUM_QUEUES)) u_ingress_a (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .freeze        (freeze_q),
    .in_valid      (a_valid),
    .in_first      (a_first),
    .in_data       (a_data),
    .in_parity     (a_parity),
    .in_ready      (a_ready),
    .room_ok       (room_ok_a),
    .alloc_ptr     (alloc_ptr_a),
    .admit_valid   (admit_valid_a),
    .admit_queue   (admit_queue_a),
    .admit_length  (admit_length_a),
    .admit_ptr     (admit_ptr_a),
    .write_valid   (write_valid_a),
    .write_slot    (write_slot_a),
    .write_data    (write_data_a),
    .push_valid    (push_valid_a),
    .push_queue    (push_queue_a),
    .push_start    (push_start_a),
    .push_length   (push_length_a),
    .push_crc      (push_crc_a),
    .parity_error  (parity_error_a),
    .format_error  (format_error_a)
  );

  weald_ingress #(.NUM_QUEUES(NUM_QUEUES)) u_ingress_b (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .freeze        (freeze_q),
    .in_valid      (b_valid),
    .in_first      (b_first),
    .in_data       (b_data),
    .in_parity     (b_parity),
    .in_ready      (b_ready),
    .room_ok       (room_ok_b),
    .alloc_ptr     (alloc_ptr_b),
    .admit_valid   (admit_valid_b),
    .admit_queue   (admit_queue_b),
    .admit_length  (admit_length_b),
    .admit_ptr     (admit_ptr_b),
    .write_valid   (write_valid_b),
    .write_slot    (write_slot_b),
    .write_data    (write_data_b),
    .push_valid    (push_valid_b),
    .push_queue    (push_queue_b),
    .push_start    (push_start_b),
    .push_length   (push_length_b),
    .push_crc      (push_crc_b),
    .parity_error  (parity_error_b),
    .format_error  (format_error_b)
  );

  // queue managers
  logic [NUM_QUEUES-1:0]       pop;
  logic [NUM_QUEUES-1:0][60:0] head_desc_a, head_desc_b;
  logic [NUM_QUEUES-1:0][1:0]  push_ptr_a, push_ptr_b;
  logic [NUM_QUEUES-1:0][15:0] pair_time_a, pair_time_b;
  logic                  read_valid;
  logic [8:0]            read_slot_a, read_slot_b;
  logic [127:0]          read_data_a, read_data_b;
  logic                  free_valid;
  logic [QW-1:0]         free_queue;

  weald_queue_mgr #(.NUM_QUEUES(NUM_QUEUES)) u_queue_a (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .cycle_count  (cycle_count),
    .admit_valid  (admit_valid_a),
    .admit_queue  (admit_queue_a),
    .admit_length (admit_length_a),
    .admit_ptr    (admit_ptr_a),
    .room_ok      (room_ok_a),
    .alloc_ptr    (alloc_ptr_a),
    .write_valid  (write_valid_a),
    .write_slot   (write_slot_a),
    .write_data   (write_data_a),
    .push_valid   (push_valid_a),
    .push_queue   (push_queue_a),
    .push_start   (push_start_a),
    .push_length  (push_length_a),
    .push_crc     (push_crc_a),
    .pop          (pop),
    .head_desc    (head_desc_a),
    .push_ptr     (push_ptr_a),
    .pair_ptr     (push_ptr_b),
    .pair_time    (pair_time_a),
    .read_valid   (read_valid),
    .read_slot    (read_slot_a),
    .read_data    (read_data_a),
    .free_valid   (free_valid),
    .free_queue   (free_queue)
  );

  weald_queue_mgr #(.NUM_QUEUES(NUM_QUEUES)) u_queue_b (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .cycle_count  (cycle_count),
    .admit_valid  (admit_valid_b),
    .admit_queue  (admit_queue_b),
    .admit_length (admit_length_b),
    .admit_ptr    (admit_ptr_b),
    .room_ok      (room_ok_b),
    .alloc_ptr    (alloc_ptr_b),
    .write_valid  (write_valid_b),
    .write_slot   (write_slot_b),
    .write_data   (write_data_b),
    .push_valid   (push_valid_b),
    .push_queue   (push_queue_b),
    .push_start   (push_start_b),
    .push_length  (push_length_b),
    .push_crc     (push_crc_b),
    .pop          (pop),
    .head_desc    (head_desc_b),
    .push_ptr     (push_ptr_b),
    .pair_ptr     (push_ptr_a),
    .pair_time    (pair_time_b),
    .read_valid   (read_valid),
    .read_slot    (read_slot_b),
    .read_data    (read_data_b),
    .free_valid   (free_valid),
    .free_queue   (free_queue)
  );

  // scheduler
  weald_pair_sched #(.NUM_QUEUES(NUM_QUEUES)) u_sched (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .freeze          (freeze_q),
    .cycle_count     (cycle_count),
    .skew_limit      (skew_limit),
    .limit_write     (limit_write),
    .limit_data      (limit_data),
    .push_valid_a    (push_valid_a),
    .push_queue_a    (push_queue_a),
    .push_valid_b    (push_valid_b),
    .push_queue_b    (push_queue_b),
    .head_desc_a     (head_desc_a),
    .head_desc_b     (head_desc_b),
    .pair_time_a     (pair_time_a),
    .pair_time_b     (pair_time_b),
    .pop             (pop),
    .credit_return   (credit_return),
    .readout_request (readout_request),
    .readout_slot    (readout_slot),
    .readout_issue   (readout_issue),
    .read_valid      (read_valid),
    .read_slot_a     (read_slot_a),
    .read_slot_b     (read_slot_b),
    .beat_valid      (beat_valid),
    .beat_first      (beat_first),
    .beat_last       (beat_last),
    .beat_readout    (beat_readout),
    .beat_queue      (beat_queue),
    .beat_desc_a     (beat_desc_a),
    .beat_desc_b     (beat_desc_b),
    .skew_error      (skew_error),
    .skew_queue      (skew_queue),
    .skew_side       (skew_side)
  );

  // compare and freeze
  logic          out_valid;
  logic          out_first;
  logic          out_bad;
  logic [127:0]  out_data;
  logic          drop_valid;
  logic          readout_bank;
  logic [1:0]    readout_word;
  logic          readout_req_axil;
  logic          readout_ack;
  logic          readout_err;
  logic [31:0]   readout_data;
  logic [31:0]   freeze_status;
  logic [121:0]  fail_desc;

  weald_compare u_compare (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .read_data_a     (read_data_a),
    .read_data_b     (read_data_b),
    .beat_valid      (beat_valid),
    .beat_first      (beat_first),
    .beat_last       (beat_last),
    .beat_readout    (beat_readout),
    .beat_queue      (beat_queue),
    .beat_desc_a     (beat_desc_a),
    .beat_desc_b     (beat_desc_b),
    .parity_error_a  (parity_error_a),
    .parity_error_b  (parity_error_b),
    .format_error_a  (format_error_a),
    .format_error_b  (format_error_b),
    .skew_error      (skew_error),
    .skew_queue      (skew_queue),
    .skew_side       (skew_side),
    .free_valid      (free_valid),
    .free_queue      (free_queue),
    .out_valid       (out_valid),
    .out_first       (out_first),
    .out_bad         (out_bad),
    .out_data        (out_data),
    .drop_valid      (drop_valid),
    .readout_req     (readout_req_axil),
    .readout_bank    (readout_bank),
    .readout_word    (readout_word),
    .readout_request (readout_request),
    .readout_issue   (readout_issue),
    .readout_ack     (readout_ack),
    .readout_err     (readout_err),
    .readout_data    (readout_data),
    .freeze          (freeze_q),
    .freeze_status   (freeze_status),
    .fail_desc       (fail_desc)
  );

  assign freeze = freeze_q;

  // release link
  weald_release u_release (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .out_valid     (out_valid),
    .out_first     (out_first),
    .out_bad       (out_bad),
    .out_data      (out_data),
    .drop_valid    (drop_valid),
    .credit_return (credit_return),
    .rel_valid     (rel_valid),
    .rel_first     (rel_first),
    .rel_data      (rel_data),
    .rel_parity    (rel_parity),
    .rel_ready     (rel_ready)
  );

  // AXI4-Lite registers
  weald_axil_regs #(.NUM_QUEUES(NUM_QUEUES)) u_regs (
    .axil_clk      (axil_clk),
    .axil_rst_n    (axil_dom_rst_n),
    .awvalid       (axil_awvalid),
    .awready       (axil_awready),
    .awaddr        (axil_awaddr),
    .wvalid        (axil_wvalid),
    .wready        (axil_wready),
    .wdata         (axil_wdata),
    .wstrb         (axil_wstrb),
    .bvalid        (axil_bvalid),
    .bready        (axil_bready),
    .bresp         (axil_bresp),
    .arvalid       (axil_arvalid),
    .arready       (axil_arready),
    .araddr        (axil_araddr),
    .rvalid        (axil_rvalid),
    .rready        (axil_rready),
    .rdata         (axil_rdata),
    .rresp         (axil_rresp),
    .skew_limit    (skew_limit),
    .limit_write   (limit_write),
    .limit_data    (limit_data),
    .freeze        (freeze_q),
    .freeze_status (freeze_status),
    .fail_desc     (fail_desc),
    .readout_req   (readout_req_axil),
    .readout_bank  (readout_bank),
    .readout_slot  (readout_slot),
    .readout_word  (readout_word),
    .readout_ack   (readout_ack),
    .readout_err   (readout_err),
    .readout_data  (readout_data)
  );

  // scan chains are stitched by the flow
  assign scan_out = '0;

endmodule
