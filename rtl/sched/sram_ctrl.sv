// ============================================================================
// sram_ctrl.sv  Pipelined ZBT SRAM controller, 36 bits by 1M
// ============================================================================

`default_nettype none

module sram_ctrl (
  input  logic        clk_sram,
  input  logic        rst_sram_n,

  // Prefetch read port
  input  logic        read_req,
  input  logic [19:0] read_addr,
  output logic        read_ready,
  output logic        read_data_valid,
  output logic [35:0] read_data,

  // Host write port
  input  logic        host_write_req,
  input  logic [19:0] host_write_addr,
  input  logic [35:0] host_write_data,
  output logic        host_write_ack,

  // Pins
  output logic [19:0] sram_addr,
  output logic [35:0] sram_dq_o,
  output logic [35:0] sram_dq_oe,
  input  logic [35:0] sram_dq_i,
  output logic [3:0]  sram_bw_n,
  output logic        sram_we_n,
  output logic        sram_adv_n,
  output logic        sram_ce_n,
  output logic        sram_oe_n,
  output logic        sram_cen_n,
  output logic        sram_zz,
  output logic        sram_mode
);

  // Accepted in cycle t, the word is in the input register in cycle t+4:
  // command register, SRAM address edge, two SRAM clocks to the data edge.
  localparam int READ_LATENCY = 4;

  // ==========================================================================
  // Static pins
  // ==========================================================================
  // Every command loads a new address, every write writes all four bytes.
  assign sram_adv_n = 1'b0;
  assign sram_bw_n  = 4'b0000;
  assign sram_cen_n = 1'b0;
  assign sram_zz    = 1'b0;
  assign sram_mode  = 1'b0;

  // ==========================================================================
  // Arbitration
  // ==========================================================================
  // One idle command is placed at every change of direction. The data
  // cycles of a read and a write issued back to back would touch on DQ, and
  // the SRAM output turn-off and the FPGA output turn-on overlap at that
  // edge.
  //
  // The host write is acknowledged a clock after it is issued, so that the
  // prefetch's request, which decides the write, does not run on into the
  // host port's FIFO. The head is still offered in that clock, so a write
  // is not issued right after another, which leaves one write every two
  // clocks, well above the host port's word rate.
  logic last_read;
  logic last_write;
  logic issue_read;
  logic issue_write;

  assign read_ready  = ~last_write;
  assign issue_read  = read_req & read_ready;
  assign issue_write = host_write_req & ~read_req & ~last_read & ~last_write;

  always_ff @(posedge clk_sram or negedge rst_sram_n) begin
    if (!rst_sram_n) begin
      last_read      <= 1'b0;
      last_write     <= 1'b0;
      host_write_ack <= 1'b0;
    end else begin
      last_read      <= issue_read;
      last_write     <= issue_write;
      host_write_ack <= issue_write;
    end
  end

  // ==========================================================================
  // Command pins
  // ==========================================================================
  // Pin registers feed the pads directly so that they pack into the I/O
  // logic. Keep every gate on the D side.
  (* syn_useioff = 1 *) logic [19:0] address_pins;
  (* syn_useioff = 1 *) logic        ce_n_pin;
  (* syn_useioff = 1 *) logic        we_n_pin;

  always_ff @(posedge clk_sram or negedge rst_sram_n) begin
    if (!rst_sram_n) begin
      ce_n_pin <= 1'b1;
      we_n_pin <= 1'b1;
    end else begin
      ce_n_pin <= ~(issue_read | issue_write);
      we_n_pin <= ~issue_write;
    end
  end

  always_ff @(posedge clk_sram) begin
    address_pins <= issue_write ? host_write_addr : read_addr;
  end


  // ==========================================================================
  // Data cycle
  // ==========================================================================
  // The data cycle of a command starts two clocks after its command
  // register loads. The write word is carried along with it.
  logic [1:0]  write_pipe;
  logic [1:0]  read_pipe;
  logic [35:0] write_word;
  logic [35:0] write_word_late;

  always_ff @(posedge clk_sram or negedge rst_sram_n) begin
    if (!rst_sram_n) begin
      write_pipe <= '0;
      read_pipe  <= '0;
    end else begin
      write_pipe <= {write_pipe[0], issue_write};
      read_pipe  <= {read_pipe[0], issue_read};
    end
  end

  always_ff @(posedge clk_sram) begin
    if (issue_write) write_word <= host_write_data;
    write_word_late <= write_word;
  end

  (* syn_useioff = 1 *) logic [35:0] dq_out_pins;
  (* syn_useioff = 1 *) logic        oe_n_pin;

  always_ff @(posedge clk_sram or negedge rst_sram_n) begin
    if (!rst_sram_n) oe_n_pin <= 1'b1;
    else             oe_n_pin <= ~read_pipe[1];
  end

  // Every DQ pin has its own enable register, kept apart from the others by
  // keep, and holding the pad's active-high tristate control. The I/O logic
  // of a pin takes it only when the pad is a BB cell with T driven by
  // ~sram_dq_oe, because an inferred tristate leaves an inverter at the pad.
  // It therefore carries no syn_useioff.
  for (genvar bit_index = 0; bit_index < 36; bit_index++) begin : g_dq_oe
    logic dq_tristate_pin;

    (* keep *)
    always_ff @(posedge clk_sram or negedge rst_sram_n) begin
      if (!rst_sram_n) dq_tristate_pin <= 1'b1;
      else             dq_tristate_pin <= ~write_pipe[1];
    end

    assign sram_dq_oe[bit_index] = ~dq_tristate_pin;
  end

  // The input, output and tristate registers of one pin share the reset of
  // their I/O logic, so all three take rst_sram_n.
  always_ff @(posedge clk_sram or negedge rst_sram_n) begin
    if (!rst_sram_n) dq_out_pins <= '0;
    else             dq_out_pins <= write_word_late;
  end

  assign sram_oe_n = oe_n_pin;

  // ==========================================================================
  // Output delay
  // ==========================================================================
  // Address, CE_N, WE_N and DQ leave through a DELAYG of 40 steps (about
  // 1.0 ns), which packs into the I/O logic behind the output register.
  // Without it these pins change too soon after the forwarded SRAM clock
  // edge to meet the SRAM hold time. OE_N keeps the direct path.
  localparam int DELAY_STEPS = 40;

  logic [57:0] delay_in;
  logic [57:0] delay_out;

  assign delay_in = {dq_out_pins, we_n_pin, ce_n_pin, address_pins};

  for (genvar bit_index = 0; bit_index < 58; bit_index++) begin : g_delay
    DELAYG #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (DELAY_STEPS)
    ) u_delay (
      .A (delay_in[bit_index]),
      .Z (delay_out[bit_index])
    );
  end

  assign {sram_dq_o, sram_we_n, sram_ce_n, sram_addr} = delay_out;

  // ==========================================================================
  // Read capture
  // ==========================================================================
  (* syn_useioff = 1 *) logic [35:0] dq_in_pins;
  logic [READ_LATENCY-1:0]          read_valid_pipe;

  always_ff @(posedge clk_sram or negedge rst_sram_n) begin
    if (!rst_sram_n) dq_in_pins <= '0;
    else             dq_in_pins <= sram_dq_i;
  end

  always_ff @(posedge clk_sram or negedge rst_sram_n) begin
    if (!rst_sram_n) read_valid_pipe <= '0;
    else             read_valid_pipe <= {read_valid_pipe[READ_LATENCY-2:0], issue_read};
  end

  assign read_data_valid = read_valid_pipe[READ_LATENCY-1];
  assign read_data       = dq_in_pins;

endmodule

`default_nettype wire
