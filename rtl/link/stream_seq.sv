// ============================================================================
// stream_seq.sv  Shared stream sequencer and pattern generator
// ============================================================================

`default_nettype none

// The pipeline builds two stream words a step. In 8b/10b mode the lanes
// take one word a clock from head[0]. In 128b/132b mode the builder takes
// 0, 1 or 2 words a clock and sees the next two in head[0] and head[1], and
// uhbr_take_next gives the take of the following clock. A take must follow
// at least 30 clocks of uhbr_run low after reset and 7 between streams, and
// the first take of a stream may be two words only after 8.

module stream_seq (
  input  logic                                    clk_core,
  input  logic                                    rst_core_n,
  input  logic                                    uhbr,
  input  logic                                    run_next,
  input  logic                                    stall_next,
  input  logic                                    uhbr_run,
  input  logic [1:0]                              uhbr_take,
  input  logic [1:0]                              uhbr_take_next,
  output coding_pkg::stream_sym_t [1:0][3:0][3:0] head,

  // Checkpoint for the first restart after reset, static from clk_ctrl
  input  logic                                    resume = 1'b0,
  input  logic [31:0]                             resume_frame = '0,
  input  logic [11:0]                             resume_line = '0,
  input  logic [15:0]                             resume_slot = '0,
  input  logic [8:0]                              resume_bs_count = '0,
  input  logic [15:0]                             resume_pattern = '0,

  // Table writes, clk_eth_tx
  input  logic                                    clk_eth_tx = 1'b0,
  input  logic                                    table_write = 1'b0,
  input  logic                                    table_write_bank = 1'b0,
  input  logic [9:0]                              table_write_address = '0,
  input  logic [31:0]                             table_write_data = '0,

  // Bank control
  input  logic                                    bank_load = 1'b0,
  input  logic                                    bank_load_pending = 1'b0,
  input  logic                                    bank_swap = 1'b0,
  output logic                                    bank_stream_start,
  output logic                                    bank_swap_taken,
  output logic [31:0]                             bank_swap_frame,
  output logic                                    bank_settled,

  // Place of head[0], for the checkpoints
  output logic                                    place_line_start,
  output logic                                    place_frame_start,
  output logic [31:0]                             place_frame,
  output logic [15:0]                             place_ystep,
  output logic                                    place_bank
);

  import coding_pkg::*;

  typedef enum logic [3:0] {
    CL_ZERO, CL_PIXEL, CL_PACKET, CL_FS, CL_FE, CL_BE, CL_BS, CL_SR,
    CL_VBID, CL_MVID, CL_MAUD, CL_SS, CL_SE
  } slot_class_t;

  typedef stream_sym_t [3:0][3:0] word_t;

  // Same layout as in stream_tables
  typedef struct packed {
    logic [12:0]     h_active;
    logic [11:0]     v_active;
    logic [11:0]     v_total;
    logic [15:0]     line_syms;
    logic [6:0]      tu_size;
    logic [11:0]     tu_count;
    logic [3:0][6:0] tu_head;
    logic [7:0]      mvid;
    logic [7:0]      maud;
    logic [6:0]      vbid_flags;
    logic [15:0]     xstep;
    logic [15:0]     ystep;
    logic [3:0][6:0] sdp_len;
  } table_fields_t;

  // Transfer-unit state of a word: the valid counts of the unit of its slot
  // 0 and of the next unit, the next unit's entry, the pixel bytes left
  // before it, whether it is the line's last, and whether the BS distance is
  // known
  typedef struct packed {
    logic [6:0]  now_valid;
    logic [6:0]  next_valid;
    logic [6:0]  next_entry;
    logic [11:0] next_left;
    logic        next_last;
    logic        bs_known;
  } unit_state_t;

  // Table fields and the constants derived from them
  typedef struct packed {
    logic [11:0]       v_active;
    logic [13:0]       line_cycles;
    logic [6:0]        tu_size;
    unit_state_t       unit_start;
    logic [10:0]       fetch_first;
    logic [10:0]       fetch_last;
    logic [7:0]        bs_step;
    logic [7:0]        mvid;
    logic [7:0]        maud;
    logic [6:0]        vbid_flags;
    logic [15:0]       ystep;
    logic [3:0][6:0]   sdp_len;
    logic [2:0][17:0]  line_start_d;
    logic [11:0]       v_active_prev;
    logic [11:0]       v_total_last;
    logic [11:0]       v_total_prev;
    logic [15:0][15:0] x_multiple;
    logic [4:0][15:0]  base_step;
  } table_set_t;

  logic                       advance;
  logic                       restart;
  logic [1:0][127:0]          word_data;
  logic [1:0][4:0]            p3_word_addr;
  logic                       p3_bank;
  logic [1:0][3:0][1:0][7:0]  pat_addr;
  logic [1:0][3:0][1:0][23:0] pat_data;
  logic                       load_bank;
  logic [182:0]               fields_raw;
  table_fields_t              fields;
  logic                       fetch_bank;
  logic [10:0]                fetch_index;
  logic [6:0]                 fetch_entry;

  assign fields = table_fields_t'(fields_raw);

  stream_tables u_tables (
    .clk_eth_tx    (clk_eth_tx),
    .write         (table_write),
    .write_bank    (table_write_bank),
    .write_address (table_write_address),
    .write_data    (table_write_data),
    .clk_core      (clk_core),
    .fields_bank   (load_bank),
    .fields        (fields_raw),
    .read_bank     (p3_bank),
    .word_en       (advance),
    .word_addr     (p3_word_addr),
    .word_data     (word_data),
    .pat_en        (advance),
    .pat_addr      (pat_addr),
    .pat_data      (pat_data),
    .tu_bank       (fetch_bank),
    .tu_index      (fetch_index),
    .tu_entry      (fetch_entry)
  );

  // ==========================================================================
  // Table load
  // ==========================================================================
  // The load after reset fills the shadow set and copies it to the live set
  // that the pipeline reads. A swap loads the shadow set from the other bank
  // while the stream runs, and the live set takes it at the swap.
  typedef enum logic [2:0] {
    LOAD_START, LOAD_TAKE, LOAD_DERIVE, LOAD_SETTLE, LOAD_COPY, LOAD_IDLE
  } load_state_t;

  load_state_t load_state;
  logic [3:0]  load_count;
  logic        first_load;
  logic        live_valid;
  logic        shadow_ready;
  logic        bank_select;
  logic        swap_pending;
  logic        switch_banks;
  logic        report_pending;
  logic        frame_taken;

  table_fields_t shadow_fields;
  table_set_t    shadow;
  table_set_t    live;
  logic          take_shadow;
  logic [13:0]   start_line_cycles;
  logic [17:0]   start_line_start_d [2];
  unit_state_t   start_unit;
  logic [10:0]   start_fetch_first;
  logic [10:0]   start_fetch_last;
  logic [6:0]    start_tu_size;
  logic [7:0]    start_bs_step;
  logic          start_vb;

  // The bank and pending swap come from clk_ctrl, which holds them still
  // from before the release of rst_core_n for as long as the core runs. A
  // resume continues its checkpoint's frame on the active bank and takes
  // the pending swap at the next frame start. It waits for the shadow set
  // of the swap, so that a resume in the last line can take it there.
  logic resume_load;

  assign resume_load = resume && !uhbr;
  assign load_bank   = first_load ? bank_load ^ (bank_load_pending && !resume_load) : ~bank_select;

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      load_state   <= LOAD_START;
      load_count   <= '0;
      first_load   <= 1'b1;
      live_valid   <= 1'b0;
      shadow_ready <= 1'b0;
    end else begin
      case (load_state)
        LOAD_START: load_state <= LOAD_TAKE;
        LOAD_TAKE: begin
          load_state <= LOAD_DERIVE;
          load_count <= 4'd3;
        end
        LOAD_DERIVE: begin
          load_count <= load_count - 4'd1;
          if (load_count == 4'd0) load_state <= LOAD_SETTLE;
        end
        LOAD_SETTLE: begin
          load_state   <= first_load ? LOAD_COPY : LOAD_IDLE;
          shadow_ready <= !first_load;
          if (!first_load) live_valid <= 1'b1;
        end
        LOAD_COPY: begin
          load_state <= LOAD_IDLE;
          first_load <= 1'b0;
          live_valid <= !resume_load || !swap_pending;
        end
        default:
          if (swap_pending && !shadow_ready) load_state <= LOAD_START;
      endcase
      if (switch_banks) shadow_ready <= 1'b0;
    end

  always_ff @(posedge clk_core)
    if (load_state == LOAD_START)
      shadow_fields <= fields;

  // ==========================================================================
  // Derived constants
  // ==========================================================================
  // The shadow constants follow the loader and settle in LOAD_SETTLE, the
  // unit constants in three register stages. The live set changes only at
  // a copy or a swap.
  //
  // Only units 0 and 1 of a line are derived here. The sequencer finds the
  // line's last unit on its own, so no load time depends on the unit count.
  logic [11:0] pixel_bytes;
  logic [6:0]  head_entry;
  logic [6:0]  second_entry;
  logic        first_last;
  logic [11:0] second_left;

  always_ff @(posedge clk_core) begin
    pixel_bytes  <= {shadow_fields.h_active[12:2], 1'b0} + {1'b0, shadow_fields.h_active[12:2]};
    head_entry   <= shadow_fields.tu_head[0];
    second_entry <= (shadow_fields.tu_count == 12'd1) ? shadow_fields.tu_head[0] : shadow_fields.tu_head[1];

    first_last  <= pixel_bytes <= 12'(head_entry);
    second_left <= pixel_bytes - 12'(head_entry);

    shadow.unit_start.now_valid  <= first_last ? pixel_bytes[6:0] : head_entry;
    shadow.unit_start.next_valid <= (second_left <= 12'(second_entry)) ? second_left[6:0] : second_entry;
    shadow.unit_start.next_entry <= second_entry;
    shadow.unit_start.next_left  <= second_left;
    shadow.unit_start.next_last  <= second_left <= 12'(second_entry);
    shadow.unit_start.bs_known   <= first_last;
    for (int n = 0; n < 3; n++)
      shadow.line_start_d[n] <= first_last ? 18'(4 * n) - 18'(shadow_fields.tu_size) - 18'd1 : 18'h20000;
  end

  // A line of at most 65,532 slots never carries the far distance up to 0
  always_ff @(posedge clk_core) begin
    shadow.fetch_first <= (shadow_fields.tu_count <= 12'd2) ? '0 : 11'd2;
    shadow.fetch_last  <= 11'(shadow_fields.tu_count - 12'd1);
    shadow.bs_step     <= 8'd8 - {shadow_fields.tu_size, 1'b0};
    shadow.v_active    <= shadow_fields.v_active;
    shadow.line_cycles <= shadow_fields.line_syms[15:2];
    shadow.tu_size     <= shadow_fields.tu_size;
    shadow.mvid        <= shadow_fields.mvid;
    shadow.maud        <= shadow_fields.maud;
    shadow.vbid_flags  <= shadow_fields.vbid_flags;
    shadow.ystep       <= shadow_fields.ystep;
    shadow.sdp_len     <= shadow_fields.sdp_len;
    shadow.v_active_prev <= shadow_fields.v_active - 12'd1;
    shadow.v_total_last  <= shadow_fields.v_total - 12'd1;
    shadow.v_total_prev  <= shadow_fields.v_total - 12'd2;
    for (int m = 0; m < 16; m++)
      shadow.x_multiple[m] <= (m[0] ? shadow_fields.xstep : '0) +
                              (m[1] ? {shadow_fields.xstep[14:0], 1'b0} : '0) +
                              (m[2] ? {shadow_fields.xstep[13:0], 2'b00} : '0) +
                              (m[3] ? {shadow_fields.xstep[12:0], 3'b000} : '0);
    for (int s = 0; s < 5; s++)
      shadow.base_step[s] <= (s[0] ? {shadow_fields.xstep[13:0], 2'b00} : '0) +
                             (s[1] ? {shadow_fields.xstep[12:0], 3'b000} : '0) +
                             (s[2] ? {shadow_fields.xstep[11:0], 4'b0000} : '0);

    if (take_shadow)
      live <= shadow;
  end

  // The live set takes the shadow set a clock after the decision, so its
  // wide enable starts at a flop. A restart in that clock reads the shadow
  // set directly.
  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) take_shadow <= 1'b0;
    else             take_shadow <= switch_banks || (load_state == LOAD_SETTLE && first_load);

  assign start_line_cycles     = take_shadow ? shadow.line_cycles : live.line_cycles;
  assign start_line_start_d[0] = take_shadow ? shadow.line_start_d[0] : live.line_start_d[0];
  assign start_line_start_d[1] = take_shadow ? shadow.line_start_d[1] : live.line_start_d[1];
  assign start_unit            = take_shadow ? shadow.unit_start : live.unit_start;
  assign start_fetch_first     = take_shadow ? shadow.fetch_first : live.fetch_first;
  assign start_fetch_last      = take_shadow ? shadow.fetch_last : live.fetch_last;
  assign start_tu_size         = take_shadow ? shadow.tu_size : live.tu_size;
  assign start_bs_step         = take_shadow ? shadow.bs_step : live.bs_step;
  assign start_vb              = (take_shadow ? shadow.v_active : live.v_active) == 12'd1;

  logic [11:0]       v_active;
  logic [6:0]        tu_size;
  logic [15:0]       ystep;
  logic [3:0][6:0]   sdp_len;
  logic [2:0][17:0]  line_start_d;
  logic [11:0]       v_active_prev;
  logic [11:0]       v_total_last;
  logic [11:0]       v_total_prev;
  logic [15:0][15:0] x_multiple;
  logic [4:0][15:0]  base_step;

  assign v_active      = live.v_active;
  assign tu_size       = live.tu_size;
  assign ystep         = live.ystep;
  assign sdp_len       = live.sdp_len;
  assign line_start_d  = live.line_start_d;
  assign v_active_prev = live.v_active_prev;
  assign v_total_last  = live.v_total_last;
  assign v_total_prev  = live.v_total_prev;
  assign x_multiple    = live.x_multiple;
  assign base_step     = live.base_step;

  // ==========================================================================
  // Restart, prefill and output queue
  // ==========================================================================
  // Out of STREAM the sequencer rewinds to line 0 and advances five times,
  // so the queue holds words 0 and 1 and the stages behind it words 2 to 11.
  // One more advance fills the second pair of the queue. From then on the
  // pipeline advances exactly when a pair is taken: a take of two words
  // always frees a pair, and a take of one every second time.
  typedef enum logic [1:0] {
    SEQ_WAIT, SEQ_RESTART, SEQ_FILL, SEQ_READY
  } seq_state_t;

  seq_state_t seq_state;
  seq_state_t seq_next;
  logic [2:0] fill_count;
  logic       run;
  logic       take_word;
  logic       take_word_next;
  logic [1:0] take;
  logic [1:0] take_next;
  logic       running;
  logic       consumed;
  logic       odd;
  logic       odd_next;
  logic       pop;
  logic       pop_next;
  logic       second_full;
  logic       second_full_next;
  logic       resume_first;
  logic       resuming;
  logic [13:0] skip_count;
  logic [1:0] skip_take;
  logic [1:0] skip_take_next;

  // A resume starts at slot 0 of the checkpoint's line, and the words ahead
  // of the checkpoint's slot are taken here, two a clock, before the lanes
  // take any.
  assign resuming         = resume && resume_first && !uhbr;
  assign skip_take_next   = (seq_next != SEQ_READY || !second_full_next || skip_count == '0) ? 2'd0 :
                            (skip_count == 14'd1) ? 2'd1 : 2'd2;
  assign take_word_next   = seq_next == SEQ_READY && run_next && !stall_next;
  assign take             = uhbr ? uhbr_take : (skip_take != '0) ? skip_take : {1'b0, take_word};
  assign take_next        = uhbr ? uhbr_take_next : (skip_take_next != '0) ? skip_take_next
                                                                              : {1'b0, take_word_next};
  assign running          = uhbr ? uhbr_run : run;
  assign odd_next         = odd ^ (take == 2'd1);
  assign pop              = take == 2'd2 || (take == 2'd1 && odd);
  assign pop_next         = take_next == 2'd2 || (take_next == 2'd1 && odd_next);
  assign second_full_next = second_full || (advance && seq_state == SEQ_READY);

  always_comb begin
    seq_next = seq_state;
    case (seq_state)
      SEQ_WAIT:    if (live_valid) seq_next = SEQ_RESTART;
      SEQ_RESTART: seq_next = SEQ_FILL;
      SEQ_FILL:    if (fill_count == 3'd4) seq_next = SEQ_READY;
      default:     if (!running && consumed) seq_next = SEQ_RESTART;
    endcase
  end

  assign restart = seq_state == SEQ_RESTART;

  // The enables reach every stage register and table memory, so they are
  // decided a clock ahead and driven from flops.
  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      seq_state   <= SEQ_WAIT;
      fill_count  <= '0;
      run         <= 1'b0;
      take_word   <= 1'b0;
      consumed    <= 1'b0;
      advance     <= 1'b0;
      odd         <= 1'b0;
      second_full <= 1'b0;
      resume_first <= 1'b1;
      skip_count  <= '0;
      skip_take   <= '0;
    end else begin
      if (restart) resume_first <= 1'b0;
      if (restart)                  skip_count <= resuming ? resume_slot[15:2] : '0;
      else if (skip_take_next != '0) skip_count <= skip_count - 14'(skip_take_next);
      skip_take   <= skip_take_next;
      seq_state   <= seq_next;
      fill_count  <= (seq_state == SEQ_FILL) ? fill_count + 3'd1 : '0;
      run         <= run_next;
      take_word   <= take_word_next;
      consumed    <= seq_state == SEQ_READY && (consumed || running);
      advance     <= seq_next == SEQ_FILL || (seq_next == SEQ_READY && (pop_next || !second_full_next));
      odd         <= !restart && odd_next;
      second_full <= !restart && second_full_next;
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk_core or negedge rst_core_n)
    if (rst_core_n && take != '0)
      assert (seq_state == SEQ_READY && (second_full || !pop))
        else $error("stream_seq: %0d words taken before the queue was full", take);

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (rst_core_n && seq_state == SEQ_READY && second_full)
      assert (advance == pop) else $error("stream_seq: advance without a pair taken");

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (rst_core_n && take_word_next)
      assert (skip_count == '0 && skip_take_next == '0)
        else $error("stream_seq: the lanes take while the resume skips to its slot");
`endif

  // ==========================================================================
  // P1  Line position of both words
  // ==========================================================================
  // Word 0 of a pair is at cycle p1_cycle of its line and word 1 follows
  // it. Every line is longer than 12 cycles, so a pair crosses at most one
  // line end, and a pair that does puts word 1 on the next line.
  typedef struct packed {
    logic        first;
    logic        active;
    logic        vb;
    logic        packet;
    logic [2:0]  packet_id;
    logic [4:0]  packet_first;
    logic [4:0]  packet_end;
    logic [8:0]  bs_count;
    logic [15:0] acc_line;
    logic        force_sr;
  } line_t;

  logic [13:0]              p1_cycle;
  logic                     p1_end0;      // word 0 ends its line
  logic                     p1_end1;      // word 1 ends its line
  logic                     p1_end_next;  // word 0 of the next pair ends its line
  logic [1:0]               p1_line_start;
  logic [1:0][17:0]         p1_d;
  logic signed [7:0]        p1_tu_pos [2];
  unit_state_t [1:0]        p1_unit;
  logic [1:0][6:0]          p1_tu_size;
  logic [1:0][7:0]          p1_bs_step;
  logic [1:0]               unit_cross;   // slot 0 of word k's next word is in a new unit
  logic [1:0][11:0]         cross_left;
  logic [1:0][1:0]          cross_last;
  logic [1:0][1:0][6:0]     cross_valid;
  line_t [1:0]              p1_line;
  logic                     line_end;

  assign line_end = p1_end0 || p1_end1;

  // The next line is decoded while the current one runs, so a line start
  // only copies registers.
  logic [11:0] next_y;
  logic        next_first;
  logic        next_active;
  logic        next_vb;
  logic        next_packet;
  logic [2:0]  next_packet_id;
  logic [4:0]  next_packet_first;
  logic [4:0]  next_packet_end;

  always_ff @(posedge clk_core) begin
    next_first        <= next_y == '0;
    next_active       <= next_y < v_active;
    next_vb           <= next_y >= v_active_prev && next_y <= v_total_prev;
    next_packet       <= next_y == v_active;
    next_packet_id    <= 3'd4;
    next_packet_first <= 5'd6;
    next_packet_end   <= 5'd15;
    for (int k = 0; k < 4; k++)
      if (next_y == v_active + 12'(k + 1) && sdp_len[k] != '0) begin
        next_packet       <= 1'b1;
        next_packet_id    <= 3'(k);
        next_packet_first <= 5'd5;
        next_packet_end   <= 5'd5 + 5'(sdp_len[k][6:2]);
      end
  end

  line_t line_new;
  logic  force_next;
  logic  resumed_line;
  logic  bs_skipped;

  // A resume sends the BS of its line as SR, and the BS of the next line
  // when the resumed line's BS falls in a skipped word. The BS count runs on.

  assign line_new = '{first:        next_first,
                      active:       next_active,
                      vb:           next_vb,
                      packet:       next_packet,
                      packet_id:    next_packet_id,
                      packet_first: next_packet_first,
                      packet_end:   next_packet_end,
                      bs_count:     p1_line[0].bs_count + 9'd1,
                      acc_line:     next_first ? '0 : p1_line[0].acc_line + ystep,
                      force_sr:     force_next};

  // ==========================================================================
  // Swap
  // ==========================================================================
  // A swap is taken where P1 starts the last line of a frame, a blanking
  // line without packet or pixel. Only its line length, its MVID, MAUD and
  // VB-ID flags and the reads of the line before it still need the old
  // bank, so line_minus4 and line_minus5 change at the next line end, the
  // P5 fields with the first pair of the new frame, and each pair carries
  // its bank. At a rewind the swap is taken for frame 0, and at a resume in
  // the last line with the restart.
  logic        last_line_start;
  logic        resume_last_line;
  logic [13:0] line_minus4;
  logic [13:0] line_minus5;
  logic        p1_bank;

  assign last_line_start = advance && line_end && next_y == v_total_last;
  assign switch_banks    = swap_pending && shadow_ready &&
                           (last_line_start || (restart && resume_last_line) ||
                            (seq_state == SEQ_READY && seq_next == SEQ_RESTART));

  always_ff @(posedge clk_core)
    if (seq_state == SEQ_WAIT)
      resume_last_line <= resuming && resume_line == v_total_last;

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      bank_select    <= 1'b0;
      swap_pending   <= 1'b0;
      report_pending <= 1'b0;
    end else if (load_state == LOAD_START && first_load) begin
      bank_select    <= load_bank;
      swap_pending   <= bank_swap;
      report_pending <= bank_load_pending;
      if (resume_load) begin
        swap_pending   <= bank_swap || bank_load_pending;
        report_pending <= 1'b0;
      end
    end else begin
      if (frame_taken) report_pending <= 1'b0;
      if (switch_banks) begin
        bank_select    <= ~bank_select;
        report_pending <= 1'b1;
      end
      if (bank_swap) swap_pending <= 1'b1;
      else if (switch_banks) swap_pending <= 1'b0;
    end

  always_ff @(posedge clk_core)
    if (restart || (advance && line_end)) begin
      line_minus4 <= start_line_cycles - 14'd4;
      line_minus5 <= start_line_cycles - 14'd5;
    end

  always_ff @(posedge clk_core)
    if (restart || advance)
      p1_bank <= bank_select;

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      force_next   <= 1'b0;
      resumed_line <= 1'b0;
    end else if (restart) begin
      force_next   <= 1'b0;
      resumed_line <= resuming;
    end else if (advance && line_end) begin
      force_next   <= 1'b0;
      resumed_line <= 1'b0;
    end else if (advance && resumed_line && bs_skipped)
      force_next <= 1'b1;

  // Word k goes eight slots on, or to slot 0, 4 or 8 of the next line. The
  // line flags of a resume were decoded from next_y while the sequencer
  // waited for its tables.
  always_ff @(posedge clk_core) begin
    if (seq_state == SEQ_WAIT)
      next_y <= resuming ? resume_line : '0;

    if (restart) begin
      p1_cycle      <= '0;
      p1_end0       <= 1'b0;
      p1_end1       <= 1'b0;
      p1_end_next   <= 1'b0;
      p1_line_start <= 2'b01;
      next_y        <= !resuming ? 12'd1 : (resume_line == v_total_last) ? '0 : resume_line + 12'd1;
      for (int k = 0; k < 2; k++) begin
        p1_d[k]       <= start_line_start_d[k];
        p1_tu_pos[k]  <= 8'(4 * k - 1);
        p1_unit[k]    <= start_unit;
        p1_tu_size[k] <= start_tu_size;
        p1_bs_step[k] <= start_bs_step;
        if (resuming)
          p1_line[k]  <= '{first: next_first, active: next_active, vb: next_vb, packet: next_packet,
                           packet_id: next_packet_id, packet_first: next_packet_first,
                           packet_end: next_packet_end, bs_count: resume_bs_count,
                           acc_line: resume_pattern, force_sr: 1'b1};
        else
          p1_line[k]  <= '{first: 1'b1, active: 1'b1, vb: start_vb, packet: 1'b0,
                           packet_id: 3'd4, packet_first: 5'd6, packet_end: 5'd15, bs_count: '0,
                           acc_line: '0, force_sr: 1'b0};
      end
    end else if (advance) begin
      p1_cycle      <= p1_end0 ? 14'd1 : p1_end1 ? 14'd0 : p1_cycle + 14'd2;
      p1_end0       <= p1_end_next;
      p1_end1       <= p1_cycle == line_minus4;
      p1_end_next   <= p1_cycle == line_minus5;
      p1_line_start <= {p1_end_next, p1_end1};
      if (line_end)
        next_y <= (next_y == v_total_last) ? '0 : next_y + 12'd1;

      for (int k = 0; k < 2; k++) begin
        logic [1:0]  restart_slot;
        logic        to_next;
        logic        handoff;
        logic [6:0]  entry;
        logic        last;
        logic [6:0]  valid;

        // Word 0 crosses in the advance of word 1 or in the one after it.
        // In the later case the fetch has moved on, and word 1 holds the
        // entry that word 0 needs. Both outcomes are formed ahead of the
        // crossing test.
        to_next      = line_end || (k == 1 && p1_end_next);
        restart_slot = (k == 0) ? {1'b0, p1_end0} : {p1_end0, p1_end1};
        handoff      = k == 0 && !unit_cross[1];
        entry        = handoff ? p1_unit[1].next_entry : fetch_entry;
        last         = handoff ? cross_last[k][1] : cross_last[k][0];
        valid        = handoff ? cross_valid[k][1] : cross_valid[k][0];

        if (to_next) begin
          p1_d[k]       <= line_start_d[restart_slot];
          p1_tu_pos[k]  <= 8'(4 * restart_slot - 1);
          p1_unit[k]    <= live.unit_start;
          p1_tu_size[k] <= live.tu_size;
          p1_bs_step[k] <= live.bs_step;
          p1_line[k]    <= line_new;
        end else if (unit_cross[k]) begin
          p1_tu_pos[k]             <= p1_tu_pos[k] + 8'sd8 - $signed({1'b0, p1_tu_size[k]});
          p1_unit[k].now_valid     <= p1_unit[k].next_valid;
          p1_unit[k].next_valid    <= valid;
          p1_unit[k].next_entry    <= entry;
          p1_unit[k].next_left     <= cross_left[k];
          p1_unit[k].next_last     <= last;
          p1_unit[k].bs_known      <= p1_unit[k].bs_known || p1_unit[k].next_last;
          if (!p1_unit[k].bs_known && p1_unit[k].next_last)
            p1_d[k] <= 18'($signed(p1_tu_pos[k] + $signed(p1_bs_step[k])));
          else
            p1_d[k] <= p1_d[k] + 18'd8;
        end else begin
          p1_d[k]      <= p1_d[k] + 18'd8;
          p1_tu_pos[k] <= p1_tu_pos[k] + 8'sd8;
        end
      end
    end
  end

  // The bytes left after a word's next unit change only when the word
  // crosses, at most every fourth advance, so they are registered ahead.
  // The compares against the fetched entry and against word 1's entry
  // follow from registers too.
  always_ff @(posedge clk_core)
    for (int k = 0; k < 2; k++)
      cross_left[k] <= p1_unit[k].next_left - 12'(p1_unit[k].next_entry);

  always_comb
    for (int k = 0; k < 2; k++) begin
      cross_last[k][0]  = cross_left[k] <= 12'(fetch_entry);
      cross_last[k][1]  = cross_left[k] <= 12'(p1_unit[1].next_entry);
      cross_valid[k][0] = cross_last[k][0] ? cross_left[k][6:0] : fetch_entry;
      cross_valid[k][1] = cross_last[k][1] ? cross_left[k][6:0] : p1_unit[1].next_entry;
    end

  // ==========================================================================
  // Transfer-unit table fetch
  // ==========================================================================
  // A pair spans 8 slots and a unit at least 32, so word 1 crosses into a
  // new unit at most every fourth advance. The fetch index moves with each
  // crossing of word 1 and restarts at entry 2 mod N with every line start,
  // which always moves word 1. The entry arrives two clocks after the index.
  always_comb
    for (int k = 0; k < 2; k++)
      unit_cross[k] = p1_tu_pos[k] + 8'sd8 >= $signed({1'b0, p1_tu_size[k]});

  // A swap changes the live set one clock into the last line of a frame.
  // That line still finds its BS from the old set, so each word keeps the
  // unit size of its own line, and the fetch keeps the bank of word 1's.
  logic [10:0] fetch_last;

  always_ff @(posedge clk_core)
    if (restart) begin
      fetch_index <= start_fetch_first;
      fetch_last  <= start_fetch_last;
      fetch_bank  <= bank_select;
    end else if (advance && (line_end || p1_end_next)) begin
      fetch_index <= live.fetch_first;
      fetch_last  <= live.fetch_last;
      fetch_bank  <= bank_select;
    end else if (advance && unit_cross[1])
      fetch_index <= (fetch_index == fetch_last) ? '0 : fetch_index + 11'd1;

  // Per-slot offsets, decoded a stage ahead of the class so no carry chain
  // feeds another
  logic [1:0][3:0]      p1_before;
  logic [1:0][3:0]      p1_far;
  logic [1:0][3:0][4:0] p1_near;
  logic [1:0][3:0][6:0] p1_offset;
  logic [1:0][3:0][6:0] p1_valid;
  logic [1:0][3:0]      p1_use_prev;
  logic [1:0][3:0][1:0] p1_byte;
  logic [1:0][4:0]      p1_word_addr;
  logic [1:0]           p1_bs_word;

  always_comb
    for (int k = 0; k < 2; k++) begin
      logic signed [17:0] j_base;
      logic [2:0]         j_low;

      p1_bs_word[k] = 1'b0;

      for (int i = 0; i < 4; i++) begin
        logic signed [17:0] d;
        logic signed [7:0]  pos;
        logic               wrap;

        d    = $signed(p1_d[k]) + 18'(i);
        pos  = p1_tu_pos[k] + 8'(i);
        wrap = pos >= $signed({1'b0, p1_tu_size[k]});

        p1_before[k][i] = d < 0;
        p1_far[k][i]    = d[17:5] != '0;
        p1_near[k][i]   = d[4:0];
        p1_offset[k][i] = wrap ? 7'(pos - $signed({1'b0, p1_tu_size[k]})) : pos[6:0];
        p1_valid[k][i]  = wrap ? p1_unit[k].next_valid : p1_unit[k].now_valid;
        p1_bs_word[k]   = p1_bs_word[k] || d == 0;
      end

      // Packet byte window over this word and the one before it
      j_base = $signed(p1_d[k]) - 18'(p1_line[k].packet_first);
      for (int i = 0; i < 4; i++) begin
        j_low             = {1'b0, j_base[1:0]} + 3'(i);
        p1_byte[k][i]     = j_low[1:0];
        p1_use_prev[k][i] = !j_low[2] && j_base[1:0] != '0;
      end
      p1_word_addr[k] = {p1_line[k].packet_id, 2'((j_base >>> 2) + 18'(j_base[1:0] != '0))};
    end

  // Word k of the resumed line is at line cycle p1_cycle + k
  assign bs_skipped = (p1_bs_word[0] && p1_cycle < resume_slot[15:2]) ||
                      (p1_bs_word[1] && {1'b0, p1_cycle} + 15'd1 < {1'b0, resume_slot[15:2]});

  // ==========================================================================
  // P2  Slot classes
  // ==========================================================================
  logic [1:0][3:0]      p2_before;
  logic [1:0][3:0]      p2_far;
  logic [1:0][3:0][4:0] p2_near;
  logic [1:0][3:0][6:0] p2_offset;
  logic [1:0][3:0][6:0] p2_valid;
  logic [1:0]           p2_line_start;
  logic [1:0]           p2_active;
  logic [1:0]           p2_sr;
  logic [1:0]           p2_packet;
  logic [1:0][4:0]      p2_packet_first;
  logic [1:0][4:0]      p2_packet_end;
  logic [1:0][15:0]     p2_acc_line;
  logic [1:0][3:0]      p2_use_prev;
  logic [1:0][3:0][1:0] p2_byte;
  logic [1:0]           p2_vb;
  logic [1:0][4:0]      p2_word_addr;
  logic                 p2_bank;
  logic [1:0]           p2_frame_start;

  always_ff @(posedge clk_core)
    if (advance) begin
      p2_bank       <= p1_bank;
      for (int k = 0; k < 2; k++)
        p2_frame_start[k] <= p1_line_start[k] && p1_line[k].first;
      p2_before     <= p1_before;
      p2_far        <= p1_far;
      p2_near       <= p1_near;
      p2_offset     <= p1_offset;
      p2_valid      <= p1_valid;
      p2_line_start <= p1_line_start;
      p2_use_prev   <= p1_use_prev;
      p2_byte       <= p1_byte;
      p2_word_addr  <= p1_word_addr;
      for (int k = 0; k < 2; k++) begin
        p2_active[k]       <= p1_line[k].active;
        p2_sr[k]           <= p1_line[k].bs_count == '0 || p1_line[k].force_sr;
        p2_packet[k]       <= p1_line[k].packet;
        p2_packet_first[k] <= p1_line[k].packet_first;
        p2_packet_end[k]   <= p1_line[k].packet_end;
        p2_acc_line[k]     <= p1_line[k].acc_line;
        p2_vb[k]           <= p1_line[k].vb;
      end
    end

  slot_class_t [1:0][3:0] p2_class;
  logic [1:0][3:0]        p2_pixel;
  logic [1:0][2:0]        p2_count;

  always_comb
    for (int k = 0; k < 2; k++) begin
      p2_count[k] = '0;
      for (int i = 0; i < 4; i++) begin
        p2_pixel[k][i] = p2_before[k][i] && p2_active[k] && !(p2_line_start[k] && i == 0) &&
                         p2_offset[k][i] < p2_valid[k][i];
        p2_count[k]    = p2_count[k] + 3'(p2_pixel[k][i]);

        if (p2_before[k][i]) begin
          if (!p2_active[k])
            p2_class[k][i] = CL_ZERO;
          else if (p2_line_start[k] && i == 0)
            p2_class[k][i] = CL_BE;
          else if (p2_offset[k][i] < p2_valid[k][i])
            p2_class[k][i] = CL_PIXEL;
          else if (p2_offset[k][i] == tu_size - 7'd1)
            p2_class[k][i] = CL_FE;
          else if (p2_offset[k][i] == p2_valid[k][i])
            p2_class[k][i] = CL_FS;
          else
            p2_class[k][i] = CL_ZERO;
        end else if (p2_far[k][i])
          p2_class[k][i] = CL_ZERO;
        else if (p2_near[k][i] == 5'd0)
          p2_class[k][i] = p2_sr[k] ? CL_SR : CL_BS;
        else if (p2_near[k][i] == 5'd1)
          p2_class[k][i] = CL_VBID;
        else if (p2_near[k][i] == 5'd2)
          p2_class[k][i] = CL_MVID;
        else if (p2_near[k][i] == 5'd3)
          p2_class[k][i] = CL_MAUD;
        else if (!p2_packet[k])
          p2_class[k][i] = CL_ZERO;
        else if (p2_near[k][i] < p2_packet_first[k])
          p2_class[k][i] = CL_SS;
        else if (p2_near[k][i] < p2_packet_end[k])
          p2_class[k][i] = CL_PACKET;
        else if (p2_near[k][i] == p2_packet_end[k])
          p2_class[k][i] = CL_SE;
        else
          p2_class[k][i] = CL_ZERO;
      end
    end

  // ==========================================================================
  // P3  Pixel bytes and pattern addresses
  // ==========================================================================
  slot_class_t [1:0][3:0] p3_class;
  logic [1:0][3:0]        p3_pixel;
  logic [1:0][2:0]        p3_count;
  logic [1:0][3:0]        p3_use_prev;
  logic [1:0][3:0][1:0]   p3_byte;
  logic [1:0]             p3_vb;
  logic [1:0]             p3_frame_start;
  logic                   p3_start1;
  logic [1:0]             p3_line_start;
  logic [15:0]            p3_acc1;
  logic [1:0]             p3_phase;
  logic [15:0]            p3_base;

  always_ff @(posedge clk_core)
    if (advance) begin
      p3_class     <= p2_class;
      p3_pixel     <= p2_pixel;
      p3_count     <= p2_count;
      p3_use_prev  <= p2_use_prev;
      p3_byte      <= p2_byte;
      p3_vb        <= p2_vb;
      p3_word_addr <= p2_word_addr;
      p3_bank      <= p2_bank;
      p3_frame_start <= p2_frame_start;
      p3_start1    <= p2_line_start[1];
      p3_line_start <= p2_line_start;
      p3_acc1      <= p2_acc_line[1];
    end

  // Lane L carries pixels 4m + L as R, G, B. A word holds at most four
  // pixel bytes, so they belong to pixel m of the word's first byte or
  // m + 1. p3_phase and p3_base belong to word 0, and word 1 starts where
  // word 0 ends unless it starts a line. The sums behind word 1 and the
  // next base are formed for every step count and picked late, so the
  // adders stay off the phase chain.
  logic [1:0][1:0]       word_phase;
  logic [1:0][1:0]       pixel_step;
  logic [1:0]            phase_next;
  logic [1:0]            shift1;
  logic [2:0]            base_pick;
  logic [15:0]           base1;
  logic [4:0][15:0]      base_sum;
  logic [3:0][3:0][15:0] pixel_sum;
  logic [1:0][3:0]       p3_second;
  logic [1:0][3:0][1:0]  p3_colour;

  function automatic logic [3:0] phase_sum(logic [1:0] phase, logic [2:0] count);
    logic [2:0] total;
    logic [1:0] step;
    total = {1'b0, phase} + count;
    step  = (total >= 3'd6) ? 2'd2 : (total >= 3'd3) ? 2'd1 : 2'd0;
    return {step, 2'(total - 3'(step) * 3'd3)};
  endfunction

  always_comb begin
    logic [1:0] phase_after0;
    {pixel_step[0], phase_after0} = phase_sum(p3_phase, p3_count[0]);
    word_phase[0]                 = p3_phase;
    word_phase[1]                 = p3_start1 ? 2'd0 : phase_after0;
    {pixel_step[1], phase_next}   = phase_sum(word_phase[1], p3_count[1]);

    base1     = p3_start1 ? p3_acc1 : p3_base;
    shift1    = p3_start1 ? 2'd0 : pixel_step[0];
    base_pick = 3'(shift1) + 3'(pixel_step[1]);
    for (int n = 0; n < 5; n++)
      base_sum[n] = base1 + base_step[n];

    for (int k = 0; k < 2; k++) begin
      logic [2:0] count;
      count = '0;
      for (int i = 0; i < 4; i++) begin
        logic [2:0] q;
        q = {1'b0, word_phase[k]} + count;
        p3_second[k][i] = q >= 3'd3;
        p3_colour[k][i] = 2'(p3_second[k][i] ? q - 3'd3 : q);
        count = count + 3'(p3_pixel[k][i]);
      end
    end

    for (int lane = 0; lane < 4; lane++) begin
      for (int j = 0; j < 4; j++)
        pixel_sum[lane][j] = base1 + x_multiple[lane + 4 * j];
      for (int e = 0; e < 2; e++) begin
        pat_addr[0][lane][e] = 8'((p3_base + x_multiple[lane + 4 * e]) >> 8);
        pat_addr[1][lane][e] = pixel_sum[lane][2'(e) + shift1][15:8];
      end
    end
  end

  always_ff @(posedge clk_core)
    if (advance) begin
      if (p2_line_start[0]) begin
        p3_phase <= '0;
        p3_base  <= p2_acc_line[0];
      end else begin
        p3_phase <= phase_next;
        p3_base  <= base_sum[base_pick];
      end
    end

  // ==========================================================================
  // P4  Table reads
  // ==========================================================================
  slot_class_t [1:0][3:0] p4_class;
  logic [1:0][3:0]        p4_use_prev;
  logic [1:0][3:0][1:0]   p4_byte;
  logic [1:0][3:0]        p4_second;
  logic [1:0][3:0][1:0]   p4_colour;
  logic [1:0]             p4_vb;
  logic [1:0]             p4_frame_start;
  logic [1:0]             p4_line_start;

  always_ff @(posedge clk_core)
    if (advance) begin
      p4_frame_start <= p3_frame_start;
      p4_line_start  <= p3_line_start;
      p4_class    <= p3_class;
      p4_use_prev <= p3_use_prev;
      p4_byte     <= p3_byte;
      p4_second   <= p3_second;
      p4_colour   <= p3_colour;
      p4_vb       <= p3_vb;
    end

  // ==========================================================================
  // P5  Symbol assembly
  // ==========================================================================
  // The memory outputs are registered before the byte select, because the
  // block RAM clock-to-output alone takes half the cycle.
  slot_class_t [1:0][3:0]     p5_class;
  logic [1:0][3:0]            p5_use_prev;
  logic [1:0][3:0][1:0]       p5_byte;
  logic [1:0][3:0]            p5_second;
  logic [1:0][3:0][1:0]       p5_colour;
  logic [1:0]                 p5_vb;
  logic [1:0][3:0][1:0][23:0] p5_pat;
  logic [1:0][127:0]          p5_word;
  logic [127:0]               p5_word_prev;
  logic [1:0]                 p5_frame_start;
  logic [1:0]                 p5_line_start;
  logic [7:0]                 p5_mvid;
  logic [7:0]                 p5_maud;
  logic [6:0]                 p5_vbid_flags;

  // A resume that starts inside a frame takes the frame's fields with its
  // first word, because no frame start has set them.
  logic resume_fields;

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n)  resume_fields <= 1'b0;
    else if (restart) resume_fields <= resuming;
    else if (advance) resume_fields <= 1'b0;

  always_ff @(posedge clk_core)
    if (advance) begin
      p5_frame_start <= p4_frame_start;
      p5_line_start  <= p4_line_start;
      if (p4_frame_start != '0 || resume_fields) begin
        p5_mvid       <= live.mvid;
        p5_maud       <= live.maud;
        p5_vbid_flags <= live.vbid_flags;
      end
      p5_class     <= p4_class;
      p5_use_prev  <= p4_use_prev;
      p5_byte      <= p4_byte;
      p5_second    <= p4_second;
      p5_colour    <= p4_colour;
      p5_vb        <= p4_vb;
      p5_pat       <= pat_data;
      p5_word      <= word_data;
      p5_word_prev <= p5_word[1];
    end

  word_t [1:0] assembled;

  always_comb
    for (int k = 0; k < 2; k++)
      for (int lane = 0; lane < 4; lane++)
        for (int i = 0; i < 4; i++) begin
          logic [23:0]  colour;
          logic [127:0] word;

          colour = p5_pat[k][lane][p5_second[k][i]];
          word   = !p5_use_prev[k][i] ? p5_word[k] : (k == 0) ? p5_word_prev : p5_word[0];

          assembled[k][lane][i] = '0;
          case (p5_class[k][i])
            CL_PIXEL: begin
              assembled[k][lane][i].pixel = 1'b1;
              assembled[k][lane][i].data  = (p5_colour[k][i] == 2'd0) ? colour[23:16] :
                                            (p5_colour[k][i] == 2'd1) ? colour[15:8] : colour[7:0];
            end
            CL_PACKET: assembled[k][lane][i].data = word[32 * lane + 8 * p5_byte[k][i] +: 8];
            CL_VBID:   assembled[k][lane][i].data = {p5_vbid_flags, p5_vb[k]};
            CL_MVID:   assembled[k][lane][i].data = p5_mvid;
            CL_MAUD:   assembled[k][lane][i].data = p5_maud;
            CL_FS:     assembled[k][lane][i] = '{k: 1'b1, data: SYM_FS, pixel: 1'b0};
            CL_FE:     assembled[k][lane][i] = '{k: 1'b1, data: SYM_FE, pixel: 1'b0};
            CL_BE:     assembled[k][lane][i] = '{k: 1'b1, data: SYM_BE, pixel: 1'b0};
            CL_BS:     assembled[k][lane][i] = '{k: 1'b1, data: SYM_BS, pixel: 1'b0};
            CL_SR:     assembled[k][lane][i] = '{k: 1'b1, data: SYM_SR, pixel: 1'b0};
            CL_SS:     assembled[k][lane][i] = '{k: 1'b1, data: SYM_SS, pixel: 1'b0};
            CL_SE:     assembled[k][lane][i] = '{k: 1'b1, data: SYM_SE, pixel: 1'b0};
            default:   ;
          endcase
        end

  // ==========================================================================
  // Output queue
  // ==========================================================================
  // The fifth advance of the prefill writes the first pair, and the advance
  // after it the second.
  word_t [1:0][1:0]  queue;
  logic [1:0][1:0]   queue_start;
  logic [1:0][1:0]   queue_line;
  logic [1:0]        head_start;

  always_ff @(posedge clk_core)
    if (advance) begin
      if (seq_state == SEQ_FILL) begin
        queue[0]       <= assembled;
        queue_start[0] <= p5_frame_start;
        queue_line[0]  <= p5_line_start;
      end else if (!second_full) begin
        queue[1]       <= assembled;
        queue_start[1] <= p5_frame_start;
        queue_line[1]  <= p5_line_start;
      end else begin
        queue[0]       <= queue[1];
        queue[1]       <= assembled;
        queue_start[0] <= queue_start[1];
        queue_start[1] <= p5_frame_start;
        queue_line[0]  <= queue_line[1];
        queue_line[1]  <= p5_line_start;
      end
    end

  assign head[0]       = odd ? queue[0][1] : queue[0][0];
  assign head[1]       = odd ? queue[1][0] : queue[0][1];
  assign head_start[0] = odd ? queue_start[0][1] : queue_start[0][0];
  assign head_start[1] = odd ? queue_start[1][0] : queue_start[0][1];

  assign place_line_start  = odd ? queue_line[0][1] : queue_line[0][0];
  assign place_frame_start = head_start[0];
  assign place_ystep       = live.ystep;
  assign place_bank        = bank_select;

  // ==========================================================================
  // Frame count and bank reports
  // ==========================================================================
  // A frame starts when its first word leaves the head, on all lanes or in
  // the builder at once. The swap is reported with the first frame start
  // built from the new bank, after the last read of the old one. SETTLING
  // covers eight checkpoints after it: 1,024 stream cycles in 8b/10b mode,
  // 192 stream words (eight FEC blocks of 24) in 128b/132b mode.
  logic        fresh;
  logic [31:0] frame_count;
  logic [31:0] frame_next;
  logic        settle_run;
  logic [10:0] settle_count;
  logic [10:0] settle_step;
  logic [10:0] settle_end;

  assign frame_taken = skip_take == '0 && ((take != '0 && head_start[0]) || (take == 2'd2 && head_start[1]));
  assign frame_next  = fresh ? '0 : frame_count + 32'd1;
  assign place_frame = head_start[0] ? frame_next : frame_count;
  assign settle_step = uhbr ? 11'(take) : 11'(run);
  assign settle_end  = uhbr ? 11'd192 : 11'd1024;

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      fresh             <= 1'b1;
      frame_count       <= '0;
      settle_run        <= 1'b0;
      settle_count      <= '0;
      bank_stream_start <= 1'b0;
      bank_swap_taken   <= 1'b0;
      bank_swap_frame   <= '0;
      bank_settled      <= 1'b0;
    end else begin
      bank_stream_start <= frame_taken && fresh;
      bank_swap_taken   <= frame_taken && report_pending;
      bank_settled      <= 1'b0;
      // A resume that starts on a frame start counts up to its own frame,
      // which wraps to 0 at the first one. A resume is never a fresh stream.
      if (restart && !resuming) fresh <= 1'b1;
      if (restart && resuming) begin
        fresh       <= 1'b0;
        frame_count <= (resume_line == '0 && resume_slot == '0) ? resume_frame - 32'd1 : resume_frame;
      end
      if (frame_taken) begin
        fresh       <= 1'b0;
        frame_count <= frame_next;
      end
      if (frame_taken && report_pending) begin
        bank_swap_frame <= frame_next;
        settle_run      <= 1'b1;
        settle_count    <= '0;
      end else if (settle_run) begin
        settle_count <= settle_count + settle_step;
        if (settle_count + settle_step >= settle_end) begin
          settle_run   <= 1'b0;
          bank_settled <= 1'b1;
        end
      end
    end

endmodule

`default_nettype wire
