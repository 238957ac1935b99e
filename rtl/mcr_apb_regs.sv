// APB slave with the indirect table access window
//
// Every transfer is answered from registers: a plain register access ends
// in the cycle after its first cycle, and a CMD write starts a command and
// holds apb_pready low until the table access unit reports its end. Write
// data and the address stay untouched while a command runs, because no
// other transfer can end before it, so the core may sample them as a held
// bus.
module mcr_apb_regs (
  input  logic         apb_pclk,
  input  logic         apb_rst,
  input  logic         apb_rst_port,
  input  logic         scan_en,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [15:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Command to the table access unit
  output logic         cmd_start,
  output logic         cmd_write,
  output logic [15:0]  cmd_address,
  output logic [255:0] cmd_wdata,
  input  logic         cmd_done,
  input  logic         cmd_error,
  input  logic [255:0] cmd_rdata,
  input  logic         core_ready
);

  localparam logic [31:0] BLOCK_ID = 32'h4D43_5201;

  // Register offsets, in words
  localparam logic [13:0] WORD_ADDR   = 14'd8;
  localparam logic [13:0] WORD_CMD    = 14'd9;
  localparam logic [13:0] WORD_STATUS = 14'd10;
  localparam logic [13:0] WORD_ID     = 14'd11;

  logic        busy_q;
  logic        failed_q;
  logic [15:0] address_q;
  logic        write_q;
  logic [7:0][31:0] data_word;

  // Transfer decode
  // A transfer is new while the slave has not answered it yet. This also
  // catches a transfer that was already in its access phase when the APB
  // side left reset. A CMD write seen first in its access phase was started
  // before or during the reset, whose window the reset has cleared, so it
  // ends with an error instead of starting a command.
  logic [13:0] word;
  logic        new_transfer;
  logic        data_hit;
  logic        mapped;
  logic        command_write;
  logic        command;
  logic        command_abandoned;
  logic        plain;

  assign word              = apb_paddr[15:2];
  assign new_transfer      = apb_psel & ~apb_pready & ~busy_q;
  assign data_hit          = word < 14'd8;
  assign mapped            = word <= WORD_ID;
  assign command_write     = new_transfer & apb_pwrite & (word == WORD_CMD);
  assign command           = command_write & ~apb_penable;
  assign command_abandoned = command_write & apb_penable;
  assign plain             = new_transfer & ~command_write;

  assign cmd_start   = command;
  assign cmd_write   = write_q;
  assign cmd_address = address_q;

  // Command state
  always_ff @(posedge apb_pclk) begin
    if (apb_rst) begin
      busy_q   <= 1'b0;
      failed_q <= 1'b0;
      write_q  <= 1'b0;
    end else begin
      if (command) begin
        busy_q  <= 1'b1;
        write_q <= apb_pwdata[0];
      end else if (cmd_done) begin
        busy_q   <= 1'b0;
        failed_q <= cmd_error;
      end
    end
  end

  // Address register
  always_ff @(posedge apb_pclk) begin
    if (apb_rst) begin
      address_q <= '0;
    end else if (plain & apb_pwrite & (word == WORD_ADDR)) begin
      address_q <= apb_pwdata[15:0];
    end
  end

  // Data registers
  // Each word is clocked only when an APB write or a command result loads
  // it. A read command that fails leaves them as they are.
  logic load_result;

  assign load_result = cmd_done & ~cmd_error & ~write_q;

  for (genvar w = 0; w < 8; w++) begin : g_data
    logic        word_write;
    logic        word_clk;
    logic [31:0] data_q;

    assign word_write = plain & apb_pwrite & (word == 14'(w));

    mcr_clock_gate u_gate (
      .clk         (apb_pclk),
      .enable      (word_write | load_result),
      .reset       (apb_rst),
      .test_enable (scan_en),
      .clk_gated   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (apb_rst) begin
        data_q <= '0;
      end else if (word_write) begin
        data_q <= apb_pwdata;
      end else begin
        data_q <= cmd_rdata[w*32 +: 32];
      end
    end

    assign data_word[w]          = data_q;
    assign cmd_wdata[w*32 +: 32] = data_q;
  end

  // Read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (data_hit) begin
      read_value = data_word[word[2:0]];
    end else if (word == WORD_ADDR) begin
      read_value = {16'd0, address_q};
    end else if (word == WORD_STATUS) begin
      read_value = {30'd0, failed_q, core_ready};
    end else if (word == WORD_ID) begin
      read_value = BLOCK_ID;
    end
  end

  // Response
  // apb_pready takes the early port reset, so it is low from before the
  // rest of the APB side enters reset until after it leaves, and a transfer
  // started then waits. A done that arrives with no command in progress
  // (the handshake clearing after a reset) answers nothing.
  logic command_end;

  assign command_end = cmd_done & busy_q;

  always_ff @(posedge apb_pclk) begin
    if (apb_rst_port) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      apb_pready  <= plain | command_abandoned | command_end;
      apb_pslverr <= (plain & ~mapped) | command_abandoned | (command_end & cmd_error);
      if (plain & ~apb_pwrite) begin
        apb_prdata <= read_value;
      end
    end
  end

endmodule
