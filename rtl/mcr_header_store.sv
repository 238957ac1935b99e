// Inner header store, 64 slots of 512 bits, with the slot free list
//
// Two 64x256 macros share one address and hold the low and high 32 bytes
// of each slot. Decap writes always take the port, and a copy builder read
// is granted only in a cycle without a write. The free list is a bitmap of
// free slots. The offered slot is registered from the bitmap after this
// cycle's allocation and release, so a write in every cycle stays safe.
module mcr_header_store
  import mcr_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  // Decap write and allocation
  input  logic               hs_write,
  input  logic [SLOT_W-1:0]  hs_write_slot,
  input  logic [INNER_W-1:0] hs_write_data,
  output logic               hs_free_valid,
  output logic [SLOT_W-1:0]  hs_free_slot,

  // Copy builder read and release
  input  logic               hs_read,
  input  logic [SLOT_W-1:0]  hs_read_slot,
  output logic               hs_read_grant,
  output logic [INNER_W-1:0] hs_read_data,
  input  logic               hs_free,
  input  logic [SLOT_W-1:0]  hs_release_slot
);

  // Port
  logic              enable;
  logic [SLOT_W-1:0] address;

  assign hs_read_grant = hs_read & ~hs_write;
  assign enable        = hs_write | hs_read;
  assign address       = hs_write ? hs_write_slot : hs_read_slot;

  mcr_sram_64x256 u_low (
    .clk   (clk),
    .ce    (enable),
    .we    (hs_write),
    .addr  (address),
    .wdata (hs_write_data[255:0]),
    .rdata (hs_read_data[255:0])
  );

  mcr_sram_64x256 u_high (
    .clk   (clk),
    .ce    (enable),
    .we    (hs_write),
    .addr  (address),
    .wdata (hs_write_data[511:256]),
    .rdata (hs_read_data[511:256])
  );

  // Free bitmap
  logic [SLOTS-1:0] free_q;
  logic [SLOTS-1:0] free_next;

  always_comb begin
    free_next = free_q;
    if (hs_write) begin
      free_next[hs_write_slot] = 1'b0;
    end
    if (hs_free) begin
      free_next[hs_release_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_q <= '1;
    end else begin
      free_q <= free_next;
    end
  end

  // Lowest free slot, by groups of eight
  logic [7:0] group_any;
  logic [2:0] group_pick;
  logic [2:0] lane_pick [8];

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |free_next[g*8 +: 8];
      lane_pick[g] = 3'd0;
      for (int i = 7; i >= 0; i--) begin
        if (free_next[g*8 + i]) begin
          lane_pick[g] = 3'(i);
        end
      end
    end
    group_pick = 3'd0;
    for (int g = 7; g >= 0; g--) begin
      if (group_any[g]) begin
        group_pick = 3'(g);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hs_free_valid <= 1'b0;
      hs_free_slot  <= '0;
    end else begin
      hs_free_valid <= |group_any;
      hs_free_slot  <= {group_pick, lane_pick[group_pick]};
    end
  end

endmodule
