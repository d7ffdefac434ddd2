// ============================================================================
// ucf_match.sv : fusion matchers and window flags for F1
// ============================================================================

module ucf_match
  import ucf_pkg::*;
#(
  parameter int W = 8
) (
  input  logic [4:0]     fuse_en,
  input  logic [5:0][5:0] f1_opc,
  input  logic [5:0][4:0] f1_rd,
  input  logic [5:0][4:0] f1_rn,
  input  logic [5:0][4:0] f1_rm,
  input  logic [5:0]     f1_slot_valid,
  input  logic [47:0]    f1_addr,
  input  logic [383:0]   newer_uop,
  input  logic [5:0]     newer_slot_valid,
  input  logic [47:6]    newer_block,
  input  logic [4:0]     newer_pair,
  input  logic [4:0]     newer_compare,
  input  logic [3:0]     newer_triple,
  output logic [4:0]     f1_pair,
  output logic [4:0]     f1_compare,
  output logic [3:0]     f1_triple,
  output logic           follows,
  output logic           block_differs,
  output logic [W-1:0]   in_list,
  output logic [W-1:0]   pair,
  output logic [W-1:0]   triple,
  output logic [W-1:0]   branch
);

  // ==========================================================================
  // Candidate matchers
  // ==========================================================================

  // Pair kinds 0 to 3 of a followed by b
  function automatic logic [3:0] pair_kinds(input logic [5:0] a_opc, input logic [4:0] a_rd, input logic [5:0] b_opc, input logic [4:0] b_rd, input logic [4:0] b_rn, input logic [4:0] b_rm);
    logic [3:0] kinds;
    kinds[0] = ((a_opc == OPC_CMP) || (a_opc == OPC_TST)) && (b_opc == OPC_BCC);
    kinds[1] = (a_opc == OPC_ADRP) && (b_opc == OPC_ADDI) && (b_rd == a_rd) && (b_rn == a_rd);
    kinds[2] = (a_opc == OPC_SHIFT) && (b_opc == OPC_ALU) && (b_rm == a_rd) && (b_rd == a_rd);
    kinds[3] = (a_opc == OPC_MOVZ) && (b_opc == OPC_MOVK) && (b_rd == a_rd);
    return kinds;
  endfunction

  // Constant triple of a, b and c
  function automatic logic triple_kind(input logic [5:0] a_opc, input logic [4:0] a_rd, input logic [5:0] b_opc, input logic [4:0] b_rd, input logic [5:0] c_opc, input logic [4:0] c_rd);
    return (a_opc == OPC_MOVZ) && (b_opc == OPC_MOVK) && (c_opc == OPC_MOVK) && (b_rd == a_rd) && (c_rd == a_rd);
  endfunction

  logic [5:0][63:0] newer_op;

  assign newer_op = newer_uop;

  // Candidates inside the F1 group
  logic [4:0][3:0] f1_kinds;
  logic [5:0]      f1_branch;

  for (genvar j = 0; j < 5; j++) begin : g_f1_pair
    assign f1_kinds[j] = pair_kinds(f1_opc[j], f1_rd[j], f1_opc[j+1], f1_rd[j+1], f1_rn[j+1], f1_rm[j+1]);
    assign f1_pair[j] = |(f1_kinds[j] & fuse_en[3:0]);
    assign f1_compare[j] = f1_kinds[j][0] & fuse_en[0];
  end

  for (genvar j = 0; j < 4; j++) begin : g_f1_triple
    assign f1_triple[j] = triple_kind(f1_opc[j], f1_rd[j], f1_opc[j+1], f1_rd[j+1], f1_opc[j+2], f1_rd[j+2]) & fuse_en[4];
  end

  for (genvar j = 0; j < 6; j++) begin : g_f1_branch
    assign f1_branch[j] = is_branch(f1_opc[j]);
  end

  // Last two micro-ops of the newer group
  logic [6:0]  newer_count_is;
  logic [2:0]  newer_count;
  logic [63:0] newer_last;
  logic [63:0] newer_second;

  assign newer_count_is[0] = ~newer_slot_valid[0];
  for (genvar k = 1; k < 6; k++) begin : g_newer_count
    assign newer_count_is[k] = newer_slot_valid[k-1] & ~newer_slot_valid[k];
  end
  assign newer_count_is[6] = newer_slot_valid[5];

  always_comb begin
    newer_count = '0;
    newer_last = '0;
    newer_second = '0;
    for (int k = 1; k <= 6; k++) begin
      newer_count = newer_count | ({3{newer_count_is[k]}} & 3'(k));
      newer_last = newer_last | ({64{newer_count_is[k]}} & newer_op[k-1]);
    end
    for (int k = 2; k <= 6; k++) begin
      newer_second = newer_second | ({64{newer_count_is[k]}} & newer_op[k-2]);
    end
  end

  // Candidates straddling the newer group and the F1 group
  logic [3:0] straddle_kinds;
  logic       straddle_pair;
  logic       straddle_compare;
  logic       straddle_triple_second;
  logic       straddle_triple_last;

  assign straddle_kinds = pair_kinds(newer_last[OPC_HI:OPC_LO], newer_last[RD_HI:RD_LO], f1_opc[0], f1_rd[0], f1_rn[0], f1_rm[0]);
  assign straddle_pair = |(straddle_kinds & fuse_en[3:0]);
  assign straddle_compare = straddle_kinds[0] & fuse_en[0];
  assign straddle_triple_second = triple_kind(newer_second[OPC_HI:OPC_LO], newer_second[RD_HI:RD_LO], newer_last[OPC_HI:OPC_LO], newer_last[RD_HI:RD_LO], f1_opc[0], f1_rd[0]) & fuse_en[4];
  assign straddle_triple_last = triple_kind(newer_last[OPC_HI:OPC_LO], newer_last[RD_HI:RD_LO], f1_opc[0], f1_rd[0], f1_opc[1], f1_rd[1]) & fuse_en[4];

  // ==========================================================================
  // Sequence check
  // ==========================================================================

  logic [6:0]  newer_end;
  logic [41:0] newer_block_next;
  logic        newer_taken;
  logic        same_block;
  logic        next_block;

  assign newer_end = 7'(newer_last[OFF_HI:OFF_LO]) + 7'(newer_last[LEN_HI:LEN_LO]);
  assign newer_block_next = newer_block + 42'd1;
  assign newer_taken = is_branch(newer_last[OPC_HI:OPC_LO]) & newer_last[TKN];
  assign same_block = f1_addr[47:6] == newer_block;
  assign next_block = f1_addr[47:6] == newer_block_next;

  assign follows = newer_slot_valid[0] & f1_slot_valid[0] & ~newer_taken & (f1_addr[5:0] == newer_end[5:0]) & (newer_end[6] ? next_block : same_block);
  assign block_differs = ~same_block;

  // ==========================================================================
  // Window flags for the next cycle
  // ==========================================================================

  // The newer group becomes the older group, placed so that its last
  // micro-op sits at position 5 and the F1 group starts at position 6.
  // The op list is then contiguous, and N's op count is position - 6.
  logic [2:0]    shift;
  logic [5:0]    older_pair;
  logic [5:0]    older_compare;
  logic [5:0]    older_triple;
  logic [5:0]    older_branch;
  logic [5:0]    newer_branch;
  logic [W+1:0]  list;
  logic [W-1:0]  pair_match;
  logic [W-1:0]  compare_match;
  logic [W-1:0]  triple_match;
  logic [W-1:0]  branch_op;

  for (genvar j = 0; j < 6; j++) begin : g_newer_branch
    assign newer_branch[j] = is_branch(newer_op[j][OPC_HI:OPC_LO]);
  end

  assign shift = 3'd6 - newer_count;
  assign older_pair = {straddle_pair, 5'((newer_pair << shift))};
  assign older_compare = {straddle_compare, 5'((newer_compare << shift))};
  assign older_triple = {straddle_triple_last, straddle_triple_second, 4'((newer_triple << shift))};
  assign older_branch = newer_branch << shift;

  for (genvar a = 0; a < 6; a++) begin : g_older_list
    assign list[a] = newer_slot_valid[5-a];
  end
  for (genvar a = 6; a < W; a++) begin : g_newer_list
    assign list[a] = follows & f1_slot_valid[a-6];
  end
  assign list[W+1:W] = '0;

  for (genvar a = 0; a < W; a++) begin : g_flags
    if (a < 6) begin : g_older
      assign pair_match[a] = older_pair[a];
      assign compare_match[a] = older_compare[a];
      assign triple_match[a] = older_triple[a];
      assign branch_op[a] = older_branch[a];
    end else begin : g_newer
      if (a - 6 < 5) begin : g_pair
        assign pair_match[a] = f1_pair[a-6];
        assign compare_match[a] = f1_compare[a-6];
      end else begin : g_no_pair
        assign pair_match[a] = 1'b0;
        assign compare_match[a] = 1'b0;
      end
      if (a - 6 < 4) begin : g_triple
        assign triple_match[a] = f1_triple[a-6];
      end else begin : g_no_triple
        assign triple_match[a] = 1'b0;
      end
      assign branch_op[a] = f1_branch[a-6];
    end

    // Triple first, then pair, both wholly inside the list
    assign triple[a] = triple_match[a] & list[a] & list[a+1] & list[a+2];
    assign pair[a] = pair_match[a] & list[a] & list[a+1] & ~triple[a];
    assign branch[a] = (pair[a] & compare_match[a]) | (list[a] & branch_op[a]);
  end

  assign in_list = list[W-1:0];

endmodule
