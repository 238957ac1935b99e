// Punt queue and 64-bit punt port
//
// A message is the descriptor followed by the 128 header bytes. A new
// message waits in the holding register, moves to the send register once
// that is empty, and leaves from its low 64 bits while it shifts down one
// beat per transfer. The queue thus holds two messages, and a message that
// follows another goes out after one idle cycle.
module mcr_punt
  import mcr_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          rst_port,
  input  logic          scan_en,

  // From decap
  input  logic          pu_valid,
  output logic          pu_ready,
  input  logic [63:0]   pu_desc,
  input  logic [1023:0] pu_header,

  // Punt port
  output logic          punt_valid,
  input  logic          punt_ready,
  output logic [63:0]   punt_data,
  output logic          punt_first,
  output logic          punt_last
);

  localparam int MESSAGE_W = 64 * PUNT_BEATS;

  // Queue control
  logic       hold_valid_q;
  logic       send_valid_q;
  logic [4:0] beat_q;
  logic       first_q;
  logic       last_q;
  logic       load_hold;
  logic       move;
  logic       shift;

  assign pu_ready  = ~hold_valid_q;
  assign load_hold = pu_valid & ~hold_valid_q;
  assign move      = hold_valid_q & ~send_valid_q;
  assign shift     = send_valid_q & punt_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid_q <= 1'b0;
      beat_q       <= '0;
      first_q      <= 1'b0;
      last_q       <= 1'b0;
    end else begin
      hold_valid_q <= load_hold | (hold_valid_q & ~move);
      if (move) begin
        beat_q  <= '0;
        first_q <= 1'b1;
        last_q  <= 1'b0;
      end else if (shift) begin
        beat_q  <= beat_q + 5'd1;
        first_q <= 1'b0;
        last_q  <= beat_q == 5'(PUNT_BEATS - 2);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_port) begin
      send_valid_q <= 1'b0;
    end else begin
      send_valid_q <= move | (send_valid_q & ~(shift & last_q));
    end
  end

  // Message registers
  logic                 hold_clk;
  logic                 send_clk;
  logic [MESSAGE_W-1:0] hold_q;
  logic [MESSAGE_W-1:0] send_q;

  mcr_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (load_hold),
    .reset       (1'b0),
    .test_enable (scan_en),
    .clk_gated   (hold_clk)
  );

  // The send register's gate opens while a message waits or leaves, which
  // registers alone decide. punt_ready comes from the port late in the
  // cycle, too late for a clock-gate enable, which is timed against the
  // gate's early clock (-188 ps at SS after clock tree 3), so it selects in
  // the data path instead.
  mcr_clock_gate u_send_gate (
    .clk         (clk),
    .enable      (hold_valid_q | send_valid_q),
    .reset       (1'b0),
    .test_enable (scan_en),
    .clk_gated   (send_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_q <= {pu_header, pu_desc};
  end

  // The top beat of a shift is never sent, so it takes the holding
  // register's top beat and needs no select.
  always_ff @(posedge send_clk) begin
    if (move | shift) begin
      send_q[MESSAGE_W-1 -: 64] <= hold_q[MESSAGE_W-1 -: 64];
      send_q[MESSAGE_W-65:0]    <= move ? hold_q[MESSAGE_W-65:0] : send_q[MESSAGE_W-1:64];
    end
  end

  assign punt_valid = send_valid_q;
  assign punt_data  = send_q[63:0];
  assign punt_first = first_q;
  assign punt_last  = last_q;

endmodule
