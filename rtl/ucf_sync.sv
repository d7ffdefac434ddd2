// ============================================================================
// ucf_sync.sv : two-flop synchronizer
// ============================================================================

module ucf_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  logic [WIDTH-1:0] first;

  // Synchronizer stages carry no reset
  always_ff @(posedge clk) begin
    first <= in;
    out   <= first;
  end

endmodule
