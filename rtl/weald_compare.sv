// Compare stage between the banks and the release unit. Both banks' read data
// are captured beside dout1 at the end of the read cycle and compared in the
// next one, where each beat is either handed to the release unit or dropped.
// The first fault freezes the block and is kept with its side or queue and
// the failing descriptors, and while frozen the captured words also answer
// the AXI4-Lite bank readout.
module weald_compare (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] read_data_a,
  input  logic [127:0] read_data_b,

  input  logic         beat_valid,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic         beat_readout,
  input  logic [3:0]   beat_queue,
  input  logic [60:0]  beat_desc_a,
  input  logic [60:0]  beat_desc_b,

  input  logic         parity_error_a,
  input  logic         parity_error_b,
  input  logic         format_error_a,
  input  logic         format_error_b,
  input  logic         skew_error,
  input  logic [3:0]   skew_queue,
  input  logic         skew_side,

  output logic         free_valid,
  output logic [3:0]   free_queue,

  output logic         out_valid,
  output logic         out_first,
  output logic         out_bad,
  output logic [127:0] out_data,
  output logic         drop_valid,

  input  logic         readout_req,
  input  logic         readout_bank,
  input  logic [1:0]   readout_word,
  output logic         readout_request,
  input  logic         readout_issue,
  output logic         readout_ack,
  output logic         readout_err,
  output logic [31:0]  readout_data,

  output logic         freeze,
  output logic [31:0]  freeze_status,
  output logic [121:0] fail_desc
);

  localparam logic [2:0] CAUSE_NONE   = 3'd0;
  localparam logic [2:0] CAUSE_PARITY = 3'd1;
  localparam logic [2:0] CAUSE_FORMAT = 3'd2;
  localparam logic [2:0] CAUSE_HEADER = 3'd3;
  localparam logic [2:0] CAUSE_CRC    = 3'd4;
  localparam logic [2:0] CAUSE_DATA   = 3'd5;
  localparam logic [2:0] CAUSE_SKEW   = 3'd6;

  localparam logic SIDE_A = 1'b0;
  localparam logic SIDE_B = 1'b1;

  // read capture
  // Plain flops on dout1 with no enable or reset, so that nothing but the
  // register's own D pin loads the SRAM output.
  logic [127:0] capture_a;
  logic [127:0] capture_b;

  always_ff @(posedge clk) begin
    capture_a <= read_data_a;
    capture_b <= read_data_b;
  end

  // read cycle beat control
  logic        read_valid;
  logic        read_first;
  logic        read_last;
  logic        read_readout;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid   <= 1'b0;
      read_first   <= 1'b0;
      read_last    <= 1'b0;
      read_readout <= 1'b0;
    end else begin
      read_valid   <= beat_valid & ~beat_readout & ~readout_issue;
      read_first   <= beat_first;
      read_last    <= beat_last;
      read_readout <= readout_issue | (beat_valid & beat_readout);
    end
  end

  // read cycle header fields
  logic [3:0]  read_queue;
  logic [60:0] read_desc_a;
  logic [60:0] read_desc_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_queue <= '0;
    end else if (beat_valid & beat_first) begin
      read_queue <= beat_queue;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid & beat_first) begin
      read_desc_a <= beat_desc_a;
      read_desc_b <= beat_desc_b;
    end
  end

  // compare cycle beat control
  logic        cmp_valid;
  logic        cmp_first;
  logic        cmp_last;
  logic        cmp_readout;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmp_valid   <= 1'b0;
      cmp_first   <= 1'b0;
      cmp_last    <= 1'b0;
      cmp_readout <= 1'b0;
    end else begin
      cmp_valid   <= read_valid;
      cmp_first   <= read_first;
      cmp_last    <= read_last;
      cmp_readout <= read_readout;
    end
  end

  // beat compare
  logic        beats_equal;
  logic        crc_equal;
  logic [60:0] txn_desc_a;
  logic [60:0] txn_desc_b;
  logic        format_flag_a;
  logic        format_flag_b;

  assign beats_equal   = capture_a == capture_b;
  assign crc_equal     = txn_desc_a[48:17] == txn_desc_b[48:17];
  assign format_flag_a = txn_desc_a[16];
  assign format_flag_b = txn_desc_b[16];

  // header check
  logic freeze_q;
  logic header_check;
  logic header_pass;
  logic header_fail;
  logic format_fail_a;
  logic format_fail_b;
  logic mismatch_fail;
  logic crc_fail;

  assign header_check  = cmp_valid & cmp_first & ~freeze_q;
  assign header_pass   = header_check & beats_equal & crc_equal & ~format_flag_a & ~format_flag_b;
  assign header_fail   = header_check & ~header_pass;
  assign format_fail_a = header_check & format_flag_a;
  assign format_fail_b = header_check & format_flag_b;
  assign mismatch_fail = header_check & ~beats_equal;
  assign crc_fail      = header_check & ~crc_equal;

  // data beats of a passed transaction
  logic txn_passed;
  logic txn_bad;
  logic data_release;
  logic beat_bad;
  logic data_fail;
  logic release_beat;

  assign data_release = cmp_valid & ~cmp_first & txn_passed;
  assign beat_bad     = data_release & (txn_bad | ~beats_equal);
  assign data_fail    = beat_bad & cmp_last;
  assign release_beat = header_pass | data_release;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      txn_passed <= 1'b0;
      txn_bad    <= 1'b0;
    end else if (cmp_valid & cmp_first) begin
      txn_passed <= header_pass & ~cmp_last;
      txn_bad    <= 1'b0;
    end else if (cmp_valid) begin
      txn_passed <= txn_passed & ~cmp_last;
      txn_bad    <= beat_bad;
    end
  end

  // transaction fields for the compare cycle
  // A header does not load once a cause of its own stage is seen, so the
  // failing transaction's descriptors stay for the FAIL registers.
  logic       txn_load;
  logic [3:0] txn_queue;

  assign txn_load = read_valid & read_first & ~freeze_q & ~header_fail & ~data_fail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      txn_queue <= '0;
    end else if (txn_load) begin
      txn_queue <= read_queue;
    end
  end

  always_ff @(posedge clk) begin
    if (txn_load) begin
      txn_desc_a <= read_desc_a;
      txn_desc_b <= read_desc_b;
    end
  end

  // release, drop and free
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      out_first  <= 1'b0;
      out_bad    <= 1'b0;
      drop_valid <= 1'b0;
      free_valid <= 1'b0;
      free_queue <= '0;
    end else begin
      out_valid  <= release_beat;
      out_first  <= cmp_first;
      out_bad    <= beat_bad;
      drop_valid <= cmp_valid & ~release_beat;
      free_valid <= release_beat & ~beat_bad;
      free_queue <= txn_queue;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= capture_a;
  end

  // cause of this cycle
  logic [2:0] cause_now;
  logic       side_now;
  logic [3:0] queue_now;

  always_comb begin
    cause_now = CAUSE_NONE;
    side_now  = SIDE_A;
    queue_now = '0;
    if (parity_error_a) begin
      cause_now = CAUSE_PARITY;
    end else if (parity_error_b) begin
      cause_now = CAUSE_PARITY;
      side_now  = SIDE_B;
    end else if (format_error_a | format_fail_a) begin
      cause_now = CAUSE_FORMAT;
    end else if (format_error_b | format_fail_b) begin
      cause_now = CAUSE_FORMAT;
      side_now  = SIDE_B;
    end else if (mismatch_fail) begin
      cause_now = CAUSE_HEADER;
      queue_now = txn_queue;
    end else if (crc_fail) begin
      cause_now = CAUSE_CRC;
      queue_now = txn_queue;
    end else if (data_fail) begin
      cause_now = CAUSE_DATA;
      queue_now = txn_queue;
    end else if (skew_error) begin
      cause_now = CAUSE_SKEW;
      side_now  = skew_side;
      queue_now = skew_queue;
    end
  end

  // freeze and first cause
  logic [2:0] cause_code;
  logic       cause_side;
  logic [3:0] cause_queue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freeze_q    <= 1'b0;
      cause_code  <= CAUSE_NONE;
      cause_side  <= SIDE_A;
      cause_queue <= '0;
    end else if (!freeze_q && cause_now != CAUSE_NONE) begin
      freeze_q    <= 1'b1;
      cause_code  <= cause_now;
      cause_side  <= side_now;
      cause_queue <= queue_now;
    end
  end

  assign freeze = freeze_q;

  // status for the register file
  // Bit 31 is the core domain's synchronized reset itself, so it is high from
  // the edge on which the domain leaves reset and low from the edge on which
  // it enters it.
  logic core_active;
  logic cause_has_desc;

  assign core_active = rst_n;

  assign cause_has_desc = cause_code == CAUSE_HEADER || cause_code == CAUSE_CRC || cause_code == CAUSE_DATA;
  assign fail_desc      = {txn_desc_a, txn_desc_b} & {122{cause_has_desc}};
  assign freeze_status  = {core_active, 19'd0, cause_queue, 3'd0, cause_side, cause_code, freeze_q};

  // bank readout handshake
  typedef enum logic [1:0] {
    READOUT_IDLE,
    READOUT_REQUEST,
    READOUT_WAIT,
    READOUT_DONE
  } readout_state_t;

  readout_state_t readout_state;
  logic [127:0]   readout_beat;
  logic [31:0]    readout_word_data;

  assign readout_beat      = readout_bank ? capture_b : capture_a;
  assign readout_word_data = readout_beat[32 * readout_word +: 32];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_state   <= READOUT_IDLE;
      readout_request <= 1'b0;
      readout_ack     <= 1'b0;
      readout_err     <= 1'b0;
      readout_data    <= '0;
    end else begin
      case (readout_state)
        READOUT_IDLE: begin
          if (readout_req && !freeze_q) begin
            readout_state <= READOUT_DONE;
            readout_ack   <= 1'b1;
            readout_err   <= 1'b1;
            readout_data  <= '0;
          end else if (readout_req) begin
            readout_state   <= READOUT_REQUEST;
            readout_request <= 1'b1;
          end
        end

        READOUT_REQUEST: begin
          if (!readout_req) begin
            readout_state   <= READOUT_IDLE;
            readout_request <= 1'b0;
          end else if (readout_issue) begin
            readout_state   <= READOUT_WAIT;
            readout_request <= 1'b0;
          end
        end

        READOUT_WAIT: begin
          if (!readout_req) begin
            readout_state <= READOUT_IDLE;
          end else if (cmp_readout) begin
            readout_state <= READOUT_DONE;
            readout_ack   <= 1'b1;
            readout_err   <= 1'b0;
            readout_data  <= readout_word_data;
          end
        end

        default: begin
          if (!readout_req) begin
            readout_state <= READOUT_IDLE;
            readout_ack   <= 1'b0;
            readout_err   <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
