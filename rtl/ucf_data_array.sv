// ============================================================================
// ucf_data_array.sv : twelve data macros, four ways by three chunks
// ============================================================================

module ucf_data_array (
  input  logic              clk,
  input  logic [3:0]        enable,
  input  logic [3:0]        write,
  input  logic [7:0]        address,
  input  logic [383:0]      write_data,
  output logic [3:0][383:0] read_data
);

  // Chunk c holds slots 2c and 2c+1
  for (genvar way = 0; way < 4; way++) begin : g_way
    for (genvar chunk = 0; chunk < 3; chunk++) begin : g_chunk
      ucf_sram_256x128 u_data (
        .clk        (clk),
        .enable     (enable[way]),
        .write      (write[way]),
        .address    (address),
        .write_data (write_data[128*chunk +: 128]),
        .read_data  (read_data[way][128*chunk +: 128])
      );
    end
  end

endmodule
