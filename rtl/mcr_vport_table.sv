// Vport attributes and per-vport copy and drop counters
//
// Each local vport keeps its attributes and two 32-bit counters in flops. A
// counter is an 8-bit low part with its own incrementer, a 24-bit high part
// and a carry flag that the low part sets when it wraps. A fold engine visits
// the vports in turn, two cycles each: a one-hot select register brings the
// vport's counters into a read register, and in the next cycle the carries
// are added back into the high parts over a shared bus.
//
// Firmware commands take the engine between folds and run through the same
// registers. A read returns high plus carry and low of one cycle with done,
// two cycles after the request, and a write lands in the cycle after the
// request, where it wins over an increment.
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

  localparam int SCAN_W = $clog2(LOCAL_VPORTS);
  localparam int LOW_W  = 8;
  localparam int HIGH_W = 32 - LOW_W;

  // Command sequence
  // The request stays high until the cycle after done, so a new command
  // starts only once issue_q and done_q are both clear.
  logic issue_q;
  logic done_q;
  logic start;
  logic attr_read;
  logic attr_write;
  logic count_write;

  assign start       = vp_fw_req & ~issue_q & ~done_q;
  assign attr_read   = issue_q & ~vp_fw_write & ~vp_fw_counters;
  assign attr_write  = issue_q & vp_fw_write & ~vp_fw_counters;
  assign count_write = issue_q & vp_fw_write & vp_fw_counters;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_q <= 1'b0;
      done_q  <= 1'b0;
    end else begin
      issue_q <= start;
      done_q  <= issue_q;
    end
  end

  assign vp_fw_done = done_q;

  // Fold engine
  // A scan step reads a vport in one cycle and folds its carries in the
  // next. A command arriving in the read cycle cancels the step, which is
  // repeated later. A low part wraps at most once in 256 cycles, and a round
  // takes 2 * LOCAL_VPORTS cycles plus at most three per firmware command,
  // and commands come tens of cycles apart. So every carry is folded before
  // its counter can wrap again, even at 96 vports.
  logic              scan_q;
  logic              fold_q;
  logic              scan_load;
  logic [SCAN_W-1:0] scan_index_q;

  assign scan_load = ~start & ~issue_q & ~scan_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_q       <= 1'b0;
      fold_q       <= 1'b0;
      scan_index_q <= '0;
    end else begin
      scan_q <= scan_load;
      fold_q <= (scan_q & ~start) | (issue_q & ~vp_fw_write);
      if (scan_q & ~start) begin
        scan_index_q <= (32'(scan_index_q) == LOCAL_VPORTS - 1) ? '0 : scan_index_q + SCAN_W'(1);
      end
    end
  end

  // Vport select
  logic                    select_clk;
  logic [7:0]              select_index;
  logic [LOCAL_VPORTS-1:0] select_q;

  assign select_index = start ? vp_fw_index : 8'(scan_index_q);

  mcr_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (start | scan_load),
    .reset       (1'b0),
    .test_enable (scan_en),
    .clk_gated   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    for (int v = 0; v < LOCAL_VPORTS; v++) begin
      select_q[v] <= select_index == 8'(v);
    end
  end

  // Read register
  // Loaded in every scan read and command cycle. An attribute read puts the
  // attributes in the copy word and clears the rest, so nothing is folded.
  logic [LOCAL_VPORTS-1:0][VPORT_ATTR_W-1:0] attr_word;
  logic [LOCAL_VPORTS-1:0][31:0]             copy_word;
  logic [LOCAL_VPORTS-1:0][31:0]             drop_word;
  logic [LOCAL_VPORTS-1:0]                   copy_carry;
  logic [LOCAL_VPORTS-1:0]                   drop_carry;
  logic [VPORT_ATTR_W-1:0]                   attr_pick;
  logic [31:0]                               copy_pick;
  logic [31:0]                               drop_pick;
  logic                                      copy_carry_pick;
  logic                                      drop_carry_pick;

  always_comb begin
    attr_pick       = '0;
    copy_pick       = '0;
    drop_pick       = '0;
    copy_carry_pick = 1'b0;
    drop_carry_pick = 1'b0;
    for (int v = 0; v < LOCAL_VPORTS; v++) begin
      attr_pick       = attr_pick | (attr_word[v] & {VPORT_ATTR_W{select_q[v]}});
      copy_pick       = copy_pick | (copy_word[v] & {32{select_q[v]}});
      drop_pick       = drop_pick | (drop_word[v] & {32{select_q[v]}});
      copy_carry_pick = copy_carry_pick | (copy_carry[v] & select_q[v]);
      drop_carry_pick = drop_carry_pick | (drop_carry[v] & select_q[v]);
    end
  end

  logic        read_clk;
  logic [31:0] read_copy_q;
  logic [31:0] read_drop_q;
  logic        read_copy_carry_q;
  logic        read_drop_carry_q;

  mcr_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (scan_q | issue_q),
    .reset       (1'b0),
    .test_enable (scan_en),
    .clk_gated   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_copy_q       <= attr_read ? 32'(attr_pick) : copy_pick;
    read_drop_q       <= drop_pick & {32{~attr_read}};
    read_copy_carry_q <= copy_carry_pick & ~attr_read;
    read_drop_carry_q <= drop_carry_pick & ~attr_read;
  end

  // Fold and write bus
  logic [HIGH_W-1:0] copy_sum;
  logic [HIGH_W-1:0] drop_sum;
  logic [HIGH_W-1:0] copy_high_next;
  logic [HIGH_W-1:0] drop_high_next;
  logic              copy_fold;
  logic              drop_fold;

  assign copy_sum       = read_copy_q[31:LOW_W] + HIGH_W'(read_copy_carry_q);
  assign drop_sum       = read_drop_q[31:LOW_W] + HIGH_W'(read_drop_carry_q);
  assign copy_high_next = count_write ? vp_fw_wdata[31:LOW_W] : copy_sum;
  assign drop_high_next = count_write ? vp_fw_wdata[63:32 + LOW_W] : drop_sum;
  assign copy_fold      = fold_q & read_copy_carry_q;
  assign drop_fold      = fold_q & read_drop_carry_q;

  assign vp_fw_rdata = {drop_sum, read_drop_q[LOW_W-1:0], copy_sum, read_copy_q[LOW_W-1:0]};

  // Attributes
  for (genvar v = 0; v < LOCAL_VPORTS; v++) begin : g_vport
    logic                    attr_clk;
    logic [VPORT_ATTR_W-1:0] attr_q;

    mcr_clock_gate u_attr_gate (
      .clk         (clk),
      .enable      (attr_write & select_q[v]),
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

  // Counters
  // Counters 0 to LOCAL_VPORTS-1 count copies, the rest drops.
  for (genvar k = 0; k < 2 * LOCAL_VPORTS; k++) begin : g_counter
    localparam int VPORT = k % LOCAL_VPORTS;
    localparam int DROPS = k / LOCAL_VPORTS;

    logic              step;
    logic              write;
    logic              fold;
    logic              low_clk;
    logic              high_clk;
    logic [LOW_W-1:0]  low_q;
    logic [HIGH_W-1:0] high_q;
    logic              carry_q;

    if (DROPS == 1) begin : g_drop
      assign step = cnt_drop_mask[VPORT];
      assign fold = drop_fold & select_q[VPORT];
    end else begin : g_copy
      assign step = cnt_copy & (cnt_copy_vport == 8'(VPORT));
      assign fold = copy_fold & select_q[VPORT];
    end

    assign write = count_write & select_q[VPORT];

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
      .enable      (write | fold),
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
    // A wrap in the fold cycle is a new carry, so it wins over the clear.
    always_ff @(posedge clk) begin
      if (rst) begin
        carry_q <= 1'b0;
      end else if (write) begin
        carry_q <= 1'b0;
      end else if (step & (&low_q)) begin
        carry_q <= 1'b1;
      end else if (fold) begin
        carry_q <= 1'b0;
      end
    end

    if (DROPS == 1) begin : g_drop_word
      assign drop_word[VPORT]  = {high_q, low_q};
      assign drop_carry[VPORT] = carry_q;
    end else begin : g_copy_word
      assign copy_word[VPORT]  = {high_q, low_q};
      assign copy_carry[VPORT] = carry_q;
    end
  end

endmodule
