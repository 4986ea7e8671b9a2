// Reset synchronizer with asynchronous assertion and release on the second clock edge
module pac_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Held inactive while shifting, so the shift does not reset the logic it passes through.
  assign rst_sync_n = stage2 | scan_en;

endmodule
