// Ingress beat framing and header register
//
// Beat 0 waits in the first-beat register and moves with beat 1 into the
// header register, which decap reads until it raises hdr_ready. Because
// in_tready comes from a flop, a beat 1 that finds the header register busy
// is caught in the skid register and in_tready drops until the pair has
// moved on. Framing follows in_tlast: a lone tail beat, and every beat after
// a beat 1 without in_tlast up to the next in_tlast, is dropped and counted.
module mcr_ingress
  import mcr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 rst_port,
  input  logic                 scan_en,

  // Ingress port
  input  logic                 in_tvalid,
  output logic                 in_tready,
  input  logic [511:0]         in_tdata,
  input  logic                 in_tlast,
  input  logic [IN_USER_W-1:0] in_tuser,

  // Header to decap
  output logic                 hdr_valid,
  input  logic                 hdr_ready,
  output logic [1023:0]        hdr_data,
  output logic [IN_USER_W-1:0] hdr_user,

  output logic                 ev_runt_beat
);

  // Framing state
  logic ready_q;
  logic expect_tail_q;
  logic discard_q;
  logic skid_valid_q;
  logic header_valid_q;

  // Beat classification
  logic take;
  logic take_head;
  logic take_tail;
  logic take_drop;

  assign take      = in_tvalid & ready_q;
  assign take_head = take & ~expect_tail_q & ~discard_q & ~in_tlast;
  assign take_tail = take & expect_tail_q;
  assign take_drop = take & ~expect_tail_q & (discard_q | in_tlast);

  // Header register moves
  logic header_free;
  logic load_header;
  logic load_skid;
  logic skid_valid_next;

  assign header_free     = ~header_valid_q | hdr_ready;
  assign load_header     = header_free & (skid_valid_q | take_tail);
  assign load_skid       = take_tail & ~header_free;
  assign skid_valid_next = load_skid | (skid_valid_q & ~header_free);

  always_ff @(posedge clk) begin
    if (rst) begin
      expect_tail_q  <= 1'b0;
      discard_q      <= 1'b0;
      skid_valid_q   <= 1'b0;
      header_valid_q <= 1'b0;
      ev_runt_beat   <= 1'b0;
    end else begin
      expect_tail_q  <= take_head | (expect_tail_q & ~take_tail);
      discard_q      <= take_tail ? ~in_tlast : discard_q & ~(take & in_tlast);
      skid_valid_q   <= skid_valid_next;
      header_valid_q <= load_header | (header_valid_q & ~hdr_ready);
      ev_runt_beat   <= take_drop;
    end
  end

  // A beat 0 finds the first-beat register free whenever in_tready is high,
  // because a held beat 0 waits for its beat 1 or sits beside a full skid.
  always_ff @(posedge clk) begin
    if (rst_port) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ~skid_valid_next;
    end
  end

  assign in_tready = ready_q;

  // Beat registers
  logic                 first_clk;
  logic                 skid_clk;
  logic                 header_clk;
  logic [511:0]         first_data_q;
  logic [IN_USER_W-1:0] first_user_q;
  logic [511:0]         skid_data_q;
  logic [1023:0]        header_data_q;
  logic [IN_USER_W-1:0] header_user_q;

  mcr_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (take_head),
    .reset       (1'b0),
    .test_enable (scan_en),
    .clk_gated   (first_clk)
  );

  mcr_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (load_skid),
    .reset       (1'b0),
    .test_enable (scan_en),
    .clk_gated   (skid_clk)
  );

  mcr_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (load_header),
    .reset       (1'b0),
    .test_enable (scan_en),
    .clk_gated   (header_clk)
  );

  always_ff @(posedge first_clk) begin
    first_data_q <= in_tdata;
    first_user_q <= in_tuser;
  end

  always_ff @(posedge skid_clk) begin
    skid_data_q <= in_tdata;
  end

  always_ff @(posedge header_clk) begin
    header_data_q[511:0]    <= first_data_q;
    header_data_q[1023:512] <= skid_valid_q ? skid_data_q : in_tdata;
    header_user_q           <= first_user_q;
  end

  assign hdr_valid = header_valid_q;
  assign hdr_data  = header_data_q;
  assign hdr_user  = header_user_q;

endmodule
