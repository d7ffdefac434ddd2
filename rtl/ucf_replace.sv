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

  // Fill
  input  logic       fill_valid,
  input  logic [7:0] fill_set,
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

  // Victim of the fill set
  assign victim_root = tree_root[fill_set];
  assign victim_low  = tree_low[fill_set];
  assign victim_high = tree_high[fill_set];
  assign victim      = {victim_root, victim_root ? victim_high : victim_low};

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

endmodule
