// ============================================================================
// tb_card.sv  Front-end card model on the SPI port
// ============================================================================

`timescale 1ns/1ps

module tb_card (
  input  logic       card_sck,
  input  logic       card_mosi,
  output logic       card_miso,
  input  logic       card_cs_n,
  input  logic       master_reset_n,

  // Word alignment follows the bus in the core clock domain
  input  logic       clk_core,
  input  logic       core_running,
  input  logic [2:0] source_state,
  input  logic       clock_lost
);

  localparam logic [2:0] STATE_ALIGN = 3'd1;
  localparam int         LOCK_WORDS  = 45000;

  logic [7:0] registers [8];
  logic       word_lock;
  logic       realign;
  int         align_words;
  int         errors;
  int         frames;
  int         realigns;

  initial begin
    registers[0] = 8'hC5;
    registers[1] = 8'h00;
    registers[2] = 8'h00;
    registers[3] = 8'h01;
    for (int index = 4; index < 8; index++) registers[index] = 8'h00;
    word_lock   = 1'b0;
    realign     = 1'b0;
    align_words = 0;
    errors      = 0;
    frames      = 0;
    realigns    = 0;
    card_miso   = 1'b0;
  end

  // ==========================================================================
  // Word alignment
  // ==========================================================================
  // The card reports lock only after LOCK_WORDS alignment words in a row
  // (0.67 ms at HBR), far longer than a real card takes and longer than the
  // capability read and LINK_BW_SET write at the sink's slowest replies, so
  // that firmware which leaves ALIGN without waiting for the lock is caught.
  always @(posedge clk_core or posedge clock_lost) begin
    if (clock_lost) begin
      word_lock   <= 1'b0;
      align_words <= 0;
    end else if (realign) begin
      word_lock   <= 1'b0;
      align_words <= 0;
      realign     <= 1'b0;
    end else if (core_running && source_state == STATE_ALIGN) begin
      if (align_words < LOCK_WORDS) align_words <= align_words + 1;
      else                          word_lock <= 1'b1;
    end else begin
      align_words <= 0;
    end
  end

  // ==========================================================================
  // SPI slave, mode 0, 16-bit frames
  // ==========================================================================
  logic [15:0] frame;
  logic [7:0]  read_value;
  logic        reading;
  logic        selected = 1'b0;
  int          bits;

  always @(negedge card_cs_n) begin
    selected = 1'b1;
    bits     = 0;
    frame    = 16'h0000;
    reading  = 1'b0;
  end

  always @(posedge card_sck) begin
    if (card_cs_n) begin
      errors++;
      $display("%t card error: SCK while deselected", $realtime);
    end else begin
      frame = {frame[14:0], card_mosi};
      bits++;
      if (bits == 8) begin
        reading    = frame[7];
        read_value = frame[6:0] == 7'd1 ? {7'd0, word_lock} :
                     frame[6:0] < 7'd8  ? registers[frame[2:0]] : 8'h00;
      end
    end
  end

  always @(negedge card_sck) begin
    if (!card_cs_n && reading && bits >= 8 && bits < 16) begin
      #20 card_miso = read_value[15 - bits];
    end
  end

  // The release of the select at power-on is not a frame, and a frame cut
  // by a reset of the master is dropped as the card drops any short frame
  always @(posedge card_cs_n) begin
    card_miso = 1'b0;
    if (selected && bits != 16 && !master_reset_n) begin
      $display("%t card: frame of %0d bits cut by a master reset, dropped", $realtime, bits);
    end else if (selected && bits != 16) begin
      errors++;
      $display("%t card error: frame of %0d bits", $realtime, bits);
    end else if (selected) begin
      frames++;
      if (!frame[15] && frame[14:8] == 7'd2) begin
        if (frame[0]) begin
          realign = 1'b1;
          realigns++;
        end
      end else if (!frame[15] && frame[14:8] > 7'd2 && frame[14:8] < 7'd8) begin
        registers[frame[10:8]] = frame[7:0];
      end
    end
  end

endmodule
