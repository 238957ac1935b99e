// Copy builder: prunes member nodes and sends one copy header per cycle
//
// Nodes land in a transport register, the prune stage masks each bitmap with
// the frame and the vport attributes, and the pick stage takes the lowest
// member every cycle into the address stage or, when that stalls, a one-entry
// skid behind it. A copy then reads its template,
// or once per node the inner header, and the build stage forms its beat for
// an egress register with a skid, so back-pressure reaches the pipeline from
// a flop. The frame's final node ends in its last copy or in a release beat.
module mcr_copy_builder
  import mcr_pkg::*;
#(
  parameter int LOCAL_VPORTS = 64
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       rst_port,
  input  logic                       scan_en,

  // Node stream
  input  logic                       nd_valid,
  output logic                       nd_ready,
  input  logic [NODE_W-1:0]          nd_node,
  input  logic [FRAME_INFO_W-1:0]    nd_info,
  input  logic                       nd_final,
  input  logic                       nd_empty,

  // Header store
  output logic                       hs_read,
  output logic [SLOT_W-1:0]          hs_read_slot,
  input  logic                       hs_read_grant,
  input  logic [INNER_W-1:0]         hs_read_data,
  output logic                       hs_free,
  output logic [SLOT_W-1:0]          hs_free_slot,

  // Template table
  output logic                       tp_read,
  output logic [7:0]                 tp_index,
  input  logic                       tp_grant,
  input  logic [TEMPLATE_W-1:0]      tp_data,

  // Vport attributes and counters
  input  logic [LOCAL_VPORTS-1:0]    vp_enable,
  input  logic [LOCAL_VPORTS*16-1:0] vp_maxlen,
  input  logic [LOCAL_VPORTS*12-1:0] vp_tag,
  output logic                       cnt_copy,
  output logic [7:0]                 cnt_copy_vport,
  output logic [LOCAL_VPORTS-1:0]    cnt_drop_mask,

  // Configuration
  input  logic [47:0]                cfg_source_mac,
  input  logic [31:0]                cfg_source_ipv4,

  // Fence and events
  output logic                       fin_valid,
  output logic                       fin_epoch,
  output logic [7:0]                 ev_invalid_members,

  // Egress
  output logic                       eg_tvalid,
  input  logic                       eg_tready,
  output logic [511:0]               eg_tdata,
  output logic [63:0]                eg_tkeep,
  output logic                       eg_tlast,
  output logic [EG_USER_W-1:0]       eg_tuser
);

  localparam int WORD_W   = NODE_NEXT_LSB + FRAME_INFO_W + 10;
  localparam int GROUPS   = NODE_MEMBERS / 16;
  localparam int REMOTE_W = 400;
  localparam int FIELDS_W = 12 + 1 + 6 + 2 + 8 + HANDLE_W;
  localparam int INFO_W   = 1 + 8 + 1 + HANDLE_W + 16 + OFFSET_CODE_W + ENTROPY_W + SLOT_W + 1;

  // Stage handshakes
  logic consume;
  logic c_load;
  logic c_fire;
  logic c_emit;
  logic a_moving;
  logic a_free;
  logic b_valid;
  logic r_moving;
  logic r_free;
  logic r_reread;
  logic go;
  logic d_free;
  logic d_go;
  logic s_valid;

  // ------------------------------------------------------------------
  // Transport register
  // nd_ready comes from a flop, so a node is taken only into an empty
  // register. One node every two cycles still feeds one copy per cycle for
  // nodes of two or more members. The inner length and the valid-ID limit
  // are formed on the way in.
  // The frame fields that the pick stage hands on go into one of two banks
  // as the node is taken, so that no register waits for the pick stage's
  // late load. A command may rewrite a vport entry while a node's copies are
  // being built, so the vport attributes are read once, here: the enable and
  // length checks go into the register and the tags into the node's bank.
  // The next node takes the other bank, and the one after it can only be
  // taken once this node's last copy has been picked.

  // Length check, maximum >= inner length
  // Ripple carries with a select between two halves keep each of the many
  // comparators small.
  function automatic logic length_ok(input logic [15:0] maximum, input logic [15:0] length_inverted);
    logic low;
    logic high_zero;
    logic high_one;
    low       = 1'b1;
    high_zero = 1'b0;
    high_one  = 1'b1;
    for (int i = 0; i < 8; i++) begin
      low = (maximum[i] & length_inverted[i]) | (low & (maximum[i] | length_inverted[i]));
    end
    for (int i = 8; i < 16; i++) begin
      high_zero = (maximum[i] & length_inverted[i]) | (high_zero & (maximum[i] | length_inverted[i]));
      high_one  = (maximum[i] & length_inverted[i]) | (high_one & (maximum[i] | length_inverted[i]));
    end
    return low ? high_one : high_zero;
  endfunction

  logic              nd_ready_q;
  logic              take;
  logic              m_valid;
  logic              m_valid_next;
  logic              m_clk;
  logic [15:0]       in_inner_length;
  logic [9:0]        in_base;
  logic [10:0]       in_limit_wide;
  logic [7:0]        in_limit;
  logic [WORD_W-1:0] in_word;
  logic [WORD_W-1:0] m_word;
  logic [LOCAL_VPORTS-1:0] in_attr_ok;
  logic [LOCAL_VPORTS-1:0] m_attr_ok;
  logic              in_local;
  logic              bank_next;
  logic              m_bank;
  logic [LOCAL_VPORTS*12-1:0] bank_tags [2];
  logic [INFO_W-1:0] in_info;
  logic [INFO_W-1:0] bank_info [2];

  assign take         = nd_valid & nd_ready_q;
  assign nd_ready     = nd_ready_q;
  assign m_valid_next = (m_valid & ~consume) | take;

  // Valid-ID limit
  // The valid IDs of a node are a prefix of its bitmap, bit i being valid
  // when i is below the limit.
  assign in_base       = nd_node[NODE_BASE_LSB +: MEMBER_W];
  assign in_limit_wide = (in_base[9] ? 11'(REMOTE_LAST + 1) : 11'(LOCAL_VPORTS)) - {1'b0, in_base};
  assign in_limit      = in_limit_wide[10] ? 8'd0
                       : ((in_limit_wide[9:0] >= 10'(NODE_MEMBERS)) ? 8'(NODE_MEMBERS) : in_limit_wide[7:0]);

  assign in_inner_length = nd_info[FI_LENGTH_LSB +: 16] - 16'(inner_offset(nd_info[FI_OFFSET_LSB +: OFFSET_CODE_W]));
  assign in_local        = ~in_base[9];
  assign in_info         = {~in_local, in_local ? 8'd0 : in_base[7:0], nd_final, nd_info[FI_HANDLE_LSB +: HANDLE_W],
                            in_inner_length, nd_info[FI_OFFSET_LSB +: OFFSET_CODE_W],
                            nd_info[FI_ENTROPY_LSB +: ENTROPY_W], nd_info[FI_SLOT_LSB +: SLOT_W],
                            nd_info[FI_EPOCH_BIT]};

  always_comb begin
    for (int k = 0; k < LOCAL_VPORTS; k++) begin
      in_attr_ok[k] = vp_enable[k] & length_ok(vp_maxlen[16*k +: 16], ~in_inner_length);
    end
  end
  assign in_word         = {in_limit, nd_empty, nd_final, nd_info[FRAME_INFO_W-1:FI_LENGTH_LSB+16],
                            in_inner_length, nd_info[FI_LENGTH_LSB-1:0], nd_node[NODE_NEXT_LSB-1:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      m_valid    <= 1'b0;
      nd_ready_q <= 1'b0;
    end else begin
      m_valid    <= m_valid_next;
      nd_ready_q <= ~m_valid_next;
    end
  end

  mcr_clock_gate u_transport_gate (
    .clk         (clk),
    .enable      (take),
    .reset       (1'b0),
    .test_enable (scan_en),
    .clk_gated   (m_clk)
  );

  always_ff @(posedge m_clk) begin
    m_word    <= in_word;
    m_attr_ok <= in_attr_ok;
    m_bank    <= bank_next;
  end

  // Node banks
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_next <= 1'b0;
    end else begin
      bank_next <= bank_next ^ take;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic        info_clk;
    logic        tag_clk;
    logic [INFO_W-1:0] info_q;
    logic [LOCAL_VPORTS*12-1:0] tags_q;

    mcr_clock_gate u_info_gate (
      .clk         (clk),
      .enable      (take & (bank_next == 1'(b))),
      .reset       (1'b0),
      .test_enable (scan_en),
      .clk_gated   (info_clk)
    );

    mcr_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (take & in_local & (bank_next == 1'(b))),
      .reset       (1'b0),
      .test_enable (scan_en),
      .clk_gated   (tag_clk)
    );

    always_ff @(posedge info_clk) begin
      info_q <= in_info;
    end

    always_ff @(posedge tag_clk) begin
      tags_q <= vp_tag;
    end

    assign bank_info[b] = info_q;
    assign bank_tags[b] = tags_q;
  end

  // ------------------------------------------------------------------
  // Prune

  logic [NODE_MEMBERS-1:0] m_bitmap;
  logic [9:0]              m_base;
  logic [FRAME_INFO_W-1:0] m_info;
  logic                    m_empty;
  logic [7:0]              m_limit;
  logic                    m_remote;
  logic                    m_tunnel;
  logic                    m_dead;

  assign m_bitmap       = m_word[NODE_MEMBERS-1:0];
  assign m_base         = m_word[NODE_BASE_LSB +: MEMBER_W];
  assign m_info         = m_word[NODE_NEXT_LSB +: FRAME_INFO_W];
  assign m_empty        = m_word[WORD_W-9];
  assign m_limit        = m_word[WORD_W-8 +: 8];
  assign m_remote       = m_base[9];
  assign m_tunnel       = m_info[FI_TUNNEL_BIT];
  assign m_dead         = m_empty | m_info[FI_RELEASE_BIT] | (m_remote & m_tunnel);

  // Local members in vport order
  logic [LOCAL_VPORTS-1:0] m_shifted;
  logic [LOCAL_VPORTS-1:0] m_member;
  logic [LOCAL_VPORTS-1:0] m_keep;
  logic [LOCAL_VPORTS-1:0] m_drop;

  assign m_shifted = (m_base[9:7] == 3'd0) ? (m_bitmap[LOCAL_VPORTS-1:0] << m_base[6:0]) : '0;

  always_comb begin
    for (int k = 0; k < LOCAL_VPORTS; k++) begin
      m_member[k]  = m_shifted[k] & ~m_remote & ~m_dead
                   & ~(~m_tunnel & (m_info[FI_VPORT_LSB +: 8] == 8'(k)));
    end
  end

  assign m_keep      = m_member & m_attr_ok;
  assign m_drop      = m_member & ~m_attr_ok;

  // Valid IDs in bitmap order, limit decoded by nibbles
  logic [NODE_MEMBERS-1:0] m_valid_id;
  logic [NODE_MEMBERS-1:0] m_invalid;
  logic [NODE_MEMBERS-1:0] m_candidates;

  always_comb begin
    for (int h = 0; h < NODE_MEMBERS / 16; h++) begin
      for (int l = 0; l < 16; l++) begin
        m_valid_id[16*h+l] = (4'(h) < m_limit[7:4]) | ((4'(h) == m_limit[7:4]) & (4'(l) < m_limit[3:0]));
      end
    end
  end

  assign m_invalid    = m_bitmap & ~m_valid_id & {NODE_MEMBERS{~m_dead}};
  assign m_candidates = (m_bitmap & m_valid_id & {NODE_MEMBERS{m_remote & ~m_dead}})
                      | NODE_MEMBERS'(m_keep);

  // Invalid member count, first half
  function automatic logic [1:0] full_add(input logic x, input logic y, input logic z);
    return {(x & y) | (x & z) | (y & z), x ^ y ^ z};
  endfunction

  function automatic logic [4:0] count16(input logic [15:0] bits);
    logic [1:0] one [7];
    logic [1:0] two [5];
    logic [1:0] four [2];
    logic [1:0] eight;
    for (int i = 0; i < 5; i++) begin
      one[i] = full_add(bits[3*i], bits[3*i+1], bits[3*i+2]);
    end
    one[5] = full_add(one[0][0], one[1][0], one[2][0]);
    one[6] = full_add(one[3][0], one[4][0], bits[15]);
    two[0] = full_add(one[0][1], one[1][1], one[2][1]);
    two[1] = full_add(one[3][1], one[4][1], one[5][1]);
    two[2] = full_add(two[0][0], two[1][0], one[6][1]);
    two[3] = full_add(two[2][0], one[5][0] & one[6][0], 1'b0);
    four[0] = full_add(two[0][1], two[1][1], two[2][1]);
    four[1] = full_add(four[0][0], two[3][1], 1'b0);
    eight   = full_add(four[0][1], four[1][1], 1'b0);
    return {eight, four[1][0], two[3][0], one[5][0] ^ one[6][0]};
  endfunction

  logic [4:0] group_q [GROUPS];

  // Prune counters
  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_drop_mask <= '0;
    end else begin
      cnt_drop_mask <= consume ? m_drop : '0;
    end
  end

  // Each group count is a register of its own block, so that the netlist
  // names its flops by group.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [4:0] count_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        count_q <= '0;
      end else begin
        count_q <= consume ? count16(m_invalid[16*g +: 16]) : '0;
      end
    end

    assign group_q[g] = count_q;
  end

  // ------------------------------------------------------------------
  // Pick

  logic                    c_valid;
  logic                    c_first;
  logic                    c_header_pending;
  logic                    c_header_wanted;
  logic [NODE_MEMBERS-1:0] c_candidates;
  logic                    c_remote;
  logic [7:0]              c_base;
  logic                    c_final;
  logic [15:0]             c_handle;
  logic [15:0]             c_inner_length;
  logic [2:0]              c_offset;
  logic [13:0]             c_hash;
  logic [SLOT_W-1:0]       c_slot;
  logic                    c_epoch;
  logic                    c_bank;
  logic [LOCAL_VPORTS*12-1:0] c_tags;
  logic                    c_clk;
  logic                    c_candidates_clk;

  // Lowest member, and whether a second one remains
  logic       tree_any   [256];
  logic       tree_two   [256];
  logic [7:0] tree_index [256];
  logic       pick_any;
  logic       pick_two;
  logic [7:0] pick_index;

  always_comb begin
    for (int i = 0; i < 256; i++) begin
      tree_any[i]   = (i < NODE_MEMBERS) & c_candidates[i % NODE_MEMBERS];
      tree_two[i]   = 1'b0;
      tree_index[i] = 8'd0;
    end
    for (int level = 0; level < 8; level++) begin
      for (int i = 0; i < 128; i++) begin
        if (i < (128 >> level)) begin
          tree_two[i]   = tree_two[2*i] | tree_two[2*i+1] | (tree_any[2*i] & tree_any[2*i+1]);
          tree_index[i] = tree_any[2*i] ? tree_index[2*i] : (tree_index[2*i+1] | 8'(1 << level));
          tree_any[i]   = tree_any[2*i] | tree_any[2*i+1];
        end
      end
    end
  end

  assign pick_any   = tree_any[0];
  assign pick_two   = tree_two[0];
  assign pick_index = tree_index[0];

  logic c_emits;
  logic c_done;

  // The pick stage emits whenever the skid was empty at the last edge, so
  // the header and template grants that move the address stage stay out of
  // the candidate and pick registers.
  assign c_emits = pick_any | c_final;
  assign c_fire  = c_valid & (~b_valid | ~c_emits);
  assign c_done  = c_fire & ~pick_two;
  assign c_load  = ~c_valid | c_done;
  assign c_emit  = c_valid & c_emits & ~b_valid;
  assign consume = m_valid & c_load;

  // Header read
  // The header register serves only the first copy of its node, because the
  // later copies reuse the data that the egress register and skid still
  // hold. The next node's read is issued once that first copy leaves the
  // build stage by the capture cycle, which lets it run ahead of its node.
  // Requests go oldest first: address stage, skid, then pick stage.
  logic                 a_valid;
  logic                 a_header_pending;
  logic [SLOT_W-1:0]    a_slot;
  logic                 b_header_pending;
  logic [SLOT_W-1:0]    b_slot;
  logic                 d_valid;
  logic                 d_first;
  logic                 h_busy;
  logic                 owner_leaving;
  logic                 a_header_request;
  logic                 b_header_request;
  logic                 c_header_request;
  logic                 header_granted;
  logic                 a_header_grant;
  logic                 b_header_grant;
  logic                 c_header_grant;
  logic                 header_capture;
  logic                 h_clk;
  logic [INNER_W-1:0]   header_q;

  assign owner_leaving    = d_valid & d_first & go;
  assign a_header_request = a_valid & a_header_pending;
  assign b_header_request = b_valid & b_header_pending & ~a_header_request;
  assign c_header_request = c_valid & c_header_pending & ~a_header_request & ~b_header_request;
  assign hs_read          = (a_header_request | b_header_request | c_header_request)
                          & (~h_busy | owner_leaving);
  assign hs_read_slot     = a_header_request ? a_slot : (b_header_request ? b_slot : c_slot);
  assign header_granted   = hs_read & hs_read_grant;
  assign a_header_grant   = header_granted & a_header_request;
  assign b_header_grant   = header_granted & b_header_request;
  assign c_header_grant   = header_granted & c_header_request;

  always_ff @(posedge clk) begin
    if (rst) begin
      h_busy         <= 1'b0;
      header_capture <= 1'b0;
    end else begin
      h_busy         <= header_granted | (h_busy & ~owner_leaving);
      header_capture <= header_granted;
    end
  end

  mcr_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_capture),
    .reset       (1'b0),
    .test_enable (scan_en),
    .clk_gated   (h_clk)
  );

  always_ff @(posedge h_clk) begin
    header_q <= hs_read_data;
  end

  // Pick state
  always_ff @(posedge clk) begin
    if (rst) begin
      c_valid         <= 1'b0;
      c_first         <= 1'b0;
      c_header_wanted <= 1'b0;
    end else if (c_load) begin
      c_valid         <= m_valid;
      c_first         <= 1'b1;
      c_header_wanted <= m_valid & ~m_remote;
    end else begin
      c_first         <= c_first & ~c_fire;
      c_header_wanted <= c_header_wanted & ~c_fire & ~c_header_grant;
    end
  end

  // c_load and c_fire come through the member tree, too late for a
  // clock-gate enable, which is timed against the gate's early clock (-421 ps
  // at SS after clock tree 3). The gates therefore open on registered
  // conditions that cover every load: a waiting node (m_valid) for the pick
  // registers, and a waiting or picked node for the candidates. c_load and
  // c_fire then select in the data path.
  mcr_clock_gate u_pick_gate (
    .clk         (clk),
    .enable      (m_valid),
    .reset       (1'b0),
    .test_enable (scan_en),
    .clk_gated   (c_clk)
  );

  always_ff @(posedge c_clk) begin
    if (c_load) begin
      c_bank <= m_bank;
    end
  end

  assign {c_remote, c_base, c_final, c_handle, c_inner_length, c_offset, c_hash, c_slot, c_epoch} = bank_info[c_bank];
  assign c_tags = bank_tags[c_bank];

  mcr_clock_gate u_candidates_gate (
    .clk         (clk),
    .enable      (m_valid | c_valid),
    .reset       (1'b0),
    .test_enable (scan_en),
    .clk_gated   (c_candidates_clk)
  );

  always_ff @(posedge c_candidates_clk) begin
    if (c_load) begin
      c_candidates <= m_candidates;
    end else if (c_fire) begin
      c_candidates <= c_candidates & (c_candidates - 1'b1);
    end
  end

  // Header still to be read for a local node
  // A local node's candidates are its kept vports, in bits below
  // LOCAL_VPORTS, and they stay as loaded until the first copy fires, when
  // c_header_wanted clears. So the header is pending while c_header_wanted
  // is set and any of those bits is. The OR over the kept vports then runs
  // from registers in the pick stage, not after the length checks in the
  // prune stage.
  assign c_header_pending = c_header_wanted & (|c_candidates[LOCAL_VPORTS-1:0]);

  // ------------------------------------------------------------------
  // Template and header address

  logic [1:0]  a_kind;
  logic        a_final;
  logic        a_first;
  logic [7:0]  a_dest;
  logic [11:0] a_tag;
  logic [15:0] a_handle;
  logic [15:0] a_inner_length;
  logic [2:0]  a_offset;
  logic [13:0] a_hash;
  logic        a_epoch;
  logic        a_clk;
  logic        a_remote;
  logic        a_template_read;

  assign a_remote        = a_kind == KIND_REMOTE;
  assign a_template_read = a_valid & a_remote & r_free;
  assign a_moving        = a_valid & r_free
                         & (a_remote ? tp_grant : (~a_header_pending | a_header_grant));
  assign a_free          = ~a_valid | a_moving;

  // Picked copy
  // Member IDs stop at 767, so a destination's bit 8 is 0 and its bit 9
  // says remote, as the kind does. The destination registers keep bits 7:0,
  // the vport or the template index.
  logic [1:0] pick_kind;
  logic       pick_final;
  logic       pick_first;
  logic [7:0] pick_dest;
  logic       pick_header_pending;
  logic [11:0] pick_tag;

  assign pick_kind           = ~pick_any ? KIND_RELEASE : (c_remote ? KIND_REMOTE : KIND_LOCAL);
  assign pick_final          = c_final & ~pick_two;
  assign pick_first          = c_first & pick_any & ~c_remote;
  assign pick_dest           = pick_any ? c_base + pick_index : '0;
  assign pick_header_pending = pick_first & c_header_pending & ~c_header_grant;

  // Tag of the lowest local candidate
  // A local node's candidates lie below LOCAL_VPORTS, so the picked vport
  // is the lowest of them. Its tag is selected by a tree that pairs the
  // candidates as the member tree does, so it does not wait for the index.
  localparam int TAG_LEAVES = 1 << $clog2(LOCAL_VPORTS);

  always_comb begin : pick_tag_select
    logic        tag_any  [2*TAG_LEAVES];
    logic [11:0] tag_node [2*TAG_LEAVES];
    for (int k = 0; k < TAG_LEAVES; k++) begin
      tag_any[TAG_LEAVES+k]  = (k < LOCAL_VPORTS) & c_candidates[k % LOCAL_VPORTS];
      tag_node[TAG_LEAVES+k] = (k < LOCAL_VPORTS) ? c_tags[12*(k % LOCAL_VPORTS) +: 12] : 12'd0;
    end
    for (int i = TAG_LEAVES - 1; i > 0; i--) begin
      tag_any[i]  = tag_any[2*i] | tag_any[2*i+1];
      tag_node[i] = tag_any[2*i] ? tag_node[2*i] : tag_node[2*i+1];
    end
    pick_tag = (tag_any[1] & ~c_remote) ? tag_node[1] : 12'd0;
  end

  // Address skid
  // The skid takes the picked copy in a cycle where the address stage stalls.
  // Its data loads in every cycle it is empty, and b_valid alone says
  // whether it holds a copy.
  logic [1:0]  b_kind;
  logic        b_final;
  logic        b_first;
  logic [7:0]  b_dest;
  logic [11:0] b_tag;
  logic [15:0] b_handle;
  logic [15:0] b_inner_length;
  logic [2:0]  b_offset;
  logic [13:0] b_hash;
  logic        b_epoch;
  logic        b_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid          <= 1'b0;
      b_header_pending <= 1'b0;
    end else if (b_valid) begin
      b_valid          <= ~a_free;
      b_header_pending <= b_header_pending & ~b_header_grant;
    end else begin
      b_valid          <= c_emit & ~a_free;
      b_header_pending <= pick_header_pending;
    end
  end

  mcr_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (c_valid & a_valid & ~b_valid),
    .reset       (1'b0),
    .test_enable (scan_en),
    .clk_gated   (b_clk)
  );

  always_ff @(posedge b_clk) begin
    b_kind         <= pick_kind;
    b_final        <= pick_final;
    b_first        <= pick_first;
    b_dest         <= pick_dest;
    b_tag          <= pick_tag;
    b_handle       <= c_handle;
    b_inner_length <= c_inner_length;
    b_offset       <= c_offset;
    b_hash         <= c_hash;
    b_slot         <= c_slot;
    b_epoch        <= c_epoch;
  end

  // Address stage, skid first
  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid          <= 1'b0;
      a_header_pending <= 1'b0;
    end else if (~a_free) begin
      a_header_pending <= a_header_pending & ~a_header_grant;
    end else if (b_valid) begin
      a_valid          <= 1'b1;
      a_header_pending <= b_header_pending & ~b_header_grant;
    end else begin
      a_valid          <= c_emit;
      a_header_pending <= c_emit & pick_header_pending;
    end
  end

  mcr_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (b_valid | c_valid),
    .reset       (1'b0),
    .test_enable (scan_en),
    .clk_gated   (a_clk)
  );

  always_ff @(posedge a_clk) begin
    if (a_free) begin
      a_kind         <= b_valid ? b_kind : pick_kind;
      a_final        <= b_valid ? b_final : pick_final;
      a_first        <= b_valid ? b_first : pick_first;
      a_dest         <= b_valid ? b_dest : pick_dest;
      a_tag          <= b_valid ? b_tag : pick_tag;
      a_handle       <= b_valid ? b_handle : c_handle;
      a_inner_length <= b_valid ? b_inner_length : c_inner_length;
      a_offset       <= b_valid ? b_offset : c_offset;
      a_hash         <= b_valid ? b_hash : c_hash;
      a_slot         <= b_valid ? b_slot : c_slot;
      a_epoch        <= b_valid ? b_epoch : c_epoch;
    end
  end

  // Slot release after the frame's last header read
  always_ff @(posedge clk) begin
    if (rst) begin
      hs_free      <= 1'b0;
      hs_free_slot <= '0;
    end else begin
      hs_free      <= a_moving & a_final;
      hs_free_slot <= a_slot & {SLOT_W{a_moving & a_final}};
    end
  end

  // ------------------------------------------------------------------
  // Macro read
  // A remote copy that cannot move on in the cycle its template arrives
  // reads it again, because the macro output is valid for one cycle only.

  logic        r_valid;
  logic        r_present;
  logic [1:0]  r_kind;
  logic        r_final;
  logic        r_first;
  logic [7:0]  r_dest;
  logic [11:0] r_tag;
  logic [15:0] r_handle;
  logic [15:0] r_inner_length;
  logic [2:0]  r_offset;
  logic [13:0] r_hash;
  logic        r_epoch;
  logic        r_clk;
  logic        r_remote;

  assign r_remote = r_kind == KIND_REMOTE;
  assign r_moving = r_valid & r_present & d_free;
  assign r_free   = ~r_valid | r_moving;
  assign r_reread = r_valid & r_remote & ~r_moving;
  assign tp_read  = a_template_read | r_reread;
  assign tp_index = r_reread ? r_dest : a_dest;

  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid   <= 1'b0;
      r_present <= 1'b0;
    end else begin
      r_valid   <= (r_valid & ~r_moving) | a_moving;
      r_present <= a_moving | ~r_remote | (r_reread & tp_grant);
    end
  end

  mcr_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (a_moving),
    .reset       (1'b0),
    .test_enable (scan_en),
    .clk_gated   (r_clk)
  );

  always_ff @(posedge r_clk) begin
    r_kind         <= a_kind;
    r_final        <= a_final;
    r_first        <= a_first;
    r_dest         <= a_dest;
    r_tag          <= a_tag;
    r_handle       <= a_handle;
    r_inner_length <= a_inner_length;
    r_offset       <= a_offset;
    r_hash         <= a_hash;
    r_epoch        <= a_epoch;
  end

  // Frame words for the build stage
  logic [6:0]  r_keep;
  logic [6:0]  r_inner_offset;
  logic [6:0]  r_local_offset;
  logic [15:0] r_total_length;
  logic [16:0] r_sum_wide;
  logic        r_local;

  assign r_local        = r_kind == KIND_LOCAL;
  assign r_keep         = (r_inner_length[15:6] != 10'd0) ? 7'd64 : r_inner_length[6:0];
  assign r_inner_offset = inner_offset(r_offset);
  // A local copy's offset O + n is at most 62 + 64 = 126, so it fits seven bits.
  assign r_local_offset = r_inner_offset + r_keep;
  assign r_total_length = r_inner_length + 16'd36;
  // Constant words 0x4500, 0x4000 and 0x4011 plus the total length
  assign r_sum_wide     = 17'h0C511 + {1'b0, r_total_length};

  // ------------------------------------------------------------------
  // Build

  logic        d_kind_local;
  logic        d_kind_remote;
  logic        d_final;
  logic [7:0]  d_dest;
  logic [15:0] d_handle;
  logic [11:0] d_tag;
  logic [6:1]  d_offset;
  logic [6:0]  d_keep;
  logic [15:0] d_total_length;
  logic [15:2] d_udp_length;
  logic [15:0] d_sum_base;
  logic [13:0] d_hash;
  logic        d_epoch;
  logic        d_clk;
  logic        t_clk;
  logic [47:0] t_mac;
  logic [31:0] t_ipv4;
  logic [23:0] t_vni;
  logic        t_geneve;
  logic        t_valid;

  assign go     = ~s_valid;
  assign d_free = ~d_valid | go;
  assign d_go   = d_valid & go;

  always_ff @(posedge clk) begin
    if (rst) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= (d_valid & ~go) | r_moving;
    end
  end

  mcr_clock_gate u_build_gate (
    .clk         (clk),
    .enable      (r_moving),
    .reset       (1'b0),
    .test_enable (scan_en),
    .clk_gated   (d_clk)
  );

  // The offset keeps bits 6:1, since its bit 0 is that of the byte count
  // (O is even). The UDP length L + 16 and the total length L + 36 share
  // their two low bits, so only bits 15:2 of the UDP length are kept.
  always_ff @(posedge d_clk) begin
    d_kind_local   <= r_local;
    d_kind_remote  <= r_remote;
    d_final        <= r_final;
    d_first        <= r_first;
    d_dest         <= r_dest;
    d_handle       <= r_handle;
    d_tag          <= r_tag;
    d_offset       <= r_local ? r_local_offset[6:1] : (r_remote ? r_inner_offset[6:1] : 6'd0);
    d_keep         <= r_local ? r_keep : (r_remote ? 7'd50 : 7'd0);
    d_total_length <= r_total_length;
    d_udp_length   <= r_inner_length[15:2] + 14'd4;
    d_sum_base     <= r_sum_wide[15:0] + 16'(r_sum_wide[16]);
    d_hash         <= r_hash;
    d_epoch        <= r_epoch;
  end

  mcr_clock_gate u_template_gate (
    .clk         (clk),
    .enable      (r_moving & r_remote),
    .reset       (1'b0),
    .test_enable (scan_en),
    .clk_gated   (t_clk)
  );

  always_ff @(posedge t_clk) begin
    t_mac    <= tp_data[TPL_MAC_LSB +: 48];
    t_ipv4   <= tp_data[TPL_IP_LSB +: 32];
    t_vni    <= tp_data[TPL_VNI_LSB +: 24];
    t_geneve <= tp_data[TPL_GENEVE_BIT];
    t_valid  <= tp_data[TPL_VALID_BIT];
  end

  // Source address
  // A local copy of the register and of its word sum, taken together, so
  // every copy sees one value in its header and its checksum.
  logic [31:0] source_ipv4;
  logic [16:0] source_sum_wide;
  logic [15:0] source_sum;

  assign source_sum_wide = {1'b0, cfg_source_ipv4[31:16]} + {1'b0, cfg_source_ipv4[15:0]};

  always_ff @(posedge clk) begin
    source_ipv4 <= cfg_source_ipv4;
    source_sum  <= source_sum_wide[15:0] + 16'(source_sum_wide[16]);
  end

  // IPv4 header checksum
  // Carry words rotate left by one, so the carry out of bit 15 re-enters at
  // bit 0 as ones' complement addition needs. One end-around add folds the
  // last two words.
  function automatic logic [31:0] csa(input logic [15:0] x, input logic [15:0] y,
                                      input logic [15:0] z);
    logic [15:0] sum;
    logic [15:0] carry;
    sum   = x ^ y ^ z;
    carry = (x & y) | (x & z) | (y & z);
    return {carry[14:0], carry[15], sum};
  endfunction

  logic [31:0] csa_first;
  logic [31:0] csa_second;
  logic [16:0] sum_wide;
  logic [15:0] sum_folded;
  logic [15:0] checksum;

  assign csa_first  = csa(d_sum_base, source_sum, t_ipv4[31:16]);
  assign csa_second = csa(t_ipv4[15:0], csa_first[15:0], csa_first[31:16]);
  assign sum_wide   = {1'b0, csa_second[15:0]} + {1'b0, csa_second[31:16]};
  assign sum_folded = sum_wide[15:0] + 16'(sum_wide[16]);
  assign checksum   = ~sum_folded;

  // Outer header
  logic [REMOTE_W-1:0] remote_header;

  always_comb begin
    remote_header = '0;
    for (int b = 0; b < 6; b++) begin
      remote_header[8*b +: 8]      = t_mac[8*(5-b) +: 8];
      remote_header[8*(6+b) +: 8]  = cfg_source_mac[8*(5-b) +: 8];
    end
    remote_header[8*12 +: 8] = 8'h08;
    remote_header[8*14 +: 8] = 8'h45;
    remote_header[8*16 +: 8] = d_total_length[15:8];
    remote_header[8*17 +: 8] = d_total_length[7:0];
    remote_header[8*20 +: 8] = 8'h40;
    remote_header[8*22 +: 8] = 8'h40;
    remote_header[8*23 +: 8] = 8'h11;
    remote_header[8*24 +: 8] = checksum[15:8];
    remote_header[8*25 +: 8] = checksum[7:0];
    for (int b = 0; b < 4; b++) begin
      remote_header[8*(26+b) +: 8] = source_ipv4[8*(3-b) +: 8];
      remote_header[8*(30+b) +: 8] = t_ipv4[8*(3-b) +: 8];
    end
    remote_header[8*34 +: 8] = {2'b11, d_hash[13:8]};
    remote_header[8*35 +: 8] = d_hash[7:0];
    remote_header[8*36 +: 8] = t_geneve ? 8'h17 : 8'h12;
    remote_header[8*37 +: 8] = t_geneve ? 8'hC1 : 8'hB5;
    remote_header[8*38 +: 8] = d_udp_length[15:8];
    remote_header[8*39 +: 8] = {d_udp_length[7:2], d_total_length[1:0]};
    remote_header[8*42 +: 8] = t_geneve ? 8'h00 : 8'h08;
    remote_header[8*44 +: 8] = t_geneve ? 8'h65 : 8'h00;
    remote_header[8*45 +: 8] = t_geneve ? 8'h58 : 8'h00;
    for (int b = 0; b < 3; b++) begin
      remote_header[8*(46+b) +: 8] = t_vni[8*(2-b) +: 8];
    end
  end

  // Beat
  // A remote copy whose template is invalid is dropped, or becomes the
  // release beat when it carries the frame's final flag.
  logic                 d_release;
  logic                 d_reuse;
  logic                 template_drop;
  logic                 beat_valid;
  logic [INNER_W-1:0]   beat_data;
  logic [6:0]           beat_keep;
  logic [FIELDS_W-1:0]  beat_fields;
  logic [1:0]           beat_kind;

  assign d_release     = ~d_kind_local & ~(d_kind_remote & t_valid);
  assign d_reuse       = d_kind_local & ~d_first;
  assign template_drop = d_go & d_kind_remote & ~t_valid;
  assign beat_valid    = d_go & (~template_drop | d_final);
  assign beat_kind     = d_release ? KIND_RELEASE : (d_kind_local ? KIND_LOCAL : KIND_REMOTE);
  assign beat_keep     = d_release ? 7'd0 : d_keep;
  assign beat_fields   = {d_tag, d_final, d_release ? 6'd0 : d_offset, beat_kind,
                          d_release ? 8'd0 : d_dest, d_handle};

  always_comb begin
    beat_data = '0;
    if (d_kind_local) begin
      beat_data = header_q;
    end else if (~d_release) begin
      beat_data[REMOTE_W-1:0] = remote_header;
    end
  end

  // Invalid member count, second half
  logic [7:0] invalid_sum;
  logic [7:0] partial [8];

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      partial[i] = 8'(group_q[2*i]) + 8'(group_q[2*i+1]);
    end
    partial[7] = 8'(template_drop);
    for (int i = 0; i < 4; i++) begin
      partial[i] = partial[2*i] + partial[2*i+1];
    end
    for (int i = 0; i < 2; i++) begin
      partial[i] = partial[2*i] + partial[2*i+1];
    end
    invalid_sum = partial[0] + partial[1];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_invalid_members <= '0;
    end else begin
      ev_invalid_members <= invalid_sum;
    end
  end

  // ------------------------------------------------------------------
  // Egress register and skid

  // eg_tuser from the copy fields
  // The skid and egress registers hold the destination's bits 7:0 and the
  // offset's bits 6:1. Destination bit 9 is kind bit 0, offset bit 0 is
  // the byte count's, and the other bits are 0.
  function automatic logic [EG_USER_W-1:0] copy_user(input logic [FIELDS_W-1:0] fields,
                                                     input logic offset_low);
    logic [11:0]         tag;
    logic                final_beat;
    logic [5:0]          offset;
    logic [1:0]          kind;
    logic [7:0]          dest;
    logic [HANDLE_W-1:0] handle;

    {tag, final_beat, offset, kind, dest, handle} = fields;
    return {tag, final_beat, 9'd0, offset, offset_low, kind, kind[0], 1'b0, dest, handle};
  endfunction

  logic [INNER_W-1:0]   s_data;
  logic [6:0]           s_keep;
  logic [FIELDS_W-1:0]  s_user;
  logic                 s_epoch;
  logic                 s_clk;
  logic                 e_free;
  logic                 e_load;
  logic                 e_data_load;
  logic                 s_load;
  logic                 s_data_load;
  logic                 s_data_clk;
  logic [6:0]           e_keep_count;
  logic [FIELDS_W-1:0]  e_user;
  logic                 e_offset_low;
  logic                 e_epoch;
  logic                 e_clk;
  logic                 e_data_clk;

  assign e_free      = ~eg_tvalid | eg_tready;
  assign e_load      = e_free & (s_valid | beat_valid);
  assign e_data_load = e_free & (s_valid | (beat_valid & ~d_reuse));
  assign s_load      = beat_valid & ~e_free;
  assign s_data_load = beat_valid & ~d_reuse;
  assign e_keep_count = s_valid ? s_keep : beat_keep;

  always_ff @(posedge clk) begin
    if (rst_port) begin
      eg_tvalid <= 1'b0;
    end else begin
      eg_tvalid <= ~e_free | s_valid | beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s_valid <= 1'b0;
    end else begin
      s_valid <= (s_valid & ~e_free) | s_load;
    end
  end

  mcr_clock_gate u_skid_out_gate (
    .clk         (clk),
    .enable      (s_load),
    .reset       (1'b0),
    .test_enable (scan_en),
    .clk_gated   (s_clk)
  );

  always_ff @(posedge s_clk) begin
    s_keep  <= beat_keep;
    s_user  <= beat_fields;
    s_epoch <= d_epoch;
  end

  // The skid data copies every new beat, also those that go straight to the
  // egress register, so it always holds the data of a node's later copies.
  mcr_clock_gate u_skid_data_gate (
    .clk         (clk),
    .enable      (s_data_load),
    .reset       (1'b0),
    .test_enable (scan_en),
    .clk_gated   (s_data_clk)
  );

  always_ff @(posedge s_data_clk) begin
    s_data <= beat_data;
  end

  mcr_clock_gate u_egress_gate (
    .clk         (clk),
    .enable      (e_load),
    .reset       (1'b0),
    .test_enable (scan_en),
    .clk_gated   (e_clk)
  );

  always_ff @(posedge e_clk) begin
    for (int j = 0; j < 64; j++) begin
      eg_tkeep[j] <= 7'(j) < e_keep_count;
    end
    e_user       <= s_valid ? s_user : beat_fields;
    e_offset_low <= e_keep_count[0];
    e_epoch      <= s_valid ? s_epoch : d_epoch;
  end

  assign eg_tuser = copy_user(e_user, e_offset_low);

  mcr_clock_gate u_egress_data_gate (
    .clk         (clk),
    .enable      (e_data_load),
    .reset       (1'b0),
    .test_enable (scan_en),
    .clk_gated   (e_data_clk)
  );

  always_ff @(posedge e_data_clk) begin
    eg_tdata <= s_valid ? s_data : beat_data;
  end

  assign eg_tlast = 1'b1;

  // Egress events
  logic e_taken;

  assign e_taken = eg_tvalid & eg_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      fin_valid      <= 1'b0;
      fin_epoch      <= 1'b0;
      cnt_copy       <= 1'b0;
      cnt_copy_vport <= '0;
    end else begin
      fin_valid      <= e_taken & eg_tuser[EU_FINAL_BIT];
      fin_epoch      <= e_epoch & e_taken;
      cnt_copy       <= e_taken & (eg_tuser[EU_KIND_LSB +: 2] == KIND_LOCAL);
      cnt_copy_vport <= eg_tuser[EU_DEST_LSB +: 8] & {8{e_taken}};
    end
  end

endmodule
