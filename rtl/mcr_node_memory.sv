// Node memory, four banks of two half-width macros with the read-data bank mux
module mcr_node_memory
  import mcr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   nm_read,
  input  logic                   nm_write,
  input  logic [NODE_ADDR_W-1:0] nm_addr,
  input  logic [NODE_W-1:0]      nm_wdata,
  output logic [NODE_W-1:0]      nm_rdata
);

  localparam int BANKS = 4;
  localparam int HALF_W = NODE_W / 2;

  logic [BANKS-1:0]  bank_q;
  logic [NODE_W-1:0] bank_rdata [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic bank_ce;

    assign bank_ce = (nm_read || nm_write) && (nm_addr[9:8] == 2'(b));

    mcr_sram_256x128 u_low (
      .clk   (clk),
      .ce    (bank_ce),
      .we    (nm_write),
      .addr  (nm_addr[7:0]),
      .wdata (nm_wdata[HALF_W-1:0]),
      .rdata (bank_rdata[b][HALF_W-1:0])
    );

    mcr_sram_256x128 u_high (
      .clk   (clk),
      .ce    (bank_ce),
      .we    (nm_write),
      .addr  (nm_addr[7:0]),
      .wdata (nm_wdata[NODE_W-1:HALF_W]),
      .rdata (bank_rdata[b][NODE_W-1:HALF_W])
    );
  end

  // Bank select follows the address register by one cycle, like the macro data, and is
  // kept one-hot so that the mux after the macros is a single AND-OR level.
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (rst) begin
        bank_q[b] <= 1'b0;
      end else begin
        bank_q[b] <= nm_read && (nm_addr[9:8] == 2'(b));
      end
    end
  end

  always_comb begin
    nm_rdata = '0;
    for (int b = 0; b < BANKS; b++) begin
      nm_rdata = nm_rdata | ({NODE_W{bank_q[b]}} & bank_rdata[b]);
    end
  end

endmodule
