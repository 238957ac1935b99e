// Vport attributes and per-vport copy and drop counters
//
// Each local vport keeps its attributes and two 32-bit counters in flops.
// A counter is split into an 8-bit low part with its own incrementer and a
// 24-bit high part. When a low part wraps it leaves a carry flag, and one
// shared carry unit adds the carries into the high parts, one counter per
// cycle in two stages (pick, then add). A counter wraps its low part at
// most once in 256 cycles and the unit serves all of them well within
// that, so no carry waits for a second one. A read adds the counter's
// outstanding carry, so it always returns the exact count.
//
// Every low part, high part and attribute word sits behind its own clock
// gate. Firmware commands never wait: a write lands at the end of the
// request cycle and wins over an increment in that cycle, and a read
// returns the contents with done, one cycle later.
module mcr_vport_table
  import mcr_pkg::*;
#(
  parameter int LOCAL_VPORTS = 64
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  // Firmware port
  input  logic                       vp_fw_req,
  input  logic                       vp_fw_write,
  input  logic [7:0]                 vp_fw_index,
  input  logic                       vp_fw_counters,
  input  logic [63:0]                vp_fw_wdata,
  output logic                       vp_fw_done,
  output logic [63:0]                vp_fw_rdata,

  // Attributes to the copy builder
  output logic [LOCAL_VPORTS-1:0]    vp_enable,
  output logic [LOCAL_VPORTS*16-1:0] vp_maxlen,
  output logic [LOCAL_VPORTS*12-1:0] vp_tag,

  // Counter increments
  input  logic                       cnt_copy,
  input  logic [7:0]                 cnt_copy_vport,
  input  logic [LOCAL_VPORTS-1:0]    cnt_drop_mask
);

  localparam int COUNTERS = 2 * LOCAL_VPORTS;
  localparam int INDEX_W  = $clog2(COUNTERS);
  localparam int LOW_W    = 8;
  localparam int HIGH_W   = 32 - LOW_W;

  // Command cycle
  // The request stays high in the done cycle, so done_q masks it there.
  logic done_q;
  logic command;
  logic attr_write;
  logic count_write;

  assign command     = vp_fw_req & ~done_q;
  assign attr_write  = command & vp_fw_write & ~vp_fw_counters;
  assign count_write = command & vp_fw_write & vp_fw_counters;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_q <= 1'b0;
    end else begin
      done_q <= command;
    end
  end

  assign vp_fw_done = done_q;

  // Carry unit
  // Counters 0 to LOCAL_VPORTS-1 count copies, the rest drops. A counter
  // write takes the shared high-part bus, so the unit picks nothing in that
  // cycle and puts back a carry that reaches its add stage then.
  localparam int GROUPS = (COUNTERS + 7) / 8;

  logic [COUNTERS-1:0]             carry_q;
  logic [GROUPS*8-1:0]             carry_padded;
  logic [COUNTERS-1:0][HIGH_W-1:0] high_word;
  logic [GROUPS-1:0]               group_any;
  logic [2:0]                      lane_pick [GROUPS];
  logic [INDEX_W-1:0]              group_base;
  logic [2:0]                      group_lane;
  logic                            pick_valid;
  logic                            pick_take;
  logic [INDEX_W-1:0]              pick_index;
  logic                           add_valid_q;
  logic [INDEX_W-1:0]             add_index_q;
  logic                           add_apply;
  logic                           add_return;
  logic [HIGH_W-1:0]              add_sum;
  logic [HIGH_W-1:0]              copy_high_next;
  logic [HIGH_W-1:0]              drop_high_next;

  // Lowest carry, by groups of eight
  assign carry_padded = {{(GROUPS * 8 - COUNTERS){1'b0}}, carry_q};

  always_comb begin
    group_base = '0;
    group_lane = '0;
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |carry_padded[g*8 +: 8];
      lane_pick[g] = 3'd0;
      for (int i = 7; i >= 0; i--) begin
        if (carry_padded[g*8 + i]) begin
          lane_pick[g] = 3'(i);
        end
      end
    end
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any[g]) begin
        group_base = INDEX_W'(g * 8);
        group_lane = lane_pick[g];
      end
    end
  end

  assign pick_valid = |group_any;
  assign pick_take  = pick_valid & ~count_write;
  assign pick_index = group_base | INDEX_W'(group_lane);

  always_ff @(posedge clk) begin
    if (rst) begin
      add_valid_q <= 1'b0;
      add_index_q <= '0;
    end else begin
      add_valid_q <= pick_take;
      add_index_q <= pick_index;
    end
  end

  assign add_apply      = add_valid_q & ~count_write;
  assign add_return     = add_valid_q & count_write;
  assign add_sum        = high_word[add_index_q] + HIGH_W'(1);
  assign copy_high_next = count_write ? vp_fw_wdata[31:LOW_W] : add_sum;
  assign drop_high_next = count_write ? vp_fw_wdata[63:32 + LOW_W] : add_sum;

  // Entries
  logic [LOCAL_VPORTS-1:0]                   select;
  logic [LOCAL_VPORTS-1:0][VPORT_ATTR_W-1:0] attr_word;
  logic [COUNTERS-1:0][LOW_W-1:0]            low_word;

  for (genvar v = 0; v < LOCAL_VPORTS; v++) begin : g_vport
    logic                    attr_clk;
    logic [VPORT_ATTR_W-1:0] attr_q;

    assign select[v] = vp_fw_index == 8'(v);

    // Attributes
    mcr_clock_gate u_attr_gate (
      .clk         (clk),
      .enable      (attr_write & select[v]),
      .reset       (rst),
      .test_enable (scan_en),
      .clk_gated   (attr_clk)
    );

    always_ff @(posedge attr_clk) begin
      if (rst) begin
        attr_q <= '0;
      end else begin
        attr_q <= vp_fw_wdata[VPORT_ATTR_W-1:0];
      end
    end

    assign attr_word[v] = attr_q;

    // Attribute vectors
    assign vp_enable[v]          = attr_q[VP_ENABLE_BIT];
    assign vp_maxlen[v*16 +: 16] = attr_q[VP_MAXLEN_LSB +: 16];
    assign vp_tag[v*12 +: 12]    = attr_q[VP_TAG_LSB +: 12];
  end

  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    localparam int VPORT = k % LOCAL_VPORTS;
    localparam int DROPS = k / LOCAL_VPORTS;

    logic              step;
    logic              write;
    logic              wrap;
    logic              added;
    logic              low_clk;
    logic              high_clk;
    logic [LOW_W-1:0]  low_q;
    logic [HIGH_W-1:0] high_q;

    if (DROPS == 1) begin : g_drop
      assign step = cnt_drop_mask[VPORT];
    end else begin : g_copy
      assign step = cnt_copy & (cnt_copy_vport == 8'(VPORT));
    end

    assign write = count_write & select[VPORT];
    assign wrap  = step & (&low_q) & ~write;
    assign added = add_apply & (add_index_q == INDEX_W'(k));

    // Low part
    mcr_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (step | write),
      .reset       (rst),
      .test_enable (scan_en),
      .clk_gated   (low_clk)
    );

    always_ff @(posedge low_clk) begin
      if (rst) begin
        low_q <= '0;
      end else if (write) begin
        low_q <= vp_fw_wdata[DROPS*32 +: LOW_W];
      end else begin
        low_q <= low_q + LOW_W'(1);
      end
    end

    // High part
    mcr_clock_gate u_high_gate (
      .clk         (clk),
      .enable      (write | added),
      .reset       (rst),
      .test_enable (scan_en),
      .clk_gated   (high_clk)
    );

    always_ff @(posedge high_clk) begin
      if (rst) begin
        high_q <= '0;
      end else begin
        high_q <= (DROPS == 1) ? drop_high_next : copy_high_next;
      end
    end

    // Carry flag
    // The pick clears the flag, and a put-back sets it again.
    always_ff @(posedge clk) begin
      if (rst) begin
        carry_q[k] <= 1'b0;
      end else if (write) begin
        carry_q[k] <= 1'b0;
      end else if (wrap | (add_return & (add_index_q == INDEX_W'(k)))) begin
        carry_q[k] <= 1'b1;
      end else if (pick_take & (pick_index == INDEX_W'(k))) begin
        carry_q[k] <= 1'b0;
      end
    end

    assign low_word[k]  = low_q;
    assign high_word[k] = high_q;
  end

  // Read mux
  // The index is held by the table access unit, so the selected word is
  // stable in the done cycle, where it is sampled. A carry still waiting,
  // or in the add stage, is added to the high part.
  logic [VPORT_ATTR_W-1:0] attr_read;
  logic [LOW_W-1:0]        copy_low_read;
  logic [LOW_W-1:0]        drop_low_read;
  logic [HIGH_W-1:0]       copy_high_read;
  logic [HIGH_W-1:0]       drop_high_read;
  logic                    copy_carry_read;
  logic                    drop_carry_read;

  always_comb begin
    attr_read       = '0;
    copy_low_read   = '0;
    drop_low_read   = '0;
    copy_high_read  = '0;
    drop_high_read  = '0;
    copy_carry_read = 1'b0;
    drop_carry_read = 1'b0;
    for (int v = 0; v < LOCAL_VPORTS; v++) begin
      attr_read       = attr_read | (attr_word[v] & {VPORT_ATTR_W{select[v]}});
      copy_low_read   = copy_low_read | (low_word[v] & {LOW_W{select[v]}});
      drop_low_read   = drop_low_read | (low_word[LOCAL_VPORTS + v] & {LOW_W{select[v]}});
      copy_high_read  = copy_high_read | (high_word[v] & {HIGH_W{select[v]}});
      drop_high_read  = drop_high_read | (high_word[LOCAL_VPORTS + v] & {HIGH_W{select[v]}});
      copy_carry_read = copy_carry_read | (carry_q[v] & select[v]);
      drop_carry_read = drop_carry_read | (carry_q[LOCAL_VPORTS + v] & select[v]);
    end
    if (add_valid_q & (add_index_q == INDEX_W'(vp_fw_index))) begin
      copy_carry_read = 1'b1;
    end
    if (add_valid_q & (add_index_q == INDEX_W'(LOCAL_VPORTS) + INDEX_W'(vp_fw_index))) begin
      drop_carry_read = 1'b1;
    end
  end

  logic [31:0] copies_read;
  logic [31:0] drops_read;

  assign copies_read = {copy_high_read + HIGH_W'(copy_carry_read), copy_low_read};
  assign drops_read  = {drop_high_read + HIGH_W'(drop_carry_read), drop_low_read};
  assign vp_fw_rdata = vp_fw_counters ? {drops_read, copies_read} : {{(64 - VPORT_ATTR_W){1'b0}}, attr_read};

endmodule
