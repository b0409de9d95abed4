// AXI4-Lite slave and register file on axil_clk. It serves one access at a
// time, takes a waiting write before a waiting read, and answers every
// accepted access, with SLVERR for unmapped addresses and for core registers
// while the core is in reset. Core registers are read straight across the
// synchronous crossing, and a bank readout is a four-phase handshake with the
// compare unit that ends on its acknowledge or when the core goes into reset.
module weald_axil_regs #(
  parameter int NUM_QUEUES = 8
) (
  input  logic         axil_clk,
  input  logic         axil_rst_n,

  // Address bits 1:0 and write bytes 2 and 3 are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         awvalid,
  output logic         awready,
  input  logic [15:0]  awaddr,
  input  logic         wvalid,
  output logic         wready,
  input  logic [31:0]  wdata,
  input  logic [3:0]   wstrb,
  output logic         bvalid,
  input  logic         bready,
  output logic [1:0]   bresp,
  input  logic         arvalid,
  output logic         arready,
  input  logic [15:0]  araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         rvalid,
  input  logic         rready,
  output logic [31:0]  rdata,
  output logic [1:0]   rresp,

  input  logic [15:0]  skew_limit,
  output logic         limit_write,
  output logic [15:0]  limit_data,
  input  logic         freeze,
  input  logic [31:0]  freeze_status,
  input  logic [121:0] fail_desc,

  output logic         readout_req,
  output logic         readout_bank,
  output logic [8:0]   readout_slot,
  output logic [1:0]   readout_word,
  input  logic         readout_ack,
  input  logic         readout_err,
  input  logic [31:0]  readout_data
);

  localparam int DEPTH = 512 / NUM_QUEUES;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [31:0] ID_VALUE     = 32'h5749_4F56;
  localparam logic [3:0]  QUEUE_FIELD  = 4'(NUM_QUEUES);
  localparam logic [7:0]  DEPTH_FIELD  = 8'(DEPTH);
  localparam logic [31:0] CONFIG_VALUE = {13'd0, 3'd4, DEPTH_FIELD, 4'd0, QUEUE_FIELD};

  // word addresses
  localparam logic [13:0] ADDR_ID          = 14'h0000;
  localparam logic [13:0] ADDR_CONFIG      = 14'h0001;
  localparam logic [13:0] ADDR_SKEW_LIMIT  = 14'h0002;
  localparam logic [13:0] ADDR_STATUS      = 14'h0003;
  localparam logic [13:0] ADDR_FAIL_A_SLOT = 14'h0008;
  localparam logic [13:0] ADDR_FAIL_A_CRC  = 14'h0009;
  localparam logic [13:0] ADDR_FAIL_A_TIME = 14'h000A;
  localparam logic [13:0] ADDR_FAIL_B_SLOT = 14'h000C;
  localparam logic [13:0] ADDR_FAIL_B_CRC  = 14'h000D;
  localparam logic [13:0] ADDR_FAIL_B_TIME = 14'h000E;

  // failing descriptor fields
  logic [60:0] fail_a;
  logic [60:0] fail_b;
  logic [31:0] fail_a_slot;
  logic [31:0] fail_a_crc;
  logic [31:0] fail_a_time;
  logic [31:0] fail_b_slot;
  logic [31:0] fail_b_crc;
  logic [31:0] fail_b_time;

  assign fail_a      = fail_desc[121:61];
  assign fail_b      = fail_desc[60:0];
  assign fail_a_slot = {7'd0, fail_a[16], 5'd0, fail_a[51:49], 7'd0, fail_a[60:52]};
  assign fail_a_crc  = fail_a[48:17];
  assign fail_a_time = {16'd0, fail_a[15:0]};
  assign fail_b_slot = {7'd0, fail_b[16], 5'd0, fail_b[51:49], 7'd0, fail_b[60:52]};
  assign fail_b_crc  = fail_b[48:17];
  assign fail_b_time = {16'd0, fail_b[15:0]};

  // read decode
  logic        core_active;
  logic [13:0] read_word;
  logic        read_bank_window;
  logic        read_known;
  logic        read_needs_core;
  logic [31:0] read_value;

  assign core_active      = freeze_status[31];
  assign read_word        = araddr[15:2];
  assign read_bank_window = araddr[15:14] == 2'b01;

  always_comb begin
    read_known      = 1'b1;
    read_needs_core = 1'b1;
    read_value      = '0;
    case (read_word)
      ADDR_ID: begin
        read_needs_core = 1'b0;
        read_value      = ID_VALUE;
      end
      ADDR_CONFIG: begin
        read_needs_core = 1'b0;
        read_value      = CONFIG_VALUE;
      end
      ADDR_SKEW_LIMIT: read_value = {16'd0, skew_limit};
      ADDR_STATUS: read_value = freeze_status;
      ADDR_FAIL_A_SLOT: read_value = fail_a_slot;
      ADDR_FAIL_A_CRC: read_value = fail_a_crc;
      ADDR_FAIL_A_TIME: read_value = fail_a_time;
      ADDR_FAIL_B_SLOT: read_value = fail_b_slot;
      ADDR_FAIL_B_CRC: read_value = fail_b_crc;
      ADDR_FAIL_B_TIME: read_value = fail_b_time;
      default: read_known = 1'b0;
    endcase
  end

  // write decode
  // Bytes 2 and 3 of SKEW_LIMIT are read-only zero, so their strobes are
  // ignored.
  logic        write_limit_ok;
  logic [15:0] merged_limit;

  assign write_limit_ok  = awaddr[15:2] == ADDR_SKEW_LIMIT && core_active;
  assign merged_limit[7:0]  = wstrb[0] ? wdata[7:0] : skew_limit[7:0];
  assign merged_limit[15:8] = wstrb[1] ? wdata[15:8] : skew_limit[15:8];

  // access state
  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_WRITE_ACCEPT,
    STATE_WRITE_COMMIT,
    STATE_WRITE_RESPOND,
    STATE_READ_ACCEPT,
    STATE_READOUT,
    STATE_READ_RESPOND
  } state_t;

  state_t state;

  always_ff @(posedge axil_clk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
      state        <= STATE_IDLE;
      awready      <= 1'b0;
      wready       <= 1'b0;
      bvalid       <= 1'b0;
      bresp        <= RESP_OKAY;
      arready      <= 1'b0;
      rvalid       <= 1'b0;
      rdata        <= '0;
      rresp        <= RESP_OKAY;
      limit_write  <= 1'b0;
      limit_data   <= '0;
      readout_req  <= 1'b0;
      readout_bank <= 1'b0;
      readout_slot <= '0;
      readout_word <= '0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (awvalid && wvalid) begin
            state   <= STATE_WRITE_ACCEPT;
            awready <= 1'b1;
            wready  <= 1'b1;
          end else if (arvalid) begin
            state   <= STATE_READ_ACCEPT;
            arready <= 1'b1;
          end
        end

        // write path
        STATE_WRITE_ACCEPT: begin
          awready <= 1'b0;
          wready  <= 1'b0;
          if (awvalid && wvalid) begin
            state       <= STATE_WRITE_COMMIT;
            limit_write <= write_limit_ok;
            limit_data  <= merged_limit;
            bresp       <= write_limit_ok ? RESP_OKAY : RESP_SLVERR;
          end else begin
            state <= STATE_IDLE;
          end
        end

        // The response waits one cycle behind the limit strobe, so that the
        // new limit is in use from the cycle in which bvalid rises.
        STATE_WRITE_COMMIT: begin
          state       <= STATE_WRITE_RESPOND;
          limit_write <= 1'b0;
          bvalid      <= 1'b1;
        end

        STATE_WRITE_RESPOND: begin
          if (bready) begin
            state  <= STATE_IDLE;
            bvalid <= 1'b0;
          end
        end

        // read path
        STATE_READ_ACCEPT: begin
          arready <= 1'b0;
          if (!arvalid) begin
            state <= STATE_IDLE;
          end else if (read_bank_window && core_active && freeze) begin
            state        <= STATE_READOUT;
            readout_req  <= 1'b1;
            readout_bank <= araddr[13];
            readout_slot <= araddr[12:4];
            readout_word <= araddr[3:2];
          end else if (read_known && (core_active || !read_needs_core)) begin
            state  <= STATE_READ_RESPOND;
            rvalid <= 1'b1;
            rdata  <= read_value;
            rresp  <= RESP_OKAY;
          end else begin
            state  <= STATE_READ_RESPOND;
            rvalid <= 1'b1;
            rdata  <= '0;
            rresp  <= RESP_SLVERR;
          end
        end

        STATE_READOUT: begin
          if (readout_ack) begin
            state       <= STATE_READ_RESPOND;
            readout_req <= 1'b0;
            rvalid      <= 1'b1;
            rdata       <= readout_err ? 32'd0 : readout_data;
            rresp       <= readout_err ? RESP_SLVERR : RESP_OKAY;
          end else if (!core_active) begin
            state       <= STATE_READ_RESPOND;
            readout_req <= 1'b0;
            rvalid      <= 1'b1;
            rdata       <= '0;
            rresp       <= RESP_SLVERR;
          end
        end

        STATE_READ_RESPOND: begin
          if (rready) begin
            state  <= STATE_IDLE;
            rvalid <= 1'b0;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

endmodule
