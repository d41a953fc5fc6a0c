// ============================================================================
// host_rx.sv  Receive MAC, IPv4, UDP and ARP checks
// ============================================================================

`default_nettype none

module host_rx (
  input  logic        clk_eth_rx,
  input  logic        rst_n,

  input  logic        rx_valid,
  input  logic        rx_error,
  input  logic [7:0]  rx_data,

  input  logic [47:0] host_mac,
  input  logic [31:0] host_ip,

  // Request slots
  input  logic [3:0]  free_slots,
  output logic        commit,
  output logic [1:0]  commit_slot,
  output logic        store_write,
  output logic [10:0] store_address,
  output logic [31:0] store_data,

  // ARP requests for this address
  output logic        arp_send,
  output logic [47:0] arp_mac,
  output logic [31:0] arp_ip,
  input  logic        arp_busy
);

  import host_pkg::*;

  localparam int HEAD_BYTES = 42;

  // ==========================================================================
  // Frame state
  // ==========================================================================
  typedef enum logic [2:0] {
    RX_IDLE,
    RX_PREAMBLE,
    RX_FRAME,
    RX_DISCARD,
    RX_FINISH
  } rx_state_t;

  rx_state_t  state;
  rx_state_t  state_next;
  logic       outside;
  logic       in_frame;
  logic [9:0] finish_phase;

  assign in_frame = state == RX_FRAME && rx_valid;

  always_comb begin
    state_next = state;
    unique case (state)
      RX_IDLE: begin
        if (rx_valid) begin
          if (rx_data == 8'hD5)      state_next = RX_FRAME;
          else if (rx_data == 8'h55) state_next = RX_PREAMBLE;
          else                       state_next = RX_DISCARD;
        end
      end
      RX_PREAMBLE: begin
        if (!rx_valid)             state_next = RX_IDLE;
        else if (rx_data == 8'hD5) state_next = RX_FRAME;
        else if (rx_data != 8'h55) state_next = RX_DISCARD;
      end
      RX_FRAME:   if (!rx_valid) state_next = RX_FINISH;
      RX_DISCARD: if (!rx_valid) state_next = RX_IDLE;
      RX_FINISH:  if (finish_phase[9]) state_next = RX_IDLE;
      default:    state_next = RX_IDLE;
    endcase
  end

  // Counters, sums and CRCs start again in every state that precedes a
  // frame, which keeps the SFD compare off their enables. outside is
  // registered from the next state, because it clears or enables close to
  // 300 flops, many of them through LSR.
  always_ff @(posedge clk_eth_rx or negedge rst_n) begin
    if (!rst_n) begin
      state   <= RX_IDLE;
      outside <= 1'b1;
    end else begin
      state   <= state_next;
      outside <= state_next != RX_FRAME && state_next != RX_FINISH;
    end
  end

  // One-hot step of the ten RX_FINISH cycles
  always_ff @(posedge clk_eth_rx or negedge rst_n) begin
    if (!rst_n) finish_phase <= '0;
    else        finish_phase <= {finish_phase[8:0], state == RX_FRAME && !rx_valid};
  end

  // ==========================================================================
  // Byte position
  // ==========================================================================
  // The counters run on the incoming byte and mark it with the flags that
  // the next stage needs. early is one-hot on the byte index below 42.
  // From byte 40 on, udp_left counts the datagram bytes still to come, the
  // current one included.
  logic [10:0]           length;
  logic [HEAD_BYTES-1:0] early;
  logic                  errored;
  logic [7:0]            length_high;
  logic [15:0]           udp_length;
  logic [15:0]           udp_length_ip;
  logic                  udp_length_big;
  logic [15:0]           udp_left;
  logic                  udp_counting;
  logic                  udp_more;
  logic                  udp_head;
  logic                  past_head;
  logic                  udp_byte;
  logic [10:0]           payload_count;

  assign udp_byte = udp_head | (udp_counting & udp_more);

  always_ff @(posedge clk_eth_rx) begin
    if (outside) begin
      udp_head      <= 1'b0;
      past_head     <= 1'b0;
      length        <= '0;
      early         <= HEAD_BYTES'(1);
      errored       <= 1'b0;
      udp_left      <= '0;
      udp_counting  <= 1'b0;
      udp_more      <= 1'b0;
      payload_count <= '0;
    end else if (in_frame) begin
      if (length != 11'h7FF) length <= length + 11'd1;
      early <= early << 1;
      if (early[33]) udp_head <= 1'b1;
      if (early[39]) udp_head <= 1'b0;
      if (early[41]) past_head <= 1'b1;
      if (rx_error) errored <= 1'b1;
      if (early[38]) length_high <= rx_data;
      if (early[39]) begin
        udp_length   <= {length_high, rx_data};
        udp_left     <= ({length_high, rx_data} >= 16'd8) ? {length_high, rx_data} - 16'd6 : 16'd0;
        udp_more     <= {length_high, rx_data} >= 16'd8;
        udp_counting <= 1'b1;
      end else if (udp_counting && udp_more) begin
        udp_left <= udp_left - 16'd1;
        udp_more <= udp_left != 16'd1;
      end
      if (past_head && udp_byte && payload_count != 11'h7FF) payload_count <= payload_count + 11'd1;
    end
  end

  // ==========================================================================
  // Byte stage
  // ==========================================================================
  logic       byte_valid;
  logic [7:0] byte_data;
  logic       byte_odd;
  logic       byte_head;
  logic       byte_ip_word;
  logic       byte_address_word;
  logic       byte_udp;
  logic       byte_pseudo;
  logic       byte_payload;
  logic       byte_last;
  logic [1:0] byte_lane;
  logic       byte_store;
  logic       byte_first_word;

  always_ff @(posedge clk_eth_rx) begin
    begin
      byte_valid        <= in_frame;
      byte_data         <= rx_data;
      byte_odd          <= length[0];
      byte_head         <= in_frame && !past_head;
      byte_ip_word      <= |{early[15], early[17], early[19], early[21], early[23],
                             early[25], early[27], early[29], early[31], early[33]};
      byte_address_word <= |{early[27], early[29], early[31], early[33]};
      byte_udp          <= udp_byte;
      byte_pseudo       <= early[40];
      byte_payload      <= in_frame && past_head && udp_byte;
      byte_last         <= udp_left == 16'd1;
      byte_lane         <= payload_count[1:0];
      byte_store        <= payload_count < 11'd2016;
      byte_first_word   <= payload_count == 11'd3;
    end
  end

  // ==========================================================================
  // Header bytes
  // ==========================================================================
  logic [HEAD_BYTES*8-1:0] head;

  always_ff @(posedge clk_eth_rx) begin
    if (byte_head) head <= {head[HEAD_BYTES*8-9:0], byte_data};
  end

  function automatic logic [7:0] head_byte(input int index);
    return head[(HEAD_BYTES - 1 - index) * 8 +: 8];
  endfunction

  function automatic logic [15:0] head_half(input int index);
    return {head_byte(index), head_byte(index + 1)};
  endfunction

  function automatic logic [31:0] head_word(input int index);
    return {head_half(index), head_half(index + 2)};
  endfunction

  // ==========================================================================
  // Checksums and CRCs
  // ==========================================================================
  // Words are summed without end-around carry and folded after the frame.
  // The UDP sum takes the pseudo-header addresses as they pass, then the
  // protocol and length at byte 40. An odd last byte is paired with zero.
  // Each addend is registered before its adder, and both sums are complete
  // long before the frame ends, because the FCS follows the datagram.
  logic [7:0]  high_byte;
  logic        high_in_udp;
  logic        ip_add;
  logic [15:0] ip_addend;
  logic        udp_add;
  logic [15:0] udp_addend;
  logic [15:0] pseudo;
  logic [19:0] ip_sum;
  logic [25:0] udp_sum;
  logic [31:0] fcs_crc;
  logic [31:0] payload_crc;

  always_ff @(posedge clk_eth_rx) begin
    if (outside) begin
      high_in_udp <= 1'b0;
      ip_add      <= 1'b0;
      udp_add     <= 1'b0;
      ip_sum      <= '0;
      udp_sum     <= '0;
      fcs_crc     <= '1;
      payload_crc <= '1;
    end else begin
      pseudo         <= udp_length + 16'h11;
      udp_length_ip  <= udp_length + 16'd20;
      udp_length_big <= udp_length >= 16'd20;
      ip_add  <= byte_valid & byte_ip_word;
      udp_add <= byte_valid & (byte_address_word | (byte_odd & high_in_udp) | byte_pseudo);
      ip_addend <= {high_byte, byte_data};
      if (byte_pseudo)     udp_addend <= pseudo;
      else if (byte_udp || byte_address_word) udp_addend <= {high_byte, byte_data};
      else                 udp_addend <= {high_byte, 8'h00};
      if (ip_add)  ip_sum  <= ip_sum + 20'(ip_addend);
      if (udp_add) udp_sum <= udp_sum + 26'(udp_addend);

      if (byte_valid) begin
        fcs_crc <= crc32_byte(fcs_crc, byte_data);
        if (byte_payload) payload_crc <= crc32_byte(payload_crc, byte_data);
        if (!byte_odd) begin
          high_byte   <= byte_data;
          high_in_udp <= byte_udp;
        end
      end
    end
  end

  // ==========================================================================
  // Payload words
  // ==========================================================================
  logic        have_slot;
  logic [1:0]  slot;
  logic [1:0]  first_free;
  logic [31:0] word;
  logic [31:0] word_next;
  logic [16:0] first_word;
  logic        first_taken;
  logic [8:0]  word_index;

  always_comb begin
    first_free = 2'd0;
    for (int index = 3; index >= 0; index--) begin
      if (free_slots[index]) first_free = 2'(index);
    end
  end

  always_comb begin
    word_next = (byte_lane == 2'd0) ? 32'd0 : word;
    word_next[{~byte_lane, 3'b000} +: 8] = byte_data;
  end

  always_ff @(posedge clk_eth_rx) begin
    begin
      if (first_taken) begin
        first_word  <= {word[31:16], word[7]};
        first_taken <= 1'b0;
      end
      if (outside) begin
        have_slot  <= |free_slots;
        slot       <= first_free;
        word_index <= '0;
      end
      if (byte_payload) begin
        word <= word_next;
        if (byte_lane == 2'd3) word_index <= word_index + 9'd1;
        first_taken <= byte_first_word;
      end
    end
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================
  // The header fields are checked in the two cycles after byte 41, while at
  // least 22 more bytes of the frame arrive. The frame's end adds the FCS,
  // the length and the folded sums. Addresses are compared in 16-bit parts,
  // each with its share of the crossed host address and its reset value.
  logic        head_done;
  logic [1:0]  head_step;
  logic [2:0]  mac_ok;
  logic [2:0]  mac_ones;
  logic        ethertype_ipv4;
  logic        ethertype_arp;
  logic        ipv4_header_ok;
  logic [1:0]  ipv4_target_ok;
  logic        udp_port_ok;
  logic        udp_length_ok;
  logic        arp_header_ok;
  logic [1:0]  arp_target_ok;
  logic [15:0] datagram_end;
  logic        request_head_ok;
  logic        arp_head_ok;
  logic        frame_over;
  logic        length_ok;
  logic        fcs_ok;
  logic        fits;
  logic        message_ok;
  logic [16:0] ip_fold;
  logic [16:0] udp_fold;
  logic        ip_sum_ok;
  logic        udp_sum_ok;
  logic        request_ok;
  logic        arp_ok;
  logic [15:0] total_length;

  assign head_done    = byte_head && byte_valid && past_head && head_step == 2'd0;
  assign frame_over   = finish_phase[0];
  assign total_length = head_half(16);

  always_ff @(posedge clk_eth_rx or negedge rst_n) begin
    if (!rst_n)         head_step <= '0;
    else if (outside)   head_step <= '0;
    else if (head_done) head_step <= 2'd1;
    else if (head_step == 2'd1) head_step <= 2'd2;
    else if (head_step == 2'd2) head_step <= 2'd3;
  end

  always_ff @(posedge clk_eth_rx) begin
    if (outside) begin
      request_head_ok <= 1'b0;
      arp_head_ok     <= 1'b0;
    end
    if (head_step == 2'd1) begin
      for (int part = 0; part < 3; part++) begin
        mac_ok[part]   <= head_half(4 - 2 * part) == host_mac[16 * part +: 16];
        mac_ones[part] <= head_half(4 - 2 * part) == 16'hFFFF;
      end
      ethertype_ipv4 <= head_half(12) == 16'h0800;
      ethertype_arp  <= head_half(12) == 16'h0806;
      ipv4_header_ok <= head_byte(14) == 8'h45 && (head_half(20) & 16'h3FFF) == 16'h0000 &&
                        head_byte(23) == 8'd17;
      ipv4_target_ok <= {head_half(30) == host_ip[31:16], head_half(32) == host_ip[15:0]};
      udp_port_ok    <= head_half(36) == REQUEST_PORT;
      udp_length_ok  <= udp_length_big && total_length == udp_length_ip;
      arp_header_ok  <= head_half(14) == 16'h0001 && head_half(16) == 16'h0800 &&
                        head_half(18) == 16'h0604 && head_half(20) == 16'h0001;
      arp_target_ok  <= {head_half(38) == host_ip[31:16], head_half(40) == host_ip[15:0]};
      datagram_end   <= total_length + 16'd18;
    end
    if (head_step == 2'd2) begin
      request_head_ok <= &mac_ok && ethertype_ipv4 && ipv4_header_ok && &ipv4_target_ok &&
                         udp_port_ok && udp_length_ok;
      arp_head_ok     <= (&mac_ok || &mac_ones) && ethertype_arp && arp_header_ok &&
                         &arp_target_ok;
    end

    if (frame_over) begin
      length_ok  <= length >= 11'd64 && length <= 11'd1518 && !errored;
      fcs_ok     <= fcs_crc == CRC_RESIDUE;
      fits       <= {5'd0, length} >= datagram_end;
      message_ok <= first_word[16:1] == MAGIC && !first_word[0];
      ip_fold    <= {1'b0, ip_sum[15:0]} + {13'd0, ip_sum[19:16]};
      udp_fold   <= {1'b0, udp_sum[15:0]} + {7'd0, udp_sum[25:16]};
    end
    if (finish_phase[1]) begin
      ip_sum_ok  <= ip_fold[15:0] + {15'd0, ip_fold[16]} == 16'hFFFF;
      udp_sum_ok <= head_half(40) == 16'h0000 ||
                    udp_fold[15:0] + {15'd0, udp_fold[16]} == 16'hFFFF;
    end
    if (finish_phase[2]) begin
      request_ok <= length_ok && fcs_ok && request_head_ok && fits && ip_sum_ok && udp_sum_ok &&
                    message_ok && have_slot;
      arp_ok     <= length_ok && fcs_ok && arp_head_ok;
    end
  end

  // ==========================================================================
  // Slot writes and commit
  // ==========================================================================
  // Payload words go to the slot as they complete and the slot's own fields
  // follow the frame. Only a frame that passed every check is handed on, so
  // a dropped frame leaves its slot free.
  logic [4:0][31:0] fields;
  logic [8:0]       field_word;
  logic             word_complete;
  logic [10:0]      word_slot;
  logic             field_store;

  // field_store is |finish_phase[7:3] taken from the phase a cycle early,
  // because it enables the 212 flops of the slot fields and store port.
  always_ff @(posedge clk_eth_rx or negedge rst_n) begin
    if (!rst_n) field_store <= 1'b0;
    else        field_store <= |finish_phase[6:2];
  end

  always_ff @(posedge clk_eth_rx or negedge rst_n) begin
    if (!rst_n) begin
      store_write   <= 1'b0;
      word_complete <= 1'b0;
      commit        <= 1'b0;
      arp_send      <= 1'b0;
    end else begin
      word_complete <= byte_payload && have_slot && byte_store && (byte_lane == 2'd3 || byte_last);
      store_write   <= word_complete || (request_ok && field_store);
      commit        <= request_ok && finish_phase[8];
      arp_send      <= arp_ok && !arp_busy && finish_phase[8];
    end
  end

  always_ff @(posedge clk_eth_rx) begin
    word_slot <= {slot, word_index};
    if (word_complete) begin
      store_address <= word_slot;
      store_data    <= word;
    end

    if (frame_over) begin
      fields     <= {head_word(26), head_half(10), head_half(34), head_word(6),
                     16'd0, udp_length - 16'd8, ~payload_crc};
      field_word <= SLOT_CRC;
    end

    if (field_store) begin
      store_address <= {slot, field_word};
      store_data    <= fields[0];
      fields        <= fields >> 32;
      field_word    <= field_word + 9'd1;
    end

    if (finish_phase[8]) begin
      commit_slot <= slot;
      arp_mac     <= {head_word(22), head_half(26)};
      arp_ip      <= head_word(28);
    end
  end

endmodule

`default_nettype wire
