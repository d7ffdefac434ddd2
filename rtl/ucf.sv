// ============================================================================
// ucf.sv : micro-op cache and fusion fill unit, top level
// ============================================================================

module ucf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // Decode group
  input  logic         dg_valid,
  output logic         dg_ready,
  input  logic [383:0] dg_uop,
  input  logic [5:0]   dg_slot_valid,
  input  logic [47:0]  dg_addr,

  // Fusion hint
  output logic         hint_valid,
  output logic [41:0]  hint_block,
  output logic [63:0]  hint_bits,

  // Lookup
  input  logic         lk_valid,
  output logic         lk_ready,
  input  logic [47:0]  lk_addr,

  // Line
  output logic         ln_valid,
  output logic         ln_hit,
  output logic [383:0] ln_uops,
  output logic [2:0]   ln_len,
  output logic [5:0]   ln_slot_valid,
  output logic [5:0]   ln_entry,
  output logic [7:0]   ln_exit,

  // APB
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  // Scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  // ==========================================================================
  // Signals
  // ==========================================================================

  logic              reset_early;
  logic              reset_late;
  logic              apb_reset_early;
  logic              apb_reset_late;
  logic              clk_reset;

  logic              f1_clk;
  logic              fill_clk;
  logic              lookup_clk;
  logic              queue_clk;
  logic              replace_clk;
  logic              counter_clk;

  logic              dg_accept;
  logic              fill_flush;
  logic              fill_busy;

  logic              sweep_request;
  logic              sweep_seen;
  logic              sweep_acknowledge;
  logic              sweep_command;
  logic              sweep_armed;
  logic              sweep_running;
  logic              sweep_busy;
  logic              sweep_busy_next;
  logic              sweep_last;
  logic [7:0]        sweep_index;

  logic [4:0]        fuse_en_apb;
  logic [4:0]        fuse_en;
  logic              snapshot_request;
  logic              snapshot_acknowledge;
  logic [7:0][31:0]  snapshot;
  logic              counter_active;

  logic              line_valid;
  logic [7:0]        line_set;
  logic [33:0]       line_tag;
  logic [5:0]        line_entry;
  logic [7:0]        line_exit;
  logic [2:0]        line_len;
  logic [5:0]        line_slot_valid;
  logic [383:0]      line_data;
  logic [2:0]        line_fused;
  logic [4:0]        line_ops;

  logic              queue_full;
  logic              queue_active;
  logic              b_write;
  logic              b_valid;
  logic [7:0]        b_set;
  logic [33:0]       b_tag;
  logic [5:0]        b_entry;
  logic [7:0]        b_exit;
  logic [2:0]        b_len;
  logic [5:0]        b_slot_valid;
  logic [383:0]      b_data;
  logic [1:0]        victim;
  logic              b_load;
  logic [7:0]        a_set;

  logic              l1_valid;
  logic [7:0]        l1_set;
  logic              l2_valid;
  logic              hit_valid;
  logic [1:0]        hit_way;
  logic [7:0]        hit_set;

  logic [7:0]        array_address;
  logic [3:0]        tag_enable;
  logic [3:0]        tag_write;
  logic [63:0]       tag_write_data;
  logic [3:0][63:0]  tag_read;
  logic [3:0]        data_enable;
  logic [3:0]        data_write;
  logic [383:0]      data_write_data;
  logic [3:0][383:0] data_read;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  ucf_reset_sync u_clk_reset_sync (
    .clk         (clk),
    .reset_n     (rst_n),
    .scan_mode   (scan_mode),
    .reset_early (reset_early),
    .reset_late  (reset_late)
  );

  ucf_reset_sync u_pclk_reset_sync (
    .clk         (pclk),
    .reset_n     (presetn),
    .scan_mode   (scan_mode),
    .reset_early (apb_reset_early),
    .reset_late  (apb_reset_late)
  );

  // Reset state for STATUS, taken from a flop to feed the pclk synchronizer
  always_ff @(posedge clk) begin
    clk_reset <= reset_late;
  end

  // ==========================================================================
  // Invalidation sweep and ready flops
  // ==========================================================================

  ucf_sync u_sweep_sync (
    .clk (clk),
    .in  (sweep_request),
    .out (sweep_seen)
  );

  always_ff @(posedge clk) begin
    if (reset_late) begin
      sweep_acknowledge <= 1'b0;
    end else begin
      sweep_acknowledge <= sweep_seen;
    end
  end

  // A command seen in reset or while a sweep is armed or running is dropped
  assign sweep_command   = sweep_seen & ~sweep_acknowledge & ~sweep_busy;
  assign sweep_last      = sweep_running & (sweep_index == 8'd255);
  assign sweep_busy_next = reset_late | sweep_command | sweep_armed | (sweep_running & ~sweep_last);

  always_ff @(posedge clk) begin
    if (reset_late) begin
      sweep_armed   <= 1'b0;
      sweep_running <= 1'b1;
      sweep_index   <= 8'd0;
    end else begin
      sweep_armed <= sweep_command;
      if (sweep_armed) begin
        sweep_running <= 1'b1;
      end else if (sweep_last) begin
        sweep_running <= 1'b0;
      end
      if (sweep_running) begin
        sweep_index <= sweep_index + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    sweep_busy <= sweep_busy_next;
  end

  // The ready flops take the early reset, so no transfer meets logic in reset
  always_ff @(posedge clk) begin
    if (reset_early) begin
      dg_ready <= 1'b0;
      lk_ready <= 1'b0;
    end else begin
      dg_ready <= ~sweep_busy_next;
      lk_ready <= ~sweep_busy_next;
    end
  end

  assign dg_accept  = dg_valid & dg_ready;
  assign fill_flush = sweep_armed | reset_late;

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  // F1 takes its own gate, placed beside it, because its enable comes from
  // dg_valid at the port and a gate near the root would see an early clock
  ucf_clock_gate u_f1_gate (
    .clk       (clk),
    .enable    (dg_accept | fill_busy | fill_flush),
    .scan_en   (scan_en),
    .gated_clk (f1_clk)
  );

  ucf_clock_gate u_fill_gate (
    .clk       (clk),
    .enable    (fill_busy | fill_flush),
    .scan_en   (scan_en),
    .gated_clk (fill_clk)
  );

  ucf_clock_gate u_lookup_gate (
    .clk       (clk),
    .enable    (l1_valid | l2_valid | ln_valid | reset_late),
    .scan_en   (scan_en),
    .gated_clk (lookup_clk)
  );

  ucf_clock_gate u_queue_gate (
    .clk       (clk),
    .enable    (queue_active),
    .scan_en   (scan_en),
    .gated_clk (queue_clk)
  );

  ucf_clock_gate u_replace_gate (
    .clk       (clk),
    .enable    (l2_valid | b_write | b_load | reset_late),
    .scan_en   (scan_en),
    .gated_clk (replace_clk)
  );

  ucf_clock_gate u_counter_gate (
    .clk       (clk),
    .enable    (counter_active),
    .scan_en   (scan_en),
    .gated_clk (counter_clk)
  );

  // ==========================================================================
  // Fill path
  // ==========================================================================

  ucf_sync #(
    .WIDTH (5)
  ) u_fuse_sync (
    .clk (clk),
    .in  (fuse_en_apb),
    .out (fuse_en)
  );

  ucf_fill_path #(
    .W (10)
  ) u_fill_path (
    .clk             (fill_clk),
    .f1_clk          (f1_clk),
    .flush           (fill_flush),
    .fuse_en         (fuse_en),
    .dg_accept       (dg_accept),
    .dg_uop          (dg_uop),
    .dg_slot_valid   (dg_slot_valid),
    .dg_addr         (dg_addr),
    .line_valid      (line_valid),
    .line_set        (line_set),
    .line_tag        (line_tag),
    .line_entry      (line_entry),
    .line_exit       (line_exit),
    .line_len        (line_len),
    .line_slot_valid (line_slot_valid),
    .line_data       (line_data),
    .line_fused      (line_fused),
    .line_ops        (line_ops),
    .hint_valid      (hint_valid),
    .hint_block      (hint_block),
    .hint_bits       (hint_bits),
    .busy            (fill_busy)
  );

  ucf_fill_queue u_fill_queue (
    .clk             (clk),
    .gated_clk       (queue_clk),
    .reset           (reset_late),
    .flush           (sweep_armed),
    .line_valid      (line_valid),
    .line_set        (line_set),
    .line_tag        (line_tag),
    .line_entry      (line_entry),
    .line_exit       (line_exit),
    .line_len        (line_len),
    .line_slot_valid (line_slot_valid),
    .line_data       (line_data),
    .full            (queue_full),
    .active          (queue_active),
    .b_write         (b_write),
    .b_load          (b_load),
    .a_set           (a_set),
    .b_valid         (b_valid),
    .b_set           (b_set),
    .b_tag           (b_tag),
    .b_entry         (b_entry),
    .b_exit          (b_exit),
    .b_len           (b_len),
    .b_slot_valid    (b_slot_valid),
    .b_data          (b_data)
  );

  ucf_fill_write u_fill_write (
    .l1_valid        (l1_valid),
    .l1_set          (l1_set),
    .sweep_busy      (sweep_busy),
    .sweep_running   (sweep_running),
    .sweep_index     (sweep_index),
    .b_valid         (b_valid),
    .b_set           (b_set),
    .b_tag           (b_tag),
    .b_entry         (b_entry),
    .b_exit          (b_exit),
    .b_len           (b_len),
    .b_slot_valid    (b_slot_valid),
    .b_data          (b_data),
    .victim          (victim),
    .b_write         (b_write),
    .array_address   (array_address),
    .tag_enable      (tag_enable),
    .tag_write       (tag_write),
    .tag_write_data  (tag_write_data),
    .data_enable     (data_enable),
    .data_write      (data_write),
    .data_write_data (data_write_data)
  );

  ucf_replace u_replace (
    .clk        (replace_clk),
    .reset      (reset_late),
    .hit_valid  (hit_valid),
    .hit_set    (hit_set),
    .hit_way    (hit_way),
    .fill_valid (b_write),
    .fill_set   (b_set),
    .load_valid (b_load),
    .load_set   (a_set),
    .victim     (victim)
  );

  // ==========================================================================
  // Arrays and lookup
  // ==========================================================================

  ucf_tag_array u_tag_array (
    .clk        (clk),
    .enable     (tag_enable),
    .write      (tag_write),
    .address    (array_address),
    .write_data (tag_write_data),
    .read_data  (tag_read)
  );

  ucf_data_array u_data_array (
    .clk        (clk),
    .enable     (data_enable),
    .write      (data_write),
    .address    (array_address),
    .write_data (data_write_data),
    .read_data  (data_read)
  );

  ucf_lookup u_lookup (
    .clk           (lookup_clk),
    .port_clk      (clk),
    .reset         (reset_late),
    .lk_valid      (lk_valid),
    .lk_ready      (lk_ready),
    .lk_addr       (lk_addr),
    .l1_valid      (l1_valid),
    .l1_set        (l1_set),
    .tag_read      (tag_read),
    .data_read     (data_read),
    .l2_valid      (l2_valid),
    .hit_valid     (hit_valid),
    .hit_way       (hit_way),
    .hit_set       (hit_set),
    .ln_valid      (ln_valid),
    .ln_hit        (ln_hit),
    .ln_uops       (ln_uops),
    .ln_len        (ln_len),
    .ln_slot_valid (ln_slot_valid),
    .ln_entry      (ln_entry),
    .ln_exit       (ln_exit)
  );

  // ==========================================================================
  // Counters and APB
  // ==========================================================================

  ucf_counters u_counters (
    .clk                  (clk),
    .gated_clk            (counter_clk),
    .reset                (reset_late),
    .dg_accept            (dg_accept),
    .l1_valid             (l1_valid),
    .ln_hit               (ln_hit),
    .b_write              (b_write),
    .line_valid           (line_valid),
    .flush                (sweep_armed),
    .queue_full           (queue_full),
    .line_fused           (line_fused),
    .line_ops             (line_ops),
    .active               (counter_active),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot             (snapshot)
  );

  ucf_apb u_apb (
    .pclk                 (pclk),
    .reset_early          (apb_reset_early),
    .reset_late           (apb_reset_late),
    .psel                 (psel),
    .penable              (penable),
    .pwrite               (pwrite),
    .paddr                (paddr),
    .pwdata               (pwdata),
    .prdata               (prdata),
    .pready               (pready),
    .pslverr              (pslverr),
    .fuse_en              (fuse_en_apb),
    .sweep_request        (sweep_request),
    .sweep_acknowledge    (sweep_acknowledge),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot             (snapshot),
    .clk_reset            (clk_reset),
    .sweep_busy           (sweep_busy)
  );

endmodule
