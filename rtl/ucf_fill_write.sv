// ============================================================================
// ucf_fill_write.sv : array port arbitration and fill write
// ============================================================================

module ucf_fill_write (
  // Lookup, first on the port
  input  logic         l1_valid,
  input  logic [7:0]   l1_set,

  // Invalidation sweep
  input  logic         sweep_busy,
  input  logic         sweep_running,
  input  logic [7:0]   sweep_index,

  // Staging register B
  input  logic         b_valid,
  input  logic [7:0]   b_set,
  input  logic [33:0]  b_tag,
  input  logic [5:0]   b_entry,
  input  logic [7:0]   b_exit,
  input  logic [2:0]   b_len,
  input  logic [5:0]   b_slot_valid,
  input  logic [383:0] b_data,
  input  logic [1:0]   victim,
  output logic         b_write,

  // Array pins
  output logic [7:0]   array_address,
  output logic [3:0]   tag_enable,
  output logic [3:0]   tag_write,
  output logic [63:0]  tag_write_data,
  output logic [3:0]   data_enable,
  output logic [3:0]   data_write,
  output logic [383:0] data_write_data
);

  logic [3:0] fill_way;

  // B waits for an idle port and no sweep
  assign b_write = b_valid & ~l1_valid & ~sweep_busy;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      fill_way[way] = b_write & (victim == 2'(way));
    end
  end

  // Enables
  assign tag_write   = fill_way | {4{sweep_running}};
  assign tag_enable  = tag_write | {4{l1_valid}};
  assign data_write  = fill_way;
  assign data_enable = fill_way | {4{l1_valid}};

  // Set index
  always_comb begin
    if (l1_valid) begin
      array_address = l1_set;
    end else if (sweep_running) begin
      array_address = sweep_index;
    end else begin
      array_address = b_set;
    end
  end

  // Write data
  // Tag word: valid 0, tag 34:1, entry 40:35, exit 48:41, len 51:49,
  // slot valid 57:52, bits 63:58 zero. A sweep writes the whole word as zero.
  assign tag_write_data  = sweep_running ? 64'd0 : {6'd0, b_slot_valid, b_len, b_exit, b_entry, b_tag, 1'b1};
  assign data_write_data = b_data;

endmodule
