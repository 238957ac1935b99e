// Outer header parsing, classification and lookup key
//
// The first stage finds the UDP header from the VLAN tag and IHL, then the
// inner offset O from the tunnel port and the Geneve option length, and
// checks the outer headers. A usable O is 50, 54, 58 or 62, so the inner
// checks are made ahead at those four places and the second stage only
// picks one of them and the matching 64-byte inner header. The ingress
// header register holds still until the second stage raises hdr_ready.
module mcr_decap
  import mcr_pkg::*;
#(
  parameter int LOCAL_VPORTS = 64
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // Header from ingress
  input  logic                    hdr_valid,
  output logic                    hdr_ready,
  input  logic [1023:0]           hdr_data,
  input  logic [IN_USER_W-1:0]    hdr_user,

  input  logic                    cfg_enable,

  // Header store
  input  logic                    hs_free_valid,
  input  logic [SLOT_W-1:0]       hs_free_slot,
  output logic                    hs_write,
  output logic [SLOT_W-1:0]       hs_write_slot,
  output logic [INNER_W-1:0]      hs_write_data,

  // Lookup
  output logic                    lk_valid,
  input  logic                    lk_ready,
  output logic [KEY_W-1:0]        lk_key,
  output logic [FRAME_INFO_W-1:0] lk_info,

  // Punt queue
  output logic                    pu_valid,
  input  logic                    pu_ready,
  output logic [PUNT_DESC_W-1:0]  pu_desc,
  output logic [1023:0]           pu_header,

  output logic                    ev_exception_punt,
  output logic                    ev_igmp_punt,
  output logic                    ev_punt_drop,
  output logic                    ev_decap_drop
);

  logic [7:0] header_byte [128];

  for (genvar i = 0; i < 128; i++) begin : g_header_byte
    assign header_byte[i] = hdr_data[8*i +: 8];
  end

  // Outer Ethernet and IPv4
  logic        vlan;
  logic [15:0] outer_type;
  logic [7:0]  version_ihl;
  logic [15:0] total_length;
  logic [13:0] fragment;
  logic [7:0]  protocol;
  logic [15:0] frame_length;

  assign vlan         = {header_byte[12], header_byte[13]} == 16'h8100;
  assign outer_type   = vlan ? {header_byte[16], header_byte[17]} : {header_byte[12], header_byte[13]};
  assign version_ihl  = vlan ? header_byte[18] : header_byte[14];
  assign total_length = vlan ? {header_byte[20], header_byte[21]} : {header_byte[16], header_byte[17]};
  assign fragment     = vlan ? {header_byte[24][5:0], header_byte[25]} : {header_byte[20][5:0], header_byte[21]};
  assign protocol     = vlan ? header_byte[27] : header_byte[23];
  assign frame_length = total_length + (vlan ? 16'd18 : 16'd14);

  // UDP header places
  // Place k holds U = 34 + 4k, reached by IHL 5 to 15 with or without the tag.
  localparam int UDP_PLACES = 12;

  logic [UDP_PLACES-1:0] udp_at;
  logic [UDP_PLACES-1:0] place_vxlan;
  logic [UDP_PLACES-1:0] place_geneve;
  logic [UDP_PLACES-1:0] place_vxlan_good;
  logic [UDP_PLACES-1:0] place_geneve_good;
  logic [29:0]           place_fields [UDP_PLACES];

  for (genvar k = 0; k < UDP_PLACES; k++) begin : g_udp_place
    logic [7:0]  flags;
    logic [15:0] port;

    assign flags                = header_byte[42 + 4*k];
    assign port                 = {header_byte[36 + 4*k], header_byte[37 + 4*k]};
    assign udp_at[k]            = vlan ? ({1'b0, version_ihl[3:0]} == 5'(k + 4)) : ({1'b0, version_ihl[3:0]} == 5'(k + 5));
    assign place_vxlan[k]       = port == 16'd4789;
    assign place_geneve[k]      = port == 16'd6081;
    assign place_vxlan_good[k]  = flags[3];
    assign place_geneve_good[k] = (flags[7:6] == 2'd0) && ({header_byte[44 + 4*k], header_byte[45 + 4*k]} == 16'h6558);
    assign place_fields[k]      = {flags[5:0], header_byte[46 + 4*k], header_byte[47 + 4*k], header_byte[48 + 4*k]};
  end

  // Tunnel header at the UDP place
  logic        port_vxlan;
  logic        port_geneve;
  logic        vxlan_good;
  logic        geneve_good;
  logic [29:0] fields;
  logic [5:0]  option_words;
  logic [23:0] vni;

  always_comb begin
    fields = '0;
    for (int k = 0; k < UDP_PLACES; k++) begin
      fields = fields | ({30{udp_at[k]}} & place_fields[k]);
    end
  end

  assign port_vxlan   = |(udp_at & place_vxlan);
  assign port_geneve  = |(udp_at & place_geneve);
  assign vxlan_good   = |(udp_at & place_vxlan_good);
  assign geneve_good  = |(udp_at & place_geneve_good);
  assign option_words = fields[29:24];
  assign vni          = fields[23:0];

  // Inner offset in words, O = 2 + 4 * inner_word
  logic [4:0] udp_word;
  logic [6:0] inner_word;
  logic       inner_far;

  assign udp_word   = {1'b0, version_ihl[3:0]} + (vlan ? 5'd4 : 5'd3);
  assign inner_word = 7'(udp_word) + 7'd4 + (port_geneve ? 7'(option_words) : 7'd0);
  assign inner_far  = inner_word > 7'd15;

  // Outer checks
  logic       outer_type_bad;
  logic       ipv4_bad;
  logic       fragment_bad;
  logic       protocol_bad;
  logic       port_bad;
  logic       tunnel_bad;
  logic [2:0] early_code;

  assign outer_type_bad = outer_type != 16'h0800;
  assign ipv4_bad       = (version_ihl[7:4] != 4'd4) || (version_ihl[3:0] < 4'd5);
  assign fragment_bad   = fragment[13] || (fragment[12:0] != 13'd0);
  assign protocol_bad   = protocol != 8'd17;
  assign port_bad       = ~port_vxlan & ~port_geneve;
  assign tunnel_bad     = port_vxlan ? ~vxlan_good : ~geneve_good;

  always_comb begin
    if (outer_type_bad) begin
      early_code = 3'(EXC_OUTER_ETHERTYPE);
    end else if (ipv4_bad) begin
      early_code = 3'(EXC_OUTER_IPV4);
    end else if (fragment_bad) begin
      early_code = 3'(EXC_OUTER_FRAGMENT);
    end else if (protocol_bad) begin
      early_code = 3'(EXC_NOT_UDP);
    end else if (port_bad) begin
      early_code = 3'(EXC_UDP_PORT);
    end else if (tunnel_bad) begin
      early_code = 3'(EXC_TUNNEL_HEADER);
    end else begin
      early_code = 3'd0;
    end
  end

  // Inner checks at O = 50 + 4c
  localparam int INNER_PLACES = 4;

  logic [INNER_PLACES-1:0] place_type_good;
  logic [INNER_PLACES-1:0] place_multicast;
  logic [INNER_PLACES-1:0] place_igmp;
  logic [INNER_PLACES-1:0] place_length_good;

  for (genvar c = 0; c < INNER_PLACES; c++) begin : g_inner_place
    assign place_type_good[c]   = {header_byte[62 + 4*c], header_byte[63 + 4*c]} == 16'h0800;
    assign place_multicast[c]   = hdr_data[8*(80 + 4*c) + 4 +: 4] == 4'he;
    assign place_igmp[c]        = header_byte[73 + 4*c] == 8'd2;
    assign place_length_good[c] = frame_length >= 16'(84 + 4*c);
  end

  // First stage registers
  // They load in every cycle. The header register does not change while
  // stage_valid_q is set, so neither do they.
  logic                    stage_valid_q;
  logic [2:0]              early_code_q;
  logic                    inner_far_q;
  logic [1:0]              inner_select_q;
  logic [INNER_PLACES-1:0] type_good_q;
  logic [INNER_PLACES-1:0] multicast_q;
  logic [INNER_PLACES-1:0] igmp_q;
  logic [INNER_PLACES-1:0] length_good_q;
  logic [23:0]             vni_q;
  logic [15:0]             frame_length_q;

  always_ff @(posedge clk) begin
    early_code_q   <= early_code;
    inner_far_q    <= inner_far;
    inner_select_q <= inner_word[1:0];
    type_good_q    <= place_type_good;
    multicast_q    <= place_multicast;
    igmp_q         <= place_igmp;
    length_good_q  <= place_length_good;
    vni_q          <= vni;
    frame_length_q <= frame_length;
  end

  // Classification
  logic       type_good;
  logic       multicast;
  logic       igmp;
  logic       length_good;
  logic       exception;
  logic [7:0] exception_code;
  logic [7:0] source_vport;
  logic       tunnel;
  logic       drop;
  logic       punt;

  assign type_good   = type_good_q[inner_select_q];
  assign multicast   = multicast_q[inner_select_q];
  assign igmp        = igmp_q[inner_select_q];
  assign length_good = length_good_q[inner_select_q];
  assign exception   = (early_code_q != 3'd0) | inner_far_q | ~type_good | ~multicast | ~length_good;

  always_comb begin
    if (early_code_q != 3'd0) begin
      exception_code = {5'd0, early_code_q};
    end else if (inner_far_q) begin
      exception_code = EXC_INNER_OFFSET;
    end else if (!type_good) begin
      exception_code = EXC_INNER_ETHERTYPE;
    end else if (!multicast) begin
      exception_code = EXC_INNER_UNICAST;
    end else if (!length_good) begin
      exception_code = EXC_SHORT_FRAME;
    end else begin
      exception_code = 8'd0;
    end
  end

  assign source_vport = hdr_user[23:16];
  assign tunnel       = hdr_user[24];
  assign drop         = ~cfg_enable | (~tunnel & (source_vport >= 8'(LOCAL_VPORTS)));
  assign punt         = exception | igmp;

  // Handshakes
  // Every frame waits for a free slot and the lookup register, punted or
  // not, so the second stage needs no classification to advance.
  logic lk_valid_q;
  logic advance;
  logic punt_taken;

  assign advance    = stage_valid_q & (~lk_valid_q | lk_ready) & hs_free_valid;
  assign punt_taken = punt & pu_ready;
  assign hdr_ready  = advance;
  assign pu_valid   = advance & punt;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid_q     <= 1'b0;
      lk_valid_q        <= 1'b0;
      hs_write          <= 1'b0;
      ev_exception_punt <= 1'b0;
      ev_igmp_punt      <= 1'b0;
      ev_punt_drop      <= 1'b0;
      ev_decap_drop     <= 1'b0;
    end else begin
      stage_valid_q     <= stage_valid_q ? ~advance : hdr_valid;
      lk_valid_q        <= (advance & ~punt_taken) | (lk_valid_q & ~lk_ready);
      hs_write          <= advance & ~punt_taken;
      ev_exception_punt <= advance & exception & pu_ready;
      ev_igmp_punt      <= advance & ~exception & igmp & pu_ready;
      ev_punt_drop      <= advance & punt & ~pu_ready;
      ev_decap_drop     <= advance & ~punt & drop;
    end
  end

  // Inner header window
  logic [3:0]         window_at;
  logic [INNER_W-1:0] inner_header;
  logic [7:0]         inner_byte [64];

  assign window_at    = 4'b0001 << inner_select_q;
  assign inner_header = ({INNER_W{window_at[0]}} & hdr_data[400 +: INNER_W])
                      | ({INNER_W{window_at[1]}} & hdr_data[432 +: INNER_W])
                      | ({INNER_W{window_at[2]}} & hdr_data[464 +: INNER_W])
                      | ({INNER_W{window_at[3]}} & hdr_data[496 +: INNER_W]);

  for (genvar j = 0; j < 64; j++) begin : g_inner_byte
    assign inner_byte[j] = inner_header[8*j +: 8];
  end

  // Entropy from the original group
  // Only H[13:0] reaches a copy, as the UDP source port.
  logic [15:0] entropy;

  assign entropy = {inner_byte[26], inner_byte[27]} ^ {inner_byte[28], inner_byte[29]} ^ {inner_byte[30], inner_byte[31]} ^ {inner_byte[32], inner_byte[33]} ^ {8'd0, inner_byte[23]};

  // Group key
  // A group in 224.0.0.0/24 already has 224, 0, 0 in its first three bytes,
  // so only the last byte is cleared.
  logic       link_local;
  logic [7:0] group_low;

  assign link_local = (inner_byte[30] == 8'he0) && (inner_byte[31] == 8'd0) && (inner_byte[32] == 8'd0);
  assign group_low  = link_local ? 8'd0 : inner_byte[33];

  // Offset and length as reported, 0 where not found
  // The offset code is O[3:1], which is {inner_select_q, 1} for
  // O = 50 + 4 * inner_select_q.
  logic                     offset_found;
  logic                     length_found;
  logic [OFFSET_CODE_W-1:0] offset_code;
  logic [15:0]              reported_length;

  assign offset_found    = (early_code_q == 3'd0) & ~inner_far_q;
  assign length_found    = (early_code_q == 3'd0) | (early_code_q >= 3'(EXC_OUTER_FRAGMENT));
  assign offset_code     = offset_found ? {inner_select_q, 1'b1} : '0;
  assign reported_length = length_found ? frame_length_q : 16'd0;

  // Punt message fields
  // Exception codes stop at 10, so only the low four bits are sent.
  assign pu_desc   = {reported_length, offset_code, hdr_user, exception_code[3:0], exception};
  assign pu_header = hdr_data;

  // Lookup and header store registers
  // The slot offered in the advance cycle is written in the next one. The
  // header store cannot offer it again in between, because two advances are
  // at least two cycles apart.
  logic                    out_clk;
  logic [INNER_W-1:0]      inner_header_q;
  logic [23:0]             key_vni_q;
  logic [7:0]              key_low_q;
  logic [FI_EPOCH_BIT-1:0] info_q;

  mcr_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (advance),
    .reset       (1'b0),
    .test_enable (scan_en),
    .clk_gated   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    inner_header_q <= inner_header;
    key_vni_q      <= vni_q;
    key_low_q      <= group_low;
    info_q         <= {punt | drop, hs_free_slot, entropy[ENTROPY_W-1:0], offset_code, reported_length, hdr_user};
  end

  // The group's first three bytes are read from the inner header register,
  // which holds them already. Only its last byte differs, for a link-local
  // group.
  assign lk_valid      = lk_valid_q;
  assign lk_key        = {key_vni_q, inner_header_q[8*30 +: 8], inner_header_q[8*31 +: 8], inner_header_q[8*32 +: 8], key_low_q};
  assign lk_info       = {1'b0, info_q};
  assign hs_write_slot = info_q[FI_SLOT_LSB +: SLOT_W];
  assign hs_write_data = inner_header_q;

endmodule
