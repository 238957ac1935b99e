// Table access between the APB clock and the core clock
//
// A command crosses with a four-phase handshake: the APB side raises a
// request level, the core side executes the command and raises an
// acknowledge level, and both return to zero before the next command.
// Address and write data are a held bus from the APB side, and the result
// is a held bus from the core side, each sampled only after the level that
// qualifies it has been synchronised. On the core side a command goes to
// the firmware port of its table, or to the configuration registers and
// event counters kept here.
//
// Levels rather than toggles are used because a reset clears a handshake
// flop to 0, and with levels 0 is always the idle state, so neither side
// can take a reset on the far side for a request or an acknowledge. Each
// side holds its handshake flops in reset while the other domain is in
// reset. A command that the core is running when the APB side resets is
// finished and left unacknowledged, so the next command starts clean.
module mcr_table_access
  import mcr_pkg::*;
#(
  parameter int LOCAL_VPORTS = 64
) (
  // APB side
  input  logic         apb_pclk,
  input  logic         apb_rst,
  input  logic         apb_rst_port,
  input  logic         cmd_start,
  input  logic         cmd_write,
  input  logic [15:0]  cmd_address,
  input  logic [255:0] cmd_wdata,
  output logic         cmd_done,
  output logic         cmd_error,
  output logic [255:0] cmd_rdata,
  output logic         core_ready,

  // Core side
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Group table port
  output logic         grp_fw_req,
  output logic         grp_fw_write,
  output logic [9:0]   grp_fw_index,
  output logic [63:0]  grp_fw_wdata,
  input  logic         grp_fw_done,
  input  logic [63:0]  grp_fw_rdata,

  // Node memory port
  output logic         node_fw_req,
  output logic         node_fw_write,
  output logic [9:0]   node_fw_index,
  output logic [255:0] node_fw_wdata,
  input  logic         node_fw_done,
  input  logic [255:0] node_fw_rdata,

  // Template table port
  output logic         tpl_fw_req,
  output logic         tpl_fw_write,
  output logic [7:0]   tpl_fw_index,
  output logic [127:0] tpl_fw_wdata,
  input  logic         tpl_fw_done,
  input  logic [127:0] tpl_fw_rdata,

  // Vport table port
  output logic         vp_fw_req,
  output logic         vp_fw_write,
  output logic [7:0]   vp_fw_index,
  output logic         vp_fw_counters,
  output logic [63:0]  vp_fw_wdata,
  input  logic         vp_fw_done,
  input  logic [63:0]  vp_fw_rdata,

  // Configuration
  output logic [47:0]  cfg_source_mac,
  output logic [31:0]  cfg_source_ipv4,
  output logic         cfg_enable,
  output logic         fence_write,
  input  logic [1:0]   fence_status,

  // Events
  input  logic         ev_runt_beat,
  input  logic         ev_group_miss,
  input  logic         ev_exception_punt,
  input  logic         ev_igmp_punt,
  input  logic         ev_punt_drop,
  input  logic         ev_list_error,
  input  logic [7:0]   ev_invalid_members,
  input  logic         ev_decap_drop
);

  // Crossing
  logic core_reset_apb;
  logic apb_reset_core;
  logic apb_handshake_reset;
  logic core_handshake_reset;
  logic request_q;
  logic request_core;
  logic acknowledge_q;
  logic acknowledge_apb;

  assign apb_handshake_reset  = apb_rst | core_reset_apb;
  assign core_handshake_reset = rst | apb_reset_core;

  mcr_sync u_core_reset_sync (
    .clk      (apb_pclk),
    .reset    (1'b0),
    .data_in  (rst),
    .data_out (core_reset_apb)
  );

  // The early APB reset is sent, so the core stops taking commands before
  // the APB side clears its address and data registers.
  mcr_sync u_apb_reset_sync (
    .clk      (clk),
    .reset    (1'b0),
    .data_in  (apb_rst_port),
    .data_out (apb_reset_core)
  );

  mcr_sync u_request_sync (
    .clk      (clk),
    .reset    (core_handshake_reset),
    .data_in  (request_q),
    .data_out (request_core)
  );

  mcr_sync u_acknowledge_sync (
    .clk      (apb_pclk),
    .reset    (apb_handshake_reset),
    .data_in  (acknowledge_q),
    .data_out (acknowledge_apb)
  );

  assign core_ready = ~core_reset_apb;

  // APB side
  // The request rises only once the previous acknowledge has fallen. A
  // core in reset at the start, or entering reset during the command,
  // ends it with an error.
  logic pending_q;
  logic result_error_q;

  always_ff @(posedge apb_pclk) begin
    if (apb_rst) begin
      pending_q <= 1'b0;
      cmd_done  <= 1'b0;
      cmd_error <= 1'b0;
    end else begin
      cmd_done  <= 1'b0;
      cmd_error <= 1'b0;
      if (cmd_start & core_reset_apb) begin
        cmd_done  <= 1'b1;
        cmd_error <= 1'b1;
      end else if (cmd_start) begin
        pending_q <= 1'b1;
      end else if (pending_q & core_reset_apb) begin
        pending_q <= 1'b0;
        cmd_done  <= 1'b1;
        cmd_error <= 1'b1;
      end else if (pending_q & request_q & acknowledge_apb) begin
        pending_q <= 1'b0;
        cmd_done  <= 1'b1;
        cmd_error <= result_error_q;
      end
    end
  end

  always_ff @(posedge apb_pclk) begin
    if (apb_handshake_reset) begin
      request_q <= 1'b0;
    end else if (pending_q & request_q & acknowledge_apb) begin
      request_q <= 1'b0;
    end else if (pending_q & ~acknowledge_apb) begin
      request_q <= 1'b1;
    end
  end

  // Core side state
  logic        active_q;
  logic        check_q;
  logic        abandon_q;
  logic        write_q;
  logic [3:0]  table_q;
  logic [11:0] index_q;
  logic [255:0] data_q;
  logic        start;
  logic        finish;
  logic        index_valid;
  logic        config_access;
  logic        config_q;
  logic        port_done;

  assign start  = request_core & ~acknowledge_q & ~active_q & ~core_handshake_reset;
  assign finish = (check_q & ~index_valid) | config_q | port_done;

  // Index ranges
  always_comb begin
    case (table_q)
      TABLE_GROUP:    index_valid = index_q[11:10] == 2'd0;
      TABLE_NODE:     index_valid = index_q[11:10] == 2'd0;
      TABLE_TEMPLATE: index_valid = index_q[11:8] == 4'd0;
      TABLE_VPORT:    index_valid = 32'(index_q) < LOCAL_VPORTS;
      TABLE_COUNTER:  index_valid = 32'(index_q) < LOCAL_VPORTS;
      TABLE_CONFIG:   index_valid = (index_q[11:4] == 8'd0) & (index_q[3] | (index_q[2:0] <= 3'd4));
      default:        index_valid = 1'b0;
    endcase
  end

  assign config_access = table_q == TABLE_CONFIG;

  always_ff @(posedge clk) begin
    if (rst) begin
      active_q  <= 1'b0;
      check_q   <= 1'b0;
      abandon_q <= 1'b0;
    end else begin
      check_q <= start;
      if (start) begin
        active_q <= 1'b1;
      end else if (finish) begin
        active_q <= 1'b0;
      end
      if (finish) begin
        abandon_q <= 1'b0;
      end else if (active_q & apb_reset_core) begin
        abandon_q <= 1'b1;
      end
    end
  end

  // Result
  // The acknowledge rises with the result in place and falls once the
  // request has. A command abandoned by an APB reset is finished but never
  // acknowledged.
  logic result_error;

  assign result_error = check_q & ~index_valid;

  always_ff @(posedge clk) begin
    if (core_handshake_reset) begin
      acknowledge_q <= 1'b0;
    end else if (finish & ~abandon_q) begin
      acknowledge_q <= 1'b1;
    end else if (~request_core) begin
      acknowledge_q <= 1'b0;
    end
  end

  // The result has no reset and is not loaded in reset, so it stays put
  // while the APB side may still take a late acknowledge.
  always_ff @(posedge clk) begin
    if (finish & ~rst) begin
      result_error_q <= result_error;
    end
  end

  // Command capture
  // The APB side holds address and data while its request is up, and the
  // request has passed the synchroniser before they are taken.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_q <= 1'b0;
      table_q <= '0;
      index_q <= '0;
    end else if (start) begin
      write_q <= cmd_write;
      table_q <= cmd_address[15:12];
      index_q <= cmd_address[11:0];
    end
  end

  // Port requests
  logic grp_req_q;
  logic node_req_q;
  logic tpl_req_q;
  logic vp_req_q;
  logic port_issue;

  assign port_issue = check_q & index_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      grp_req_q  <= 1'b0;
      node_req_q <= 1'b0;
      tpl_req_q  <= 1'b0;
      vp_req_q   <= 1'b0;
    end else begin
      grp_req_q  <= grp_req_q ? ~grp_fw_done : port_issue & (table_q == TABLE_GROUP);
      node_req_q <= node_req_q ? ~node_fw_done : port_issue & (table_q == TABLE_NODE);
      tpl_req_q  <= tpl_req_q ? ~tpl_fw_done : port_issue & (table_q == TABLE_TEMPLATE);
      vp_req_q   <= vp_req_q ? ~vp_fw_done : port_issue & ((table_q == TABLE_VPORT) | (table_q == TABLE_COUNTER));
    end
  end

  assign port_done = (grp_req_q & grp_fw_done) | (node_req_q & node_fw_done) | (tpl_req_q & tpl_fw_done) | (vp_req_q & vp_fw_done);

  assign grp_fw_req     = grp_req_q;
  assign grp_fw_write   = write_q;
  assign grp_fw_index   = index_q[9:0];
  assign grp_fw_wdata   = data_q[63:0];
  assign node_fw_req    = node_req_q;
  assign node_fw_write  = write_q;
  assign node_fw_index  = index_q[9:0];
  assign node_fw_wdata  = data_q;
  assign tpl_fw_req     = tpl_req_q;
  assign tpl_fw_write   = write_q;
  assign tpl_fw_index   = index_q[7:0];
  assign tpl_fw_wdata   = data_q[127:0];
  assign vp_fw_req      = vp_req_q;
  assign vp_fw_write    = write_q;
  assign vp_fw_index    = index_q[7:0];
  assign vp_fw_counters = table_q == TABLE_COUNTER;
  assign vp_fw_wdata    = data_q[63:0];

  // Configuration and counters
  // A configuration command runs in the cycle after the check, from a
  // registered one-hot select, so the index decode never drives the
  // register enables or the read mux directly.
  logic             config_go;
  logic [4:0]       register_select_q;
  logic [7:0]       counter_select_q;
  logic [4:0]       register_write;
  logic             config_read;
  logic [31:0]      config_value;
  logic [7:0][31:0] counter_word;

  assign config_go = check_q & index_valid & config_access;

  always_ff @(posedge clk) begin
    if (rst) begin
      config_q          <= 1'b0;
      register_select_q <= '0;
      counter_select_q  <= '0;
    end else begin
      config_q <= config_go;
      for (int i = 0; i < 5; i++) begin
        register_select_q[i] <= config_go & (index_q[3:0] == 4'(i));
      end
      for (int c = 0; c < 8; c++) begin
        counter_select_q[c] <= config_go & (index_q[3:0] == 4'(8 + c));
      end
    end
  end

  assign register_write = register_select_q & {5{write_q}};
  assign config_read    = config_q & ~write_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_source_mac  <= '0;
      cfg_source_ipv4 <= '0;
      cfg_enable      <= 1'b0;
      fence_write     <= 1'b0;
    end else begin
      fence_write <= register_write[4];
      if (register_write[0]) begin
        cfg_source_mac[31:0] <= data_q[31:0];
      end
      if (register_write[1]) begin
        cfg_source_mac[47:32] <= data_q[15:0];
      end
      if (register_write[2]) begin
        cfg_source_ipv4 <= data_q[31:0];
      end
      if (register_write[3]) begin
        cfg_enable <= data_q[0];
      end
    end
  end

  always_comb begin
    config_value = (cfg_source_mac[31:0] & {32{register_select_q[0]}})
                 | ({16'd0, cfg_source_mac[47:32]} & {32{register_select_q[1]}})
                 | (cfg_source_ipv4 & {32{register_select_q[2]}})
                 | ({31'd0, cfg_enable} & {32{register_select_q[3]}})
                 | ({30'd0, fence_status} & {32{register_select_q[4]}});
    for (int c = 0; c < 8; c++) begin
      config_value = config_value | (counter_word[c] & {32{counter_select_q[c]}});
    end
  end

  // Event counters
  // Events are registered first since they come from across the block. A
  // counter is an 8-bit low part and a 24-bit high part that steps when
  // the low part carries out, so no adder spans the whole word and a read
  // needs no correction. A firmware write in the cycle of an increment
  // keeps the written value.
  logic [7:0] event_q;
  logic [7:0] invalid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_q   <= '0;
      invalid_q <= '0;
    end else begin
      event_q   <= {ev_decap_drop, |ev_invalid_members, ev_list_error, ev_punt_drop, ev_igmp_punt, ev_exception_punt, ev_group_miss, ev_runt_beat};
      invalid_q <= ev_invalid_members;
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_counter
    logic        counter_write;
    logic        counter_step;
    logic [7:0]  increment;
    logic [8:0]  low_sum;
    logic        low_clk;
    logic        high_clk;
    logic [7:0]  low_q;
    logic [23:0] high_q;

    assign counter_write = counter_select_q[c] & write_q;
    assign counter_step  = event_q[c];

    if (c == 6) begin : g_count
      assign increment = invalid_q;
    end else begin : g_pulse
      assign increment = 8'd1;
    end

    assign low_sum = {1'b0, low_q} + {1'b0, increment};

    // Low part
    mcr_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (counter_write | counter_step),
      .reset       (rst),
      .test_enable (scan_en),
      .clk_gated   (low_clk)
    );

    always_ff @(posedge low_clk) begin
      if (rst) begin
        low_q <= '0;
      end else if (counter_write) begin
        low_q <= data_q[7:0];
      end else begin
        low_q <= low_sum[7:0];
      end
    end

    // High part
    mcr_clock_gate u_high_gate (
      .clk         (clk),
      .enable      (counter_write | (counter_step & low_sum[8])),
      .reset       (rst),
      .test_enable (scan_en),
      .clk_gated   (high_clk)
    );

    always_ff @(posedge high_clk) begin
      if (rst) begin
        high_q <= '0;
      end else if (counter_write) begin
        high_q <= data_q[31:8];
      end else begin
        high_q <= high_q + 24'd1;
      end
    end

    assign counter_word[c] = {high_q, low_q};
  end

  // Data register
  // One register carries the write data to the port and brings the read
  // data back. It is loaded at the start, and again when a read returns,
  // with the bits above the table's width cleared. Like the result flag it
  // has no reset and holds still through a core reset.
  logic         data_load;
  logic         data_clk;
  logic [255:0] data_next;

  assign data_load = ~rst & (start | config_read | (port_done & ~write_q));

  always_comb begin
    data_next = '0;
    if (start) begin
      data_next = cmd_wdata;
    end else if (config_read) begin
      data_next[31:0] = config_value;
    end else begin
      data_next          = node_fw_rdata & {256{node_req_q}};
      data_next[127:0]   = data_next[127:0] | (tpl_fw_rdata & {128{tpl_req_q}});
      data_next[63:0]    = data_next[63:0] | (grp_fw_rdata & {64{grp_req_q}}) | (vp_fw_rdata & {64{vp_req_q}});
    end
  end

  mcr_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_load),
    .reset       (1'b0),
    .test_enable (scan_en),
    .clk_gated   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= data_next;
  end

  assign cmd_rdata = data_q;

endmodule
