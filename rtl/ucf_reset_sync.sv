// ============================================================================
// ucf_reset_sync.sv : three-flop reset synchronizer, early and late
// ============================================================================

module ucf_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic reset_early,
  output logic reset_late
);

  logic [2:0] stage;

  // Synchronizer stages
  always_ff @(posedge clk) begin
    stage[0] <= reset_n;
    stage[1] <= stage[0];
    stage[2] <= stage[1];
  end

  // Active-high resets, inactive in scan test
  assign reset_early = ~stage[1] & ~scan_mode;
  assign reset_late  = ~stage[2] & ~scan_mode;

endmodule
