// ============================================================================
// sched_prefetch.sv  Schedule loop reader into the event FIFO
// ============================================================================

`default_nettype none

module sched_prefetch #(
  parameter int BURST           = 16,
  parameter int FIFO_DEPTH_LOG2 = 9
) (
  input  logic                 clk_sram,
  input  logic                 rst_n,

  // Schedule registers
  input  logic                 single,
  input  logic                 next_half,
  input  logic                 switch_pending,
  input  logic [19:0]          count0,
  input  logic [47:0]          period0,
  input  logic [7:0]           gen0,
  input  logic [18:0]          count1,
  input  logic [47:0]          period1,
  input  logic [7:0]           gen1,
  input  logic [31:0]          restart_iteration,
  input  logic [18:0]          restart_index,
  output logic                 switch_taken,
  output logic                 active_half,
  output logic                 reading,
  output logic                 fetched,

  // SRAM read port
  output logic                 read_req,
  output logic [19:0]          read_addr,
  input  logic                 read_ready,
  input  logic                 read_data_valid,
  input  logic [35:0]          read_data,

  // Events
  output logic                 out_valid,
  output dp_pkg::sched_event_t out_event,
  input  logic                 out_pop
);

  import dp_pkg::*;

  localparam int EVENT_BITS = $bits(sched_event_t);
  localparam int CAPACITY   = 1 << FIFO_DEPTH_LOG2;

  typedef struct packed {
    logic [47:0] base;
    logic [18:0] index;
    logic        half;
    logic [7:0]  gen;
  } context_t;

  // ==========================================================================
  // List of the active half
  // ==========================================================================
  // The last index and the empty flag are registered, so the read sequence
  // waits one clock after every change of half for them to settle.
  logic        started;
  logic        settled;
  logic        half;
  logic [19:0] count;
  logic [47:0] period;
  logic [7:0]  gen;
  logic [19:0] last_index;
  logic        empty_list;

  assign count       = half ? {1'b0, count1} : count0;
  assign period      = half ? period1 : period0;
  assign gen         = half ? gen1 : gen0;
  assign active_half = half;
  assign reading     = started;

  always_ff @(posedge clk_sram) begin
    last_index <= count - 1'b1;
    empty_list <= count == '0;
  end

  // ==========================================================================
  // Credits
  // ==========================================================================
  // free counts the FIFO entries that no event holds or has claimed. An
  // event claims its entry when its first word is read. Reads go out in
  // bursts that start once a burst of entries is free and stop when none is
  // left.
  logic [FIFO_DEPTH_LOG2+1:0] free;
  logic [FIFO_DEPTH_LOG2+1:0] free_next;
  logic                       has_free;
  logic                       free_last;
  logic                       exhausted;
  logic                       freed;
  logic                       bursting;
  logic                       context_ready;
  logic                       push;

  // ==========================================================================
  // Restart key
  // ==========================================================================
  // The read starts at the restart key. Its base, the iteration times the
  // period, is formed by shift and add before the first read, and an index
  // past the end of the list starts the next iteration.
  logic        seek_done;
  logic [5:0]  seek_step;
  logic [31:0] seek_multiplier;
  logic [47:0] seek_base;
  logic        restart_past;

  // The compare of the restart index with the last index is registered to
  // keep it off the enable of seek_base. It is used a clock late in the
  // last two clocks of the seek. The restart key must not change during
  // the seek, and the list of the active half has settled by then.
  always_ff @(posedge clk_sram or negedge rst_n) begin
    if (!rst_n) restart_past <= 1'b0;
    else        restart_past <= {1'b0, restart_index} > last_index;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk_sram or negedge rst_n)
    if (rst_n && !started && seek_step > 6'd32)
      assert (restart_past == ({1'b0, restart_index} > last_index))
        else $error("sched_prefetch: restart key or list changed at the end of the seek");
`endif

  always_ff @(posedge clk_sram or negedge rst_n) begin
    if (!rst_n) begin
      seek_done       <= 1'b0;
      seek_step       <= '0;
      seek_multiplier <= '0;
      seek_base       <= '0;
    end else if (!seek_done) begin
      seek_step <= seek_step + 1'b1;
      if (seek_step == '0) begin
        seek_multiplier <= restart_iteration;
        seek_base       <= '0;
      end else if (seek_step <= 6'd32) begin
        seek_multiplier <= {seek_multiplier[30:0], 1'b0};
        seek_base       <= {seek_base[46:0], 1'b0} + (seek_multiplier[31] ? period : '0);
      end else begin
        seek_done <= 1'b1;
        if (restart_past) seek_base <= seek_base + period;
      end
    end
  end

  // ==========================================================================
  // Read sequence
  // ==========================================================================
  logic [18:0] index;
  logic        word;
  logic [47:0] base;
  logic        last_event;
  logic        may_start;
  (* keep *)
  logic        start_ready;
  logic        issue;
  logic        issue_first;
  logic        second_issue;
  logic        wrap;

  // last_event is one clock behind index, which is enough because index
  // moves with a second word and is only tested with the next second word,
  // a first word later.
  always_ff @(posedge clk_sram) begin
    last_event <= {1'b0, index} == last_index;
  end

  // start_ready is kept as a net of its own, so that the first-word issue
  // stays two LUTs after flops on its long route to the busy counters.
  assign start_ready = settled & bursting & has_free & context_ready;
  assign may_start   = start_ready & ~empty_list;
  assign read_req    = word | may_start;
  assign read_addr   = single ? {index, word} : {half, index[17:0], word};
  assign issue       = read_req & read_ready;
  assign freed       = out_valid & out_pop;
  assign free_next   = free - (FIFO_DEPTH_LOG2 + 2)'(issue_first) + (FIFO_DEPTH_LOG2 + 2)'(freed);

  // has_free is derived from free, not from free_next, to keep the adder
  // out of the issue path.
  assign free_last   = free == (FIFO_DEPTH_LOG2 + 2)'(1);
  assign exhausted   = ~freed & ((~has_free) | (free_last & issue_first));
  assign issue_first = start_ready & ~empty_list & read_ready & ~word;
  assign fetched     = issue_first;

  // A second word is always requested, so its issue is word & read_ready,
  // which keeps the start conditions out of the wrap and the index step.
  // An empty list holds at its start until a switch is requested, and a
  // switch from it takes effect one period later.
  assign second_issue = word & read_ready;
  assign wrap         = (second_issue & last_event) | (settled & empty_list & switch_pending & ~single);
  assign switch_taken = wrap & switch_pending & ~single;

  always_ff @(posedge clk_sram or negedge rst_n) begin
    if (!rst_n) begin
      started  <= 1'b0;
      settled  <= 1'b0;
      half     <= 1'b0;
      index    <= '0;
      word     <= 1'b0;
      base     <= '0;
      bursting <= 1'b0;
      free     <= (FIFO_DEPTH_LOG2 + 2)'(CAPACITY);
      has_free <= 1'b1;
    end else begin
      started <= seek_done;
      settled <= started & ~wrap;
      if (!started) half <= ~single & next_half;

      if (!started) begin
        base  <= seek_base;
        index <= restart_past ? '0 : restart_index;
      end

      if (issue) word <= ~word;

      if (wrap) begin
        index <= '0;
        base  <= base + period;
        if (switch_taken) half <= next_half;
      end else if (second_issue) begin
        index <= index + 1'b1;
      end

      if (free >= (FIFO_DEPTH_LOG2 + 2)'(BURST)) bursting <= 1'b1;
      else if (!has_free)                        bursting <= 1'b0;

      free     <= free_next;
      has_free <= ~exhausted;
    end
  end

  // ==========================================================================
  // Context of the events in flight
  // ==========================================================================
  // The context is written one clock after its first word is read, which
  // takes the FIFO's count out of the issue path. At most four events are in
  // flight for the read latency, so the late write never meets a full FIFO.
  context_t context_in;
  context_t context_out;
  logic     context_push;
  logic     context_valid;
  logic     second_word;

  always_ff @(posedge clk_sram or negedge rst_n) begin
    if (!rst_n) context_push <= 1'b0;
    else        context_push <= issue_first;
  end

  always_ff @(posedge clk_sram) begin
    context_in <= '{base: base, index: index, half: half, gen: gen};
  end

  sync_fifo #(.WIDTH($bits(context_t)), .DEPTH_LOG2(3), .LUTRAM(1'b1)) u_context (
    .clk     (clk_sram),
    .rst_n   (rst_n),
    .wr_en   (context_push),
    .wr_data (context_in),
    .wr_ready(context_ready),
    .rd_en   (read_data_valid & second_word),
    .rd_data (context_out),
    .rd_valid(context_valid),
    .count   ()
  );

  // ==========================================================================
  // Event assembly
  // ==========================================================================
  logic [35:0]  position_low;
  sched_event_t assembled;
  logic         assembled_valid;

  always_ff @(posedge clk_sram or negedge rst_n) begin
    if (!rst_n) begin
      second_word     <= 1'b0;
      assembled_valid <= 1'b0;
    end else begin
      if (read_data_valid) second_word <= ~second_word;
      assembled_valid <= read_data_valid & second_word & context_valid;
    end
  end

  always_ff @(posedge clk_sram) begin
    if (read_data_valid && !second_word) position_low <= read_data;
    assembled.pos       <= context_out.base + {8'h00, read_data[3:0], position_low};
    assembled.lane      <= read_data[5:4];
    assembled.point     <= read_data[7:6];
    assembled.mask      <= read_data[17:8];
    assembled.tag       <= read_data[35:20];
    assembled.index     <= context_out.index;
    assembled.half      <= context_out.half;
    assembled.gen       <= context_out.gen;
    assembled.malformed <= |read_data[19:18];
  end

  assign push = assembled_valid;

  // ==========================================================================
  // Event FIFO
  // ==========================================================================
  sync_fifo #(.WIDTH(EVENT_BITS), .DEPTH_LOG2(FIFO_DEPTH_LOG2), .LUTRAM(1'b0)) u_events (
    .clk     (clk_sram),
    .rst_n   (rst_n),
    .wr_en   (push),
    .wr_data (assembled),
    .wr_ready(),
    .rd_en   (out_pop),
    .rd_data (out_event),
    .rd_valid(out_valid),
    .count   ()
  );

endmodule

`default_nettype wire
