// ============================================================================
// host_pipe.sv  Request pipeline with sequence state and replay
// ============================================================================

`default_nettype none

module host_pipe (
  input  logic                  clk_eth_tx,
  input  logic                  rst_eth_tx_n,

  // Request FIFO
  input  logic                  request_valid,
  input  logic [1:0]            request_slot,
  output logic                  request_pop,
  output logic [10:0]           store_address,
  input  logic [31:0]           store_data,
  output logic                  slot_release,
  output logic [1:0]            slot_release_slot,

  // Control domain requests
  output logic                  ctrl_req,
  output host_pkg::ctrl_kind_t  ctrl_kind,
  output logic [11:0]           ctrl_address,
  output logic [31:0]           ctrl_wdata,
  input  logic                  ctrl_ack,
  input  logic [31:0]           ctrl_rdata,

  // Table write port
  output logic                  table_valid,
  output logic                  table_bank,
  output logic [9:0]            table_address,
  output logic [31:0]           table_data,
  input  logic                  table_ready,

  // Schedule write FIFO
  output logic                  sched_valid,
  output logic [19:0]           sched_address,
  output logic [35:0]           sched_data,
  output logic                  sched_last,
  input  logic                  sched_ready,
  input  logic                  sched_done,
  input  logic                  sched_path_up,

  // Log stream control
  output logic                  log_start,
  output logic                  log_stop,
  output logic [47:0]           log_mac,
  output logic [31:0]           log_ip,
  output logic [15:0]           log_port,
  input  logic [31:0]           log_sequence,

  // Transmit jobs
  output logic                  job_valid,
  output host_pkg::job_t        job,
  input  logic                  job_take,
  input  logic                  job_done,
  input  logic [8:0]            buffer_read_address,
  output logic [31:0]           buffer_read_data
);

  import host_pkg::*;

  typedef struct packed {
    logic [1:0]  slot;
    logic [7:0]  version;
    logic [7:0]  opcode;
    logic [15:0] seq;
    logic [15:0] length;
    logic [31:0] arg;
    logic [31:0] crc;
    logic [10:0] bytes;
    logic [47:0] mac;
    logic [31:0] ip;
    logic [15:0] port;
  } request_t;

  typedef enum logic [1:0] {
    CLASS_NEW,
    CLASS_DUPLICATE,
    CLASS_BUILT
  } class_t;

  typedef enum logic [4:0] {
    XS_IDLE,
    XS_WAIT,
    XS_CHECK,
    XS_EVENTS,
    XS_SUMS,
    XS_LIMITS,
    XS_RULE,
    XS_DECIDE,
    XS_READ,
    XS_WRITE_QUERY,
    XS_WRITE,
    XS_TABLE_QUERY,
    XS_TABLE,
    XS_SCHED_QUERY,
    XS_SCHED,
    XS_SCHED_WAIT,
    XS_SCHED_RESTART,
    XS_SWAP,
    XS_BANK_STATUS,
    XS_REPLY,
    XS_FINISH,
    XS_DONE
  } execute_state_t;

  // ==========================================================================
  // Sequence state
  // ==========================================================================
  // next_seq is LAST_SEQ + 1, kept beside it.
  logic [15:0] last_seq;
  logic [15:0] next_seq;
  logic [31:0] last_crc;
  logic        cache_valid;
  logic        cache_ptr;

  // ==========================================================================
  // Stage registers
  // ==========================================================================
  logic           d_valid;
  request_t       d_request;

  logic           x_valid;
  class_t         x_class;
  request_t       x_request;
  logic [7:0]     x_built_status;
  logic [15:0]    x_expect;
  logic [7:0]     x_flags;
  logic [15:0]    x_seq_next;
  execute_state_t x_state;
  logic           x_done;
  logic           x_buffer;

  logic           c_valid;
  class_t         c_class;
  logic           c_buffer;
  logic [15:0]    c_seq;
  logic [15:0]    c_seq_next;
  logic [31:0]    c_crc;
  logic [7:0]     c_opcode;
  logic [7:0]     c_status;
  logic [7:0]     c_flags;
  logic [15:0]    c_expect;
  logic [47:0]    c_mac;
  logic [31:0]    c_ip;
  logic [15:0]    c_port;

  logic [1:0]      job_count;
  logic            queue_full;
  logic [1:0][1:0] readers;

  // ==========================================================================
  // Interlocks
  // ==========================================================================
  // Decode stall: D reads the sequence state that C writes two stages
  // later, so it holds while a new request sits in X or C. Buffer stall: X
  // starts a new request only when no job reads the buffer it will write.
  // Queue stall: C holds while the job queue is full.
  logic commit;
  logic commit_new;
  logic c_free;
  logic x_move;
  logic x_free;
  logic new_ahead;
  logic d_move;

  // A stage takes a request only when it is empty at the start of the
  // cycle, so every hand-off is decided from registers alone.
  assign commit     = c_valid & ~queue_full;
  assign commit_new = commit & (c_class == CLASS_NEW);
  assign c_free     = ~c_valid;
  assign x_move     = x_valid & x_done & c_free;
  assign x_free     = ~x_valid;
  assign new_ahead  = (x_valid & x_class == CLASS_NEW) | (c_valid & c_class == CLASS_NEW);
  assign d_move     = d_valid & x_free & ~new_ahead;

  // ==========================================================================
  // Slot read port
  // ==========================================================================
  // The read address is registered and the RAM reads through its output
  // register, so a word arrives three cycles after its read was decided. X's payload reads go first and the loader takes the
  // other cycles.
  logic        fetch_issue;
  logic        load_issue;
  logic [10:0] fetch_address;
  logic [8:0]  load_word;
  logic        load_busy;
  logic [2:0]  load_step;

  always_comb begin
    unique case (load_step)
      3'd0:    load_word = 9'd0;
      3'd1:    load_word = 9'd1;
      3'd2:    load_word = 9'd2;
      3'd3:    load_word = SLOT_CRC;
      3'd4:    load_word = SLOT_BYTES;
      3'd5:    load_word = SLOT_MAC_HI;
      3'd6:    load_word = SLOT_MAC_LO;
      default: load_word = SLOT_IP;
    endcase
  end

  assign load_issue = load_busy & ~fetch_issue;

  always_ff @(posedge clk_eth_tx or negedge rst_eth_tx_n) begin
    if (!rst_eth_tx_n) store_address <= '0;
    else store_address <= fetch_issue ? fetch_address : {request_slot, load_word};
  end

  // ==========================================================================
  // Request loader
  // ==========================================================================
  // The header words and the frame's own fields are read from the slot at
  // the head of the request FIFO. A frame lost to a FIFO reset while it
  // loads is dropped.
  logic [2:0]      load_flight;
  logic [2:0][2:0] load_flight_step;
  logic            staged;
  request_t        stage;
  logic            d_load;

  // The FIFO is popped in the cycle after the load, and the loader waits
  // for it before it looks at the next head.
  assign d_load = staged & request_valid & ~d_valid;

  always_ff @(posedge clk_eth_tx or negedge rst_eth_tx_n) begin
    if (!rst_eth_tx_n) begin
      request_pop      <= 1'b0;
      load_busy        <= 1'b0;
      load_step        <= '0;
      load_flight      <= '0;
      load_flight_step <= '0;
      staged           <= 1'b0;
      stage            <= '0;
    end else begin
      request_pop      <= d_load;
      load_flight      <= {load_flight[1:0], load_issue};
      load_flight_step <= {load_flight_step[1:0], load_step};

      if (load_issue) begin
        load_step <= load_step + 3'd1;
        if (load_step == 3'd7) load_busy <= 1'b0;
      end

      if (load_flight[2]) begin
        unique case (load_flight_step[2])
          3'd0:    {stage.version, stage.opcode} <= store_data[15:0];
          3'd1:    {stage.seq, stage.length}     <= store_data;
          3'd2:    stage.arg                     <= store_data;
          3'd3:    stage.crc                     <= store_data;
          3'd4:    stage.bytes                   <= store_data[10:0];
          3'd5:    stage.mac[47:16]              <= store_data;
          3'd6:    {stage.mac[15:0], stage.port} <= store_data;
          default: begin
            stage.ip <= store_data;
            staged   <= 1'b1;
          end
        endcase
      end

      if (!load_busy && !staged && !request_pop && !d_load && load_flight == '0 && request_valid) begin
        load_busy  <= 1'b1;
        load_step  <= '0;
        stage.slot <= request_slot;
      end

      if (d_load) staged <= 1'b0;

      if (!request_valid) begin
        load_busy   <= 1'b0;
        load_flight <= '0;
        staged      <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Decode
  // ==========================================================================
  // The comparisons with the sequence state are registered. Each is made
  // both against the state and against the request that C commits in the
  // same cycle, and the commit picks one of the two a cycle later, so D
  // sees exactly the state as it stands in its own cycle.
  logic [15:0] next_seq_in_d;
  logic [31:0] next_crc_in_d;
  logic [7:0]  next_version_in_d;
  logic        match_last;
  logic        match_last_commit;
  logic        match_next;
  logic        match_next_commit;
  logic        match_crc;
  logic        match_crc_commit;
  logic        match_version;
  logic        committed;
  logic        seq_is_last;
  logic        seq_is_next;
  logic        crc_is_last;
  class_t      d_class;
  logic [7:0]  d_status;

  // While D is empty the comparisons follow the stage, which is what D
  // holds after a load. D is never loaded while full, so d_valid selects.
  assign next_seq_in_d     = d_valid ? d_request.seq : stage.seq;
  assign next_crc_in_d     = d_valid ? d_request.crc : stage.crc;
  assign next_version_in_d = d_valid ? d_request.version : stage.version;

  always_ff @(posedge clk_eth_tx or negedge rst_eth_tx_n) begin
    if (!rst_eth_tx_n) begin
      d_valid           <= 1'b0;
      d_request         <= '0;
      match_last        <= 1'b0;
      match_last_commit <= 1'b0;
      match_next        <= 1'b0;
      match_next_commit <= 1'b0;
      match_crc         <= 1'b0;
      match_crc_commit  <= 1'b0;
      match_version     <= 1'b0;
      committed         <= 1'b0;
    end else begin
      if (d_move) d_valid <= 1'b0;
      if (d_load) begin
        d_valid   <= 1'b1;
        d_request <= stage;
      end
      match_last        <= next_seq_in_d == last_seq;
      match_last_commit <= next_seq_in_d == c_seq;
      match_next        <= next_seq_in_d == next_seq;
      match_next_commit <= next_seq_in_d == c_seq_next;
      match_crc         <= next_crc_in_d == last_crc;
      match_crc_commit  <= next_crc_in_d == c_crc;
      match_version     <= next_version_in_d == VERSION;
      committed         <= commit_new;
    end
  end

  assign seq_is_last = committed ? match_last_commit : match_last;
  assign seq_is_next = committed ? match_next_commit : match_next;
  assign crc_is_last = committed ? match_crc_commit : match_crc;

  always_comb begin
    d_status = ST_BAD_SEQ;
    if (!match_version) begin
      d_class  = CLASS_BUILT;
      d_status = ST_BAD_VERSION;
    end else if (cache_valid && seq_is_last && crc_is_last) begin
      d_class = CLASS_DUPLICATE;
    end else if (seq_is_next) begin
      d_class = CLASS_NEW;
    end else begin
      d_class = CLASS_BUILT;
    end
  end

  // ==========================================================================
  // Execute state
  // ==========================================================================
  logic [10:0]      x_payload_bytes;
  logic [8:0]       x_words;
  logic             x_length_match;
  logic [17:0]      x_third_high;
  logic [17:0]      x_third_low;
  logic [7:0]       x_events;
  logic [8:0]       x_index;
  logic [8:0]       x_count;
  logic [8:0]       x_left;
  logic             x_empty;
  logic [11:0]      x_address;
  logic             x_local;
  logic             x_last_half;
  logic             x_bank;
  logic [18:0]      x_first_event;

  logic [7:0]       x_status;
  logic [8:0]       x_result_words;
  logic [7:0]       x_rule_status;
  logic [7:0]       x_reply_status;
  logic             x_rule_ok;
  logic             x_decide_finish;
  logic             x_decide_fetch;
  logic             x_reply_fetch;
  logic             x_index_three;
  logic [7:0]       reply_status;
  logic             op_nop;
  logic             op_read;
  logic             op_write;
  logic             op_table;
  logic             op_sched;
  logic             op_swap;
  logic             op_status;
  logic             op_log_start;
  logic             op_log_stop;
  logic             bad_opcode;
  logic             bad_length;
  logic             bad_no_payload;
  logic             bad_read_count;
  logic             bad_read_range;
  logic             bad_write_count;
  logic             bad_write_range;
  logic             bad_table_count;
  logic             bad_table_range;
  logic             bad_sched_count;
  logic             bad_sched_range;
  logic             touch_half0;
  logic             touch_half1;
  logic [12:0]      read_end;
  logic [12:0]      write_end;
  logic [16:0]      table_end;
  logic [24:0]      sched_end;
  logic [9:0]       events3;

  logic [18:0]      sched_event;
  logic [7:0]       sched_left;
  logic [2:0]       sched_step;
  logic [31:0]      sched_word0;
  logic [31:0]      sched_word1;
  logic [7:0]       sched_word2;

  logic             buffer_write;
  logic [8:0]       buffer_write_address;
  logic [31:0]      buffer_write_data;
  logic [1:0][7:0]  buffer_opcode;
  logic [1:0][15:0] buffer_seq;
  logic [1:0][15:0] buffer_expect;
  logic [1:0][7:0]  buffer_status;
  logic [1:0][8:0]  buffer_words;

  assign x_bank        = x_request.arg[16];
  assign x_first_event = x_request.arg[18:0];

  // ==========================================================================
  // Payload fetch
  // ==========================================================================
  // Four words of queue against three reads in flight let X take three
  // words in four cycles.
  logic             fetch_active;
  logic             fetch_more;
  logic [8:0]       fetch_left;
  logic [2:0]       fetch_flight;
  logic [2:0]       fetch_count;
  logic [3:0][31:0] fetch_queue;
  logic [1:0]       fetch_head;
  logic [1:0]       fetch_tail;
  logic             fetch_valid;
  logic [31:0]      fetch_word;
  logic             fetch_take;
  logic             fetch_begin;
  logic             fetch_end;
  logic             fetch_push;

  // fetch_room holds whether the queue and the reads in flight leave room
  // for one more read, worked out a clock ahead so the issue is one LUT.
  logic       fetch_room;
  logic [2:0] count_kept;
  logic [2:0] count_taken;
  logic [3:0] used_kept;
  logic       room_kept;
  logic       room_taken;
  logic [2:0] count_next;
  logic       room_next;

  assign fetch_issue = fetch_active & fetch_more & fetch_room;

  // Count and room are worked out for both outcomes of fetch_take, which
  // arrives late from the execute state, and fetch_take selects the result.
  // A start empties the queue, and three reads in flight always leave room.
  always_comb begin
    count_kept  = fetch_end ? 3'd0 : fetch_count + {2'd0, fetch_push};
    count_taken = fetch_end ? 3'd0 : fetch_count + {2'd0, fetch_push} - 3'd1;
    used_kept   = {1'b0, fetch_count} + {3'd0, fetch_push} + {3'd0, fetch_flight[0]} +
                  {3'd0, fetch_flight[1]} + {3'd0, fetch_issue};
    room_kept   = fetch_end | (used_kept <= 4'd3);
    room_taken  = fetch_end | (used_kept <= 4'd4);
    count_next  = fetch_begin ? 3'd0 : fetch_take ? count_taken : count_kept;
    room_next   = fetch_begin | (fetch_take ? room_taken : room_kept);
  end

  always_ff @(posedge clk_eth_tx or negedge rst_eth_tx_n) begin
    if (!rst_eth_tx_n) begin
      fetch_room  <= 1'b1;
      fetch_count <= '0;
      fetch_valid <= 1'b0;
    end else begin
      fetch_room  <= room_next;
      fetch_count <= count_next;
      fetch_valid <= count_next != 3'd0;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk_eth_tx or negedge rst_eth_tx_n)
    if (rst_eth_tx_n && fetch_room != ({1'b0, fetch_count} + {3'd0, fetch_flight[0]} +
                                       {3'd0, fetch_flight[1]} + {3'd0, fetch_flight[2]} <= 4'd3))
      $fatal(1, "host_pipe: fetch room out of step with the queue");

  always_ff @(posedge clk_eth_tx or negedge rst_eth_tx_n)
    if (rst_eth_tx_n && fetch_valid != (fetch_count != 3'd0))
      $fatal(1, "host_pipe: fetch valid out of step with the queue");
`endif
  assign fetch_word  = fetch_queue[fetch_head];
  assign fetch_push  = fetch_flight[2] & fetch_active;

  always_ff @(posedge clk_eth_tx or negedge rst_eth_tx_n) begin
    if (!rst_eth_tx_n) begin
      fetch_active  <= 1'b0;
      fetch_more    <= 1'b0;
      fetch_address <= '0;
      fetch_left    <= '0;
      fetch_flight  <= '0;
      fetch_queue   <= '0;
      fetch_head    <= '0;
      fetch_tail    <= '0;
    end else begin
      fetch_flight <= {fetch_flight[1:0], fetch_issue};
      if (fetch_issue) begin
        fetch_address <= fetch_address + 11'd1;
        fetch_left    <= fetch_left - 9'd1;
        fetch_more    <= fetch_left != 9'd1;
      end

      if (fetch_push) begin
        fetch_queue[fetch_tail] <= store_data;
        fetch_tail              <= fetch_tail + 2'd1;
      end
      if (fetch_take) fetch_head <= fetch_head + 2'd1;

      if (fetch_begin) begin
        fetch_active  <= 1'b1;
        fetch_more    <= x_words != '0;
        fetch_address <= {x_request.slot, 9'd3};
        fetch_left    <= x_words;
        fetch_head    <= '0;
        fetch_tail    <= '0;
      end
      if (fetch_end) fetch_active <= 1'b0;
    end
  end

  // ==========================================================================
  // Table port
  // ==========================================================================
  // Two entries stand between X and the port, so table_ready only pops
  // them and never reaches the payload path.
  logic [1:0][42:0] table_entries;
  logic [1:0]       table_count;
  logic             table_room;
  logic             table_head;
  logic             table_tail;
  logic             table_push;
  logic             table_pop;
  logic [9:0]       table_next;

  assign table_valid = table_count != 2'd0;
  assign {table_bank, table_address, table_data} = table_entries[table_head];
  assign table_pop   = table_valid & table_ready;

  always_ff @(posedge clk_eth_tx or negedge rst_eth_tx_n) begin
    if (!rst_eth_tx_n) begin
      table_entries <= '0;
      table_count   <= '0;
      table_room    <= 1'b1;
      table_head    <= 1'b0;
      table_tail    <= 1'b0;
    end else begin
      if (table_push) begin
        table_entries[table_tail] <= {x_bank, table_next, fetch_word};
        table_tail                <= ~table_tail;
      end
      if (table_pop) table_head <= ~table_head;
      table_count <= table_count + {1'b0, table_push} - {1'b0, table_pop};
      table_room  <= table_count + {1'b0, table_push} - {1'b0, table_pop} != 2'd2;
    end
  end

  // ==========================================================================
  // Address registers of the port
  // ==========================================================================
  // HOST_MAC_HI, HOST_MAC_LO and HOST_IP live here and not on the register
  // bus. Every job carries their values at its commit, and the transmitter
  // adopts them after the job's frame, so a write takes effect after its
  // own response.
  logic [47:0] own_mac;
  logic [31:0] own_ip;
  logic [31:0] local_value;
  logic [11:0] next_address;
  logic        next_local;

  function automatic logic is_local(input logic [11:0] address);
    return address == HOST_MAC_HI || address == HOST_MAC_LO || address == HOST_IP;
  endfunction

  // The next address is local exactly when this one is one below a local
  // address, which keeps the adder out of the flag.
  assign next_address = x_address + 12'd1;
  assign next_local   = x_address == HOST_MAC_HI - 12'd1 || x_address == HOST_MAC_LO - 12'd1 ||
                        x_address == HOST_IP - 12'd1;

  always_comb begin
    unique case (x_address[1:0])
      2'd0:    local_value = {16'd0, own_mac[47:32]};
      2'd1:    local_value = own_mac[31:0];
      default: local_value = own_ip;
    endcase
  end

  // ==========================================================================
  // Execute decisions
  // ==========================================================================
  logic       finish;
  logic [7:0] finish_status;
  logic [8:0] finish_words;
  logic [7:0] decide_status;
  logic       sched_free;

  assign sched_free = ~sched_valid | sched_ready;

  // Status from the registered checks, in the order of the status table
  always_comb begin
    decide_status = ST_OK;
    if (bad_opcode) begin
      decide_status = ST_BAD_OPCODE;
    end else if (bad_length) begin
      decide_status = ST_BAD_LENGTH;
    end else if (op_read) begin
      if (bad_no_payload || bad_read_count) decide_status = ST_BAD_LENGTH;
      else if (bad_read_range)              decide_status = ST_BAD_ADDRESS;
    end else if (op_write) begin
      if (bad_write_count)      decide_status = ST_BAD_LENGTH;
      else if (bad_write_range) decide_status = ST_BAD_ADDRESS;
    end else if (op_table) begin
      if (bad_table_count)      decide_status = ST_BAD_LENGTH;
      else if (bad_table_range) decide_status = ST_BAD_ADDRESS;
    end else if (op_sched) begin
      if (bad_sched_count)      decide_status = ST_BAD_LENGTH;
      else if (bad_sched_range) decide_status = ST_BAD_ADDRESS;
    end else if (bad_no_payload) begin
      decide_status = ST_BAD_LENGTH;
    end
  end

  // Outcome of a control domain reply, registered before X acts on it
  always_comb begin
    reply_status = ST_OK;
    if (op_table) begin
      if (ctrl_rdata[8] || ctrl_rdata[9]) reply_status = ST_REFUSED_PENDING;
      else if (ctrl_rdata[0] == x_bank)   reply_status = ST_REFUSED_ACTIVE;
    end else if (op_sched) begin
      if (!ctrl_rdata[2] && x_first_event[18] != x_last_half)
        reply_status = ST_BAD_ADDRESS;
      else if (ctrl_rdata[2] ? |ctrl_rdata[1:0] : (x_first_event[18] ? ctrl_rdata[1] : ctrl_rdata[0]))
        reply_status = ST_REFUSED_HALF;
    end else if (op_write) begin
      if ((touch_half0 && ctrl_rdata[0]) || (touch_half1 && ctrl_rdata[1]))
        reply_status = ST_REFUSED_HALF;
    end else begin
      reply_status = ctrl_rdata[7:0];
    end
  end

  always_comb begin
    fetch_take    = 1'b0;
    fetch_begin   = 1'b0;
    finish        = 1'b0;
    finish_status = ST_OK;
    finish_words  = '0;

    begin
      unique case (x_state)
        XS_DECIDE: begin
          finish        = x_decide_finish;
          finish_status = x_rule_status;
          finish_words  = {8'd0, x_rule_ok & op_log_start};
          fetch_begin   = x_decide_fetch;
        end
        XS_READ: begin
          if (x_empty) begin
            finish       = 1'b1;
            finish_words = x_count;
          end
        end
        XS_WRITE: begin
          if (x_empty) finish = 1'b1;
          else if (fetch_valid && (x_local || ctrl_ack)) fetch_take = 1'b1;
        end
        XS_TABLE: begin
          if (x_empty) finish = table_count == 2'd0;
          else if (table_room && fetch_valid) fetch_take = 1'b1;
        end
        XS_SCHED: begin
          if (sched_path_up && sched_step <= 3'd2 && fetch_valid) fetch_take = 1'b1;
        end
        XS_SCHED_WAIT: begin
          if (sched_path_up && sched_done) finish = 1'b1;
        end
        XS_SCHED_RESTART: begin
          fetch_begin = sched_path_up;
        end
        XS_REPLY: begin
          finish        = ~x_reply_fetch;
          finish_status = x_reply_status;
          fetch_begin   = x_reply_fetch;
        end
        XS_BANK_STATUS: begin
          if (ctrl_ack && x_index_three) begin
            finish       = 1'b1;
            finish_words = 9'd4;
          end
        end
        default: ;
      endcase
    end
  end

  // Written out from the XS_TABLE arm, so the push that loads the table
  // entries does not wait for the other arms' handshakes.
  assign table_push = x_state == XS_TABLE && !x_empty && table_room && fetch_valid;

  // The fetch stops a cycle after its request finishes or loses the SRAM
  // path. X takes no word in that cycle, and the next start is many cycles
  // away.
  always_ff @(posedge clk_eth_tx or negedge rst_eth_tx_n) begin
    if (!rst_eth_tx_n) fetch_end <= 1'b0;
    else fetch_end <= finish | ((x_state == XS_SCHED || x_state == XS_SCHED_WAIT) && !sched_path_up);
  end

  // ==========================================================================
  // Control domain request fields
  // ==========================================================================
  // The fields follow the execute state, and the bridge takes them with
  // ctrl_req. A new request is raised a cycle after the previous
  // acknowledge, when the address has moved on.
  always_comb begin
    unique case (x_state)
      XS_READ:                        ctrl_kind = CTRL_READ;
      XS_WRITE:                       ctrl_kind = CTRL_WRITE;
      XS_TABLE_QUERY, XS_BANK_STATUS: ctrl_kind = CTRL_BANK;
      XS_SWAP:                        ctrl_kind = CTRL_SWAP;
      default:                        ctrl_kind = CTRL_SCHED;
    endcase
  end

  // TABLE_WRITE asks for bank status word 0, which holds the bank state.
  // Its x_address is the table OFFSET and no status word index.
  assign ctrl_address = op_status ? {10'd0, x_index[1:0]} : op_table ? 12'd0 : x_address;
  assign ctrl_wdata   = op_swap ? {31'd0, x_request.arg[0]} : fetch_word;

  // ==========================================================================
  // Response buffer writes
  // ==========================================================================
  always_ff @(posedge clk_eth_tx) begin
    buffer_write_address <= {x_buffer, x_index[7:0]};
    if (x_state == XS_DECIDE)                buffer_write_data <= log_sequence;
    else if (x_local && x_state == XS_READ) buffer_write_data <= local_value;
    else                                     buffer_write_data <= ctrl_rdata;
  end

  // ==========================================================================
  // Execute data from decode
  // ==========================================================================
  // X follows D while it is empty, so the request is in place in the cycle
  // after the move, and only the valid, class and state take d_move.
  always_ff @(posedge clk_eth_tx) begin
    if (!x_valid) begin
      x_request      <= d_request;
      x_built_status <= d_status;
      x_expect       <= next_seq;
      x_flags        <= cache_valid ? 8'h00 : FLAG_FRESH;
      x_seq_next     <= d_request.seq + 16'd1;
    end
  end

  // ==========================================================================
  // Execute
  // ==========================================================================
  always_ff @(posedge clk_eth_tx or negedge rst_eth_tx_n) begin
    if (!rst_eth_tx_n) begin
      x_valid              <= 1'b0;
      x_class              <= CLASS_BUILT;
      x_state              <= XS_IDLE;
      x_done               <= 1'b0;
      x_buffer             <= 1'b0;
      x_payload_bytes      <= '0;
      x_words              <= '0;
      x_length_match       <= 1'b0;
      x_third_high         <= '0;
      x_third_low          <= '0;
      x_events             <= '0;
      x_index              <= '0;
      x_count              <= '0;
      x_address            <= '0;
      x_local              <= 1'b0;
      x_last_half          <= 1'b0;
      x_status             <= '0;
      x_result_words       <= '0;
      x_rule_status        <= '0;
      x_reply_status       <= '0;
      x_rule_ok            <= 1'b0;
      x_decide_finish      <= 1'b0;
      x_decide_fetch       <= 1'b0;
      x_reply_fetch        <= 1'b0;
      x_index_three        <= 1'b0;
      op_nop               <= 1'b0;
      op_read              <= 1'b0;
      op_write             <= 1'b0;
      op_table             <= 1'b0;
      op_sched             <= 1'b0;
      op_swap              <= 1'b0;
      op_status            <= 1'b0;
      op_log_start         <= 1'b0;
      op_log_stop          <= 1'b0;
      bad_opcode           <= 1'b0;
      bad_length           <= 1'b0;
      bad_no_payload       <= 1'b0;
      bad_read_count       <= 1'b0;
      bad_read_range       <= 1'b0;
      bad_write_count      <= 1'b0;
      bad_write_range      <= 1'b0;
      bad_table_count      <= 1'b0;
      bad_table_range      <= 1'b0;
      bad_sched_count      <= 1'b0;
      bad_sched_range      <= 1'b0;
      touch_half0          <= 1'b0;
      touch_half1          <= 1'b0;
      read_end             <= '0;
      write_end            <= '0;
      table_end            <= '0;
      sched_end            <= '0;
      events3              <= '0;
      ctrl_req             <= 1'b0;
      table_next           <= '0;
      x_left               <= '0;
      x_empty              <= 1'b0;
      sched_valid          <= 1'b0;
      sched_address        <= '0;
      sched_data           <= '0;
      sched_last           <= 1'b0;
      sched_step           <= '0;
      sched_event          <= '0;
      sched_left           <= '0;
      sched_word0          <= '0;
      sched_word1          <= '0;
      sched_word2          <= '0;
      log_start            <= 1'b0;
      log_stop             <= 1'b0;
      log_mac              <= '0;
      log_ip               <= '0;
      log_port             <= '0;
      own_mac              <= RESET_MAC;
      own_ip               <= RESET_IP;
      buffer_write         <= 1'b0;
      buffer_opcode        <= '0;
      buffer_seq           <= '0;
      buffer_expect        <= '0;
      buffer_status        <= '0;
      buffer_words         <= '0;
    end else begin
      log_start    <= 1'b0;
      log_stop     <= 1'b0;
      buffer_write <= 1'b0;
      if (sched_valid && sched_ready) sched_valid <= 1'b0;

      // Entry from decode. Only a new request runs through the execute
      // states, every other class is done at once.
      if (x_move) begin
        x_valid <= 1'b0;
        x_state <= XS_IDLE;
      end
      if (d_move) begin
        x_valid <= 1'b1;
        x_class <= d_class;
        x_state <= (d_class == CLASS_NEW) ? XS_WAIT : XS_DONE;
        x_done  <= d_class != CLASS_NEW;
      end

      // New request
      begin
        unique case (x_state)
          XS_WAIT: begin
            if (readers[~cache_ptr] == 2'd0) begin
              x_state         <= XS_CHECK;
              x_buffer        <= ~cache_ptr;
              x_payload_bytes <= x_request.bytes - 11'd12;
            end
          end

          // Sizes, and the event count as words * 171 / 512, which is
          // exact below 512 words
          XS_CHECK: begin
            x_words        <= x_payload_bytes[10:2];
            x_length_match <= x_payload_bytes[1:0] == 2'd0 &&
                              x_request.length == {5'd0, x_payload_bytes};
            x_third_high   <= {2'd0, x_payload_bytes[10:2], 7'd0} +
                              {4'd0, x_payload_bytes[10:2], 5'd0};
            x_third_low    <= {6'd0, x_payload_bytes[10:2], 3'd0} +
                              {8'd0, x_payload_bytes[10:2], 1'b0} + {9'd0, x_payload_bytes[10:2]};
            x_index        <= '0;
            x_index_three  <= 1'b0;
            x_address      <= x_request.arg[11:0];
            x_local        <= is_local(x_request.arg[11:0]);
            x_count        <= x_request.arg[24:16];
            table_next     <= x_request.arg[9:0];
            sched_event    <= x_first_event;
            op_nop         <= x_request.opcode == OP_NOP;
            op_read        <= x_request.opcode == OP_REG_READ;
            op_write       <= x_request.opcode == OP_REG_WRITE;
            op_table       <= x_request.opcode == OP_TABLE_WRITE;
            op_sched       <= x_request.opcode == OP_SCHED_WRITE;
            op_swap        <= x_request.opcode == OP_BANK_SWAP;
            op_status      <= x_request.opcode == OP_BANK_STATUS;
            op_log_start   <= x_request.opcode == OP_LOG_START;
            op_log_stop    <= x_request.opcode == OP_LOG_STOP;
            x_state        <= XS_EVENTS;
          end

          // Ends of the ranges, compared with their limits a cycle later
          XS_EVENTS: begin
            x_events    <= 8'((x_third_high + x_third_low) >> 9);
            read_end    <= {1'b0, x_address} + {4'd0, x_count};
            write_end   <= {1'b0, x_address} + {4'd0, x_words};
            table_end   <= {1'b0, x_request.arg[15:0]} + {8'd0, x_words};
            x_state     <= XS_SUMS;
          end

          XS_SUMS: begin
            sched_end   <= {1'b0, x_request.arg[23:0]} + {17'd0, x_events};
            events3     <= {1'b0, x_events, 1'b0} + {2'd0, x_events};
            x_last_half <= 1'((x_first_event + {11'd0, x_events} - 19'd1) >> 18);
            x_state     <= XS_LIMITS;
          end

          XS_LIMITS: begin
            bad_opcode      <= x_request.opcode < OP_NOP || x_request.opcode > OP_LOG_STOP;
            bad_length      <= !x_length_match;
            bad_no_payload  <= x_words != '0;
            bad_read_count  <= x_count == '0 || x_count > 9'd256;
            bad_read_range  <= read_end > 13'd4096;
            bad_write_count <= x_words == '0 || x_words > 9'd256;
            bad_write_range <= write_end > 13'd4096;
            bad_table_count <= x_words == '0 || x_words > 9'd365;
            bad_table_range <= table_end > 17'd1024;
            bad_sched_count <= x_words == '0 || events3 != {1'b0, x_words};
            bad_sched_range <= sched_end > 25'd524288;
            sched_left      <= x_events;
            touch_half0     <= x_address <= 12'h014 && write_end > 13'h011;
            touch_half1     <= x_address <= 12'h018 && write_end > 13'h015;
            if (op_write || op_table) begin
              x_count <= x_words;
              x_left  <= x_words;
              x_empty <= x_words == '0;
            end else begin
              x_left  <= x_count;
              x_empty <= x_count == '0;
            end
            x_state <= XS_RULE;
          end

          // The outcome of XS_DECIDE is registered here with its status, so
          // finish and fetch_begin read flags and compare no status.
          XS_RULE: begin
            x_rule_status   <= decide_status;
            x_rule_ok       <= decide_status == ST_OK;
            x_decide_finish <= decide_status != ST_OK || op_nop || op_log_stop || op_log_start;
            x_decide_fetch  <= decide_status == ST_OK && op_write && !touch_half0 && !touch_half1;
            x_state         <= XS_DECIDE;
          end

          XS_DECIDE: begin
            if (x_rule_ok) begin
              unique case (1'b1)
                op_read:  x_state <= XS_READ;
                op_write: begin
                  if (touch_half0 || touch_half1) begin
                    ctrl_req  <= 1'b1;
                    x_state   <= XS_WRITE_QUERY;
                  end else begin
                    x_state <= XS_WRITE;
                  end
                end
                op_table: begin
                  ctrl_req     <= 1'b1;
                  x_state      <= XS_TABLE_QUERY;
                end
                op_sched: begin
                  ctrl_req  <= 1'b1;
                  x_state   <= XS_SCHED_QUERY;
                end
                op_swap: begin
                  ctrl_req   <= 1'b1;
                  x_state    <= XS_SWAP;
                end
                op_status: begin
                  ctrl_req     <= 1'b1;
                  x_state      <= XS_BANK_STATUS;
                end
                op_log_start: begin
                  log_start            <= 1'b1;
                  log_mac              <= x_request.mac;
                  log_ip               <= x_request.ip;
                  log_port             <= x_request.port;
                  buffer_write         <= 1'b1;
                end
                op_log_stop: log_stop <= 1'b1;
                default: ;
              endcase
            end
          end

          XS_READ: begin
            if (!x_empty) begin
              if (x_local || ctrl_ack) begin
                buffer_write         <= 1'b1;
                ctrl_req             <= 1'b0;
                x_index              <= x_index + 9'd1;
                x_index_three        <= x_index == 9'd2;
                x_left               <= x_left - 9'd1;
                x_empty              <= x_left == 9'd1;
                x_address            <= next_address;
                x_local              <= next_local;
              end else begin
                ctrl_req     <= 1'b1;
              end
            end
          end

          XS_WRITE: begin
            if (!x_empty && fetch_valid) begin
              if (x_local || ctrl_ack) begin
                if (x_local) begin
                  unique case (x_address[1:0])
                    2'd0:    own_mac[47:32] <= fetch_word[15:0];
                    2'd1:    own_mac[31:0]  <= fetch_word;
                    default: own_ip         <= fetch_word;
                  endcase
                end
                ctrl_req      <= 1'b0;
                x_index       <= x_index + 9'd1;
                x_index_three <= x_index == 9'd2;
                x_left        <= x_left - 9'd1;
                x_empty       <= x_left == 9'd1;
                x_address     <= next_address;
                x_local       <= next_local;
              end else begin
                ctrl_req     <= 1'b1;
              end
            end
          end

          // A write that touches the registers of a busy schedule half is
          // refused before its first word.
          XS_WRITE_QUERY, XS_TABLE_QUERY, XS_SCHED_QUERY, XS_SWAP: begin
            if (ctrl_ack) begin
              ctrl_req       <= 1'b0;
              x_reply_status <= reply_status;
              x_reply_fetch  <= reply_status == ST_OK && !op_swap;
              x_state        <= XS_REPLY;
            end
          end

          XS_REPLY: begin
            if (op_write) x_state <= XS_WRITE;
            if (op_table) x_state <= XS_TABLE;
            if (op_sched) x_state <= XS_SCHED;
            sched_step <= '0;
          end

          XS_TABLE: begin
            if (table_push) begin
              table_next <= table_next + 10'd1;
              x_left     <= x_left - 9'd1;
              x_empty    <= x_left == 9'd1;
            end
          end

          // Each event is three payload words and two SRAM words
          XS_SCHED: begin
            if (!sched_path_up) begin
              sched_valid <= 1'b0;
              x_state     <= XS_SCHED_RESTART;
            end else begin
              unique case (sched_step)
                3'd0: if (fetch_valid) begin sched_word0 <= fetch_word;      sched_step <= 3'd1; end
                3'd1: if (fetch_valid) begin sched_word1 <= fetch_word;      sched_step <= 3'd2; end
                3'd2: if (fetch_valid) begin sched_word2 <= fetch_word[7:0]; sched_step <= 3'd3; end
                3'd3: begin
                  if (sched_free) begin
                    sched_valid   <= 1'b1;
                    sched_address <= {sched_event, 1'b0};
                    sched_data    <= {sched_word2[3:0], sched_word0};
                    sched_last    <= 1'b0;
                    sched_step    <= 3'd4;
                  end
                end
                default: begin
                  if (sched_free) begin
                    sched_valid   <= 1'b1;
                    sched_address <= {sched_event, 1'b1};
                    sched_data    <= {sched_word2[7:4], sched_word1};
                    sched_last    <= sched_left == 8'd1;
                    sched_event   <= sched_event + 19'd1;
                    sched_left    <= sched_left - 8'd1;
                    sched_step    <= '0;
                    if (sched_left == 8'd1) x_state <= XS_SCHED_WAIT;
                  end
                end
              endcase
            end
          end

          XS_SCHED_WAIT: begin
            if (!sched_path_up) begin
              sched_valid <= 1'b0;
              x_state     <= XS_SCHED_RESTART;
            end
          end

          // A clk_sram reset loses the words in the FIFO, so the request is
          // written again from its first event once the FIFO opens.
          XS_SCHED_RESTART: begin
            sched_valid <= 1'b0;
            if (sched_path_up) begin
              x_state     <= XS_SCHED;
              sched_step  <= '0;
              sched_event <= x_first_event;
              sched_left  <= x_events;
            end
          end

          XS_FINISH: begin
            x_state                 <= XS_DONE;
            x_done                  <= 1'b1;
            buffer_opcode[x_buffer] <= x_request.opcode;
            buffer_seq[x_buffer]    <= x_request.seq;
            buffer_expect[x_buffer] <= x_seq_next;
            buffer_status[x_buffer] <= x_status;
            buffer_words[x_buffer]  <= x_result_words;
          end

          XS_BANK_STATUS: begin
            if (ctrl_ack) begin
              buffer_write  <= 1'b1;
              x_index       <= x_index + 9'd1;
              x_index_three <= x_index == 9'd2;
              ctrl_req      <= 1'b0;
            end else begin
              ctrl_req <= 1'b1;
            end
          end

          default: ;
        endcase

        if (finish) begin
          x_state        <= XS_FINISH;
          x_status       <= finish_status;
          x_result_words <= finish_words;
        end
      end
    end
  end

  // ==========================================================================
  // Response buffers
  // ==========================================================================
  // Two buffers of 256 words, the header fields of each in registers beside
  // them.
  host_ram #(
    .ADDRESS_BITS (9)
  ) u_buffers (
    .write_clk     (clk_eth_tx),
    .write         (buffer_write),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data),
    .read_clk      (clk_eth_tx),
    .read_address  (buffer_read_address),
    .read_data     (buffer_read_data)
  );

  // ==========================================================================
  // Slot release
  // ==========================================================================
  always_ff @(posedge clk_eth_tx or negedge rst_eth_tx_n) begin
    if (!rst_eth_tx_n) begin
      slot_release      <= 1'b0;
      slot_release_slot <= '0;
    end else begin
      slot_release      <= x_move;
      slot_release_slot <= x_request.slot;
    end
  end

  // ==========================================================================
  // Commit
  // ==========================================================================
  always_ff @(posedge clk_eth_tx or negedge rst_eth_tx_n) begin
    if (!rst_eth_tx_n) begin
      c_valid <= 1'b0;
      c_class <= CLASS_BUILT;
    end else begin
      if (commit) c_valid <= 1'b0;
      if (x_move) begin
        c_valid <= 1'b1;
        c_class <= x_class;
      end
    end
  end

  // C follows X while it is empty, as X follows D
  always_ff @(posedge clk_eth_tx) begin
    if (!c_valid) begin
      c_buffer   <= x_buffer;
      c_seq      <= x_request.seq;
      c_seq_next <= x_seq_next;
      c_crc      <= x_request.crc;
      c_opcode   <= x_request.opcode;
      c_status   <= x_built_status;
      c_flags    <= x_flags;
      c_expect   <= x_expect;
      c_mac      <= x_request.mac;
      c_ip       <= x_request.ip;
      c_port     <= x_request.port;
    end
  end

  always_ff @(posedge clk_eth_tx or negedge rst_eth_tx_n) begin
    if (!rst_eth_tx_n) begin
      last_seq    <= 16'hFFFF;
      next_seq    <= 16'h0000;
      last_crc    <= '0;
      cache_valid <= 1'b0;
      cache_ptr   <= 1'b0;
    end else if (commit_new) begin
      last_seq    <= c_seq;
      next_seq    <= c_seq_next;
      last_crc    <= c_crc;
      cache_valid <= 1'b1;
      cache_ptr   <= c_buffer;
    end
  end

  // ==========================================================================
  // Job queue
  // ==========================================================================
  // A duplicate names the cached buffer as it stands at its own commit.
  job_t       push_job;
  job_t [1:0] jobs;
  logic [1:0] job_kept;
  logic       running_from_buffer;
  logic       running_buffer;

  always_comb begin
    push_job             = '0;
    push_job.from_buffer = c_class != CLASS_BUILT;
    push_job.buffer      = (c_class == CLASS_NEW) ? c_buffer : cache_ptr;
    push_job.status      = c_status;
    push_job.opcode      = c_opcode;
    push_job.seq         = c_seq;
    push_job.flags       = c_flags;
    push_job.expected    = c_expect;
    push_job.dest_mac    = c_mac;
    push_job.dest_ip     = c_ip;
    push_job.dest_port   = c_port;
    push_job.own_mac     = own_mac;
    push_job.own_ip      = own_ip;
  end

  assign job_kept  = job_count - {1'b0, job_take};
  assign job_valid = job_count != 2'd0;

  always_comb begin
    job = jobs[0];
    if (jobs[0].from_buffer) begin
      job.status   = buffer_status[jobs[0].buffer];
      job.opcode   = buffer_opcode[jobs[0].buffer];
      job.seq      = buffer_seq[jobs[0].buffer];
      job.words    = buffer_words[jobs[0].buffer];
      job.flags    = 8'h00;
      job.expected = buffer_expect[jobs[0].buffer];
    end
  end

  always_ff @(posedge clk_eth_tx or negedge rst_eth_tx_n) begin
    if (!rst_eth_tx_n) begin
      job_count           <= '0;
      queue_full          <= 1'b0;
      jobs                <= '0;
      running_from_buffer <= 1'b0;
      running_buffer      <= 1'b0;
    end else begin
      if (job_take) begin
        jobs[0]             <= jobs[1];
        running_from_buffer <= jobs[0].from_buffer;
        running_buffer      <= jobs[0].buffer;
      end
      if (commit) jobs[job_kept[0]] <= push_job;
      job_count  <= job_kept + {1'b0, commit};
      queue_full <= job_kept + {1'b0, commit} == 2'd2;
    end
  end

  // ==========================================================================
  // Readers of each buffer
  // ==========================================================================
  always_ff @(posedge clk_eth_tx or negedge rst_eth_tx_n) begin
    if (!rst_eth_tx_n) begin
      readers <= '0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        readers[buffer] <= readers[buffer]
          + {1'b0, commit && push_job.from_buffer && push_job.buffer == 1'(buffer)}
          - {1'b0, job_done && running_from_buffer && running_buffer == 1'(buffer)};
      end
    end
  end

endmodule

`default_nettype wire
