// ============================================================================
// ucf_tag_array.sv : four tag macros, one per way
// ============================================================================

module ucf_tag_array (
  input  logic              clk,
  input  logic [3:0]        enable,
  input  logic [3:0]        write,
  input  logic [7:0]        address,
  input  logic [63:0]       write_data,
  output logic [3:0][63:0]  read_data
);

  for (genvar way = 0; way < 4; way++) begin : g_way
    ucf_sram_256x64 u_tag (
      .clk        (clk),
      .enable     (enable[way]),
      .write      (write[way]),
      .address    (address),
      .write_data (write_data),
      .read_data  (read_data[way])
    );
  end

endmodule
