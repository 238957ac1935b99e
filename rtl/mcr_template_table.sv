// Template table: 256 outer-header templates in one macro
//
// The copy builder reads the port whenever it needs a template. A firmware
// command takes a cycle without a read, and once it has waited 16 cycles it
// takes the next cycle while the read is refused. Read data of both users
// comes straight from the macro in the cycle after the access.
module mcr_template_table
  import mcr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // Copy builder read
  input  logic                  tp_read,
  input  logic [7:0]            tp_index,
  output logic                  tp_grant,
  output logic [TEMPLATE_W-1:0] tp_data,

  // Firmware port
  input  logic                  tpl_fw_req,
  input  logic                  tpl_fw_write,
  input  logic [7:0]            tpl_fw_index,
  input  logic [TEMPLATE_W-1:0] tpl_fw_wdata,
  output logic                  tpl_fw_done,
  output logic [TEMPLATE_W-1:0] tpl_fw_rdata
);

  // Arbitration
  // The request stays high in the done cycle, so done_q masks it there.
  logic       done_q;
  logic [4:0] wait_q;
  logic       pending;
  logic       force_command;
  logic       command;

  assign pending       = tpl_fw_req & ~done_q;
  assign force_command = pending & (wait_q == 5'(FW_WAIT_LIMIT));
  assign command       = pending & (force_command | ~tp_read);
  // Grant does not wait for tp_read, which keeps it off the read loop
  assign tp_grant      = ~force_command;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_q <= 1'b0;
      wait_q <= '0;
    end else begin
      done_q <= command;
      if (command | ~pending) begin
        wait_q <= '0;
      end else begin
        wait_q <= wait_q + 5'd1;
      end
    end
  end

  // Port
  logic                  enable;
  logic [7:0]            address;
  logic [TEMPLATE_W-1:0] rdata;

  assign enable  = tp_read | command;
  assign address = command ? tpl_fw_index : tp_index;

  mcr_sram_256x128 u_ram (
    .clk   (clk),
    .ce    (enable),
    .we    (command & tpl_fw_write),
    .addr  (address),
    .wdata (tpl_fw_wdata),
    .rdata (rdata)
  );

  assign tp_data      = rdata;
  assign tpl_fw_done  = done_q;
  assign tpl_fw_rdata = rdata;

endmodule
