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

  // Frame descriptor carried from decap to the copy builder
  localparam int FI_HANDLE_LSB   = 0;
  localparam int FI_VPORT_LSB    = 16;
  localparam int FI_TUNNEL_BIT   = 24;
  localparam int FI_LENGTH_LSB   = 25;
  localparam int FI_OFFSET_LSB   = 41;
  localparam int FI_ENTROPY_LSB  = 48;
  localparam int FI_SLOT_LSB     = 64;
  localparam int FI_RELEASE_BIT  = 70;
  localparam int FI_EPOCH_BIT    = 71;
  localparam int FRAME_INFO_W    = 72;

  // Punt message
  localparam int PUNT_BEATS      = 17;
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
