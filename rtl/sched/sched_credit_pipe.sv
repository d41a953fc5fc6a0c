// ============================================================================
// sched_credit_pipe.sv  Registered credit-controlled path across the die
// ============================================================================

`default_nettype none

module sched_credit_pipe #(
  parameter int WIDTH  = 107,
  parameter int STAGES = 4
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_pop,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop
);

  // A word sent in cycle t reaches the far buffer after STAGES clocks, and
  // its credit returns STAGES clocks after it leaves, three clocks being
  // spent in the buffer and the counter. The buffer holds a full round trip
  // so that the path runs at one word per clock.
  localparam int ROUND_TRIP   = 2 * STAGES + 3;
  localparam int BUFFER_LOG2  = $clog2(ROUND_TRIP + 1);
  localparam int CREDITS      = 1 << BUFFER_LOG2;
  localparam int CREDIT_BITS  = BUFFER_LOG2 + 1;

  // ==========================================================================
  // Sender
  // ==========================================================================
  logic [CREDIT_BITS-1:0] credits;
  logic                   credit_back;
  logic                   has_credit;
  logic                   credit_last;
  logic                   exhausted;

  // has_credit equals credits != 0. It is derived from the count before
  // the pop, so the compare stays out of the pop path into the prefetch
  // FIFO.
  assign in_pop      = in_valid & has_credit;
  assign credit_last = credits == CREDIT_BITS'(1);
  assign exhausted   = ~credit_back & (~has_credit | (credit_last & in_pop));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits    <= CREDIT_BITS'(CREDITS);
      has_credit <= 1'b1;
    end else begin
      credits    <= credits - CREDIT_BITS'(in_pop) + CREDIT_BITS'(credit_back);
      has_credit <= ~exhausted;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk or negedge rst_n)
    if (rst_n) assert (has_credit == (credits != '0))
      else $error("sched_credit_pipe: credit flag %b with %0d credits", has_credit, credits);
`endif

  // ==========================================================================
  // Forward and return stages
  // ==========================================================================
  logic [STAGES-1:0]            forward_valid;
  logic [STAGES-1:0][WIDTH-1:0] forward_data;
  logic [STAGES-1:0]            credit_pipe;
  logic                         buffer_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_valid <= '0;
      credit_pipe   <= '0;
    end else begin
      forward_valid <= {forward_valid[STAGES-2:0], in_pop};
      credit_pipe   <= {credit_pipe[STAGES-2:0], buffer_pop};
    end
  end

  always_ff @(posedge clk) begin
    forward_data <= {forward_data[STAGES-2:0], in_data};
  end

  assign credit_back = credit_pipe[STAGES-1];

  // ==========================================================================
  // Far buffer
  // ==========================================================================
  assign buffer_pop = out_valid & out_pop;

  sync_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(BUFFER_LOG2), .LUTRAM(1'b1)) u_buffer (
    .clk     (clk),
    .rst_n   (rst_n),
    .wr_en   (forward_valid[STAGES-1]),
    .wr_data (forward_data[STAGES-1]),
    .wr_ready(),
    .rd_en   (buffer_pop),
    .rd_data (out_data),
    .rd_valid(out_valid),
    .count   ()
  );

endmodule

`default_nettype wire
