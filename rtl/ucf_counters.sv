// ============================================================================
// ucf_counters.sv : event counters and snapshot handshake, clk side
// ============================================================================

module ucf_counters (
  input  logic             clk,
  input  logic             gated_clk,
  input  logic             reset,

  // Events
  input  logic             dg_accept,
  input  logic             l1_valid,
  input  logic             ln_hit,
  input  logic             b_write,
  input  logic             line_valid,
  input  logic             flush,
  input  logic             queue_full,
  input  logic [2:0]       line_fused,
  input  logic [4:0]       line_ops,
  output logic             active,

  // Snapshot handshake
  input  logic             snapshot_request,
  output logic             snapshot_acknowledge,
  output logic [7:0][31:0] snapshot
);

  localparam int GROUPS  = 0;
  localparam int LINES   = 1;
  localparam int DROPS   = 2;
  localparam int FUSED   = 3;
  localparam int OPS     = 4;
  localparam int LOOKUPS = 5;
  localparam int HITS    = 6;
  localparam int FILLS   = 7;

  logic             group_event;
  logic             request_seen;
  logic             take;
  logic             line_counted;
  logic [7:0][31:0] count;
  logic [7:0][31:0] value;

  // Accepted group
  always_ff @(posedge clk) begin
    if (reset) begin
      group_event <= 1'b0;
    end else begin
      group_event <= dg_accept;
    end
  end

  // Request and acknowledge
  ucf_sync u_request_sync (
    .clk (clk),
    .in  (snapshot_request),
    .out (request_seen)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      snapshot_acknowledge <= 1'b0;
    end else begin
      snapshot_acknowledge <= request_seen;
    end
  end

  assign take         = request_seen & ~snapshot_acknowledge & ~reset;
  assign line_counted = line_valid & ~flush;
  assign active       = group_event | l1_valid | ln_hit | b_write | line_valid | take | reset;

  // Values before this edge's increments
  // Accepted groups, lookups and hits reach the counters one edge late from
  // registers (port flops and the line register), so their registered event
  // is added here to give the count as of the accepting edge.
  assign value[GROUPS]  = count[GROUPS] + 32'(group_event);
  assign value[LINES]   = count[LINES];
  assign value[DROPS]   = count[DROPS];
  assign value[FUSED]   = count[FUSED];
  assign value[OPS]     = count[OPS];
  assign value[LOOKUPS] = count[LOOKUPS] + 32'(l1_valid);
  assign value[HITS]    = count[HITS] + 32'(ln_hit);
  assign value[FILLS]   = count[FILLS];

  // Counters
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      count <= '0;
    end else begin
      count[GROUPS]  <= value[GROUPS];
      count[LINES]   <= value[LINES] + 32'(line_counted);
      count[DROPS]   <= value[DROPS] + 32'(line_counted & queue_full);
      count[FUSED]   <= value[FUSED] + 32'(line_fused & {3{line_counted}});
      count[OPS]     <= value[OPS] + 32'(line_ops & {5{line_counted}});
      count[LOOKUPS] <= value[LOOKUPS];
      count[HITS]    <= value[HITS];
      count[FILLS]   <= value[FILLS] + 32'(b_write);
    end
  end

  // Snapshot, not reset
  always_ff @(posedge gated_clk) begin
    if (take) begin
      snapshot <= value;
    end
  end

endmodule
