// ============================================================================
// ucf_reset_random.sv : start state of the random-start runs
// ============================================================================

`timescale 1ns/1ps

// ============================================================================
// Macro fill
// ============================================================================

// The random start of Verilator gives every word of one memory the same
// value, so the probe writes each word of its macro with its own draw. It
// writes at 50 ps, after any initial block of the model and before the first
// clk edge at 556 ps.
module ucf_reset_random_macro #(
  parameter int WORDS = 256,
  parameter int WIDTH = 64
) (
  ref logic [WIDTH-1:0] memory [0:WORDS-1]
);

  logic [WIDTH-1:0] word;

  initial begin
    #0.05;
    for (int i = 0; i < WORDS; i++) begin
      for (int b = 0; b < WIDTH; b += 32)
        word[b +: 32] = $urandom;
      memory[i] = word;
      ucf_tb.reset_random.signature ^= 32'(word);
    end
    ucf_tb.reset_random.macros++;
    ucf_tb.reset_random.words += WORDS;
  end

endmodule

// ============================================================================
// Start report
// ============================================================================

module ucf_reset_random_start;

  int           macros = 0;
  int           words = 0;
  logic [31:0]  signature = '0;
  logic [383:0] start_line;

  // The line register has no reset, so its start shows the flops' start
  initial
    #0.1 start_line = ucf_tb.dut.u_lookup.ln_uops;

  final begin
    string line_start;
    line_start = "random";
    if (start_line == '0)
      line_start = "zero";
    $display("RESET RANDOM start run %s: %0d macros, %0d words filled, line register %s, signature %08h",
             ucf_tb.run_name, macros, words, line_start, signature);
  end

endmodule

bind fakeram_256x128 ucf_reset_random_macro #(.WORDS(256), .WIDTH(128)) reset_random_macro (.memory(memory));
bind fakeram_256x64 ucf_reset_random_macro #(.WORDS(256), .WIDTH(64)) reset_random_macro (.memory(memory));
bind fakeregfile_64x64 ucf_reset_random_macro #(.WORDS(64), .WIDTH(64)) reset_random_macro (.memory(memory));
bind ucf_tb ucf_reset_random_start reset_random ();
