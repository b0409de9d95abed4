// Reset synchronizer that asserts and releases on clk edges.
// The raw reset only feeds the first stage's D input, so the running logic of
// the other domain never sees an untimed change when one reset asserts alone.
// scan_mode hands the raw reset straight through for test.
module weald_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage1_n;
  logic stage2_n;

  always_ff @(posedge clk) begin
    stage1_n <= rst_in_n;
    stage2_n <= stage1_n;
  end

  assign rst_out_n = scan_mode ? rst_in_n : stage2_n;

endmodule
