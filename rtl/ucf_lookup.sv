// ============================================================================
// ucf_lookup.sv : lookup pipeline, tag compare and way select
// ============================================================================

module ucf_lookup (
  input  logic              clk,
  input  logic              port_clk,
  input  logic              reset,

  // Lookup port
  input  logic              lk_valid,
  input  logic              lk_ready,
  input  logic [47:0]       lk_addr,

  // Array port
  output logic              l1_valid,
  output logic [7:0]        l1_set,
  input  logic [3:0][63:0]  tag_read,
  input  logic [3:0][383:0] data_read,

  // Replacement update
  output logic              l2_valid,
  output logic              hit_valid,
  output logic [1:0]        hit_way,
  output logic [7:0]        hit_set,

  // Line port
  output logic              ln_valid,
  output logic              ln_hit,
  output logic [383:0]      ln_uops,
  output logic [2:0]        ln_len,
  output logic [5:0]        ln_slot_valid,
  output logic [5:0]        ln_entry,
  output logic [7:0]        ln_exit
);

  // Tag word: valid 0, tag 34:1, entry 40:35, exit 48:41, len 51:49,
  // slot valid 57:52, bits 63:58 zero
  logic [47:0]       l1_addr;
  logic [33:0]       l2_tag;
  logic [5:0]        l2_entry;
  logic [7:0]        l2_set;
  logic [3:0]        way_match;
  logic [3:0]        way_select;
  logic [383:0]      uops_next;
  logic [2:0]        len_next;
  logic [5:0]        slot_valid_next;
  logic [7:0]        exit_next;

  // L1 port register
  // L1 runs on the free clock, so that lk_valid reaches no clock gate enable
  always_ff @(posedge port_clk) begin
    if (reset) begin
      l1_valid <= 1'b0;
    end else begin
      l1_valid <= lk_valid & lk_ready;
    end
  end

  always_ff @(posedge port_clk) begin
    l1_addr <= lk_addr;
  end

  assign l1_set = l1_addr[13:6];

  // L2 stage, macros read
  always_ff @(posedge clk) begin
    if (reset) begin
      l2_valid <= 1'b0;
    end else begin
      l2_valid <= l1_valid;
    end
  end

  always_ff @(posedge clk) begin
    l2_tag   <= l1_addr[47:14];
    l2_entry <= l1_addr[5:0];
    l2_set   <= l1_addr[13:6];
  end

  // Tag compare
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      way_match[way] = tag_read[way][0] & (tag_read[way][40:1] == {l2_entry, l2_tag});
    end
  end

  // Lowest way wins
  // The reset term zeroes the line register in reset, so its 400 bits need
  // no reset of their own.
  assign way_select[0] = l2_valid & ~reset & way_match[0];
  assign way_select[1] = l2_valid & ~reset & way_match[1] & ~way_match[0];
  assign way_select[2] = l2_valid & ~reset & way_match[2] & ~way_match[1] & ~way_match[0];
  assign way_select[3] = l2_valid & ~reset & way_match[3] & ~way_match[2] & ~way_match[1] & ~way_match[0];

  assign hit_valid = |way_select;
  assign hit_way   = {way_select[3] | way_select[2], way_select[3] | way_select[1]};
  assign hit_set   = l2_set;

  // Way select
  always_comb begin
    uops_next       = '0;
    len_next        = '0;
    slot_valid_next = '0;
    exit_next       = '0;
    for (int way = 0; way < 4; way++) begin
      uops_next       = uops_next | (data_read[way] & {384{way_select[way]}});
      exit_next       = exit_next | (tag_read[way][48:41] & {8{way_select[way]}});
      len_next        = len_next | (tag_read[way][51:49] & {3{way_select[way]}});
      slot_valid_next = slot_valid_next | (tag_read[way][57:52] & {6{way_select[way]}});
    end
  end

  // Line register
  always_ff @(posedge clk) begin
    ln_valid      <= l2_valid & ~reset;
    ln_hit        <= hit_valid;
    ln_uops       <= uops_next;
    ln_len        <= len_next;
    ln_slot_valid <= slot_valid_next;
    ln_entry      <= l2_entry & {6{hit_valid}};
    ln_exit       <= exit_next;
  end

endmodule
