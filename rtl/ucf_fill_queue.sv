// ============================================================================
// ucf_fill_queue.sv : 64-line fill queue with read and staging registers
// ============================================================================

module ucf_fill_queue (
  input  logic         clk,
  input  logic         gated_clk,
  input  logic         reset,
  input  logic         flush,

  // Line from F4
  input  logic         line_valid,
  input  logic [7:0]   line_set,
  input  logic [33:0]  line_tag,
  input  logic [5:0]   line_entry,
  input  logic [7:0]   line_exit,
  input  logic [2:0]   line_len,
  input  logic [5:0]   line_slot_valid,
  input  logic [383:0] line_data,
  output logic         full,
  output logic         active,

  // Staging register B
  input  logic         b_write,
  output logic         b_load,
  output logic [7:0]   a_set,
  output logic         b_valid,
  output logic [7:0]   b_set,
  output logic [33:0]  b_tag,
  output logic [5:0]   b_entry,
  output logic [7:0]   b_exit,
  output logic [2:0]   b_len,
  output logic [5:0]   b_slot_valid,
  output logic [383:0] b_data
);

  localparam int META = 65;

  logic [6:0]            count;
  logic [5:0]            head;
  logic [5:0]            tail;
  logic                  empty;
  logic                  enqueue;
  logic                  dequeue;
  logic                  a_valid;
  logic                  a_to_b;
  logic [META-1:0]       line_meta;
  logic [63:0][META-1:0] meta;
  logic [META-1:0]       a_meta;
  logic [META-1:0]       b_meta;
  logic [383:0]          a_data;

  // Queue decisions, B first, then A, then the head
  assign full    = count[6];
  assign empty   = count == 7'd0;
  assign enqueue = line_valid & ~full & ~flush;
  assign a_to_b  = a_valid & (~b_valid | b_write);
  assign dequeue = ~empty & (~a_valid | a_to_b);
  assign active  = line_valid | ~empty | a_valid | b_valid | flush | reset;

  // Pointers
  always_ff @(posedge gated_clk) begin
    if (reset || flush) begin
      count <= '0;
      head  <= '0;
      tail  <= '0;
    end else begin
      count <= count + 7'(enqueue) - 7'(dequeue);
      if (enqueue) begin
        tail <= tail + 6'd1;
      end
      if (dequeue) begin
        head <= head + 6'd1;
      end
    end
  end

  // Line data, one macro per slot
  // The read register A is the macro output, which holds between reads.
  for (genvar slot = 0; slot < 6; slot++) begin : g_slot
    ucf_rf_64x64 u_column (
      .clk           (clk),
      .read          (dequeue),
      .read_address  (head),
      .read_data     (a_data[64*slot +: 64]),
      .write         (enqueue),
      .write_address (tail),
      .write_data    (line_data[64*slot +: 64])
    );
  end

  // Line metadata
  assign line_meta = {line_slot_valid, line_len, line_exit, line_entry, line_tag, line_set};

  always_ff @(posedge gated_clk) begin
    if (enqueue) begin
      meta[tail] <= line_meta;
    end
  end

  // Read register A
  always_ff @(posedge gated_clk) begin
    if (reset || flush) begin
      a_valid <= 1'b0;
    end else if (dequeue) begin
      a_valid <= 1'b1;
    end else if (a_to_b) begin
      a_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (dequeue) begin
      a_meta <= meta[head];
    end
  end

  // Staging register B
  always_ff @(posedge gated_clk) begin
    if (reset || flush) begin
      b_valid <= 1'b0;
    end else if (a_to_b) begin
      b_valid <= 1'b1;
    end else if (b_write) begin
      b_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (a_to_b) begin
      b_meta <= a_meta;
      b_data <= a_data;
    end
  end

  assign {b_slot_valid, b_len, b_exit, b_entry, b_tag, b_set} = b_meta;

  // Move from A into B, with A's set, for the victim choice ahead of the write
  assign b_load = a_to_b;
  assign a_set  = a_meta[7:0];

endmodule
