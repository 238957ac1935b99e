// Tree walker with the walk fence
//
// Eight contexts walk the member lists, and one node read is issued per cycle, to the oldest
// context that has its next pointer ready or else to a new frame from the frame queue. A hop
// takes exactly three cycles: issue into the address register, macro read, and the node's
// checks and next pointer written back to the context. The issue in the following cycle works
// only on registered inputs. Nodes enter a four-entry queue towards the copy builder, and a
// read is issued only against a free credit, so back-pressure stops the walk without loss.
module mcr_walker
  import mcr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // frame queue
  input  logic                    fq_valid,
  output logic                    fq_ready,
  input  logic [NODE_ADDR_W-1:0]  fq_root,
  input  logic                    fq_hit,
  input  logic [FRAME_INFO_W-1:0] fq_info,

  // epoch and fence
  output logic                    epoch_current,
  input  logic                    lookup_pulse,
  input  logic                    lookup_epoch,
  input  logic                    fin_valid,
  input  logic                    fin_epoch,
  input  logic                    fence_write,
  output logic [1:0]              fence_status,

  // node memory
  output logic                    nm_read,
  output logic                    nm_write,
  output logic [NODE_ADDR_W-1:0]  nm_addr,
  output logic [NODE_W-1:0]       nm_wdata,
  input  logic [NODE_W-1:0]       nm_rdata,

  // node stream to the copy builder
  output logic                    nd_valid,
  input  logic                    nd_ready,
  output logic [NODE_W-1:0]       nd_node,
  output logic [FRAME_INFO_W-1:0] nd_info,
  output logic                    nd_final,
  output logic                    nd_empty,

  // firmware port
  input  logic                    node_fw_req,
  input  logic                    node_fw_write,
  input  logic [NODE_ADDR_W-1:0]  node_fw_index,
  input  logic [NODE_W-1:0]       node_fw_wdata,
  output logic                    node_fw_done,
  output logic [NODE_W-1:0]       node_fw_rdata,

  output logic                    ev_list_error
);

  localparam int CONTEXTS    = 8;
  localparam int CTX_W       = $clog2(CONTEXTS);
  localparam int AGE_BITS    = CONTEXTS * (CONTEXTS - 1) / 2;
  localparam int QUEUE_DEPTH = 4;
  localparam int PTR_W       = $clog2(QUEUE_DEPTH);
  localparam int KEPT_W      = NODE_NEXT_LSB;
  localparam int LIMIT_W     = NODE_ADDR_W + 1;
  localparam int COUNT_W     = 8;
  localparam int WAIT_W      = $clog2(FW_WAIT_LIMIT);

  // A local node must end below the first remote ID
  localparam logic [NODE_ADDR_W-1:0] LOCAL_BASE_MAX = NODE_ADDR_W'(REMOTE_FIRST - NODE_MEMBERS);

  // Bit of the age triangle that says context first holds an older frame than second
  function automatic int age_index(int first, int second);
    return first * CONTEXTS - (first * (first + 1)) / 2 + second - first - 1;
  endfunction

  // Contexts
  logic [FRAME_INFO_W-1:0] ctx_info  [CONTEXTS];
  logic [NODE_ADDR_W-1:0]  ctx_next  [CONTEXTS];
  logic [LIMIT_W-1:0]      ctx_limit [CONTEXTS];
  logic [CONTEXTS-1:0]     busy_q;
  logic [CONTEXTS-1:0]     request_q;
  logic [AGE_BITS-1:0]     age_q;

  // Address register
  logic                    a_walk_q;
  logic                    a_read_q;
  logic                    a_write_q;
  logic                    a_fw_q;
  logic                    a_first_q;
  logic [CTX_W-1:0]        a_ctx_q;
  logic [NODE_ADDR_W-1:0]  a_addr_q;

  // Read data stage
  logic                    d_walk_q;
  logic                    d_read_q;
  logic                    d_fw_q;
  logic                    d_tunnel_q;
  logic [CTX_W-1:0]        d_ctx_q;
  logic [LIMIT_W-1:0]      d_limit_q;

  // Node queue
  logic [KEPT_W-1:0]       entry_node   [QUEUE_DEPTH];
  logic [CTX_W-1:0]        entry_ctx_q  [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0]  entry_final_q;
  logic [QUEUE_DEPTH-1:0]  entry_empty_q;
  logic [QUEUE_DEPTH-1:0]  entry_valid_q;
  logic [PTR_W-1:0]        write_ptr_q;
  logic [PTR_W-1:0]        read_ptr_q;
  logic [PTR_W:0]          credit_q;

  // Firmware
  logic                    fw_force_q;
  logic [WAIT_W-1:0]       fw_wait_q;

  // Fence
  logic                    epoch_q;
  logic                    fence_pending_q;
  logic                    fence_held_q;
  logic [COUNT_W-1:0]      frames_q [2];

  logic                    issue_open;
  logic [CONTEXTS-1:0]     older_request;
  logic [CONTEXTS-1:0]     grant;
  logic                    any_grant;
  logic [CTX_W-1:0]        grant_ctx;
  logic [NODE_ADDR_W-1:0]  grant_addr;
  logic                    free_any;
  logic [CTX_W-1:0]        free_ctx;
  logic                    load;
  logic                    walk_issue;
  logic                    fw_pending;
  logic                    fw_take;
  logic                    pop;
  logic [CTX_W-1:0]        head_ctx;
  logic [CONTEXTS-1:0]     head_sel;
  logic                    head_done;

  logic [NODE_ADDR_W-1:0]  node_base;
  logic [NODE_ADDR_W-1:0]  node_next;
  logic [LIMIT_W-1:0]      node_limit;
  logic                    node_remote;
  logic                    walk_error;
  logic                    walk_split;
  logic                    walk_empty;
  logic                    walk_final;
  logic                    walk_continue;

  logic                    fence_complete;
  logic                    fence_flip;

  // Assertions only
  logic [CONTEXTS-1:0]     hop_due_q;

  // Oldest-first issue
  assign issue_open = (credit_q != '0) && !fw_force_q;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      older_request[c] = 1'b0;
      for (int d = 0; d < CONTEXTS; d++) begin
        if (d < c) begin
          older_request[c] = older_request[c] | (request_q[d] & age_q[age_index(d, c)]);
        end else if (d > c) begin
          older_request[c] = older_request[c] | (request_q[d] & !age_q[age_index(c, d)]);
        end
      end
    end
  end

  assign grant = request_q & ~older_request & {CONTEXTS{issue_open}};
  assign any_grant = |grant;

  always_comb begin
    grant_ctx = '0;
    grant_addr = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (grant[c]) begin
        grant_ctx = grant_ctx | CTX_W'(c);
        grant_addr = grant_addr | ctx_next[c];
      end
    end
  end

  // New frame into the lowest free context
  always_comb begin
    free_ctx = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (!busy_q[c]) begin
        free_ctx = CTX_W'(c);
      end
    end
  end

  assign free_any = !(&busy_q);
  assign fq_ready = issue_open && !(|request_q) && free_any;
  assign load = fq_valid && fq_ready;
  assign walk_issue = any_grant || load;

  // Firmware takes a cycle without issue, or the cycle forced after its wait
  assign fw_pending = node_fw_req && !a_fw_q && !d_fw_q;
  assign fw_take = fw_pending && !walk_issue;

  always_ff @(posedge clk) begin
    if (rst || !fw_pending || fw_take) begin
      fw_wait_q <= '0;
    end else begin
      fw_wait_q <= fw_wait_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fw_force_q <= 1'b0;
    end else begin
      fw_force_q <= fw_pending && !fw_take && (fw_wait_q == WAIT_W'(FW_WAIT_LIMIT - 1));
    end
  end

  // Address register
  always_ff @(posedge clk) begin
    if (rst) begin
      a_walk_q <= 1'b0;
      a_read_q <= 1'b0;
      a_write_q <= 1'b0;
      a_fw_q <= 1'b0;
    end else begin
      a_walk_q <= walk_issue;
      a_read_q <= any_grant || (load && fq_hit && !fq_info[FI_RELEASE_BIT]) || (fw_take && !node_fw_write);
      a_write_q <= fw_take && node_fw_write;
      a_fw_q <= fw_take;
    end
  end

  always_ff @(posedge clk) begin
    a_first_q <= load;
    a_ctx_q <= load ? free_ctx : grant_ctx;
    if (fw_take) begin
      a_addr_q <= node_fw_index;
    end else if (load) begin
      a_addr_q <= fq_root;
    end else begin
      a_addr_q <= grant_addr;
    end
  end

  assign nm_read = a_read_q;
  assign nm_write = a_write_q;
  assign nm_addr = a_addr_q;
  assign nm_wdata = node_fw_wdata;

  // Read data stage
  always_ff @(posedge clk) begin
    if (rst) begin
      d_walk_q <= 1'b0;
      d_read_q <= 1'b0;
      d_fw_q <= 1'b0;
    end else begin
      d_walk_q <= a_walk_q;
      d_read_q <= a_walk_q && a_read_q;
      d_fw_q <= a_fw_q;
    end
  end

  always_ff @(posedge clk) begin
    d_ctx_q <= a_ctx_q;
    d_limit_q <= a_first_q ? '0 : ctx_limit[a_ctx_q];
    d_tunnel_q <= ctx_info[a_ctx_q][FI_TUNNEL_BIT];
  end

  assign node_fw_done = d_fw_q;
  assign node_fw_rdata = nm_rdata;

  // Node checks, straight after the bank mux
  assign node_base = nm_rdata[NODE_BASE_LSB +: NODE_ADDR_W];
  assign node_next = nm_rdata[NODE_NEXT_LSB +: NODE_ADDR_W];
  assign node_remote = node_base >= NODE_ADDR_W'(REMOTE_FIRST);
  assign node_limit = LIMIT_W'(node_base) + LIMIT_W'(NODE_MEMBERS);

  assign walk_error = d_read_q && ((LIMIT_W'(node_base) < d_limit_q) || (!node_remote && (node_base > LOCAL_BASE_MAX)));
  assign walk_split = d_read_q && d_tunnel_q && node_remote;
  assign walk_empty = !d_read_q || walk_error || walk_split;
  assign walk_final = walk_empty || nm_rdata[NODE_LAST_BIT] || (d_tunnel_q && nm_rdata[NODE_LOCAL_LAST_BIT]);
  assign walk_continue = d_walk_q && !walk_final;

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_list_error <= 1'b0;
    end else begin
      ev_list_error <= walk_error;
    end
  end

  // Context state
  assign pop = nd_valid && nd_ready;
  assign head_done = pop && nd_final;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    logic                    info_clk;
    logic                    pointer_clk;
    logic [FRAME_INFO_W-1:0] info_q;
    logic [NODE_ADDR_W-1:0]  next_q;
    logic [LIMIT_W-1:0]      limit_q;

    mcr_clock_gate u_info_gate (
      .clk         (clk),
      .enable      (load && (free_ctx == CTX_W'(c))),
      .reset       (1'b0),
      .test_enable (scan_en),
      .clk_gated   (info_clk)
    );

    mcr_clock_gate u_pointer_gate (
      .clk         (clk),
      .enable      (d_read_q && (d_ctx_q == CTX_W'(c))),
      .reset       (1'b0),
      .test_enable (scan_en),
      .clk_gated   (pointer_clk)
    );

    always_ff @(posedge info_clk) begin
      info_q <= fq_info;
    end

    always_ff @(posedge pointer_clk) begin
      next_q <= node_next;
      limit_q <= node_limit;
    end

    assign ctx_info[c] = info_q;
    assign ctx_next[c] = next_q;
    assign ctx_limit[c] = limit_q;

    // A context stays busy until its final node leaves the queue, since nd_info is read from it.
    always_ff @(posedge clk) begin
      if (rst) begin
        busy_q[c] <= 1'b0;
        request_q[c] <= 1'b0;
      end else begin
        busy_q[c] <= (busy_q[c] && !(head_done && head_sel[c])) || (load && (free_ctx == CTX_W'(c)));
        request_q[c] <= (request_q[c] && !grant[c]) || (walk_continue && (d_ctx_q == CTX_W'(c)));
      end
    end
  end

  // Age triangle, a new frame is younger than every context
  always_ff @(posedge clk) begin
    if (rst) begin
      age_q <= '0;
    end else if (load) begin
      for (int i = 0; i < CONTEXTS; i++) begin
        for (int j = 0; j < CONTEXTS; j++) begin
          if (i < j && free_ctx == CTX_W'(j)) begin
            age_q[age_index(i, j)] <= 1'b1;
          end else if (i < j && free_ctx == CTX_W'(i)) begin
            age_q[age_index(i, j)] <= 1'b0;
          end
        end
      end
    end
  end

  // Node queue
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    logic              node_clk;
    logic [KEPT_W-1:0] node_q;

    mcr_clock_gate u_node_gate (
      .clk         (clk),
      .enable      (d_read_q && (write_ptr_q == PTR_W'(e))),
      .reset       (1'b0),
      .test_enable (scan_en),
      .clk_gated   (node_clk)
    );

    always_ff @(posedge node_clk) begin
      node_q <= nm_rdata[KEPT_W-1:0];
    end

    assign entry_node[e] = node_q;
  end

  always_ff @(posedge clk) begin
    if (d_walk_q) begin
      entry_ctx_q[write_ptr_q] <= d_ctx_q;
      entry_final_q[write_ptr_q] <= walk_final;
      entry_empty_q[write_ptr_q] <= walk_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid_q <= '0;
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      credit_q <= (PTR_W + 1)'(QUEUE_DEPTH);
    end else begin
      if (d_walk_q) begin
        entry_valid_q[write_ptr_q] <= 1'b1;
      end
      if (pop) begin
        entry_valid_q[read_ptr_q] <= 1'b0;
      end
      write_ptr_q <= write_ptr_q + PTR_W'(d_walk_q);
      read_ptr_q <= read_ptr_q + PTR_W'(pop);
      credit_q <= credit_q - (PTR_W + 1)'(walk_issue) + (PTR_W + 1)'(pop);
    end
  end

  // Queue head
  assign head_ctx = entry_ctx_q[read_ptr_q];
  assign nd_valid = entry_valid_q[read_ptr_q];
  assign nd_info = ctx_info[head_ctx];
  assign nd_final = entry_final_q[read_ptr_q];
  assign nd_empty = entry_empty_q[read_ptr_q];

  // Bits 255:234 of a node are not needed downstream and read as zero.
  assign nd_node = {{(NODE_W - KEPT_W){1'b0}}, entry_node[read_ptr_q]};

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      head_sel[c] = head_ctx == CTX_W'(c);
    end
  end

  // Unfinished frames per epoch
  for (genvar p = 0; p < 2; p++) begin : g_epoch
    logic frame_in;
    logic frame_out;

    assign frame_in = lookup_pulse && (lookup_epoch == 1'(p));
    assign frame_out = fin_valid && (fin_epoch == 1'(p));

    always_ff @(posedge clk) begin
      if (rst) begin
        frames_q[p] <= '0;
      end else begin
        frames_q[p] <= frames_q[p] + COUNT_W'(frame_in) - COUNT_W'(frame_out);
      end
    end
  end

  // Fence: a write while one is pending is held and flips the epoch when the first completes
  assign fence_complete = fence_pending_q && (frames_q[!epoch_q] == '0);
  assign fence_flip = (fence_write && !fence_pending_q) || (fence_complete && (fence_held_q || fence_write));

  always_ff @(posedge clk) begin
    if (rst) begin
      epoch_q <= 1'b0;
      fence_pending_q <= 1'b0;
      fence_held_q <= 1'b0;
    end else begin
      epoch_q <= epoch_q ^ fence_flip;
      fence_pending_q <= (fence_pending_q && !fence_complete) || fence_flip;
      fence_held_q <= fence_held_q ? !fence_complete : (fence_write && fence_pending_q && !fence_complete);
    end
  end

  assign epoch_current = epoch_q;
  assign fence_status = {fence_held_q, !fence_pending_q};

  // Hop check: a node that continues its walk raises the request in the next cycle, and an
  // unblocked request is issued in that cycle, so address register to address register is 3.
  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      hop_due_q[c] <= !rst && walk_continue && (d_ctx_q == CTX_W'(c));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (hop_due_q[c]) begin
          assert (request_q[c] && busy_q[c]);
        end
        if (hop_due_q[c] && issue_open && !older_request[c]) begin
          assert (grant[c]);
        end
      end
      assert (!(d_walk_q && request_q[d_ctx_q]));
      assert (!(lookup_pulse && (frames_q[lookup_epoch] == '1)));
      assert (!(fin_valid && (frames_q[fin_epoch] == '0)));
    end
  end

endmodule
