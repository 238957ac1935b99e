// Lacerta-MCR hairpin multicast replicator, top level
module mcr
  import mcr_pkg::*;
#(
  parameter int LOCAL_VPORTS = 32
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // Ingress
  input  logic                 in_tvalid,
  output logic                 in_tready,
  input  logic [511:0]         in_tdata,
  input  logic                 in_tlast,
  input  logic [IN_USER_W-1:0] in_tuser,

  // Egress
  output logic                 eg_tvalid,
  input  logic                 eg_tready,
  output logic [511:0]         eg_tdata,
  output logic [63:0]          eg_tkeep,
  output logic                 eg_tlast,
  output logic [EG_USER_W-1:0] eg_tuser,

  // Punt
  output logic                 punt_valid,
  input  logic                 punt_ready,
  output logic [63:0]          punt_data,
  output logic                 punt_last,
  output logic                 punt_first,

  // APB
  input  logic                 apb_pclk,
  input  logic                 apb_presetn,
  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  input  logic [15:0]          apb_paddr,
  input  logic [31:0]          apb_pwdata,
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr,

  // Scan
  input  logic                 scan_en,
  input  logic [15:0]          scan_in,
  output logic [15:0]          scan_out
);

  // Chains are stitched in the layout, so the scan inputs have no load here.
  assign scan_out = '0;

  // Resets
  logic rst;
  logic rst_port;
  logic apb_rst;
  logic apb_rst_port;

  mcr_reset_sync u_core_reset (
    .clk           (clk),
    .reset_n_async (rst_n),
    .reset_port    (rst_port),
    .reset         (rst)
  );

  mcr_reset_sync u_apb_reset (
    .clk           (apb_pclk),
    .reset_n_async (apb_presetn),
    .reset_port    (apb_rst_port),
    .reset         (apb_rst)
  );

  // Header from ingress
  logic                    hdr_valid;
  logic                    hdr_ready;
  logic [1023:0]           hdr_data;
  logic [IN_USER_W-1:0]    hdr_user;

  // Header store
  logic                    hs_free_valid;
  logic [SLOT_W-1:0]       hs_alloc_slot;
  logic                    hs_write;
  logic [SLOT_W-1:0]       hs_write_slot;
  logic [INNER_W-1:0]      hs_write_data;
  logic                    hs_read;
  logic [SLOT_W-1:0]       hs_read_slot;
  logic                    hs_read_grant;
  logic [INNER_W-1:0]      hs_read_data;
  logic                    hs_free;
  logic [SLOT_W-1:0]       hs_release_slot;

  // Lookup
  logic                    lk_valid;
  logic                    lk_ready;
  logic [KEY_W-1:0]        lk_key;
  logic [FRAME_INFO_W-1:0] lk_info;

  // Punt queue
  logic                    pu_valid;
  logic                    pu_ready;
  logic [PUNT_DESC_W-1:0]  pu_desc;
  logic [1023:0]           pu_header;

  // Frame queue and epoch
  logic                    fq_valid;
  logic                    fq_ready;
  logic [NODE_ADDR_W-1:0]  fq_root;
  logic                    fq_hit;
  logic [FRAME_INFO_W-1:0] fq_info;
  logic                    epoch_current;
  logic                    lookup_pulse;
  logic                    lookup_epoch;

  // Node memory
  logic                    nm_read;
  logic                    nm_write;
  logic [NODE_ADDR_W-1:0]  nm_addr;
  logic [NODE_W-1:0]       nm_wdata;
  logic [NODE_W-1:0]       nm_rdata;

  // Node stream
  logic                    nd_valid;
  logic                    nd_ready;
  logic [NODE_W-1:0]       nd_node;
  logic [FRAME_INFO_W-1:0] nd_info;
  logic                    nd_final;
  logic                    nd_empty;
  logic                    fin_valid;
  logic                    fin_epoch;

  // Templates
  logic                    tp_read;
  logic [7:0]              tp_index;
  logic                    tp_grant;
  logic [TEMPLATE_W-1:0]   tp_data;

  // Vport attributes and counters
  logic [LOCAL_VPORTS-1:0]    vp_enable;
  logic [LOCAL_VPORTS*16-1:0] vp_maxlen;
  logic [LOCAL_VPORTS*12-1:0] vp_tag;
  logic                       cnt_copy;
  logic [7:0]                 cnt_copy_vport;
  logic [LOCAL_VPORTS-1:0]    cnt_drop_mask;

  // Configuration
  logic [47:0]             cfg_source_mac;
  logic [31:0]             cfg_source_ipv4;
  logic                    cfg_enable;
  logic                    fence_write;
  logic [1:0]              fence_status;

  // Firmware ports
  logic                    grp_fw_req;
  logic                    grp_fw_write;
  logic [9:0]              grp_fw_index;
  logic [GROUP_W-1:0]      grp_fw_wdata;
  logic                    grp_fw_done;
  logic [GROUP_W-1:0]      grp_fw_rdata;
  logic                    node_fw_req;
  logic                    node_fw_write;
  logic [9:0]              node_fw_index;
  logic [NODE_W-1:0]       node_fw_wdata;
  logic                    node_fw_done;
  logic [NODE_W-1:0]       node_fw_rdata;
  logic                    tpl_fw_req;
  logic                    tpl_fw_write;
  logic [7:0]              tpl_fw_index;
  logic [TEMPLATE_W-1:0]   tpl_fw_wdata;
  logic                    tpl_fw_done;
  logic [TEMPLATE_W-1:0]   tpl_fw_rdata;
  logic                    vp_fw_req;
  logic                    vp_fw_write;
  logic [7:0]              vp_fw_index;
  logic                    vp_fw_counters;
  logic [63:0]             vp_fw_wdata;
  logic                    vp_fw_done;
  logic [63:0]             vp_fw_rdata;

  // APB window command
  logic                    cmd_start;
  logic                    cmd_write;
  logic [15:0]             cmd_address;
  logic [255:0]            cmd_wdata;
  logic                    cmd_done;
  logic                    cmd_error;
  logic [255:0]            cmd_rdata;
  logic                    core_ready;

  // Events
  logic                    ev_runt_beat;
  logic                    ev_exception_punt;
  logic                    ev_igmp_punt;
  logic                    ev_punt_drop;
  logic                    ev_decap_drop;
  logic                    ev_group_miss;
  logic                    ev_list_error;
  logic [7:0]              ev_invalid_members;

  // Ingress and decap
  mcr_ingress u_ingress (
    .clk          (clk),
    .rst          (rst),
    .rst_port     (rst_port),
    .scan_en      (scan_en),
    .in_tvalid    (in_tvalid),
    .in_tready    (in_tready),
    .in_tdata     (in_tdata),
    .in_tlast     (in_tlast),
    .in_tuser     (in_tuser),
    .hdr_valid    (hdr_valid),
    .hdr_ready    (hdr_ready),
    .hdr_data     (hdr_data),
    .hdr_user     (hdr_user),
    .ev_runt_beat (ev_runt_beat)
  );

  mcr_decap #(
    .LOCAL_VPORTS (LOCAL_VPORTS)
  ) u_decap (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .hdr_valid         (hdr_valid),
    .hdr_ready         (hdr_ready),
    .hdr_data          (hdr_data),
    .hdr_user          (hdr_user),
    .cfg_enable        (cfg_enable),
    .hs_free_valid     (hs_free_valid),
    .hs_free_slot      (hs_alloc_slot),
    .hs_write          (hs_write),
    .hs_write_slot     (hs_write_slot),
    .hs_write_data     (hs_write_data),
    .lk_valid          (lk_valid),
    .lk_ready          (lk_ready),
    .lk_key            (lk_key),
    .lk_info           (lk_info),
    .pu_valid          (pu_valid),
    .pu_ready          (pu_ready),
    .pu_desc           (pu_desc),
    .pu_header         (pu_header),
    .ev_exception_punt (ev_exception_punt),
    .ev_igmp_punt      (ev_igmp_punt),
    .ev_punt_drop      (ev_punt_drop),
    .ev_decap_drop     (ev_decap_drop)
  );

  mcr_punt u_punt (
    .clk        (clk),
    .rst        (rst),
    .rst_port   (rst_port),
    .scan_en    (scan_en),
    .pu_valid   (pu_valid),
    .pu_ready   (pu_ready),
    .pu_desc    (pu_desc),
    .pu_header  (pu_header),
    .punt_valid (punt_valid),
    .punt_ready (punt_ready),
    .punt_data  (punt_data),
    .punt_first (punt_first),
    .punt_last  (punt_last)
  );

  // Lookup and walk
  mcr_group_table u_group_table (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .lk_valid      (lk_valid),
    .lk_ready      (lk_ready),
    .lk_key        (lk_key),
    .lk_info       (lk_info),
    .fq_valid      (fq_valid),
    .fq_ready      (fq_ready),
    .fq_root       (fq_root),
    .fq_hit        (fq_hit),
    .fq_info       (fq_info),
    .epoch_current (epoch_current),
    .lookup_pulse  (lookup_pulse),
    .lookup_epoch  (lookup_epoch),
    .grp_fw_req    (grp_fw_req),
    .grp_fw_write  (grp_fw_write),
    .grp_fw_index  (grp_fw_index),
    .grp_fw_wdata  (grp_fw_wdata),
    .grp_fw_done   (grp_fw_done),
    .grp_fw_rdata  (grp_fw_rdata),
    .ev_group_miss (ev_group_miss)
  );

  mcr_walker u_walker (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .fq_valid      (fq_valid),
    .fq_ready      (fq_ready),
    .fq_root       (fq_root),
    .fq_hit        (fq_hit),
    .fq_info       (fq_info),
    .epoch_current (epoch_current),
    .lookup_pulse  (lookup_pulse),
    .lookup_epoch  (lookup_epoch),
    .nm_read       (nm_read),
    .nm_write      (nm_write),
    .nm_addr       (nm_addr),
    .nm_wdata      (nm_wdata),
    .nm_rdata      (nm_rdata),
    .nd_valid      (nd_valid),
    .nd_ready      (nd_ready),
    .nd_node       (nd_node),
    .nd_info       (nd_info),
    .nd_final      (nd_final),
    .nd_empty      (nd_empty),
    .fin_valid     (fin_valid),
    .fin_epoch     (fin_epoch),
    .fence_write   (fence_write),
    .fence_status  (fence_status),
    .node_fw_req   (node_fw_req),
    .node_fw_write (node_fw_write),
    .node_fw_index (node_fw_index),
    .node_fw_wdata (node_fw_wdata),
    .node_fw_done  (node_fw_done),
    .node_fw_rdata (node_fw_rdata),
    .ev_list_error (ev_list_error)
  );

  mcr_node_memory u_node_memory (
    .clk      (clk),
    .rst      (rst),
    .nm_read  (nm_read),
    .nm_write (nm_write),
    .nm_addr  (nm_addr),
    .nm_wdata (nm_wdata),
    .nm_rdata (nm_rdata)
  );

  // Copies
  mcr_copy_builder #(
    .LOCAL_VPORTS (LOCAL_VPORTS)
  ) u_copy_builder (
    .clk                (clk),
    .rst                (rst),
    .rst_port           (rst_port),
    .scan_en            (scan_en),
    .nd_valid           (nd_valid),
    .nd_ready           (nd_ready),
    .nd_node            (nd_node),
    .nd_info            (nd_info),
    .nd_final           (nd_final),
    .nd_empty           (nd_empty),
    .hs_read            (hs_read),
    .hs_read_slot       (hs_read_slot),
    .hs_read_grant      (hs_read_grant),
    .hs_read_data       (hs_read_data),
    .hs_free            (hs_free),
    .hs_free_slot       (hs_release_slot),
    .tp_read            (tp_read),
    .tp_index           (tp_index),
    .tp_grant           (tp_grant),
    .tp_data            (tp_data),
    .vp_enable          (vp_enable),
    .vp_maxlen          (vp_maxlen),
    .vp_tag             (vp_tag),
    .cnt_copy           (cnt_copy),
    .cnt_copy_vport     (cnt_copy_vport),
    .cnt_drop_mask      (cnt_drop_mask),
    .cfg_source_mac     (cfg_source_mac),
    .cfg_source_ipv4    (cfg_source_ipv4),
    .fin_valid          (fin_valid),
    .fin_epoch          (fin_epoch),
    .eg_tvalid          (eg_tvalid),
    .eg_tready          (eg_tready),
    .eg_tdata           (eg_tdata),
    .eg_tkeep           (eg_tkeep),
    .eg_tlast           (eg_tlast),
    .eg_tuser           (eg_tuser),
    .ev_invalid_members (ev_invalid_members)
  );

  mcr_header_store u_header_store (
    .clk             (clk),
    .rst             (rst),
    .hs_write        (hs_write),
    .hs_write_slot   (hs_write_slot),
    .hs_write_data   (hs_write_data),
    .hs_free_valid   (hs_free_valid),
    .hs_free_slot    (hs_alloc_slot),
    .hs_read         (hs_read),
    .hs_read_slot    (hs_read_slot),
    .hs_read_grant   (hs_read_grant),
    .hs_read_data    (hs_read_data),
    .hs_free         (hs_free),
    .hs_release_slot (hs_release_slot)
  );

  mcr_template_table u_template_table (
    .clk          (clk),
    .rst          (rst),
    .tp_read      (tp_read),
    .tp_index     (tp_index),
    .tp_grant     (tp_grant),
    .tp_data      (tp_data),
    .tpl_fw_req   (tpl_fw_req),
    .tpl_fw_write (tpl_fw_write),
    .tpl_fw_index (tpl_fw_index),
    .tpl_fw_wdata (tpl_fw_wdata),
    .tpl_fw_done  (tpl_fw_done),
    .tpl_fw_rdata (tpl_fw_rdata)
  );

  mcr_vport_table #(
    .LOCAL_VPORTS (LOCAL_VPORTS)
  ) u_vport_table (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .vp_fw_req      (vp_fw_req),
    .vp_fw_write    (vp_fw_write),
    .vp_fw_index    (vp_fw_index),
    .vp_fw_counters (vp_fw_counters),
    .vp_fw_wdata    (vp_fw_wdata),
    .vp_fw_done     (vp_fw_done),
    .vp_fw_rdata    (vp_fw_rdata),
    .vp_enable      (vp_enable),
    .vp_maxlen      (vp_maxlen),
    .vp_tag         (vp_tag),
    .cnt_copy       (cnt_copy),
    .cnt_copy_vport (cnt_copy_vport),
    .cnt_drop_mask  (cnt_drop_mask)
  );

  // Firmware access
  mcr_apb_regs u_apb_regs (
    .apb_pclk    (apb_pclk),
    .apb_rst     (apb_rst),
    .apb_rst_port (apb_rst_port),
    .scan_en     (scan_en),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .cmd_start   (cmd_start),
    .cmd_write   (cmd_write),
    .cmd_address (cmd_address),
    .cmd_wdata   (cmd_wdata),
    .cmd_done    (cmd_done),
    .cmd_error   (cmd_error),
    .cmd_rdata   (cmd_rdata),
    .core_ready  (core_ready)
  );

  mcr_table_access #(
    .LOCAL_VPORTS (LOCAL_VPORTS)
  ) u_table_access (
    .apb_pclk           (apb_pclk),
    .apb_rst            (apb_rst),
    .apb_rst_port       (apb_rst_port),
    .cmd_start          (cmd_start),
    .cmd_write          (cmd_write),
    .cmd_address        (cmd_address),
    .cmd_wdata          (cmd_wdata),
    .cmd_done           (cmd_done),
    .cmd_error          (cmd_error),
    .cmd_rdata          (cmd_rdata),
    .core_ready         (core_ready),
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .grp_fw_req         (grp_fw_req),
    .grp_fw_write       (grp_fw_write),
    .grp_fw_index       (grp_fw_index),
    .grp_fw_wdata       (grp_fw_wdata),
    .grp_fw_done        (grp_fw_done),
    .grp_fw_rdata       (grp_fw_rdata),
    .node_fw_req        (node_fw_req),
    .node_fw_write      (node_fw_write),
    .node_fw_index      (node_fw_index),
    .node_fw_wdata      (node_fw_wdata),
    .node_fw_done       (node_fw_done),
    .node_fw_rdata      (node_fw_rdata),
    .tpl_fw_req         (tpl_fw_req),
    .tpl_fw_write       (tpl_fw_write),
    .tpl_fw_index       (tpl_fw_index),
    .tpl_fw_wdata       (tpl_fw_wdata),
    .tpl_fw_done        (tpl_fw_done),
    .tpl_fw_rdata       (tpl_fw_rdata),
    .vp_fw_req          (vp_fw_req),
    .vp_fw_write        (vp_fw_write),
    .vp_fw_index        (vp_fw_index),
    .vp_fw_counters     (vp_fw_counters),
    .vp_fw_wdata        (vp_fw_wdata),
    .vp_fw_done         (vp_fw_done),
    .vp_fw_rdata        (vp_fw_rdata),
    .cfg_source_mac     (cfg_source_mac),
    .cfg_source_ipv4    (cfg_source_ipv4),
    .cfg_enable         (cfg_enable),
    .fence_write        (fence_write),
    .fence_status       (fence_status),
    .ev_runt_beat       (ev_runt_beat),
    .ev_group_miss      (ev_group_miss),
    .ev_exception_punt  (ev_exception_punt),
    .ev_igmp_punt       (ev_igmp_punt),
    .ev_punt_drop       (ev_punt_drop),
    .ev_list_error      (ev_list_error),
    .ev_invalid_members (ev_invalid_members),
    .ev_decap_drop      (ev_decap_drop)
  );

endmodule
