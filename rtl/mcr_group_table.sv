// Group table and frame queue
//
// A lookup hashes (VNI, group) into the set address register, reads the four ways in the
// next cycle and compares the tags in the cycle after, so its root reaches the frame queue
// three cycles after lk_valid. The frame queue sits here, in front of the walker. A frame's
// descriptor goes into its queue entry when the lookup is taken, and the lookup stages carry
// only the set, the tag and the entry number. Release frames pass the same stages without a
// read, so they keep their place and take the epoch like any lookup.
module mcr_group_table
  import mcr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // lookup from decap
  input  logic                    lk_valid,
  output logic                    lk_ready,
  input  logic [KEY_W-1:0]        lk_key,
  input  logic [FRAME_INFO_W-1:0] lk_info,

  // frame queue to the walker
  output logic                    fq_valid,
  input  logic                    fq_ready,
  output logic [NODE_ADDR_W-1:0]  fq_root,
  output logic                    fq_hit,
  output logic [FRAME_INFO_W-1:0] fq_info,

  // epoch
  input  logic                    epoch_current,
  output logic                    lookup_pulse,
  output logic                    lookup_epoch,

  // firmware port
  input  logic                    grp_fw_req,
  input  logic                    grp_fw_write,
  input  logic [9:0]              grp_fw_index,
  input  logic [GROUP_W-1:0]      grp_fw_wdata,
  output logic                    grp_fw_done,
  output logic [GROUP_W-1:0]      grp_fw_rdata,

  output logic                    ev_group_miss
);

  localparam int QUEUE_DEPTH = 4;
  localparam int PTR_W       = $clog2(QUEUE_DEPTH);
  localparam int SET_W       = $clog2(GROUP_SETS);
  localparam int WAIT_W      = $clog2(FW_WAIT_LIMIT);
  localparam int DESC_W      = FRAME_INFO_W - 1;

  // Lookup stage A: set address register
  logic               a_valid_q;
  logic               a_release_q;
  logic [SET_W-1:0]   a_set_q;
  logic [TAG_W-1:0]   a_tag_q;
  logic [PTR_W-1:0]   a_entry_q;

  // Lookup stage B: tag compare
  logic               b_valid_q;
  logic               b_release_q;
  logic [TAG_W-1:0]   b_tag_q;
  logic [PTR_W-1:0]   b_entry_q;

  // Frame queue
  logic [DESC_W-1:0]      entry_desc   [QUEUE_DEPTH];
  logic [NODE_ADDR_W-1:0] entry_root_q [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] entry_epoch_q;
  logic [QUEUE_DEPTH-1:0] entry_hit_q;
  logic [QUEUE_DEPTH-1:0] entry_done_q;
  logic [PTR_W-1:0]       write_ptr_q;
  logic [PTR_W-1:0]       read_ptr_q;
  logic [PTR_W:0]         count_q;

  // Firmware
  logic                   fw_done_q;
  logic                   fw_force_q;
  logic [WAIT_W-1:0]      fw_wait_q;
  logic [1:0]             fw_way_q;

  logic                   advance;
  logic                   accept;
  logic                   pop;
  logic                   lookup_read;
  logic                   fw_pending;
  logic                   fw_go;
  logic [SET_W-1:0]       key_set;
  logic [SET_W-1:0]       way_addr;
  logic [GROUP_W-1:0]     way_rdata [GROUP_WAYS];
  logic [GROUP_WAYS-1:0]  way_hit;
  logic [GROUP_WAYS-1:0]  way_pick;
  logic                   lookup_hit;
  logic [NODE_ADDR_W-1:0] lookup_root;

  // Set hash
  always_comb begin
    key_set = '0;
    for (int i = 0; i < KEY_W / 8; i++) begin
      key_set = key_set ^ lk_key[8*i +: 8];
    end
  end

  // A forced firmware cycle holds stage A and closes the input for that cycle.
  assign advance = !fw_force_q;
  assign lk_ready = (count_q != (PTR_W + 1)'(QUEUE_DEPTH)) && advance;
  assign accept = lk_valid && lk_ready;
  assign lookup_read = a_valid_q && !a_release_q && advance;

  // Stage A
  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid_q <= 1'b0;
    end else if (advance) begin
      a_valid_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      a_release_q <= lk_info[FI_RELEASE_BIT];
      a_set_q <= key_set;
      a_tag_q <= lk_key[KEY_W-1:8];
      a_entry_q <= write_ptr_q;
    end
  end

  // Stage B
  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid_q <= 1'b0;
    end else begin
      b_valid_q <= a_valid_q && advance;
    end
  end

  always_ff @(posedge clk) begin
    b_release_q <= a_release_q;
    b_tag_q <= a_tag_q;
    b_entry_q <= a_entry_q;
  end

  // Epoch taken in the read cycle
  assign lookup_pulse = a_valid_q && advance;
  assign lookup_epoch = epoch_current;

  // Firmware port
  assign fw_pending = grp_fw_req && !fw_done_q;
  assign fw_go = fw_pending && (fw_force_q || !(a_valid_q && !a_release_q));
  assign way_addr = fw_go ? grp_fw_index[SET_W-1:0] : a_set_q;

  always_ff @(posedge clk) begin
    if (rst || !fw_pending || fw_go) begin
      fw_wait_q <= '0;
    end else begin
      fw_wait_q <= fw_wait_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fw_force_q <= 1'b0;
      fw_done_q <= 1'b0;
    end else begin
      fw_force_q <= fw_pending && !fw_go && (fw_wait_q == WAIT_W'(FW_WAIT_LIMIT - 1));
      fw_done_q <= fw_go;
    end
  end

  always_ff @(posedge clk) begin
    fw_way_q <= grp_fw_index[9:8];
  end

  assign grp_fw_done = fw_done_q;
  assign grp_fw_rdata = way_rdata[fw_way_q];

  // Ways
  for (genvar w = 0; w < GROUP_WAYS; w++) begin : g_way
    logic way_fw;

    assign way_fw = fw_go && (grp_fw_index[9:8] == 2'(w));

    mcr_sram_256x64 u_way (
      .clk   (clk),
      .ce    (lookup_read || way_fw),
      .we    (way_fw && grp_fw_write),
      .addr  (way_addr),
      .wdata (grp_fw_wdata),
      .rdata (way_rdata[w])
    );
  end

  // Tag compare, lowest way wins
  always_comb begin
    for (int w = 0; w < GROUP_WAYS; w++) begin
      way_hit[w] = way_rdata[w][ENTRY_VALID_BIT] && (way_rdata[w][ENTRY_TAG_LSB +: TAG_W] == b_tag_q);
    end
  end

  always_comb begin
    way_pick = '0;
    for (int w = GROUP_WAYS - 1; w >= 0; w--) begin
      if (way_hit[w]) begin
        way_pick = '0;
        way_pick[w] = !b_release_q;
      end
    end
  end

  always_comb begin
    lookup_root = '0;
    for (int w = 0; w < GROUP_WAYS; w++) begin
      if (way_pick[w]) begin
        lookup_root = lookup_root | way_rdata[w][ENTRY_ROOT_LSB +: NODE_ADDR_W];
      end
    end
  end

  assign lookup_hit = |way_pick;

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_group_miss <= 1'b0;
    end else begin
      ev_group_miss <= b_valid_q && !b_release_q && !lookup_hit;
    end
  end

  // Frame queue
  assign pop = fq_valid && fq_ready;

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    logic              desc_clk;
    logic [DESC_W-1:0] desc_q;

    mcr_clock_gate u_desc_gate (
      .clk         (clk),
      .enable      (accept && (write_ptr_q == PTR_W'(e))),
      .reset       (1'b0),
      .test_enable (scan_en),
      .clk_gated   (desc_clk)
    );

    always_ff @(posedge desc_clk) begin
      desc_q <= lk_info[DESC_W-1:0];
    end

    assign entry_desc[e] = desc_q;
  end

  always_ff @(posedge clk) begin
    if (a_valid_q && advance) begin
      entry_epoch_q[a_entry_q] <= epoch_current;
    end
    if (b_valid_q) begin
      entry_root_q[b_entry_q] <= lookup_root;
      entry_hit_q[b_entry_q] <= lookup_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_done_q <= '0;
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      count_q <= '0;
    end else begin
      if (b_valid_q) begin
        entry_done_q[b_entry_q] <= 1'b1;
      end
      if (pop) begin
        entry_done_q[read_ptr_q] <= 1'b0;
      end
      write_ptr_q <= write_ptr_q + PTR_W'(accept);
      read_ptr_q <= read_ptr_q + PTR_W'(pop);
      count_q <= count_q + (PTR_W + 1)'(accept) - (PTR_W + 1)'(pop);
    end
  end

  assign fq_valid = entry_done_q[read_ptr_q];
  assign fq_root = entry_root_q[read_ptr_q];
  assign fq_hit = entry_hit_q[read_ptr_q];
  assign fq_info = {entry_epoch_q[read_ptr_q], entry_desc[read_ptr_q]};

endmodule
