// ============================================================================
// ucf_pack.sv : field merge, slot crossbar, line and hint registers
// ============================================================================

module ucf_pack
  import ucf_pkg::*;
#(
  parameter int W = 8
) (
  input  logic               clk,
  input  logic               flush,
  input  logic [383:0]       older_uop,
  input  logic [5:0]         older_slot_valid,
  input  logic [47:6]        older_block,
  input  logic               block_end,
  input  logic               block_differs,
  input  logic [6:1]         taken,
  input  logic               cut,
  input  logic [5:0]         slot_valid,
  input  logic [5:0][W-1:0]  slot_position,
  input  logic [5:0][1:0]    slot_length,
  input  logic [W-1:0]       last_position,
  input  logic [W-1:0]       pair,
  input  logic [W-1:0]       triple,
  output logic               line_valid,
  output logic [7:0]         line_set,
  output logic [33:0]        line_tag,
  output logic [5:0]         line_entry,
  output logic [7:0]         line_exit,
  output logic [2:0]         line_len,
  output logic [5:0]         line_slot_valid,
  output logic [383:0]       line_data,
  output logic [2:0]         line_fused,
  output logic [4:0]         line_ops,
  output logic               hint_valid,
  output logic [41:0]        hint_block,
  output logic [63:0]        hint_bits,
  output logic               busy
);

  // ==========================================================================
  // F3 register
  // ==========================================================================

  logic               f3_group;
  logic               f3_line;
  logic               f3_end;
  logic               f3_differs;
  logic [383:0]       f3_uop;
  logic [5:1]         f3_older_valid;
  logic [6:0]         f3_count_is;
  logic [47:6]        f3_addr;
  logic [6:1]         f3_taken;
  logic [5:0]         f3_slot_valid;
  logic [5:0][W-1:0]  f3_position;
  logic [5:0][1:0]    f3_length;
  logic [W-1:0]       f3_last;
  logic [W-1:0]       f3_pair;
  logic [W-1:0]       f3_triple;

  // Op count of the older group, one-hot
  logic [6:0] count_is;

  assign count_is[0] = ~older_slot_valid[0];
  for (genvar k = 1; k < 6; k++) begin : g_count
    assign count_is[k] = older_slot_valid[k-1] & ~older_slot_valid[k];
  end
  assign count_is[6] = older_slot_valid[5];

  always_ff @(posedge clk) begin
    f3_group <= ~flush & older_slot_valid[0];
    f3_line <= ~flush & cut;
    f3_end <= block_end;
    f3_differs <= block_differs;
    f3_uop <= older_uop;
    f3_older_valid <= older_slot_valid[5:1];
    f3_count_is <= count_is;
    f3_addr <= older_block;
    f3_taken <= taken;
    f3_slot_valid <= flush ? '0 : slot_valid;
    f3_position <= flush ? '0 : slot_position;
    f3_length <= flush ? '0 : slot_length;
    f3_last <= flush ? '0 : last_position;
    f3_pair <= pair;
    f3_triple <= triple;
  end

  // ==========================================================================
  // Window positions
  // ==========================================================================

  // The window has advanced by F3, so its older group is now this line's
  // newer group. The older group of the line is the F3 copy.
  logic [5:0][63:0]   older_op;
  logic [5:0][63:0]   newer_op;
  logic [W-1:0][63:0] op;
  logic [W-1:0][63:0] second_op;
  logic [W-1:0][63:0] third_op;

  assign older_op = f3_uop;
  assign newer_op = older_uop;

  for (genvar p = 0; p < W; p++) begin : g_op
    if (p < 6) begin : g_older
      assign op[p] = older_op[p];
      if (p < 4) begin : g_inner
        assign second_op[p] = f3_older_valid[p+1] ? older_op[p+1] : newer_op[0];
        assign third_op[p] = f3_older_valid[p+2] ? older_op[p+2] : (f3_older_valid[p+1] ? newer_op[0] : newer_op[1]);
      end else if (p == 4) begin : g_next_last
        assign second_op[p] = f3_older_valid[5] ? older_op[5] : newer_op[0];
        assign third_op[p] = f3_older_valid[5] ? newer_op[0] : newer_op[1];
      end else begin : g_last
        assign second_op[p] = newer_op[0];
        assign third_op[p] = newer_op[1];
      end
    end else begin : g_newer
      assign op[p] = newer_op[p-6];
      assign second_op[p] = (p - 5 < 6) ? newer_op[(p-5)%6] : '0;
      assign third_op[p] = (p - 4 < 6) ? newer_op[(p-4)%6] : '0;
    end
  end

  // Aligned positions of the older group map back by the op count nO
  function automatic logic [W-1:0] to_window(input logic [W-1:0] aligned, input logic [6:0] count);
    logic [W-1:0] window;
    window = aligned;
    for (int p = 0; p < 6; p++) begin
      window[p] = 1'b0;
      for (int n = p + 1; n <= 6; n++) begin
        window[p] = window[p] | (count[n] & aligned[p+6-n]);
      end
    end
    return window;
  endfunction

  logic [5:0][W-1:0] slot_select;
  logic [W-1:0]      last_select;
  logic [W-1:0]      pair_start;
  logic [W-1:0]      triple_start;

  for (genvar s = 0; s < 6; s++) begin : g_slot_select
    assign slot_select[s] = to_window(f3_position[s], f3_count_is) & {W{~flush}};
  end
  assign last_select = to_window(f3_last, f3_count_is);
  assign pair_start = to_window(f3_pair, f3_count_is);
  assign triple_start = to_window(f3_triple, f3_count_is);

  // ==========================================================================
  // Field merge
  // ==========================================================================

  function automatic logic [5:0] pair_class(input logic [5:0] opc);
    logic [5:0] fused;
    case (opc)
      OPC_CMP   : fused = OPC_CMPBR;
      OPC_TST   : fused = OPC_TSTBR;
      OPC_ADRP  : fused = OPC_ADRADD;
      OPC_SHIFT : fused = OPC_SHFALU;
      default   : fused = OPC_CONST2;
    endcase
    return fused;
  endfunction

  // The unit kind at each position comes from the match flags, which hold
  // for every start, so the merge does not wait for the slot selects.
  function automatic logic [63:0] merge(input logic is_pair, input logic is_triple, input logic [63:0] a, input logic [63:0] b, input logic [63:0] c);
    logic [63:0] unit;
    logic [4:0]  rm;
    rm = (a[OPC_HI:OPC_LO] == OPC_SHIFT) ? b[RN_HI:RN_LO] : a[RM_HI:RM_LO];
    case ({is_triple, is_pair})
      2'b01   : unit = {pair_class(a[OPC_HI:OPC_LO]), b[TKN], b[RD_HI:RD_LO], a[RN_HI:RN_LO], rm, a[IMM_LO+14:IMM_LO], b[IMM_LO+14:IMM_LO], a[LEN_HI:LEN_LO] + b[LEN_HI:LEN_LO], a[OFF_HI:OFF_LO]};
      2'b10   : unit = {OPC_CONST3, c[TKN], c[RD_HI:RD_LO], a[RN_HI:RN_LO], a[RM_HI:RM_LO], a[IMM_LO+9:IMM_LO], b[IMM_LO+9:IMM_LO], c[IMM_LO+9:IMM_LO], a[LEN_HI:LEN_LO] + b[LEN_HI:LEN_LO] + c[LEN_HI:LEN_LO], a[OFF_HI:OFF_LO]};
      default : unit = a;
    endcase
    return unit;
  endfunction

  logic [W-1:0][63:0] unit;

  for (genvar p = 0; p < W; p++) begin : g_merge
    assign unit[p] = merge(pair_start[p], triple_start[p], op[p], second_op[p], third_op[p]);
  end

  // ==========================================================================
  // Slot crossbar
  // ==========================================================================

  logic [5:0][63:0] slot_data;
  logic [5:0][5:0]  slot_offset;
  logic [5:0]       slot_fused;
  logic [5:0]       slot_newer;

  for (genvar s = 0; s < 6; s++) begin : g_crossbar
    logic [63:0] data;
    always_comb begin
      data = '0;
      for (int p = 0; p < W; p++) begin
        data = data | ({64{slot_select[s][p]}} & unit[p]);
      end
    end
    assign slot_data[s] = data;
    assign slot_offset[s] = slot_data[s][OFF_HI:OFF_LO];
    assign slot_fused[s] = f3_length[s][1];
    assign slot_newer[s] = |f3_position[s][W-1:6];
  end

  // ==========================================================================
  // Line fields
  // ==========================================================================

  logic [5:0][5:0]    older_offset;
  logic [W-1:0][11:0] op_extent;

  for (genvar k = 0; k < 6; k++) begin : g_older_offset
    assign older_offset[k] = older_op[k][OFF_HI:OFF_LO];
  end
  for (genvar p = 0; p < W; p++) begin : g_op_extent
    assign op_extent[p] = op[p][LEN_HI:OFF_LO];
  end

  logic        keep_line;
  logic [6:0]  taken_is;
  logic [5:0]  entry;
  logic [11:0] last_fields;
  logic [7:0]  exit_offset;
  logic [2:0]  unit_count;
  logic [2:0]  fused_count;
  logic [4:0]  op_count;

  assign keep_line = f3_line & ~flush;
  assign taken_is = {f3_taken, ~|f3_taken};

  always_comb begin
    entry = '0;
    last_fields = '0;
    unit_count = '0;
    fused_count = '0;
    op_count = '0;
    for (int k = 0; k < 6; k++) begin
      entry = entry | ({6{taken_is[k]}} & older_offset[k]);
    end
    for (int p = 0; p < W; p++) begin
      last_fields = last_fields | ({12{last_select[p]}} & op_extent[p]);
    end
    for (int s = 0; s < 6; s++) begin
      unit_count = unit_count + 3'(f3_slot_valid[s]);
      fused_count = fused_count + 3'(slot_fused[s]);
      op_count = op_count + 5'(f3_length[s]);
    end
  end

  // The last micro-op lies in the next block when it is in N and N's block
  // differs from O's.
  assign exit_offset = 8'(last_fields[11:6]) + 8'(last_fields[5:0]) + {1'b0, (|f3_last[W-1:6]) & f3_differs, 6'd0};

  // ==========================================================================
  // F4 line register
  // ==========================================================================

  always_ff @(posedge clk) begin
    line_valid <= keep_line;
    line_set <= keep_line ? f3_addr[13:6] : '0;
    line_tag <= keep_line ? f3_addr[47:14] : '0;
    line_entry <= keep_line ? entry : '0;
    line_exit <= keep_line ? exit_offset : '0;
    line_len <= keep_line ? unit_count : '0;
    line_slot_valid <= keep_line ? f3_slot_valid : '0;
    line_data <= slot_data;
    line_fused <= keep_line ? fused_count : '0;
    line_ops <= keep_line ? op_count : '0;
  end

  // ==========================================================================
  // Fusion hint
  // ==========================================================================

  // Fused units are marked in the block of their first micro-op. Those that
  // start in N wait one cycle, until N is the older group in F3.
  logic [63:0] older_bits;
  logic [63:0] newer_bits;
  logic [63:0] collect;
  logic [63:0] pending;
  logic [63:0] block_bits;
  logic        emit;

  always_comb begin
    older_bits = '0;
    newer_bits = '0;
    for (int s = 0; s < 6; s++) begin
      newer_bits = newer_bits | ({64{slot_fused[s] & slot_newer[s]}} & (64'd1 << slot_offset[s]));
      older_bits = older_bits | ({64{slot_fused[s] & ~slot_newer[s]}} & (64'd1 << slot_offset[s]));
    end
  end

  assign block_bits = collect | pending | older_bits;
  assign emit = f3_group & f3_end & ~flush;

  always_ff @(posedge clk) begin
    collect <= (f3_group & ~f3_end & ~flush) ? block_bits : '0;
    pending <= flush ? '0 : newer_bits;
    hint_valid <= emit;
    hint_block <= emit ? f3_addr : '0;
    hint_bits <= emit ? block_bits : '0;
  end

  // The hint collection holds bits only while F3 holds the next group of
  // the same block, so it needs no term of its own.
  assign busy = f3_group | line_valid | hint_valid;

endmodule
