// ============================================================================
// ucf_power_tb.sv : full-load and idle activity of the ucf netlist
// ============================================================================

`timescale 1ps/1ps

module ucf_power_tb;

  localparam int CLK_PERIOD  = 1111;
  localparam int PCLK_PERIOD = 10000;
  localparam int WARMUP      = 500;
  localparam int WINDOW      = 2000;
  localparam int DRAIN       = 200;
  localparam int READY_LIMIT = 1000;
  localparam int DRIVE_DELAY = 200;

  logic         clk = 0;
  logic         pclk = 0;
  logic         rst_n = 0;
  logic         presetn = 0;
  logic         dg_valid = 0;
  logic [383:0] dg_uop = '0;
  logic [5:0]   dg_slot_valid = '0;
  logic [47:0]  dg_addr = '0;
  logic         lk_valid = 0;
  logic [47:0]  lk_addr = '0;

  wire          dg_ready;
  wire          hint_valid;
  wire  [41:0]  hint_block;
  wire  [63:0]  hint_bits;
  wire          lk_ready;
  wire          ln_valid;
  wire          ln_hit;
  wire  [383:0] ln_uops;
  wire  [2:0]   ln_len;
  wire  [5:0]   ln_slot_valid;
  wire  [5:0]   ln_entry;
  wire  [7:0]   ln_exit;
  wire  [31:0]  prdata;
  wire          pready;
  wire          pslverr;
  wire  [31:0]  scan_out;

  ucf dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .dg_valid      (dg_valid),
    .dg_ready      (dg_ready),
    .dg_uop        (dg_uop),
    .dg_slot_valid (dg_slot_valid),
    .dg_addr       (dg_addr),
    .hint_valid    (hint_valid),
    .hint_block    (hint_block),
    .hint_bits     (hint_bits),
    .lk_valid      (lk_valid),
    .lk_ready      (lk_ready),
    .lk_addr       (lk_addr),
    .ln_valid      (ln_valid),
    .ln_hit        (ln_hit),
    .ln_uops       (ln_uops),
    .ln_len        (ln_len),
    .ln_slot_valid (ln_slot_valid),
    .ln_entry      (ln_entry),
    .ln_exit       (ln_exit),
    .psel          (1'b0),
    .penable       (1'b0),
    .pwrite        (1'b0),
    .paddr         (12'd0),
    .pwdata        (32'd0),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (32'd0),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  always begin
    #(CLK_PERIOD / 2) clk = 1;
    #(CLK_PERIOD - CLK_PERIOD / 2) clk = 0;
  end

  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  // --------------------------------------------------------------------------
  // Program
  // --------------------------------------------------------------------------

  // The code lies in 32 KB, twice the cache, so that lines are replaced.
  // Taken branches jump back to one of 64 loop heads.
  localparam logic [47:0] CODE_BASE = 48'h0000_4000_0000;
  localparam int          CODE_MASK = 32'h7fff;

  logic [47:0] next_addr = CODE_BASE;
  logic [47:0] loop_heads [64];
  logic [47:0] recent [256];
  int          recent_count = 0;

  function automatic logic [63:0] uop(logic [5:0] opc, logic tkn, logic [4:0] rd, logic [4:0] rn,
                                      logic [4:0] rm, logic [5:0] len, logic [5:0] off);
    return {opc, tkn, rd, rn, rm, 30'($urandom), len, off};
  endfunction

  function automatic logic [5:0] plain_class();
    logic [5:0] classes [10] = '{6'h01, 6'h02, 6'h03, 6'h04, 6'h05, 6'h08, 6'h09, 6'h0A, 6'h10, 6'h1B};
    return classes[$urandom_range(9)];
  endfunction

  // One group at next_addr that fits its fetch block, with fusible
  // sequences in about half the positions and at most a taken branch last
  task automatic make_group();
    int          count;
    int          used;
    int          room;
    int          s;
    logic [5:0]  off;
    logic [5:0]  len;
    logic [4:0]  rd;
    logic [5:0]  opc [6];
    logic [4:0]  dest [6];
    logic [4:0]  src1 [6];
    logic [4:0]  src2 [6];
    logic        taken;

    if (next_addr[5:0] > 6'd40) begin
      next_addr = {next_addr[47:6] + 42'd1, 6'd0};
    end
    count = $urandom_range(9) < 6 ? 6 : $urandom_range(5, 1);
    room = 64 - next_addr[5:0];
    if (count > room) count = room;

    s = 0;
    while (s < count) begin
      rd = 5'($urandom);
      case ($urandom_range(7))
        0: begin
          opc[s] = $urandom_range(1) ? 6'h04 : 6'h05;
          dest[s] = rd; src1[s] = 5'($urandom); src2[s] = 5'($urandom);
          if (s + 1 < count) begin
            s++;
            opc[s] = 6'h06; dest[s] = 5'($urandom); src1[s] = 5'($urandom); src2[s] = 5'($urandom);
          end
        end
        1: begin
          opc[s] = 6'h08; dest[s] = rd; src1[s] = 5'($urandom); src2[s] = 5'($urandom);
          if (s + 1 < count) begin
            s++;
            opc[s] = 6'h02; dest[s] = rd; src1[s] = rd; src2[s] = 5'($urandom);
          end
        end
        2: begin
          opc[s] = 6'h03; dest[s] = rd; src1[s] = 5'($urandom); src2[s] = 5'($urandom);
          if (s + 1 < count) begin
            s++;
            opc[s] = 6'h01; dest[s] = rd; src1[s] = 5'($urandom); src2[s] = rd;
          end
        end
        3: begin
          opc[s] = 6'h09; dest[s] = rd; src1[s] = 5'($urandom); src2[s] = 5'($urandom);
          while (s + 1 < count && $urandom_range(2) != 0) begin
            s++;
            opc[s] = 6'h0A; dest[s] = rd; src1[s] = 5'($urandom); src2[s] = 5'($urandom);
          end
        end
        default: begin
          opc[s] = plain_class();
          dest[s] = rd; src1[s] = 5'($urandom); src2[s] = 5'($urandom);
        end
      endcase
      s++;
    end

    // Last micro-op a branch in one group of four
    taken = 0;
    if ($urandom_range(3) == 0) begin
      opc[count - 1] = $urandom_range(1) ? 6'h06 : 6'h07;
      taken = $urandom_range(1);
    end

    dg_uop = '0;
    used = 0;
    off = next_addr[5:0];
    for (int i = 0; i < count; i++) begin
      room = 64 - int'(off) - (count - 1 - i);
      len = 6'($urandom_range(room < 8 ? room : 8, 1));
      dg_uop[64 * i +: 64] = uop(opc[i], i == count - 1 ? taken : 1'b0, dest[i], src1[i], src2[i], len, off);
      off = off + len;
      used = used + len;
    end
    dg_slot_valid = 6'((1 << count) - 1);
    dg_addr = next_addr;

    recent[recent_count % 256] = next_addr;
    recent_count++;
    if (taken) begin
      next_addr = loop_heads[$urandom_range(63)];
    end else if (int'(next_addr[5:0]) + used >= 64) begin
      next_addr = {next_addr[47:6] + 42'd1, 6'd0};
    end else begin
      next_addr = next_addr + 48'(used);
    end
    if ((next_addr - CODE_BASE) > CODE_MASK) begin
      next_addr = CODE_BASE;
    end
  endtask

  // Three lookups in four to recent groups, the rest anywhere in the code
  task automatic make_lookup();
    if (recent_count > 0 && $urandom_range(3) != 0) begin
      lk_addr = recent[$urandom_range(recent_count < 256 ? recent_count - 1 : 255)];
    end else begin
      lk_addr = CODE_BASE + 48'($urandom_range(CODE_MASK));
    end
  endtask

  // --------------------------------------------------------------------------
  // Load
  // --------------------------------------------------------------------------

  int groups_accepted = 0;
  int lookups_accepted = 0;

  task automatic run_load(int cycles);
    logic group_taken;
    logic lookup_taken;
    make_group();
    make_lookup();
    dg_valid = 1;
    lk_valid = 1;
    repeat (cycles) begin
      @(posedge clk);
      group_taken = dg_valid && dg_ready;
      lookup_taken = lk_valid && lk_ready;
      #(DRIVE_DELAY);
      if (group_taken) begin
        groups_accepted++;
        make_group();
      end
      if (lookup_taken) begin
        lookups_accepted++;
        make_lookup();
      end
    end
  endtask

  task automatic run_idle(int cycles);
    @(posedge clk);
    #(DRIVE_DELAY);
    dg_valid = 0;
    lk_valid = 0;
    repeat (cycles - 1) @(posedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  string window;
  string vcd;
  int    seed;
  int    waited;

  initial begin
    if (!$value$plusargs("window=%s", window) || !(window == "full" || window == "idle")) begin
      $display("POWER BENCH FAIL: give +window=full or +window=idle");
      $finish;
    end
    if (!$value$plusargs("vcd=%s", vcd)) vcd = {window, ".vcd"};
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int i = 0; i < 64; i++) begin
      loop_heads[i] = CODE_BASE + 48'($urandom_range(CODE_MASK)) & ~48'h3;
    end

    // Reset and the sweep that follows it
    repeat (20) @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1;
    presetn = 1;
    waited = 0;
    while (!(dg_ready === 1'b1 && lk_ready === 1'b1)) begin
      @(posedge clk);
      if (++waited > READY_LIMIT) begin
        $display("POWER BENCH FAIL: dg_ready and lk_ready not 1 within %0d cycles of reset", READY_LIMIT);
        $finish;
      end
    end
    $display("ready %0d cycles after reset", waited);

    // Each run dumps one window, so that its file spans exactly that window
    // The cache is filled and the queue in steady state before either window
    run_load(WARMUP);
    if (window == "full") begin
      $dumpfile(vcd);
      $dumpvars(1, dut);
      run_load(WINDOW);
    end else begin
      run_idle(DRAIN);
      $dumpfile(vcd);
      $dumpvars(1, dut);
      repeat (WINDOW) @(posedge clk);
    end
    @(negedge clk);
    $dumpflush;
    $display("window %s: %0d groups and %0d lookups accepted in all", window, groups_accepted, lookups_accepted);
    $display("POWER BENCH DONE");
    $finish;
  end

endmodule
