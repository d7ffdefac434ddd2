// ============================================================================
// ucf_window.sv : F1 register, scan window and taken count
// ============================================================================

module ucf_window
  import ucf_pkg::*;
#(
  parameter int W = 8
) (
  input  logic               clk,
  input  logic               f1_clk,
  input  logic               flush,
  input  logic [4:0]         fuse_en,
  input  logic               dg_accept,
  input  logic [383:0]       dg_uop,
  input  logic [5:0]         dg_slot_valid,
  input  logic [47:0]        dg_addr,
  output logic [383:0]       older_uop,
  output logic [5:0]         older_slot_valid,
  output logic [47:6]        older_block,
  output logic               block_end,
  output logic               block_differs,
  output logic [6:1]         taken,
  output logic               cut,
  output logic [5:0]         slot_valid,
  output logic [5:0][W-1:0]  slot_position,
  output logic [5:0][1:0]    slot_length,
  output logic [W-1:0]       last_position,
  output logic [W-1:0]       pair,
  output logic [W-1:0]       triple,
  output logic               busy
);

  // ==========================================================================
  // F1 port register
  // ==========================================================================

  logic [383:0] f1_uop;
  logic [5:0]   f1_slot_valid;
  logic [47:0]  f1_addr;

  // F1 has a clock gate of its own, opened by the accept, so the port data
  // loads on every gated edge with no enable mux behind dg_valid
  always_ff @(posedge f1_clk) begin
    f1_slot_valid <= (dg_accept & ~flush) ? dg_slot_valid : '0;
    f1_uop <= dg_uop;
    f1_addr <= dg_addr;
  end

  // ==========================================================================
  // Matchers
  // ==========================================================================

  logic [5:0][5:0] f1_opc;
  logic [5:0][4:0] f1_rd;
  logic [5:0][4:0] f1_rn;
  logic [5:0][4:0] f1_rm;

  for (genvar j = 0; j < 6; j++) begin : g_f1_fields
    assign f1_opc[j] = f1_uop[64*j+OPC_HI:64*j+OPC_LO];
    assign f1_rd[j] = f1_uop[64*j+RD_HI:64*j+RD_LO];
    assign f1_rn[j] = f1_uop[64*j+RN_HI:64*j+RN_LO];
    assign f1_rm[j] = f1_uop[64*j+RM_HI:64*j+RM_LO];
  end

  logic [383:0] newer_uop;
  logic [5:0]   newer_slot_valid;
  logic [47:6]  newer_block;
  logic [4:0]   newer_pair;
  logic [4:0]   newer_compare;
  logic [3:0]   newer_triple;

  logic [4:0]   f1_pair;
  logic [4:0]   f1_compare;
  logic [3:0]   f1_triple;
  logic         f1_follows;
  logic         f1_block_differs;
  logic [W-1:0] f1_in_list;
  logic [W-1:0] f1_pair_flag;
  logic [W-1:0] f1_triple_flag;
  logic [W-1:0] f1_branch_flag;

  ucf_match #(
    .W (W)
  ) match (
    .fuse_en          (fuse_en),
    .f1_opc           (f1_opc),
    .f1_rd            (f1_rd),
    .f1_rn            (f1_rn),
    .f1_rm            (f1_rm),
    .f1_slot_valid    (f1_slot_valid),
    .f1_addr          (f1_addr),
    .newer_uop        (newer_uop),
    .newer_slot_valid (newer_slot_valid),
    .newer_block      (newer_block),
    .newer_pair       (newer_pair),
    .newer_compare    (newer_compare),
    .newer_triple     (newer_triple),
    .f1_pair          (f1_pair),
    .f1_compare       (f1_compare),
    .f1_triple        (f1_triple),
    .follows          (f1_follows),
    .block_differs    (f1_block_differs),
    .in_list          (f1_in_list),
    .pair             (f1_pair_flag),
    .triple           (f1_triple_flag),
    .branch           (f1_branch_flag)
  );

  // ==========================================================================
  // Window groups and match flags
  // ==========================================================================

  // Only the slot valids are cleared. The flags and data of an empty older
  // group never reach a line, because no start is selected without one.

  logic         older_follows;
  logic [W-1:0] in_list;
  logic [W-1:0] branch;

  always_ff @(posedge clk) begin
    newer_uop <= f1_uop;
    newer_block <= f1_addr[47:6];
    newer_slot_valid <= flush ? '0 : f1_slot_valid;
    newer_pair <= f1_pair;
    newer_compare <= f1_compare;
    newer_triple <= f1_triple;

    older_uop <= newer_uop;
    older_block <= newer_block;
    older_slot_valid <= flush ? '0 : newer_slot_valid;
    older_follows <= f1_follows;
    block_differs <= f1_block_differs;

    in_list <= f1_in_list;
    pair <= f1_pair_flag;
    triple <= f1_triple_flag;
    branch <= f1_branch_flag;
  end

  assign block_end = older_slot_valid[0] & (~older_follows | block_differs);

  // ==========================================================================
  // Selection and taken count
  // ==========================================================================

  logic [6:1] next_taken;

  ucf_select #(
    .W (W)
  ) select (
    .in_list          (in_list),
    .pair             (pair),
    .triple           (triple),
    .branch           (branch),
    .older_slot_valid (older_slot_valid),
    .taken            (taken),
    .cut              (cut),
    .next_taken       (next_taken),
    .slot_valid       (slot_valid),
    .slot_position    (slot_position),
    .slot_length      (slot_length),
    .last_position    (last_position)
  );

  always_ff @(posedge clk) begin
    taken <= flush ? '0 : next_taken;
  end

  assign busy = f1_slot_valid[0] | newer_slot_valid[0] | older_slot_valid[0];

endmodule
