// Lacerta-MCR field layouts and sizes shared by the units
package mcr_pkg;

  // Member IDs
  localparam int MEMBER_W        = 10;
  localparam int REMOTE_FIRST    = 512;
  localparam int REMOTE_LAST     = 767;
  localparam int NODE_MEMBERS    = 224;

  // Node word
  localparam int NODE_W          = 256;
  localparam int NODE_ADDR_W     = 10;
  localparam int NODE_BASE_LSB   = 224;
  localparam int NODE_NEXT_LSB   = 234;
  localparam int NODE_LAST_BIT   = 244;
  localparam int NODE_LOCAL_LAST_BIT = 245;

  // Group entry
  localparam int GROUP_W         = 64;
  localparam int GROUP_WAYS      = 4;
  localparam int GROUP_SETS      = 256;
  localparam int KEY_W           = 56;
  localparam int TAG_W           = 48;
  localparam int ENTRY_VALID_BIT = 0;
  localparam int ENTRY_TAG_LSB   = 1;
  localparam int ENTRY_ROOT_LSB  = 49;

  // Template
  localparam int TEMPLATE_W      = 128;
  localparam int TPL_MAC_LSB     = 0;
  localparam int TPL_IP_LSB      = 48;
  localparam int TPL_VNI_LSB     = 80;
  localparam int TPL_GENEVE_BIT  = 104;
  localparam int TPL_VALID_BIT   = 105;

  // Vport attributes
  localparam int VPORT_ATTR_W    = 29;
  localparam int VP_ENABLE_BIT   = 0;
  localparam int VP_MAXLEN_LSB   = 1;
  localparam int VP_TAG_LSB      = 17;

  // Header store
  localparam int SLOTS           = 64;
  localparam int SLOT_W          = 6;
  localparam int INNER_W         = 512;

  // Ingress and egress
  localparam int IN_USER_W       = 25;
  localparam int EG_USER_W       = 57;
  localparam int HANDLE_W        = 16;

  // Egress copy kinds
  localparam logic [1:0] KIND_LOCAL   = 2'd0;
  localparam logic [1:0] KIND_REMOTE  = 2'd1;
  localparam logic [1:0] KIND_RELEASE = 2'd2;

  // eg_tuser fields
  localparam int EU_HANDLE_LSB   = 0;
  localparam int EU_DEST_LSB     = 16;
  localparam int EU_KIND_LSB     = 26;
  localparam int EU_OFFSET_LSB   = 28;
  localparam int EU_FINAL_BIT    = 44;
  localparam int EU_TAG_LSB      = 45;

  // Inner offset code
  // The inner offset O is 0 where it was not found and 50, 54, 58 or 62
  // otherwise, so O[0] and O[6] are 0 and O[5] and O[4] equal O[1]. Only
  // O[3:1] is carried in registers.
  localparam int OFFSET_CODE_W   = 3;

  function automatic logic [6:0] inner_offset(input logic [OFFSET_CODE_W-1:0] code);
    return {1'b0, code[0], code[0], code, 1'b0};
  endfunction

  // Frame descriptor carried from decap to the copy builder
  // The entropy field keeps H[13:0], the part that reaches the UDP source
  // port.
  localparam int ENTROPY_W       = 14;
  localparam int FI_HANDLE_LSB   = 0;
  localparam int FI_VPORT_LSB    = 16;
  localparam int FI_TUNNEL_BIT   = 24;
  localparam int FI_LENGTH_LSB   = 25;
  localparam int FI_OFFSET_LSB   = 41;
  localparam int FI_ENTROPY_LSB  = 44;
  localparam int FI_SLOT_LSB     = 58;
  localparam int FI_RELEASE_BIT  = 64;
  localparam int FI_EPOCH_BIT    = 65;
  localparam int FRAME_INFO_W    = 66;

  // Punt message
  // Decap sends the descriptor fields that vary (exception flag, code,
  // TUSER, offset code and length), and the punt unit adds the constant
  // beat count and the zero bits when it forms beat 0.
  localparam int PUNT_BEATS      = 17;
  localparam int PUNT_DESC_W     = 1 + 4 + IN_USER_W + OFFSET_CODE_W + 16;
  localparam logic [2:0] PUNT_IGMP      = 3'd1;
  localparam logic [2:0] PUNT_EXCEPTION = 3'd2;

  // Exception codes, lowest code reported first
  localparam logic [7:0] EXC_OUTER_ETHERTYPE = 8'd1;
  localparam logic [7:0] EXC_OUTER_IPV4      = 8'd2;
  localparam logic [7:0] EXC_OUTER_FRAGMENT  = 8'd3;
  localparam logic [7:0] EXC_NOT_UDP         = 8'd4;
  localparam logic [7:0] EXC_UDP_PORT        = 8'd5;
  localparam logic [7:0] EXC_TUNNEL_HEADER   = 8'd6;
  localparam logic [7:0] EXC_INNER_OFFSET    = 8'd7;
  localparam logic [7:0] EXC_INNER_ETHERTYPE = 8'd8;
  localparam logic [7:0] EXC_INNER_UNICAST   = 8'd9;
  localparam logic [7:0] EXC_SHORT_FRAME     = 8'd10;

  // Table access
  localparam logic [3:0] TABLE_GROUP    = 4'd0;
  localparam logic [3:0] TABLE_NODE     = 4'd1;
  localparam logic [3:0] TABLE_TEMPLATE = 4'd2;
  localparam logic [3:0] TABLE_VPORT    = 4'd3;
  localparam logic [3:0] TABLE_COUNTER  = 4'd4;
  localparam logic [3:0] TABLE_CONFIG   = 4'd5;

  // Firmware wait before it takes a port from a reader
  localparam int FW_WAIT_LIMIT   = 16;

endpackage
