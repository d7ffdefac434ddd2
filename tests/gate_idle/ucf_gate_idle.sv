// ============================================================================
// ucf_gate_idle.sv : clock gate enables against the idle and reset rules
// ============================================================================

`timescale 1ns/1ps

// ============================================================================
// Clock gate probe
// ============================================================================

// Bound into every gate cell, the probe enters its gate in the check's table
// and tells the two fill gates apart by instance name.
module ucf_gate_idle_probe (
  input logic clock,
  input logic enable
);

  function automatic bit named(string place, string part);
    for (int i = 0; i + part.len() <= place.len(); i++)
      if (place.substr(i, i + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  // Set before any write, so that a random start writes no other gate's entry
  int index = -1;
  bit f1_gate = 0;
  bit fill_gate = 0;
  string place;
  string gate_cell;

  // Gate entry
  initial begin
    place = $sformatf("%m");
    gate_cell = place;
    for (int i = place.len() - 1; i > 0; i--)
      if (place[i] == ".") begin
        gate_cell = place.substr(0, i - 1);
        break;
      end
    f1_gate = named(place, "u_f1_gate.");
    fill_gate = named(place, "u_fill_gate.");
    if (f1_gate)
      ucf_tb.gate_idle.f1_probes++;
    if (fill_gate)
      ucf_tb.gate_idle.fill_probes++;
    if (ucf_tb.gate_idle.gates_found < ucf_tb.gate_idle.MAX_GATES) begin
      index = ucf_tb.gate_idle.gates_found;
      ucf_tb.gate_idle.gate_name[index] = gate_cell;
    end
    ucf_tb.gate_idle.gates_found++;
  end

  always_comb begin
    if (f1_gate)
      ucf_tb.gate_idle.f1_gate_enable = enable;
    if (fill_gate)
      ucf_tb.gate_idle.fill_gate_enable = enable;
    if (index >= 0)
      ucf_tb.gate_idle.gate_enable[index] = enable;
  end

  always @(posedge clock)
    if (index >= 0)
      ucf_tb.gate_idle.gate_edges[index]++;

endmodule

// ============================================================================
// Idle and reset rule checks
// ============================================================================

// The check samples at the testbench's own sample point, 20 ps before each
// rising clk edge, and takes the testbench's check flag of that cycle.
module ucf_gate_idle_check;

  localparam int IDLE_CYCLES  = 5;
  localparam int RESET_STAGES = 3;
  localparam int MAX_GATES    = 32;
  localparam int MAX_MESSAGES = 10;

  int    f1_probes = 0;
  int    fill_probes = 0;
  logic  f1_gate_enable;
  logic  fill_gate_enable;

  int    gates_found = 0;
  string gate_name [MAX_GATES];
  logic  gate_enable [MAX_GATES];
  int    gate_edges [MAX_GATES];
  int    clk_edges;

  int    cycles_since_group;
  int    cycles_checked;
  int    violations;

  logic [RESET_STAGES-1:0] rst_n_seen;
  int    reset_cycles_checked;
  int    reset_violations;

  function automatic void violation(int k, string gate, logic enable);
    violations++;
    if (violations <= MAX_MESSAGES)
      $display("GATE IDLE clk cycle %0d %s enable is %b after %0d cycles with no group accepted",
               k, gate, enable, cycles_since_group);
  endfunction

  // A group accepted at edge a leaves F4 at edge a+5. From cycle a+6 both
  // gates must be off in every cycle with dg_ready high, until the next accept.
  task automatic check_idle(int k);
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

  // rst_n low in cycle k resets the clk domain in cycle k+3, after the three
  // synchronizer flops. The pins tell that from cycle 3 on, whatever the start.
  task automatic check_reset(int k);
    bit in_reset;
    in_reset = k >= RESET_STAGES && rst_n_seen[RESET_STAGES-1] === 1'b0;
    rst_n_seen = {rst_n_seen[RESET_STAGES-2:0], ucf_tb.rst_n};
    if (!in_reset)
      return;
    reset_cycles_checked++;
    for (int i = 0; i < gates_found && i < MAX_GATES; i++)
      if (gate_enable[i] !== 1'b1) begin
        reset_violations++;
        if (reset_violations <= MAX_MESSAGES)
          $display("GATE RESET clk cycle %0d %s enable is %b with clk in reset",
                   k, gate_name[i], gate_enable[i]);
      end
  endtask

  always @(posedge ucf_tb.clk)
    clk_edges++;

  initial begin
    cycles_since_group = 0;
    cycles_checked = 0;
    violations = 0;
    reset_cycles_checked = 0;
    reset_violations = 0;
    clk_edges = 0;
    for (int i = 0; i < MAX_GATES; i++)
      gate_edges[i] = 0;
    wait (ucf_tb.n_clk > 0);
    #((ucf_tb.clk_low_ps - ucf_tb.SAMPLE_PS) / 1000.0);
    for (int k = 0; k < ucf_tb.n_clk; k++) begin
      check_idle(k);
      check_reset(k);
      #(ucf_tb.clk_period_ps / 1000.0);
    end
  end

  // A gate whose clock pin did not see every clk edge is in another domain,
  // whose reset this check does not follow, so it is counted apart.
  final begin
    int on_clk;
    on_clk = 0;
    for (int i = 0; i < gates_found && i < MAX_GATES; i++)
      if (gate_edges[i] == clk_edges)
        on_clk++;
    $display("GATE IDLE run %s: gates found F1 %0d fill pipeline %0d, %0d idle cycles checked, %0d violations",
             ucf_tb.run_name, f1_probes, fill_probes, cycles_checked, violations);
    $display("GATE RESET run %s: %0d gates found, %0d on clk, %0d reset cycles checked, %0d violations",
             ucf_tb.run_name, gates_found, on_clk, reset_cycles_checked, reset_violations);
  end

endmodule

bind ICGx1_ASAP7_75t_L ucf_gate_idle_probe gate_idle_probe (.clock(CLK), .enable(ENA));
bind ucf_tb ucf_gate_idle_check gate_idle ();
