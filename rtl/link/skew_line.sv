// ============================================================================
// skew_line.sv  Per-lane delay of whole symbols
// ============================================================================

`default_nettype none

module skew_line (
  input  logic                       clk_core,
  input  logic                       rst_core_n,
  input  logic [10:0]                skew,

  input  logic                       live,
  input  logic [3:0][9:0]            code,
  input  coding_pkg::slot_tag_t      tag,

  output logic                       live_out,
  output logic [3:0][9:0]            code_out,
  output dp_pkg::lane_tag_t          tag_out
);

  import coding_pkg::*;

  typedef struct packed {
    logic            live;
    slot_tag_t       tag;
    logic [3:0][9:0] code;
  } entry_t;

  localparam logic [3:0][9:0] FILL_CODE   = {4{10'h2AA}};
  localparam entry_t          FILL        = '{live: 1'b0, tag: '0, code: FILL_CODE};
  localparam int              FLUSH_WORDS = 11;

  logic [8:0] cycles;
  logic [1:0] symbols;

  assign cycles  = skew[10:2];
  assign symbols = skew[1:0];

  // ==========================================================================
  // Cycle delay
  // ==========================================================================
  logic            k1_live;
  slot_tag_t       k1_tag;
  logic [3:0][9:0] k1_code;
  logic [8:0]      write_addr;
  logic [9:0]      written;
  logic            flushing;

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      k1_live    <= 1'b0;
      k1_tag     <= '0;
      write_addr <= '0;
      written    <= '0;
      flushing   <= 1'b1;
    end else begin
      k1_live    <= live;
      k1_tag     <= tag;
      write_addr <= write_addr + 9'd1;
      if (!written[9])
        written <= written + 10'd1;
      flushing   <= written < 10'(FLUSH_WORDS - 2);
    end

  // The lane pipeline up to k1_code holds eleven code registers without a
  // reset, so the first eleven entries written after a release would carry
  // codes from before it. They are written as fill instead, which is what a
  // link restarting in IDLE or ALIGN sends there anyway.
  always_ff @(posedge clk_core)
    k1_code <= flushing ? FILL_CODE : code;

  // A delay of zero would read the address being written, so it takes the
  // input register instead and the memory never sees a collision.
  (* no_rw_check *)
  entry_t          line [512];
  entry_t          ram_entry;
  entry_t          bypass;
  logic            fresh;

  always_ff @(posedge clk_core) begin
    line[write_addr] <= '{live: k1_live, tag: k1_tag, code: k1_code};
    ram_entry        <= line[write_addr - cycles];
    bypass           <= '{live: k1_live, tag: k1_tag, code: k1_code};
  end

  // An entry not written since the last reset reads as the fill word, so
  // the line behaves as if filled with D10.2 at every release
  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n)
      fresh <= 1'b0;
    else
      fresh <= written >= {1'b0, cycles};

  entry_t          delayed;
  slot_tag_t       previous_tag;
  logic [3:0][9:0] previous_code;
  logic            previous_live;

  always_comb begin
    if (!fresh)
      delayed = FILL;
    else if (cycles == '0)
      delayed = bypass;
    else
      delayed = ram_entry;
  end

  // ==========================================================================
  // Symbol rotation
  // ==========================================================================
  // Slot s of the output is slot s - r of this entry, or slot s - r + 4 of
  // the one before. An event tag goes with the entry half that holds its slot.
  // When two tags meet in one output word, the later one waits a word so the
  // confirmation is never early.
  logic [3:0][9:0]   rotated;
  dp_pkg::lane_tag_t from_previous;
  dp_pkg::lane_tag_t from_delayed;
  dp_pkg::lane_tag_t held;
  dp_pkg::lane_tag_t held_next;
  dp_pkg::lane_tag_t chosen;

  always_comb begin
    for (int s = 0; s < 4; s++)
      rotated[s] = (2'(s) >= symbols) ? delayed.code[2'(s) - symbols]
                                      : previous_code[2'(s) - symbols];

    from_previous.valid   = previous_tag.valid && symbols != '0 &&
                            {1'b0, previous_tag.slot} + {1'b0, symbols} >= 3'd4;
    from_previous.applied = previous_tag.applied;
    from_previous.id      = previous_tag.id;
    from_delayed.valid    = delayed.tag.valid &&
                            {1'b0, delayed.tag.slot} + {1'b0, symbols} < 3'd4;
    from_delayed.applied  = delayed.tag.applied;
    from_delayed.id       = delayed.tag.id;

    held_next = '0;
    if (held.valid) begin
      chosen    = held;
      held_next = from_delayed;
    end else if (from_previous.valid) begin
      chosen    = from_previous;
      held_next = from_delayed;
    end else
      chosen = from_delayed;
  end

  always_ff @(posedge clk_core)
    previous_code <= delayed.code;

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      previous_tag  <= '0;
      previous_live <= 1'b0;
      held          <= '0;
      live_out      <= 1'b0;
      tag_out      <= '0;
    end else begin
      previous_tag    <= delayed.tag;
      previous_live   <= delayed.live;
      held            <= held_next;
      live_out        <= delayed.live || (symbols != '0 && previous_live);
      tag_out         <= chosen;
      tag_out.applied <= chosen.valid && chosen.applied;
    end

  always_ff @(posedge clk_core)
    code_out <= rotated;

endmodule

`default_nettype wire
