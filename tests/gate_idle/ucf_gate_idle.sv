// ============================================================================
// ucf_gate_idle.sv : fill gate enables checked against the idle rule
// ============================================================================

`timescale 1ns/1ps

// ============================================================================
// Clock gate probe
// ============================================================================

// Bound into every gate cell, the probe tells the two fill gates apart by
// instance name and hands their enables to the check.
module ucf_gate_idle_probe (
  input logic enable
);

  function automatic bit named(string part);
    string place;
    place = $sformatf("%m");
    for (int i = 0; i + part.len() <= place.len(); i++)
      if (place.substr(i, i + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  bit f1_gate;
  bit fill_gate;

  initial begin
    f1_gate = named("u_f1_gate.");
    fill_gate = named("u_fill_gate.");
    if (f1_gate)
      ucf_tb.gate_idle.f1_probes++;
    if (fill_gate)
      ucf_tb.gate_idle.fill_probes++;
  end

  always_comb begin
    if (f1_gate)
      ucf_tb.gate_idle.f1_gate_enable = enable;
    if (fill_gate)
      ucf_tb.gate_idle.fill_gate_enable = enable;
  end

endmodule

// ============================================================================
// Idle rule check
// ============================================================================

// The check samples at the testbench's own sample point, 20 ps before each
// rising clk edge, and takes the testbench's check flag of that cycle.
module ucf_gate_idle_check;

  localparam int IDLE_CYCLES  = 5;
  localparam int MAX_MESSAGES = 10;

  int   f1_probes = 0;
  int   fill_probes = 0;
  logic f1_gate_enable;
  logic fill_gate_enable;

  int   cycles_since_group;
  int   cycles_checked;
  int   violations;

  function automatic void violation(int k, string gate, logic enable);
    violations++;
    if (violations <= MAX_MESSAGES)
      $display("GATE IDLE clk cycle %0d %s enable is %b after %0d cycles with no group accepted",
               k, gate, enable, cycles_since_group);
  endfunction

  // A group accepted at edge a leaves F4 at edge a+5. From cycle a+6 both
  // gates must be off in every cycle with dg_ready high, until the next accept.
  task automatic check_cycle(int k);
    if (!ucf_tb.clk_expect[k][0] || (ucf_tb.dg_valid && ucf_tb.dg_ready)) begin
      cycles_since_group = 0;
      return;
    end
    cycles_since_group++;
    if (cycles_since_group <= IDLE_CYCLES || ucf_tb.dg_ready !== 1'b1)
      return;
    cycles_checked++;
    if (f1_gate_enable !== 1'b0)
      violation(k, "F1 gate", f1_gate_enable);
    if (fill_gate_enable !== 1'b0)
      violation(k, "fill pipeline gate", fill_gate_enable);
  endtask

  initial begin
    cycles_since_group = 0;
    cycles_checked = 0;
    violations = 0;
    wait (ucf_tb.n_clk > 0);
    #((ucf_tb.clk_low_ps - ucf_tb.SAMPLE_PS) / 1000.0);
    for (int k = 0; k < ucf_tb.n_clk; k++) begin
      check_cycle(k);
      #(ucf_tb.clk_period_ps / 1000.0);
    end
  end

  final
    $display("GATE IDLE run %s: gates found F1 %0d fill pipeline %0d, %0d idle cycles checked, %0d violations",
             ucf_tb.run_name, f1_probes, fill_probes, cycles_checked, violations);

endmodule

bind ICGx1_ASAP7_75t_L ucf_gate_idle_probe gate_idle_probe (.enable(ENA));
bind ucf_tb ucf_gate_idle_check gate_idle ();
