// ============================================================================
// ucf_fill_path.sv : fill path from decode group to line
// ============================================================================

module ucf_fill_path #(
  parameter int W = 8
) (
  input  logic         clk,
  input  logic         f1_clk,
  input  logic         flush,
  input  logic [4:0]   fuse_en,
  input  logic         dg_accept,
  input  logic [383:0] dg_uop,
  input  logic [5:0]   dg_slot_valid,
  input  logic [47:0]  dg_addr,
  output logic         line_valid,
  output logic [7:0]   line_set,
  output logic [33:0]  line_tag,
  output logic [5:0]   line_entry,
  output logic [7:0]   line_exit,
  output logic [2:0]   line_len,
  output logic [5:0]   line_slot_valid,
  output logic [383:0] line_data,
  output logic [2:0]   line_fused,
  output logic [4:0]   line_ops,
  output logic         hint_valid,
  output logic [41:0]  hint_block,
  output logic [63:0]  hint_bits,
  output logic         busy
);

  logic [383:0]       older_uop;
  logic [5:0]         older_slot_valid;
  logic [47:6]        older_block;
  logic               block_end;
  logic               block_differs;
  logic [6:1]         taken;
  logic               cut;
  logic [5:0]         slot_valid;
  logic [5:0][W-1:0]  slot_position;
  logic [5:0][1:0]    slot_length;
  logic [W-1:0]       last_position;
  logic [W-1:0]       pair;
  logic [W-1:0]       triple;
  logic               window_busy;
  logic               pack_busy;

  ucf_window #(
    .W (W)
  ) window (
    .clk              (clk),
    .f1_clk           (f1_clk),
    .flush            (flush),
    .fuse_en          (fuse_en),
    .dg_accept        (dg_accept),
    .dg_uop           (dg_uop),
    .dg_slot_valid    (dg_slot_valid),
    .dg_addr          (dg_addr),
    .older_uop        (older_uop),
    .older_slot_valid (older_slot_valid),
    .older_block      (older_block),
    .block_end        (block_end),
    .block_differs    (block_differs),
    .taken            (taken),
    .cut              (cut),
    .slot_valid       (slot_valid),
    .slot_position    (slot_position),
    .slot_length      (slot_length),
    .last_position    (last_position),
    .pair             (pair),
    .triple           (triple),
    .busy             (window_busy)
  );

  ucf_pack #(
    .W (W)
  ) pack (
    .clk              (clk),
    .flush            (flush),
    .older_uop        (older_uop),
    .older_slot_valid (older_slot_valid),
    .older_block      (older_block),
    .block_end        (block_end),
    .block_differs    (block_differs),
    .taken            (taken),
    .cut              (cut),
    .slot_valid       (slot_valid),
    .slot_position    (slot_position),
    .slot_length      (slot_length),
    .last_position    (last_position),
    .pair             (pair),
    .triple           (triple),
    .line_valid       (line_valid),
    .line_set         (line_set),
    .line_tag         (line_tag),
    .line_entry       (line_entry),
    .line_exit        (line_exit),
    .line_len         (line_len),
    .line_slot_valid  (line_slot_valid),
    .line_data        (line_data),
    .line_fused       (line_fused),
    .line_ops         (line_ops),
    .hint_valid       (hint_valid),
    .hint_block       (hint_block),
    .hint_bits        (hint_bits),
    .busy             (pack_busy)
  );

  assign busy = window_busy | pack_busy;

endmodule
