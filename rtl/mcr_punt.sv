// Punt queue and 64-bit punt port
//
// A message is the descriptor followed by the 128 header bytes. A new
// message waits in the holding register, moves to the send register once
// that is empty, and leaves one beat per transfer through a 64-bit output
// register. The queue thus holds two messages, and a message that
// follows another goes out after one idle cycle.
module mcr_punt
  import mcr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   rst_port,
  input  logic                   scan_en,

  // From decap
  input  logic                   pu_valid,
  output logic                   pu_ready,
  input  logic [PUNT_DESC_W-1:0] pu_desc,
  input  logic [1023:0]          pu_header,

  // Punt port
  output logic                   punt_valid,
  input  logic                   punt_ready,
  output logic [63:0]            punt_data,
  output logic                   punt_first,
  output logic                   punt_last
);

  localparam int HEADER_W = 64 * (PUNT_BEATS - 1);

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
  // A message waits in the holding registers, and its header bytes are
  // copied whole to the send register when that is free. Its beat 0, formed
  // from the held descriptor, goes straight to the output register, and each
  // transfer loads the output register with the next beat, picked from the
  // send register by the beat count. punt_ready thus selects for the 64
  // output flops only: as the select of the whole send register (over 1,000
  // flops) it left -97 ps at SS in placement, and as a clock-gate enable
  // -188 ps after clock tree 3.
  logic                   hold_clk;
  logic                   send_clk;
  logic                   out_clk;
  logic [HEADER_W-1:0]    hold_q;
  logic [PUNT_DESC_W-1:0] hold_desc_q;
  logic [HEADER_W-1:0]    send_q;
  logic [63:0]            out_q;
  logic [63:0]            first_beat;
  logic [63:0]            next_beat;

  mcr_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (load_hold),
    .reset       (1'b0),
    .test_enable (scan_en),
    .clk_gated   (hold_clk)
  );

  mcr_clock_gate u_send_gate (
    .clk         (clk),
    .enable      (move),
    .reset       (1'b0),
    .test_enable (scan_en),
    .clk_gated   (send_clk)
  );

  // The output register's gate opens while a message waits or leaves,
  // which registers alone decide; move and shift select in the data path.
  mcr_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (hold_valid_q | send_valid_q),
    .reset       (1'b0),
    .test_enable (scan_en),
    .clk_gated   (out_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_q      <= pu_header;
    hold_desc_q <= pu_desc;
  end

  always_ff @(posedge send_clk) begin
    send_q <= hold_q;
  end

  // Descriptor beat
  logic                     desc_exception;
  logic [3:0]               desc_code;
  logic [IN_USER_W-1:0]     desc_user;
  logic [OFFSET_CODE_W-1:0] desc_offset;
  logic [15:0]              desc_length;

  assign {desc_length, desc_offset, desc_user, desc_code, desc_exception} = hold_desc_q;
  assign first_beat = {desc_length, inner_offset(desc_offset), desc_user, 4'd0, desc_code,
                       desc_exception ? PUNT_EXCEPTION : PUNT_IGMP, 5'(PUNT_BEATS)};

  // Beat beat_q + 1 of the message; after the last beat nothing follows
  always_comb begin
    next_beat = '0;
    for (int b = 1; b < PUNT_BEATS; b++) begin
      if (beat_q == 5'(b - 1)) begin
        next_beat = send_q[64*(b-1) +: 64];
      end
    end
  end

  always_ff @(posedge out_clk) begin
    if (move) begin
      out_q <= first_beat;
    end else if (shift) begin
      out_q <= next_beat;
    end
  end

  assign punt_valid = send_valid_q;
  assign punt_data  = out_q;
  assign punt_first = first_q;
  assign punt_last  = last_q;

endmodule
