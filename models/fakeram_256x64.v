// ============================================================================
// fakeram_256x64.v : simulation model of the 256x64 tag macro
// ============================================================================

module fakeram_256x64 (
  input             clk,
  input             ce_in,
  input             we_in,
  input      [7:0]  addr_in,
  input      [63:0] wd_in,
  output reg [63:0] rd_out
);

  reg [63:0] memory [0:255];

  // Every enabled access returns the old word, so a write reads before it
  // stores. Holding rd_out while ce_in is low is an assumption about the
  // abstract view, which gives no figure for it.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
