// ============================================================================
// host_tx.sv  Transmit MAC with ARP, response and log frames
// ============================================================================

`default_nettype none

module host_tx (
  input  logic           clk_eth_tx,
  input  logic           rst_eth_tx_n,

  // ARP replies
  input  logic           arp_valid,
  input  logic [47:0]    arp_mac,
  input  logic [31:0]    arp_ip,
  output logic           arp_take,

  // Responses
  input  logic           job_valid,
  input  host_pkg::job_t job,
  output logic           job_take,
  output logic           job_done,
  output logic [8:0]     buffer_read_address,
  input  logic [31:0]    buffer_read_data,

  // Log frames
  input  logic           log_valid,
  input  logic           log_ack,
  input  logic [6:0]     log_count,
  input  logic [31:0]    log_sequence,
  input  logic [31:0]    log_dropped,
  input  logic [47:0]    log_mac,
  input  logic [31:0]    log_ip,
  input  logic [15:0]    log_port,
  output logic           log_take,
  output logic           log_done,
  output logic [8:0]     log_read_address,
  input  logic [31:0]    log_read_data,

  // Own addresses in effect
  output logic [47:0]    own_mac,
  output logic [31:0]    own_ip,

  // Bytes to the pins
  output logic           tx_valid,
  output logic [7:0]     tx_data
);

  import host_pkg::*;

  localparam int HEADER_BITS = 464;

  typedef enum logic [2:0] {
    TX_IDLE,
    TX_SELECT,
    TX_PREAMBLE,
    TX_HEADER,
    TX_PAYLOAD,
    TX_PAD,
    TX_FCS,
    TX_GAP
  } tx_state_t;

  typedef enum logic [1:0] {
    FRAME_ARP,
    FRAME_RESPONSE,
    FRAME_LOG
  } frame_kind_t;

  typedef enum logic [1:0] {
    LANE_NONE,
    LANE_PREAMBLE,
    LANE_DATA,
    LANE_FCS
  } lane_kind_t;

  // ==========================================================================
  // Source selection
  // ==========================================================================
  // Whole frames only. An ARP reply goes before a response and a response
  // before a log frame. The choice is made in the idle cycle and the take
  // is a registered pulse in the next, in which the source still shows the
  // same frame.
  tx_state_t   state;

  always_ff @(posedge clk_eth_tx or negedge rst_eth_tx_n) begin
    if (!rst_eth_tx_n) begin
      arp_take <= 1'b0;
      job_take <= 1'b0;
      log_take <= 1'b0;
    end else begin
      arp_take <= state == TX_IDLE && arp_valid;
      job_take <= state == TX_IDLE && !arp_valid && job_valid;
      log_take <= state == TX_IDLE && !arp_valid && !job_valid && log_valid;
    end
  end

  frame_kind_t kind;
  logic [47:0] dest_mac;
  logic [31:0] dest_ip;
  logic [15:0] dest_port;
  logic [15:0] source_port;
  logic [47:0] source_mac;
  logic [31:0] source_ip;
  logic [127:0] message;
  logic [5:0]  header_bytes;
  logic [8:0]  words;
  logic        read_buffer;
  logic [47:0] next_mac;
  logic [31:0] next_ip;

  always_ff @(posedge clk_eth_tx or negedge rst_eth_tx_n) begin
    if (!rst_eth_tx_n) begin
      kind         <= FRAME_ARP;
      dest_mac     <= '0;
      dest_ip      <= '0;
      dest_port    <= '0;
      source_port  <= '0;
      source_mac   <= '0;
      source_ip    <= '0;
      message      <= '0;
      header_bytes <= '0;
      words        <= '0;
      read_buffer  <= 1'b0;
      next_mac     <= RESET_MAC;
      next_ip      <= RESET_IP;
    end else if (state == TX_SELECT) begin
      source_mac <= own_mac;
      source_ip  <= own_ip;
      if (arp_take) begin
        kind         <= FRAME_ARP;
        dest_mac     <= arp_mac;
        dest_ip      <= arp_ip;
        header_bytes <= 6'd42;
        words        <= '0;
      end else if (job_take) begin
        kind         <= FRAME_RESPONSE;
        dest_mac     <= job.dest_mac;
        dest_ip      <= job.dest_ip;
        dest_port    <= job.dest_port;
        source_port  <= REQUEST_PORT;
        message      <= {MAGIC, VERSION, job.opcode | 8'h80, job.seq, 5'd0, job.words, 2'd0,
                         job.status, job.flags, job.expected, 32'd0};
        header_bytes <= 6'd54;
        words        <= job.words;
        read_buffer  <= job.buffer;
        next_mac     <= job.own_mac;
        next_ip      <= job.own_ip;
      end else if (log_take) begin
        kind         <= FRAME_LOG;
        dest_mac     <= log_mac;
        dest_ip      <= log_ip;
        dest_port    <= log_port;
        source_port  <= LOG_PORT;
        message      <= {MAGIC, VERSION, log_ack ? KIND_ACK : KIND_LOG, log_sequence,
                         9'd0, log_count, 16'd0, log_dropped};
        header_bytes <= 6'd58;
        words        <= log_ack ? 9'd4 : {log_count, 2'd0};
      end
    end
  end

  // ==========================================================================
  // Lengths and IPv4 header checksum
  // ==========================================================================
  // Computed while the preamble leaves, from fields that stay put from the
  // selection on.
  logic [15:0] udp_length;
  logic [15:0] ip_length;
  logic [16:0] source_sum;
  logic [16:0] dest_sum;
  logic [17:0] address_sum;
  logic [16:0] length_sum;
  logic [18:0] header_sum;
  logic [16:0] fold;
  logic [15:0] checksum;

  always_ff @(posedge clk_eth_tx) begin
    udp_length  <= 16'd8 + {10'd0, header_bytes} - 16'd42 + {5'd0, words, 2'd0};
    ip_length   <= udp_length + 16'd20;
    source_sum  <= {1'b0, source_ip[31:16]} + {1'b0, source_ip[15:0]};
    dest_sum    <= {1'b0, dest_ip[31:16]} + {1'b0, dest_ip[15:0]};
    address_sum <= {1'b0, source_sum} + {1'b0, dest_sum};
    length_sum  <= 17'h0C511 + {1'b0, ip_length};
    header_sum  <= {1'b0, address_sum} + {2'd0, length_sum};
    fold        <= {1'b0, header_sum[15:0]} + {14'd0, header_sum[18:16]};
    checksum    <= ~(fold[15:0] + {15'd0, fold[16]});
  end

  // ==========================================================================
  // Byte sequence
  // ==========================================================================
  logic [HEADER_BITS-1:0] header;
  logic [5:0]             step;
  logic [10:0]            data_count;
  logic [1:0]             lane;
  logic [8:0]             word_index;
  logic [31:0]            current_word;
  logic [31:0]            next_word;
  logic                   read_issued;
  logic                   read_ready;
  logic                   read_now;
  logic [31:0]            read_word;
  lane_kind_t             lane_kind;
  logic [7:0]             lane_byte;
  logic                   last_data;
  logic                   last_word;
  logic                   last_header;
  logic [5:0]             header_left;
  logic                   header_load;

  // A word is read two cycles after its address, so read_now marks the
  // address and read_ready the data. header_load marks step 6 of
  // TX_PREAMBLE from a register, because it enables and selects all 464
  // header bits.
  assign read_word           = (kind == FRAME_LOG) ? log_read_data : buffer_read_data;
  assign buffer_read_address = {read_buffer, word_index[7:0]};
  assign log_read_address    = word_index;

  always_ff @(posedge clk_eth_tx or negedge rst_eth_tx_n) begin
    if (!rst_eth_tx_n) begin
      state        <= TX_IDLE;
      header       <= '0;
      step         <= '0;
      data_count   <= '0;
      lane         <= '0;
      word_index   <= '0;
      current_word <= '0;
      next_word    <= '0;
      read_issued  <= 1'b0;
      read_ready   <= 1'b0;
      read_now     <= 1'b0;
      lane_kind    <= LANE_NONE;
      lane_byte    <= '0;
      last_data    <= 1'b0;
      last_word    <= 1'b0;
      last_header  <= 1'b0;
      header_left  <= '0;
      header_load  <= 1'b0;
      job_done     <= 1'b0;
      log_done     <= 1'b0;
      own_mac      <= RESET_MAC;
      own_ip       <= RESET_IP;
    end else begin
      lane_kind   <= LANE_NONE;
      lane_byte   <= 8'h00;
      job_done    <= 1'b0;
      log_done    <= 1'b0;
      read_now    <= 1'b0;
      read_issued <= read_now;
      read_ready  <= read_issued;
      header_load <= state == TX_PREAMBLE && step == 6'd5;
      if (read_ready) next_word <= read_word;

      unique case (state)
        TX_IDLE: begin
          step <= '0;
          if (arp_valid || job_valid || log_valid) state <= TX_SELECT;
        end

        TX_SELECT: state <= TX_PREAMBLE;

        TX_PREAMBLE: begin
          lane_kind <= LANE_PREAMBLE;
          lane_byte <= (step == 6'd7) ? 8'hD5 : 8'h55;
          step      <= step + 6'd1;
          if (header_load) begin
            if (kind == FRAME_ARP) begin
              header <= {dest_mac, source_mac, 16'h0806, 16'h0001, 16'h0800, 8'h06, 8'h04,
                         16'h0002, source_mac, source_ip, dest_mac, dest_ip, 128'd0};
            end else begin
              header <= {dest_mac, source_mac, 16'h0800, 8'h45, 8'h00, ip_length, 16'h0000,
                         16'h4000, 8'h40, 8'h11, checksum, source_ip, dest_ip,
                         source_port, dest_port, udp_length, 16'h0000, message};
            end
          end
          if (step == 6'd7) begin
            state       <= TX_HEADER;
            step        <= '0;
            data_count  <= '0;
            last_data   <= 1'b0;
            header_left <= header_bytes;
            last_header <= 1'b0;
            word_index  <= '0;
            read_now    <= 1'b1;
          end
        end

        TX_HEADER: begin
          lane_kind   <= LANE_DATA;
          lane_byte   <= header[HEADER_BITS-1 -: 8];
          header      <= header << 8;
          header_left <= header_left - 6'd1;
          last_header <= header_left == 6'd2;
          data_count  <= data_count + 11'd1;
          last_data   <= data_count >= 11'd58;
          if (last_header) begin
            lane      <= '0;
            last_word <= words == 9'd1;
            if (words != '0) begin
              state        <= TX_PAYLOAD;
              current_word <= next_word;
              word_index   <= 9'd1;
              read_now     <= 1'b1;
            end else begin
              state <= last_data ? TX_FCS : TX_PAD;
              step  <= '0;
            end
          end
        end

        TX_PAYLOAD: begin
          lane_kind    <= LANE_DATA;
          lane_byte    <= current_word[31:24];
          current_word <= current_word << 8;
          lane         <= lane + 2'd1;
          data_count   <= data_count + 11'd1;
          last_data    <= data_count >= 11'd58;
          if (lane == 2'd3) begin
            if (last_word) begin
              state <= last_data ? TX_FCS : TX_PAD;
              step  <= '0;
            end else begin
              current_word <= next_word;
              word_index   <= word_index + 9'd1;
              last_word    <= word_index + 9'd1 == words;
              read_now     <= 1'b1;
            end
          end
        end

        TX_PAD: begin
          lane_kind  <= LANE_DATA;
          data_count <= data_count + 11'd1;
          last_data  <= data_count >= 11'd58;
          if (last_data) begin
            state <= TX_FCS;
            step  <= '0;
          end
        end

        TX_FCS: begin
          lane_kind <= LANE_FCS;
          lane_byte <= {6'd0, step[1:0]};
          step      <= step + 6'd1;
          if (step == 6'd3) begin
            state <= TX_GAP;
            step  <= '0;
          end
        end

        default: begin
          step <= step + 6'd1;
          if (step == 6'd0) begin
            job_done <= kind == FRAME_RESPONSE;
            log_done <= kind == FRAME_LOG;
          end
          if (job_done) begin
            own_mac <= next_mac;
            own_ip  <= next_ip;
          end
          if (step == 6'd11) state <= TX_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Output stage and FCS
  // ==========================================================================
  // The CRC follows the data bytes one clock behind them, and the FCS
  // slots read it after the last one.
  logic [31:0] crc;
  logic [31:0] fcs;

  assign fcs = ~crc;

  always_ff @(posedge clk_eth_tx or negedge rst_eth_tx_n) begin
    if (!rst_eth_tx_n) begin
      tx_valid <= 1'b0;
      tx_data  <= '0;
      crc      <= '1;
    end else begin
      tx_valid <= lane_kind != LANE_NONE;
      unique case (lane_kind)
        LANE_PREAMBLE: begin
          tx_data <= lane_byte;
          crc     <= '1;
        end
        LANE_DATA: begin
          tx_data <= lane_byte;
          crc     <= crc32_byte(crc, lane_byte);
        end
        LANE_FCS: tx_data <= fcs[lane_byte[1:0] * 8 +: 8];
        default:  tx_data <= 8'h00;
      endcase
    end
  end

endmodule

`default_nettype wire
