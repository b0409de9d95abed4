// Queue manager of one side: the side's bank and the state of every device queue.
// Each queue owns a ring of DEPTH bank slots with an allocation pointer, moved at
// admission, and a free pointer, moved by the compare's free pulses. Both carry a
// lap bit, so a full ring and an empty one differ at equal indices. Each queue also
// has a four-entry descriptor FIFO in clock-gated flops, popped by the scheduler.
module weald_queue_mgr #(
  parameter  int NUM_QUEUES = 8,
  localparam int DEPTH      = 512 / NUM_QUEUES,
  localparam int INDEX_W    = $clog2(DEPTH),
  localparam int PTR_W      = INDEX_W + 1
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic [15:0]                         cycle_count,

  input  logic                                admit_valid,
  input  logic [3:0]                          admit_queue,
  input  logic [2:0]                          admit_length,
  input  logic [PTR_W-1:0]                    admit_ptr,
  output logic [4:0][NUM_QUEUES-1:0]          room_ok,
  output logic [NUM_QUEUES-1:0][PTR_W-1:0]    alloc_ptr,

  input  logic                                write_valid,
  input  logic [8:0]                          write_slot,
  input  logic [127:0]                        write_data,

  input  logic                                push_valid,
  input  logic [3:0]                          push_queue,
  input  logic [8:0]                          push_start,
  input  logic [2:0]                          push_length,
  input  logic [31:0]                         push_crc,

  input  logic [NUM_QUEUES-1:0]               pop,
  output logic [NUM_QUEUES-1:0][60:0]         head_desc,

  output logic [NUM_QUEUES-1:0][1:0]          push_ptr,
  input  logic [NUM_QUEUES-1:0][1:0]          pair_ptr,
  output logic [NUM_QUEUES-1:0][15:0]         pair_time,

  input  logic                                read_valid,
  input  logic [8:0]                          read_slot,
  output logic [127:0]                        read_data,

  input  logic                                free_valid,
  input  logic [3:0]                          free_queue
);

  // bank
  weald_sram_512x32 u_sram0 (
    .clk          (clk),
    .write_enable (write_valid),
    .write_addr   (write_slot),
    .write_data   (write_data[31:0]),
    .read_enable  (read_valid),
    .read_addr    (read_slot),
    .read_data    (read_data[31:0])
  );

  weald_sram_512x32 u_sram1 (
    .clk          (clk),
    .write_enable (write_valid),
    .write_addr   (write_slot),
    .write_data   (write_data[63:32]),
    .read_enable  (read_valid),
    .read_addr    (read_slot),
    .read_data    (read_data[63:32])
  );

  weald_sram_512x32 u_sram2 (
    .clk          (clk),
    .write_enable (write_valid),
    .write_addr   (write_slot),
    .write_data   (write_data[95:64]),
    .read_enable  (read_valid),
    .read_addr    (read_slot),
    .read_data    (read_data[95:64])
  );

  weald_sram_512x32 u_sram3 (
    .clk          (clk),
    .write_enable (write_valid),
    .write_addr   (write_slot),
    .write_data   (write_data[127:96]),
    .read_enable  (read_valid),
    .read_addr    (read_slot),
    .read_data    (read_data[127:96])
  );

  // pushed descriptor, stamped with the push cycle
  logic [60:0] push_desc;

  assign push_desc = {push_start, push_length, push_crc, 1'b0, cycle_count};

  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_queue

    logic admit_hit;
    logic push_hit;
    logic free_hit;

    assign admit_hit = admit_valid & (admit_queue == 4'(q));
    assign push_hit = push_valid & (push_queue == 4'(q));
    assign free_hit = free_valid & (free_queue == 4'(q));

    // ring pointers
    logic             alloc_clk;
    logic             free_clk;
    logic [PTR_W-1:0] alloc_pointer;
    logic [PTR_W-1:0] free_ptr;
    logic [PTR_W-1:0] free_ptr_step;

    weald_clock_gate u_gate_alloc (
      .clk       (clk),
      .enable    (admit_hit),
      .test_en   (scan_en),
      .gated_clk (alloc_clk)
    );

    weald_clock_gate u_gate_free (
      .clk       (clk),
      .enable    (free_hit),
      .test_en   (scan_en),
      .gated_clk (free_clk)
    );

    always_ff @(posedge alloc_clk or negedge rst_n) begin
      if (!rst_n) begin
        alloc_pointer <= '0;
      end else begin
        alloc_pointer <= admit_ptr;
      end
    end

    assign alloc_ptr[q] = alloc_pointer;

    assign free_ptr_step = (32'(free_ptr[INDEX_W-1:0]) == DEPTH - 1) ? {~free_ptr[INDEX_W], INDEX_W'(0)} : free_ptr + 1'b1;

    always_ff @(posedge free_clk or negedge rst_n) begin
      if (!rst_n) begin
        free_ptr <= '0;
      end else begin
        free_ptr <= free_ptr_step;
      end
    end

    // ring room
    // Room is registered for the next cycle. The slots in use after this
    // cycle's free are compared with every threshold first, so the late
    // admission only picks one of the results.
    logic [PTR_W-1:0] free_ptr_next;
    logic [INDEX_W:0] index_diff;
    logic [INDEX_W:0] used;
    logic [9:0]       fits;
    logic [4:0]       ring_room_next;

    assign free_ptr_next = free_hit ? free_ptr_step : free_ptr;
    assign index_diff = {1'b0, alloc_ptr[q][INDEX_W-1:0]} - {1'b0, free_ptr_next[INDEX_W-1:0]};
    assign used = (alloc_ptr[q][INDEX_W] == free_ptr_next[INDEX_W]) ? index_diff : index_diff + (INDEX_W+1)'(DEPTH);

    always_comb begin
      for (int j = 0; j < 10; j++) begin
        fits[j] = (32'(used) + j <= DEPTH - 1);
      end
      for (int k = 0; k < 5; k++) begin
        ring_room_next[k] = fits[k];
        if (admit_hit) begin
          ring_room_next[k] = fits[k + 1 + int'(admit_length)];
        end
      end
    end

    // descriptor room, counting admitted transactions not yet pushed
    logic [2:0] desc_count;
    logic [2:0] desc_count_next;
    logic       desc_room_next;

    always_comb begin
      desc_count_next = desc_count;
      if (admit_hit & ~pop[q]) begin
        desc_count_next = desc_count + 3'd1;
      end else if (~admit_hit & pop[q]) begin
        desc_count_next = desc_count - 3'd1;
      end
    end

    assign desc_room_next = (desc_count_next < 3'd4);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        desc_count <= 3'd0;
      end else begin
        desc_count <= desc_count_next;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int k = 0; k < 5; k++) begin
          room_ok[k][q] <= 1'b1;
        end
      end else begin
        for (int k = 0; k < 5; k++) begin
          room_ok[k][q] <= ring_room_next[k] & desc_room_next;
        end
      end
    end

    // descriptor FIFO pointers
    logic       write_ptr_clk;
    logic       read_ptr_clk;
    logic [1:0] write_ptr;
    logic [1:0] read_ptr;

    weald_clock_gate u_gate_write_ptr (
      .clk       (clk),
      .enable    (push_hit),
      .test_en   (scan_en),
      .gated_clk (write_ptr_clk)
    );

    weald_clock_gate u_gate_read_ptr (
      .clk       (clk),
      .enable    (pop[q]),
      .test_en   (scan_en),
      .gated_clk (read_ptr_clk)
    );

    always_ff @(posedge write_ptr_clk or negedge rst_n) begin
      if (!rst_n) begin
        write_ptr <= 2'd0;
      end else begin
        write_ptr <= write_ptr + 2'd1;
      end
    end

    always_ff @(posedge read_ptr_clk or negedge rst_n) begin
      if (!rst_n) begin
        read_ptr <= 2'd0;
      end else begin
        read_ptr <= read_ptr + 2'd1;
      end
    end

    assign push_ptr[q] = write_ptr;

    // descriptor entries
    logic [3:0][60:0] entry;

    for (genvar e = 0; e < 4; e++) begin : g_entry
      logic entry_clk;

      weald_clock_gate u_gate_entry (
        .clk       (clk),
        .enable    (push_hit & (write_ptr == 2'(e))),
        .test_en   (scan_en),
        .gated_clk (entry_clk)
      );

      logic [60:0] desc;

      always_ff @(posedge entry_clk) begin
        desc <= push_desc;
      end

      assign entry[e] = desc;
    end

    assign head_desc[q] = entry[read_ptr];

    // The k-th push of each side lands in entry k mod 4, so the other side's
    // write pointer points at this side's oldest unpaired descriptor.
    assign pair_time[q] = entry[pair_ptr[q]][15:0];

  end

endmodule
