// ============================================================================
// ucf_scan_tb.v : scan shift testbench of the stitched ucf netlist
// ============================================================================

`timescale 1ns/10ps

module ucf_scan_tb;

  localparam int CHAINS = 32;
  localparam int MAX_LENGTH = 4096;
  localparam int EXTRA = 128;

  reg          clk;
  reg          pclk;
  reg  [31:0]  scan_in;
  wire [31:0]  scan_out;
  wire         dg_ready;
  wire         hint_valid;
  wire [41:0]  hint_block;
  wire [63:0]  hint_bits;
  wire         lk_ready;
  wire         ln_valid;
  wire         ln_hit;
  wire [383:0] ln_uops;
  wire [2:0]   ln_len;
  wire [5:0]   ln_slot_valid;
  wire [5:0]   ln_entry;
  wire [7:0]   ln_exit;
  wire [31:0]  prdata;
  wire         pready;
  wire         pslverr;

  // Functional inputs held, resets inactive
  ucf dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .pclk          (pclk),
    .presetn       (1'b1),
    .dg_valid      (1'b0),
    .dg_ready      (dg_ready),
    .dg_uop        (384'd0),
    .dg_slot_valid (6'd0),
    .dg_addr       (48'd0),
    .hint_valid    (hint_valid),
    .hint_block    (hint_block),
    .hint_bits     (hint_bits),
    .lk_valid      (1'b0),
    .lk_ready      (lk_ready),
    .lk_addr       (48'd0),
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
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Chain table
  // ==========================================================================

  // One word per chain: length in bits 16:1, inversion in bit 0
  reg [16:0] table_word [0:CHAINS-1];
  integer    length [0:CHAINS-1];
  reg        invert [0:CHAINS-1];
  integer    cycles;

  // Both clocks at 100 MHz and in phase
  initial begin
    clk  = 1'b0;
    pclk = 1'b0;
    forever begin
      #5.0;
      clk  = ~clk;
      pclk = ~pclk;
    end
  end

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  reg [MAX_LENGTH+EXTRA-1:0] pattern [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  integer compared [0:CHAINS-1];
  integer first_bad [0:CHAINS-1];

  initial begin : shift
    string  table_file;
    integer seed;
    integer chain;
    integer cycle;
    integer failed;
    reg     expected;

    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("no +chains table given");
      $display("SCAN SHIFT FAIL");
      $fatal(1);
    end
    $readmemh(table_file, table_word);
    cycles = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (table_word[chain] === 17'bx || table_word[chain][16:1] == 0
          || table_word[chain][16:1] > MAX_LENGTH) begin
        $display("chain %0d has no usable length in %s", chain, table_file);
        $display("SCAN SHIFT FAIL");
        $fatal(1);
      end
      length[chain] = table_word[chain][16:1];
      invert[chain] = table_word[chain][0];
      if (length[chain] + EXTRA > cycles)
        cycles = length[chain] + EXTRA;
      mismatches[chain] = 0;
      compared[chain] = 0;
      first_bad[chain] = -1;
    end

    // Random bits per chain, the same in every run
    seed = 1;
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      for (cycle = 0; cycle < cycles; cycle = cycle + 1)
        pattern[chain][cycle] = $random(seed);

    // Bit n of a chain enters at rising edge n and leaves its last flop at
    // edge n+length-1, so it is seen at the falling edge after that.
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        scan_in[chain] = pattern[chain][cycle];
      @(posedge clk);
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= length[chain] - 1) begin
          expected = pattern[chain][cycle - length[chain] + 1] ^ invert[chain];
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] !== expected) begin
            mismatches[chain] = mismatches[chain] + 1;
            if (first_bad[chain] < 0)
              first_bad[chain] = cycle;
          end
        end
      end
    end

    // Verdict
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (mismatches[chain] != 0) begin
        failed = failed + 1;
        $display("chain %0d: %0d of %0d bits wrong, first at shift cycle %0d", chain,
                 mismatches[chain], compared[chain], first_bad[chain]);
      end
    end
    $display("%0d chains shifted for %0d cycles, %0d failed", CHAINS, cycles, failed);
    if (failed == 0) begin
      $display("SCAN SHIFT PASS");
      $finish;
    end
    $display("SCAN SHIFT FAIL");
    $fatal(1);
  end

endmodule
