// ============================================================================
// ucf_reset_tb.v : four-state reset testbench of the ucf block
// ============================================================================

`timescale 1ns/1ps

module ucf_reset_tb;

  // ==========================================================================
  // Timing
  // ==========================================================================

  localparam real CLK_PERIOD  = 1.111;
  localparam real PCLK_PERIOD = 10.0;
  localparam int  RST_CYCLES  = 32;
  localparam int  PRST_CYCLES = 4;
  localparam int  RUN_CYCLES  = 400;
  localparam int  SWEEP       = 256;

  // Outputs are judged from the cycle after the late reset has reached
  // every register: three synchronizer flops and one cycle of reset.
  localparam int CLK_ACTED  = 4;
  localparam int PCLK_ACTED = 3;

  // ==========================================================================
  // Ports
  // ==========================================================================

  reg          clk;
  reg          rst_n;
  reg          pclk;
  reg          presetn;
  reg          dg_valid;
  wire         dg_ready;
  reg  [383:0] dg_uop;
  reg  [5:0]   dg_slot_valid;
  reg  [47:0]  dg_addr;
  wire         hint_valid;
  wire [41:0]  hint_block;
  wire [63:0]  hint_bits;
  reg          lk_valid;
  wire         lk_ready;
  reg  [47:0]  lk_addr;
  wire         ln_valid;
  wire         ln_hit;
  wire [383:0] ln_uops;
  wire [2:0]   ln_len;
  wire [5:0]   ln_slot_valid;
  wire [5:0]   ln_entry;
  wire [7:0]   ln_exit;
  reg          psel;
  reg          penable;
  reg          pwrite;
  reg  [11:0]  paddr;
  reg  [31:0]  pwdata;
  wire [31:0]  prdata;
  wire         pready;
  wire         pslverr;
  reg          scan_en;
  reg          scan_mode;
  reg  [31:0]  scan_in;
  wire [31:0]  scan_out;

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
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Run options
  // ==========================================================================

  // +skip_reset keeps both resets high from the start, and +early_release
  // lets rst_n rise one clk cycle before the bench expects it. Either must
  // end in FOUR STATE FAIL.
  reg skip_reset;
  reg early_release;

  integer errors;
  integer clk_cycle;
  integer pclk_cycle;
  integer release_edge;
  integer ready_cycle;
  integer results;
  integer hits;
  integer hints;

  initial begin
    skip_reset    = $test$plusargs("skip_reset");
    early_release = $test$plusargs("early_release");
    errors        = 0;
    clk_cycle     = 0;
    pclk_cycle    = 0;
    release_edge  = -1;
    ready_cycle   = -1;
    results       = 0;
    hits          = 0;
    hints         = 0;
  end

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_PERIOD / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    pclk = 1'b0;
    forever begin
      #(PCLK_PERIOD / 2.0);
      pclk = ~pclk;
    end
  end

  initial begin
    rst_n = skip_reset ? 1'b1 : 1'b0;
    #(CLK_PERIOD * (early_release ? RST_CYCLES - 1 : RST_CYCLES));
    rst_n = 1'b1;
  end

  initial begin
    presetn = skip_reset ? 1'b1 : 1'b0;
    #(PCLK_PERIOD * PRST_CYCLES);
    presetn = 1'b1;
  end

  // ==========================================================================
  // Output checks
  // ==========================================================================

  task check_known(input string name, input value, input integer cycle);
    if (value === 1'bx || value === 1'bz) begin
      errors = errors + 1;
      if (errors <= 20)
        $display("clk cycle %0d: %s is %b", cycle, name, value);
    end
  endtask

  // clk domain, sampled at the falling edge in every cycle
  always @(negedge clk) begin
    if (clk_cycle >= CLK_ACTED) begin
      check_known("dg_ready", dg_ready, clk_cycle);
      check_known("lk_ready", lk_ready, clk_cycle);
      check_known("hint_valid", hint_valid, clk_cycle);
      check_known("ln_valid", ln_valid, clk_cycle);
      check_known("ln_hit", ln_hit, clk_cycle);
    end
    if (pclk_cycle >= PCLK_ACTED) begin
      check_known("pready", pready, clk_cycle);
      check_known("pslverr", pslverr, clk_cycle);
    end
  end

  // The bench holds rst_n for RST_CYCLES edges, so rst_n is first seen high
  // at that edge. The first cycle out of reset R follows three edges later,
  // and both readies rise in cycle R+256.
  always @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
    results = results + (ln_valid === 1'b1);
    hits    = hits + (ln_hit === 1'b1);
    hints   = hints + (hint_valid === 1'b1);
    if (ready_cycle < 0 && dg_ready === 1'b1)
      ready_cycle = clk_cycle;
    if (dg_ready !== lk_ready && clk_cycle >= CLK_ACTED) begin
      errors = errors + 1;
      $display("clk cycle %0d: dg_ready %b and lk_ready %b differ", clk_cycle, dg_ready, lk_ready);
    end
  end

  always @(posedge pclk)
    pclk_cycle <= pclk_cycle + 1;

  // ==========================================================================
  // Traffic once ready
  // ==========================================================================

  task clk_wait(input integer cycles);
    repeat (cycles) @(posedge clk);
    #0.1;
  endtask

  task apb_transfer(input write, input [11:0] address, input [31:0] data);
    integer waited;
    begin
      @(posedge pclk);
      #1.0;
      psel    = 1'b1;
      penable = 1'b0;
      pwrite  = write;
      paddr   = address;
      pwdata  = data;
      @(posedge pclk);
      #1.0;
      penable = 1'b1;
      waited  = 0;
      @(posedge pclk);
      while (pready !== 1'b1 && waited < 20) begin
        waited = waited + 1;
        @(posedge pclk);
      end
      if (pready !== 1'b1) begin
        errors = errors + 1;
        $display("APB transfer at %h never answered", address);
      end
      #1.0;
      psel    = 1'b0;
      penable = 1'b0;
    end
  endtask

  function [63:0] uop(input [5:0] opc, input [4:0] rd, input [5:0] length, input [5:0] offset);
    uop = {opc, 1'b0, rd, 5'd4, 5'd5, 30'h1234, length, offset};
  endfunction

  // Only the control inputs are driven at first. Data inputs stay X until a
  // transfer uses them, so that no control output may depend on them.
  initial begin : traffic
    integer group;
    dg_valid  = 1'b0;
    lk_valid  = 1'b0;
    psel      = 1'b0;
    penable   = 1'b0;
    pwrite    = 1'b0;
    scan_en   = 1'b0;
    scan_mode = 1'b0;
    scan_in   = 32'd0;

    // APB in the clk reset and during the sweep
    #(PCLK_PERIOD * (PRST_CYCLES + 2));
    apb_transfer(1'b0, 12'h00C, 32'd0);
    apb_transfer(1'b0, 12'h010, 32'd0);
    apb_transfer(1'b0, 12'h000, 32'd0);

    // decode groups of one block, then lookups of their lines and a miss
    wait (dg_ready === 1'b1);
    clk_wait(0);
    for (group = 0; group < 8; group = group + 1) begin
      dg_valid      = 1'b1;
      dg_slot_valid = 6'b000011;
      dg_addr       = {34'h2468, 8'(group), 6'd0};
      dg_uop        = {256'd0, uop(6'h02, 5'd2, 6'd4, 6'd4), uop(6'h04, 5'd1, 6'd4, 6'd0)};
      clk_wait(1);
    end
    dg_valid = 1'b0;
    dg_uop   = {384{1'bx}};
    dg_addr  = {48{1'bx}};
    clk_wait(20);
    for (group = 0; group < 10; group = group + 1) begin
      lk_valid = 1'b1;
      lk_addr  = {34'h2468, 8'(group), 6'd0};
      clk_wait(1);
    end
    lk_valid = 1'b0;
    lk_addr  = {48{1'bx}};

    // a counter read, a write and an unmapped read
    apb_transfer(1'b0, 12'h028, 32'd0);
    apb_transfer(1'b1, 12'h004, 32'h0000000F);
    apb_transfer(1'b0, 12'h030, 32'd0);
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  initial begin : verdict
    integer expected;
    // rst_n is first seen high at edge RST_CYCLES, counted from edge 0
    expected = RST_CYCLES + 3 + SWEEP;
    #(CLK_PERIOD * RUN_CYCLES);
    if (ready_cycle != expected) begin
      errors = errors + 1;
      $display("dg_ready rose in clk cycle %0d, expected %0d", ready_cycle, expected);
    end
    $display("lookup results %0d, hits %0d, hints %0d", results, hits, hints);
    if (errors == 0) begin
      $display("dg_ready and lk_ready rose in clk cycle %0d", ready_cycle);
      $display("FOUR STATE PASS");
      $finish;
    end
    $display("%0d errors", errors);
    $display("FOUR STATE FAIL");
    $fatal(1);
  end

endmodule
