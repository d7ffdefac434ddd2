// ============================================================================
// ucf_select.sv : earliest-first selection and line cut
// ============================================================================

module ucf_select #(
  parameter int W = 8
) (
  input  logic [W-1:0]       in_list,
  input  logic [W-1:0]       pair,
  input  logic [W-1:0]       triple,
  input  logic [W-1:0]       branch,
  input  logic [5:0]         older_slot_valid,
  input  logic [6:1]         taken,
  output logic               cut,
  output logic [6:1]         next_taken,
  output logic [5:0]         slot_valid,
  output logic [5:0][W-1:0]  slot_position,
  output logic [5:0][1:0]    slot_length,
  output logic [W-1:0]       last_position
);

  // Positions are those of the aligned window, where O ends at position 5
  // and N starts at position 6. A line is cut for every start position 0
  // to 5 from the registered flags alone, and the taken count picks one of
  // them at the end, so the loop through t is only the start decode and
  // the final select.

  // ==========================================================================
  // Cut for every start position
  // ==========================================================================

  logic [W:0] single_flag;
  logic [W:0] pair_flag;
  logic [W:0] triple_flag;
  logic [W:0] list_flag;
  logic [W:0] branch_flag;

  assign list_flag = {1'b0, in_list};
  assign single_flag = {1'b0, in_list & ~pair & ~triple};
  assign pair_flag = {1'b0, pair};
  assign triple_flag = {1'b0, triple};
  assign branch_flag = {1'b0, branch};

  logic [5:0][6:1]           start_next_taken;
  logic [5:0][5:0]           start_slot_valid;
  logic [5:0][5:0][W-1:0]    start_slot_position;
  logic [5:0][5:0][1:0]      start_slot_length;
  logic [5:0][W-1:0]         start_last;

  for (genvar s = 0; s < 6; s++) begin : g_start
    logic [6:0][W:0] unit_position;
    logic [5:0]      unit_exists;
    logic [3:0]      unit_branch;
    logic [5:0]      unit_pair;
    logic [5:0]      unit_triple;
    logic [3:0]      unit_clear;
    logic [6:0]      unit_placed;
    logic [3:0]      first_branch;
    logic [5:0][5:0] slot_unit;
    logic [W:0]      end_position;

    // Unit chain
    assign unit_position[0] = (W+1)'(1) << s;
    for (genvar i = 0; i < 6; i++) begin : g_unit
      assign unit_position[i+1] = ((unit_position[i] & single_flag) << 1) | ((unit_position[i] & pair_flag) << 2) | ((unit_position[i] & triple_flag) << 3);
      assign unit_exists[i] = |(unit_position[i] & list_flag);
      assign unit_pair[i] = |(unit_position[i] & pair_flag);
      assign unit_triple[i] = |(unit_position[i] & triple_flag);
    end

    // Branch slot rule
    for (genvar i = 0; i < 4; i++) begin : g_branch
      assign unit_branch[i] = |(unit_position[i] & branch_flag);
    end

    assign unit_clear[0] = ~unit_branch[0];
    for (genvar i = 1; i < 4; i++) begin : g_clear
      assign unit_clear[i] = unit_clear[i-1] & ~unit_branch[i];
    end

    assign first_branch[0] = unit_branch[0];
    for (genvar i = 1; i < 4; i++) begin : g_first
      assign first_branch[i] = unit_clear[i-1] & unit_branch[i];
    end

    assign unit_placed[0] = unit_exists[0];
    assign unit_placed[1] = unit_exists[1];
    for (genvar i = 2; i < 6; i++) begin : g_placed
      assign unit_placed[i] = unit_exists[i] & unit_clear[i-2];
    end
    assign unit_placed[6] = 1'b0;

    // Unit of each slot
    for (genvar slot = 0; slot < 4; slot++) begin : g_low_slot
      assign slot_unit[slot] = 6'(unit_exists[slot] & unit_clear[slot]) << slot;
    end
    assign slot_unit[4] = {1'b0, unit_clear[3] & unit_exists[4], first_branch};
    assign slot_unit[5] = {unit_clear[3] & unit_exists[5], first_branch & unit_exists[4:1], 1'b0};

    for (genvar slot = 0; slot < 6; slot++) begin : g_slot
      logic [W:0] position;
      always_comb begin
        position = '0;
        for (int i = 0; i < 6; i++) begin
          position = position | ({(W+1){slot_unit[slot][i]}} & unit_position[i]);
        end
      end
      assign start_slot_position[s][slot] = position[W-1:0];
      assign start_slot_valid[s][slot] = |slot_unit[slot];
      assign start_slot_length[s][slot] = {|(slot_unit[slot] & (unit_pair | unit_triple)), |(slot_unit[slot] & ~unit_pair)};
    end

    // Position after the last placed unit
    always_comb begin
      end_position = '0;
      for (int i = 0; i < 6; i++) begin
        end_position = end_position | ({(W+1){unit_placed[i] & ~unit_placed[i+1]}} & unit_position[i+1]);
      end
    end

    assign start_last[s] = end_position[W:1];
    assign start_next_taken[s] = 6'(end_position[W:7]);
  end

  // ==========================================================================
  // Pick by the taken count
  // ==========================================================================

  logic [6:0] taken_is;
  logic [6:0] count_is;
  logic [5:0] start;

  assign taken_is = {taken, ~|taken};
  assign count_is[0] = ~older_slot_valid[0];
  for (genvar k = 1; k < 6; k++) begin : g_count
    assign count_is[k] = older_slot_valid[k-1] & ~older_slot_valid[k];
  end
  assign count_is[6] = older_slot_valid[5];

  // Start position is t + 6 - nO, and only t < nO cuts a line
  for (genvar s = 0; s < 6; s++) begin : g_start_select
    logic hit;
    always_comb begin
      hit = 1'b0;
      for (int k = 0; k <= s; k++) begin
        hit = hit | (taken_is[k] & count_is[k+6-s]);
      end
    end
    assign start[s] = hit;
  end

  assign cut = |start;

  always_comb begin
    next_taken = '0;
    slot_valid = '0;
    slot_position = '0;
    slot_length = '0;
    last_position = '0;
    for (int s = 0; s < 6; s++) begin
      next_taken = next_taken | ({6{start[s]}} & start_next_taken[s]);
      slot_valid = slot_valid | ({6{start[s]}} & start_slot_valid[s]);
      slot_position = slot_position | ({6*W{start[s]}} & start_slot_position[s]);
      slot_length = slot_length | ({12{start[s]}} & start_slot_length[s]);
      last_position = last_position | ({W{start[s]}} & start_last[s]);
    end
  end

endmodule
