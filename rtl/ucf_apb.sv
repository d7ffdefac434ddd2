// ============================================================================
// ucf_apb.sv : APB register block in the pclk domain
// ============================================================================

module ucf_apb (
  input  logic             pclk,
  input  logic             reset_early,
  input  logic             reset_late,

  // APB
  input  logic             psel,
  input  logic             penable,
  input  logic             pwrite,
  input  logic [11:0]      paddr,
  input  logic [31:0]      pwdata,
  output logic [31:0]      prdata,
  output logic             pready,
  output logic             pslverr,

  // clk domain
  output logic [4:0]       fuse_en,
  output logic             sweep_request,
  input  logic             sweep_acknowledge,
  output logic             snapshot_request,
  input  logic             snapshot_acknowledge,
  input  logic [7:0][31:0] snapshot,
  input  logic             clk_reset,
  input  logic             sweep_busy
);

  localparam logic [31:0] ID_VALUE = 32'h5543_4601;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_LOW,
    WAIT_HIGH
  } read_state_t;

  logic         apb_select;
  logic         apb_enable;
  logic         apb_write;
  logic [9:0]   apb_word;
  logic [4:0]   apb_write_data;
  logic         sweep_seen;
  logic         snapshot_seen;
  logic         clk_reset_seen;
  logic         sweep_busy_seen;
  logic         sweep_write;
  logic         sweep_held;
  logic         sweep_pending;
  logic         answered;
  logic         start;
  logic         known;
  logic         counter;
  logic [31:0]  register_data;
  logic [2:0]   counter_index;
  read_state_t  state;
  logic         respond;
  logic         error;
  logic [31:0]  response_data;

  // Registered inputs
  always_ff @(posedge pclk) begin
    if (reset_late) begin
      apb_select <= 1'b0;
      apb_enable <= 1'b0;
    end else begin
      apb_select <= psel;
      apb_enable <= penable;
    end
  end

  always_ff @(posedge pclk) begin
    apb_write      <= pwrite;
    apb_word       <= paddr[11:2];
    apb_write_data <= pwdata[4:0];
  end

  // Synchronizers from clk
  ucf_sync #(
    .WIDTH (4)
  ) u_clk_sync (
    .clk (pclk),
    .in  ({sweep_busy, clk_reset, snapshot_acknowledge, sweep_acknowledge}),
    .out ({sweep_busy_seen, clk_reset_seen, snapshot_seen, sweep_seen})
  );

  // Transfer start
  // A transfer also starts from its access phase when nothing has answered
  // it, so that a setup phase lost to the reset synchronizer is still served.
  assign start = (state == IDLE) & apb_select & (~apb_enable | ~answered);

  always_ff @(posedge pclk) begin
    if (reset_late) begin
      answered <= 1'b0;
    end else if (respond) begin
      answered <= 1'b1;
    end else if (!apb_select || !apb_enable) begin
      answered <= 1'b0;
    end
  end

  // STATUS bit 1 also covers a held command and an open request, so that it
  // reads 1 from the first transfer after the command until its sweep ends
  assign sweep_pending = sweep_busy_seen | sweep_held | sweep_request;

  // Decode
  assign known   = apb_word < 10'd12;
  assign counter = (apb_word[9:2] != 8'd0) & known;

  assign counter_index = 3'(apb_word[3:0] - 4'd4);

  always_comb begin
    case (apb_word[1:0])
      2'd0:    register_data = ID_VALUE;
      2'd1:    register_data = {27'd0, fuse_en};
      2'd3:    register_data = {30'd0, sweep_pending, clk_reset_seen};
      default: register_data = 32'd0;
    endcase
  end

  // Transfer control
  // A counter read raises the snapshot request only once the previous
  // acknowledge has fallen, and the acknowledge wins over a clk reset seen
  // in the same cycle.
  always_ff @(posedge pclk) begin
    if (reset_late) begin
      state            <= IDLE;
      snapshot_request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start && !apb_write && counter && !clk_reset_seen) begin
            if (snapshot_seen) begin
              state <= WAIT_LOW;
            end else begin
              state            <= WAIT_HIGH;
              snapshot_request <= 1'b1;
            end
          end
        end
        WAIT_LOW: begin
          if (clk_reset_seen) begin
            state <= IDLE;
          end else if (!snapshot_seen) begin
            state            <= WAIT_HIGH;
            snapshot_request <= 1'b1;
          end
        end
        default: begin
          if (snapshot_seen || clk_reset_seen) begin
            state            <= IDLE;
            snapshot_request <= 1'b0;
          end
        end
      endcase
    end
  end

  // Response
  always_comb begin
    respond       = 1'b0;
    error         = 1'b0;
    response_data = 32'd0;
    case (state)
      IDLE: begin
        if (start) begin
          if (!apb_write && counter) begin
            respond = clk_reset_seen;
            error   = clk_reset_seen;
          end else begin
            respond = 1'b1;
            error   = ~known;
            if (!apb_write && known) begin
              response_data = register_data;
            end
          end
        end
      end
      WAIT_LOW: begin
        respond = clk_reset_seen;
        error   = clk_reset_seen;
      end
      default: begin
        if (snapshot_seen) begin
          respond       = 1'b1;
          response_data = snapshot[counter_index];
        end else if (clk_reset_seen) begin
          respond = 1'b1;
          error   = 1'b1;
        end
      end
    endcase
  end

  // Output registers, reset a cycle ahead of the rest
  always_ff @(posedge pclk) begin
    if (reset_early) begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= 32'd0;
    end else begin
      pready  <= respond;
      pslverr <= error;
      prdata  <= response_data;
    end
  end

  // Writable registers
  always_ff @(posedge pclk) begin
    if (reset_late) begin
      fuse_en <= 5'h1f;
    end else if (start && apb_write && apb_word == 10'd1) begin
      fuse_en <= apb_write_data;
    end
  end

  // Sweep request, held until acknowledged. A command written while the
  // previous request or its acknowledge is still high is held, and raises
  // the request once the acknowledge is seen low.
  assign sweep_write = start & apb_write & (apb_word == 10'd2) & apb_write_data[0];

  always_ff @(posedge pclk) begin
    if (reset_late) begin
      sweep_request <= 1'b0;
      sweep_held    <= 1'b0;
    end else begin
      if (sweep_request) begin
        if (sweep_seen) begin
          sweep_request <= 1'b0;
        end
      end else if (!sweep_seen && (sweep_write || sweep_held)) begin
        sweep_request <= 1'b1;
      end
      sweep_held <= (sweep_held | sweep_write) & (sweep_request | sweep_seen);
    end
  end

endmodule
