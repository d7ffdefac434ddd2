// ============================================================================
// ucf_replace.sv : tree pseudo-LRU state of 256 sets
// ============================================================================

module ucf_replace (
  input  logic       clk,
  input  logic       reset,

  // Lookup hit
  input  logic       hit_valid,
  input  logic [7:0] hit_set,
  input  logic [1:0] hit_way,

  // Fill from staging register B, and the move of a line from A into B
  input  logic       fill_valid,
  input  logic [7:0] fill_set,
  input  logic       load_valid,
  input  logic [7:0] load_set,
  output logic [1:0] victim
);

  // Bit b0 of every set in tree_root, b1 in tree_low, b2 in tree_high
  logic [255:0] tree_root;
  logic [255:0] tree_low;
  logic [255:0] tree_high;
  logic [255:0] root_hit;
  logic [255:0] low_hit;
  logic [255:0] high_hit;
  logic [255:0] root_next;
  logic [255:0] low_next;
  logic [255:0] high_next;
  logic         victim_root;
  logic         victim_low;
  logic         victim_high;
  logic [7:0]   staged_set;
  logic [2:0]   staged_base;
  logic [2:0]   staged_hit;
  logic [2:0]   staged_next;

  // Victim of the fill set, from a copy of that set's three bits
  // The copy {root, low, high} is read from the state when a line moves
  // from A into B, and takes every later update to its set, so that it
  // equals tree_root/low/high[fill_set] while B holds the line. The
  // 256-to-1 read thus ends in a register, and the victim leaves one.
  assign victim = {victim_root, victim_root ? victim_high : victim_low};

  assign staged_set  = load_valid ? load_set : fill_set;
  assign staged_base = load_valid ? {tree_root[load_set], tree_low[load_set], tree_high[load_set]}
                                  : {victim_root, victim_low, victim_high};

  always_comb begin
    staged_hit = staged_base;
    if (hit_valid && hit_set == staged_set) begin
      staged_hit[2] = ~hit_way[1];
      if (hit_way[1]) begin
        staged_hit[0] = ~hit_way[0];
      end else begin
        staged_hit[1] = ~hit_way[0];
      end
    end

    staged_next = staged_hit;
    if (fill_valid && fill_set == staged_set) begin
      staged_next[2] = ~victim[1];
      if (victim[1]) begin
        staged_next[0] = ~victim[0];
      end else begin
        staged_next[1] = ~victim[0];
      end
    end
  end

  // Touch by the hit, then by the fill
  always_comb begin
    for (int set = 0; set < 256; set++) begin
      root_hit[set] = tree_root[set];
      low_hit[set]  = tree_low[set];
      high_hit[set] = tree_high[set];
      if (hit_valid && hit_set == 8'(set)) begin
        root_hit[set] = ~hit_way[1];
        if (hit_way[1]) begin
          high_hit[set] = ~hit_way[0];
        end else begin
          low_hit[set] = ~hit_way[0];
        end
      end

      root_next[set] = root_hit[set];
      low_next[set]  = low_hit[set];
      high_next[set] = high_hit[set];
      if (fill_valid && fill_set == 8'(set)) begin
        root_next[set] = ~victim[1];
        if (victim[1]) begin
          high_next[set] = ~victim[0];
        end else begin
          low_next[set] = ~victim[0];
        end
      end
    end
  end

  // State flops
  always_ff @(posedge clk) begin
    if (reset) begin
      tree_root <= '0;
      tree_low  <= '0;
      tree_high <= '0;
    end else begin
      tree_root <= root_next;
      tree_low  <= low_next;
      tree_high <= high_next;
    end
  end

  // Copy of the staged set's bits
  always_ff @(posedge clk) begin
    if (reset) begin
      victim_root <= 1'b0;
      victim_low  <= 1'b0;
      victim_high <= 1'b0;
    end else begin
      victim_root <= staged_next[2];
      victim_low  <= staged_next[1];
      victim_high <= staged_next[0];
    end
  end

endmodule
