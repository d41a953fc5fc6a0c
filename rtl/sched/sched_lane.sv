// ============================================================================
// sched_lane.sv  Lane queue and injection timing of one lane
// ============================================================================

`default_nettype none

module sched_lane #(
  parameter int QUEUE_DEPTH_LOG2 = 9
) (
  input  logic                     clk_core,
  input  logic                     rst_core_n,
  input  logic                     rst_n,

  input  logic                     uhbr,
  input  dp_pkg::link_state_t      state,
  input  logic                     step,

  // Restart point, static from clk_ctrl, and the mark copy in clk_core
  input  logic [47:0]              restart_position,
  input  sched_pkg::fetch_key_t    restart_key,
  input  sched_pkg::fetch_key_t    mark_key,

  input  logic                     push,
  input  dp_pkg::sched_event_t     push_event,
  output logic                     push_ready,

  output dp_pkg::uhbr_inj_t        inj,
  output sched_pkg::sched_retire_t retire,
  input  logic                     retire_ready,
  output logic [31:0]              late_count,
  output logic [31:0]              malformed_count,

  // Keys of the head and of the last event that left
  output sched_pkg::fetch_key_t    head_key,
  output sched_pkg::fetch_key_t    last_key
);

  import dp_pkg::*;
  import sched_pkg::*;

  // ==========================================================================
  // Lane position
  // ==========================================================================
  // next_position is the first position of the next word sampled with
  // STREAM, or in 128b/132b mode of the next stream step of two blocks.
  // That word is decided in the following clock and injected in the one
  // after. The count runs on the core reset alone, so a flush of the path
  // keeps the stream's position. It starts at the restart position, which
  // is 0 for a fresh stream.
  logic        advance;
  logic        due;
  logic        loaded;
  logic [5:0]  width;
  logic [47:0] next_position;

  assign advance = state == LINK_STREAM && (!uhbr || step);
  assign width   = uhbr ? 6'd34 : 6'd4;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      next_position <= '0;
      due           <= 1'b0;
      loaded        <= 1'b0;
    end else begin
      due    <= advance;
      loaded <= 1'b1;
      if (!loaded)      next_position <= restart_position;
      else if (advance) next_position <= next_position + 48'(width);
    end
  end

  // ==========================================================================
  // Lane queue
  // ==========================================================================
  sched_event_t head;
  logic         head_valid;
  logic         pop;

  sync_fifo #(.WIDTH($bits(sched_event_t)), .DEPTH_LOG2(QUEUE_DEPTH_LOG2), .LUTRAM(1'b0)) u_queue (
    .clk     (clk_core),
    .rst_n   (rst_n),
    .wr_en   (push),
    .wr_data (push_event),
    .wr_ready(push_ready),
    .rd_en   (pop),
    .rd_data (head),
    .rd_valid(head_valid),
    .count   ()
  );

  // ==========================================================================
  // Position compare, one clock ahead
  // ==========================================================================
  // The head is compared with the word sampled in this clock so that the
  // 48-bit subtraction ends in a register. The result is used only when
  // that word is decided in the next clock, and it is void in the clock
  // after the head changes.
  logic [48:0] distance;
  logic        at_position;
  logic        gone_by;
  logic        below_mark;
  logic        compared;
  logic [5:0]  slot;
  logic        key_not_above;

  assign distance = {1'b0, head.pos} - {1'b0, next_position};

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      at_position <= 1'b0;
      gone_by     <= 1'b0;
      below_mark  <= 1'b0;
      compared    <= 1'b0;
      slot        <= '0;
    end else begin
      at_position <= !distance[48] && distance[47:6] == '0 && distance[5:0] < width;
      gone_by     <= distance[48];
      below_mark  <= mark_key.valid && key_not_above;
      compared    <= head_valid & ~pop;
      slot        <= distance[5:0];
    end
  end

  // ==========================================================================
  // Decision
  // ==========================================================================
  // Issued and malformed events leave in their own cycle, and the next head
  // is decided a cycle later at the earliest. An event not above the highest
  // handled position has therefore always gone by and needs no compare of
  // its own.
  //
  // The head is held while the event log cannot take its entry, because an
  // event without an entry would never be logged. Once its position has
  // gone by it leaves as LATE. The retirement reaches the log two clocks
  // after the decision, and no other leaves in between, so the room seen
  // at the decision is still there.
  //
  // After a resume, an event whose fetch key is not above the lane's mark
  // was logged before the stop and leaves without an entry. It leaves in
  // STREAM like the others, so the first checkpoint still holds its key.
  logic        primed;
  logic        popped;
  logic        previous_valid;
  logic [31:0] previous_iteration;
  logic [18:0] previous_index;
  logic [31:0] head_iteration;

  logic decided;
  logic drop;
  logic late;
  logic malformed;
  logic issue;

  assign drop      = head_valid & compared & due & below_mark;
  assign decided   = head_valid & compared & due & retire_ready & ~below_mark;
  assign late      = decided & gone_by;
  assign malformed = decided & at_position & head.malformed;
  assign issue     = decided & at_position & ~head.malformed;
  assign pop       = late | malformed | issue | drop;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      inj    <= '0;
      retire <= '0;
    end else begin
      inj.valid <= issue;
      inj.slot  <= slot;
      inj.point <= point_t'({1'b0, head.point});
      inj.mask  <= head.mask;
      inj.id    <= head.index[3:0];

      retire.valid      <= late | malformed | issue;
      retire.issued     <= issue;
      retire.status     <= late ? STATUS_LATE : malformed ? STATUS_MALFORMED : STATUS_APPLIED;
      retire.iteration  <= head_iteration;
      retire.event_data <= head;
    end
  end

  // ==========================================================================
  // Fetch keys
  // ==========================================================================
  // The list is the same in every iteration, so an index not above the one
  // that left last starts the next iteration. The path starts at the
  // restart key, as if the event before it had left.
  logic index_wraps;

  assign index_wraps    = previous_valid && head.index <= previous_index;
  assign head_iteration = index_wraps ? previous_iteration + 1'b1 : previous_iteration;
  assign head_key       = '{valid: head_valid, iteration: head_iteration, index: head.index};

  // Mark compare
  // The head's iteration is the previous one or the one after, so the
  // previous iteration is compared with the mark's and with the one before
  // it in parallel with the index compares, and the wrap picks the result.
  // The mark changes only while the path is in reset.
  logic [31:0] mark_before;
  logic        mark_after_first;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      mark_before      <= '0;
      mark_after_first <= 1'b0;
    end else begin
      mark_before      <= mark_key.iteration - 1'b1;
      mark_after_first <= mark_key.iteration != '0;
    end
  end

  always_comb begin
    logic index_not_above;
    index_not_above = head.index <= mark_key.index;
    if (index_wraps)
      key_not_above = mark_after_first && (previous_iteration < mark_before ||
                      (previous_iteration == mark_before && index_not_above));
    else
      key_not_above = previous_iteration < mark_key.iteration ||
                      (previous_iteration == mark_key.iteration && index_not_above);
  end
  assign last_key       = '{valid: popped, iteration: previous_iteration, index: previous_index};

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      primed             <= 1'b0;
      popped             <= 1'b0;
      previous_valid     <= 1'b0;
      previous_iteration <= '0;
      previous_index     <= '0;
    end else if (!primed) begin
      primed             <= 1'b1;
      previous_valid     <= restart_key.valid && restart_key.index != '0;
      previous_iteration <= restart_key.iteration;
      previous_index     <= restart_key.index - 19'd1;
    end else if (pop) begin
      popped             <= 1'b1;
      previous_valid     <= 1'b1;
      previous_iteration <= head_iteration;
      previous_index     <= head.index;
    end
  end

  // ==========================================================================
  // Retirement counters
  // ==========================================================================
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      late_count      <= '0;
      malformed_count <= '0;
    end else begin
      if (late)      late_count      <= late_count + 1'b1;
      if (malformed) malformed_count <= malformed_count + 1'b1;
    end
  end

endmodule

`default_nettype wire
