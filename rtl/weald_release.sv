// Release buffer and link registers. Beats from the compare stage go straight
// into the output registers when the buffer is empty and the link can take
// them, and wait in an eight-entry buffer otherwise. Every beat that leaves
// the buffer and every dropped beat returns one credit to the scheduler, which
// never has more than eight beats between its read command and this buffer.
module weald_release (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         out_valid,
  input  logic         out_first,
  input  logic         out_bad,
  input  logic [127:0] out_data,
  input  logic         drop_valid,

  output logic [1:0]   credit_return,

  output logic         rel_valid,
  output logic         rel_first,
  output logic [127:0] rel_data,
  output logic [15:0]  rel_parity,
  input  logic         rel_ready
);

  localparam int ENTRIES = 8;

  // buffer
  logic [127:0] entry_data  [ENTRIES];
  logic         entry_first [ENTRIES];
  logic         entry_bad   [ENTRIES];
  logic [2:0]   write_index;
  logic [2:0]   read_index;
  logic [3:0]   fill;
  logic         empty;

  assign empty = fill == 4'd0;

  // next beat for the link registers
  // With the buffer empty the incoming beat bypasses it, which keeps the
  // release cycle right after the transport cycle.
  logic         link_open;
  logic         load;
  logic         pop;
  logic         push;
  logic         next_first;
  logic         next_bad;
  logic [127:0] next_data;
  logic [15:0]  next_parity;

  assign link_open  = ~rel_valid | rel_ready;
  assign load       = link_open & (out_valid | ~empty);
  assign pop        = link_open & ~empty;
  assign push       = out_valid & ~(link_open & empty);
  assign next_first = empty ? out_first : entry_first[read_index];
  assign next_bad   = empty ? out_bad : entry_bad[read_index];
  assign next_data  = empty ? out_data : entry_data[read_index];

  // even parity per byte, inverted on bad beats
  for (genvar i = 0; i < 16; i++) begin : g_parity
    assign next_parity[i] = ^next_data[8 * i +: 8] ^ next_bad;
  end

  // buffer pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      fill        <= '0;
    end else begin
      if (push) begin
        write_index <= write_index + 3'd1;
      end
      if (pop) begin
        read_index <= read_index + 3'd1;
      end
      fill <= fill + {3'd0, push} - {3'd0, pop};
    end
  end

  // buffer storage
  always_ff @(posedge clk) begin
    if (push) begin
      entry_data[write_index]  <= out_data;
      entry_first[write_index] <= out_first;
      entry_bad[write_index]   <= out_bad;
    end
  end

  // link registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rel_valid  <= 1'b0;
      rel_first  <= 1'b0;
      rel_data   <= '0;
      rel_parity <= '0;
    end else if (link_open) begin
      rel_valid <= load;
      if (load) begin
        rel_first  <= next_first;
        rel_data   <= next_data;
        rel_parity <= next_parity;
      end
    end
  end

  // credits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= {1'b0, load} + {1'b0, drop_valid};
    end
  end

endmodule
