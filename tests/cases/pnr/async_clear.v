// ============================================================================
// async_clear.v  Unit reset asserted from another clock, or on its own
// ============================================================================

module async_clear #(
  parameter SYNC_ASSERT = 0
) (
  input  wire clk_a,
  input  wire clk_b,
  input  wire reset_n,
  input  wire run,
  input  wire d,
  output wire q
);

  // Domain resets
  reg [2:0] a_reset_chain;
  reg [2:0] b_reset_chain;
  wire      rst_a_n = a_reset_chain[2];
  wire      rst_b_n = b_reset_chain[2];

  always @(posedge clk_a or negedge reset_n)
    if (!reset_n) a_reset_chain <= 3'b000;
    else          a_reset_chain <= {a_reset_chain[1:0], 1'b1};

  always @(posedge clk_b or negedge reset_n)
    if (!reset_n) b_reset_chain <= 3'b000;
    else          b_reset_chain <= {b_reset_chain[1:0], 1'b1};

  // Unit request, clk_a
  reg run_a;

  always @(posedge clk_a or negedge rst_a_n)
    if (!rst_a_n) run_a <= 1'b0;
    else          run_a <= run;

  // Unit reset of the clk_b side
  wire unit_rst_n;

  generate
    if (SYNC_ASSERT) begin : g_sync
      reg [1:0] chain;
      reg       unit_reset;

      always @(posedge clk_b or negedge rst_b_n)
        if (!rst_b_n) chain <= 2'b00;
        else          chain <= {chain[0], run_a};

      always @(posedge clk_b or negedge rst_b_n)
        if (!rst_b_n) unit_reset <= 1'b0;
        else          unit_reset <= chain[1];

      assign unit_rst_n = unit_reset;
    end else begin : g_async
      reg [2:0] chain;
      wire      unit_arst_n = rst_b_n & run_a;

      always @(posedge clk_b or negedge unit_arst_n)
        if (!unit_arst_n) chain <= 3'b000;
        else              chain <= {chain[1:0], 1'b1};

      assign unit_rst_n = chain[2];
    end
  endgenerate

  // Unit flop, and a flop outside the unit that samples it
  reg unit_q;
  reg out_q;

  always @(posedge clk_b or negedge unit_rst_n)
    if (!unit_rst_n) unit_q <= 1'b0;
    else             unit_q <= d;

  always @(posedge clk_b or negedge rst_b_n)
    if (!rst_b_n) out_q <= 1'b0;
    else          out_q <= unit_q;

  assign q = out_q;

endmodule
