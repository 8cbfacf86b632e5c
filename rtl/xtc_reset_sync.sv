module xtc_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic sync_stage1;
  logic sync_stage2;

  // no asynchronous clear: assertion is clocked as well, so every register
  // of the domain enters reset on one edge
  always_ff @(posedge clk) begin
    sync_stage1 <= raw_rst_n;
    sync_stage2 <= sync_stage1;
  end

  assign rst_n = scan_mode ? raw_rst_n : sync_stage2;

endmodule
