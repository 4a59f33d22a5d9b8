// ============================================================================
// lcu_top.sv
// Line-pair compression unit top level
// ============================================================================

module lcu_top (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           hclk,
  input  logic           ahb_hresetn,

  input  logic           scan_en,
  // Bits 139:120 feed the top's clk chains and bit 140 its hclk chain, which
  // the flow stitches.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [140:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [140:0]   scan_out,

  input  logic           fab0_req_valid,
  output logic           fab0_req_ready,
  input  logic [1:0]     fab0_req_chan,
  input  logic [39:6]    fab0_req_addr,
  input  logic [7:0]     fab0_req_id,
  input  logic [511:0]   fab0_req_data,
  input  logic           fab0_rd_valid,
  output logic           fab0_rd_ready,
  input  logic [1:0]     fab0_rd_chan,
  input  logic [39:6]    fab0_rd_addr,
  input  logic [7:0]     fab0_rd_id,
  output logic           fab0_rsp_valid,
  input  logic           fab0_rsp_ready,
  output logic [7:0]     fab0_rsp_id,
  output logic           fab0_rsp_partner,
  output logic           fab0_rsp_error,
  output logic [511:0]   fab0_rsp_data,
  output logic           fab0_cpl_valid,
  input  logic           fab0_cpl_ready,
  output logic [7:0]     fab0_cpl_id,
  output logic           fab0_cpl_error,

  input  logic           fab1_req_valid,
  output logic           fab1_req_ready,
  input  logic [1:0]     fab1_req_chan,
  input  logic [39:6]    fab1_req_addr,
  input  logic [7:0]     fab1_req_id,
  input  logic [511:0]   fab1_req_data,
  input  logic           fab1_rd_valid,
  output logic           fab1_rd_ready,
  input  logic [1:0]     fab1_rd_chan,
  input  logic [39:6]    fab1_rd_addr,
  input  logic [7:0]     fab1_rd_id,
  output logic           fab1_rsp_valid,
  input  logic           fab1_rsp_ready,
  output logic [7:0]     fab1_rsp_id,
  output logic           fab1_rsp_partner,
  output logic           fab1_rsp_error,
  output logic [511:0]   fab1_rsp_data,
  output logic           fab1_cpl_valid,
  input  logic           fab1_cpl_ready,
  output logic [7:0]     fab1_cpl_id,
  output logic           fab1_cpl_error,

  output logic           sch0_cmd_valid,
  output logic           sch0_cmd_write,
  output logic [39:6]    sch0_cmd_addr,
  output logic [4:0]     sch0_cmd_tag,
  input  logic           sch0_cmd_credit,
  output logic           sch0_wr_valid,
  output logic [127:0]   sch0_wr_data,
  output logic           sch0_wr_last,
  input  logic           sch0_wr_credit,
  input  logic           sch0_rd_valid,
  input  logic [127:0]   sch0_rd_data,
  input  logic [4:0]     sch0_rd_tag,
  input  logic           sch0_rd_last,
  output logic           sch0_rd_credit,

  output logic           sch1_cmd_valid,
  output logic           sch1_cmd_write,
  output logic [39:6]    sch1_cmd_addr,
  output logic [4:0]     sch1_cmd_tag,
  input  logic           sch1_cmd_credit,
  output logic           sch1_wr_valid,
  output logic [127:0]   sch1_wr_data,
  output logic           sch1_wr_last,
  input  logic           sch1_wr_credit,
  input  logic           sch1_rd_valid,
  input  logic [127:0]   sch1_rd_data,
  input  logic [4:0]     sch1_rd_tag,
  input  logic           sch1_rd_last,
  output logic           sch1_rd_credit,

  output logic           sch2_cmd_valid,
  output logic           sch2_cmd_write,
  output logic [39:6]    sch2_cmd_addr,
  output logic [4:0]     sch2_cmd_tag,
  input  logic           sch2_cmd_credit,
  output logic           sch2_wr_valid,
  output logic [127:0]   sch2_wr_data,
  output logic           sch2_wr_last,
  input  logic           sch2_wr_credit,
  input  logic           sch2_rd_valid,
  input  logic [127:0]   sch2_rd_data,
  input  logic [4:0]     sch2_rd_tag,
  input  logic           sch2_rd_last,
  output logic           sch2_rd_credit,

  output logic           sch3_cmd_valid,
  output logic           sch3_cmd_write,
  output logic [39:6]    sch3_cmd_addr,
  output logic [4:0]     sch3_cmd_tag,
  input  logic           sch3_cmd_credit,
  output logic           sch3_wr_valid,
  output logic [127:0]   sch3_wr_data,
  output logic           sch3_wr_last,
  input  logic           sch3_wr_credit,
  input  logic           sch3_rd_valid,
  input  logic [127:0]   sch3_rd_data,
  input  logic [4:0]     sch3_rd_tag,
  input  logic           sch3_rd_last,
  output logic           sch3_rd_credit,

  output logic           sch4_cmd_valid,
  output logic           sch4_cmd_write,
  output logic [39:6]    sch4_cmd_addr,
  output logic [4:0]     sch4_cmd_tag,
  input  logic           sch4_cmd_credit,
  output logic           sch4_wr_valid,
  output logic [127:0]   sch4_wr_data,
  output logic           sch4_wr_last,
  input  logic           sch4_wr_credit,
  input  logic           sch4_rd_valid,
  input  logic [127:0]   sch4_rd_data,
  input  logic [4:0]     sch4_rd_tag,
  input  logic           sch4_rd_last,
  output logic           sch4_rd_credit,

  output logic           sch5_cmd_valid,
  output logic           sch5_cmd_write,
  output logic [39:6]    sch5_cmd_addr,
  output logic [4:0]     sch5_cmd_tag,
  input  logic           sch5_cmd_credit,
  output logic           sch5_wr_valid,
  output logic [127:0]   sch5_wr_data,
  output logic           sch5_wr_last,
  input  logic           sch5_wr_credit,
  input  logic           sch5_rd_valid,
  input  logic [127:0]   sch5_rd_data,
  input  logic [4:0]     sch5_rd_tag,
  input  logic           sch5_rd_last,
  output logic           sch5_rd_credit,

  input  logic           ahb_hsel,
  input  logic [11:0]    ahb_haddr,
  input  logic [1:0]     ahb_htrans,
  input  logic           ahb_hwrite,
  input  logic [2:0]     ahb_hsize,
  input  logic [31:0]    ahb_hwdata,
  input  logic           ahb_hready,
  output logic           ahb_hreadyout,
  output logic           ahb_hresp,
  output logic [31:0]    ahb_hrdata
);

  // ==========================================================================
  // Core reset
  // ==========================================================================
  logic core_rst_n;

  lcu_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  // ==========================================================================
  // Partition links
  // ==========================================================================
  logic [5:0]          wreq_valid;
  logic [5:0][39:6]    wreq_addr;
  logic [5:0][7:0]     wreq_id;
  logic [5:0][127:0]   wreq_data;
  logic [5:0]          wreq_last;
  logic [5:0]          wreq_credit;

  logic [5:0]          rreq_valid;
  logic [5:0][39:6]    rreq_addr;
  logic [5:0][7:0]     rreq_id;
  logic [5:0]          rreq_credit;

  logic [5:0]          rsp_valid;
  logic [5:0][7:0]     rsp_id;
  logic [5:0]          rsp_partner;
  logic [5:0]          rsp_error;
  logic [5:0][127:0]   rsp_data;
  logic [5:0]          rsp_last;
  logic [5:0]          rsp_credit;

  logic [5:0]          cpl_valid;
  logic [5:0][7:0]     cpl_id;
  logic [5:0]          cpl_error;
  logic [5:0]          cpl_credit;

  logic [5:0]          stat_read;
  logic [5:0]          stat_write;
  logic [5:0]          stat_compressed;
  logic [5:0]          stat_merge;
  logic [5:0]          stat_replay;
  logic [5:0]          stat_ctab_full;
  logic [5:0][39:7]    stat_full_addr;

  logic                cfg_comp_enable;
  logic [31:0]         cfg_even_marker;
  logic [31:0]         cfg_odd_marker;
  logic [9:0]          cfg_window;

  // ==========================================================================
  // Configuration copies
  // ==========================================================================
  // One copy of the committed configuration for each column of partitions
  // (u_chan<c> and u_chan<c+3>), placed by its loads, so that no path from
  // the configuration registers crosses the spine to a partition pin in one
  // cycle (run 33: 562 ps of wire from u_cfg_cdc to u_chan2). The partitions
  // see a commit one cycle later. Synthesis keeps the copies apart, since the
  // names end in _copy (flow/synth.tcl). Each column has a process of its
  // own: in one process the three enable copies formed one 3-bit register,
  // whose equal bits synthesis narrowed to one flop (run 69).
  logic [2:0]          cfg_comp_enable_copy;
  logic [2:0][31:0]    cfg_even_marker_copy;
  logic [2:0][31:0]    cfg_odd_marker_copy;
  logic [2:0][9:0]     cfg_window_copy;

  for (genvar c = 0; c < 3; c++) begin : g_cfg_copy
    always_ff @(posedge clk) begin
      cfg_comp_enable_copy[c] <= cfg_comp_enable;
      cfg_even_marker_copy[c] <= cfg_even_marker;
      cfg_odd_marker_copy[c]  <= cfg_odd_marker;
      cfg_window_copy[c]      <= cfg_window;
    end
  end

  // ==========================================================================
  // Fabric ports
  // ==========================================================================
  lcu_fab_port u_fab0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .fab_req_valid   (fab0_req_valid),
    .fab_req_ready   (fab0_req_ready),
    .fab_req_chan    (fab0_req_chan),
    .fab_req_addr    (fab0_req_addr),
    .fab_req_id      (fab0_req_id),
    .fab_req_data    (fab0_req_data),
    .fab_rd_valid    (fab0_rd_valid),
    .fab_rd_ready    (fab0_rd_ready),
    .fab_rd_chan     (fab0_rd_chan),
    .fab_rd_addr     (fab0_rd_addr),
    .fab_rd_id       (fab0_rd_id),
    .fab_rsp_valid   (fab0_rsp_valid),
    .fab_rsp_ready   (fab0_rsp_ready),
    .fab_rsp_id      (fab0_rsp_id),
    .fab_rsp_partner (fab0_rsp_partner),
    .fab_rsp_error   (fab0_rsp_error),
    .fab_rsp_data    (fab0_rsp_data),
    .fab_cpl_valid   (fab0_cpl_valid),
    .fab_cpl_ready   (fab0_cpl_ready),
    .fab_cpl_id      (fab0_cpl_id),
    .fab_cpl_error   (fab0_cpl_error),
    .wreq_valid      (wreq_valid[2:0]),
    .wreq_addr       (wreq_addr[2:0]),
    .wreq_id         (wreq_id[2:0]),
    .wreq_data       (wreq_data[2:0]),
    .wreq_last       (wreq_last[2:0]),
    .wreq_credit     (wreq_credit[2:0]),
    .rreq_valid      (rreq_valid[2:0]),
    .rreq_addr       (rreq_addr[2:0]),
    .rreq_id         (rreq_id[2:0]),
    .rreq_credit     (rreq_credit[2:0]),
    .rsp_valid       (rsp_valid[2:0]),
    .rsp_id          (rsp_id[2:0]),
    .rsp_partner     (rsp_partner[2:0]),
    .rsp_error       (rsp_error[2:0]),
    .rsp_data        (rsp_data[2:0]),
    .rsp_last        (rsp_last[2:0]),
    .rsp_credit      (rsp_credit[2:0]),
    .cpl_valid       (cpl_valid[2:0]),
    .cpl_id          (cpl_id[2:0]),
    .cpl_error       (cpl_error[2:0]),
    .cpl_credit      (cpl_credit[2:0])
  );

  lcu_fab_port u_fab1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .fab_req_valid   (fab1_req_valid),
    .fab_req_ready   (fab1_req_ready),
    .fab_req_chan    (fab1_req_chan),
    .fab_req_addr    (fab1_req_addr),
    .fab_req_id      (fab1_req_id),
    .fab_req_data    (fab1_req_data),
    .fab_rd_valid    (fab1_rd_valid),
    .fab_rd_ready    (fab1_rd_ready),
    .fab_rd_chan     (fab1_rd_chan),
    .fab_rd_addr     (fab1_rd_addr),
    .fab_rd_id       (fab1_rd_id),
    .fab_rsp_valid   (fab1_rsp_valid),
    .fab_rsp_ready   (fab1_rsp_ready),
    .fab_rsp_id      (fab1_rsp_id),
    .fab_rsp_partner (fab1_rsp_partner),
    .fab_rsp_error   (fab1_rsp_error),
    .fab_rsp_data    (fab1_rsp_data),
    .fab_cpl_valid   (fab1_cpl_valid),
    .fab_cpl_ready   (fab1_cpl_ready),
    .fab_cpl_id      (fab1_cpl_id),
    .fab_cpl_error   (fab1_cpl_error),
    .wreq_valid      (wreq_valid[5:3]),
    .wreq_addr       (wreq_addr[5:3]),
    .wreq_id         (wreq_id[5:3]),
    .wreq_data       (wreq_data[5:3]),
    .wreq_last       (wreq_last[5:3]),
    .wreq_credit     (wreq_credit[5:3]),
    .rreq_valid      (rreq_valid[5:3]),
    .rreq_addr       (rreq_addr[5:3]),
    .rreq_id         (rreq_id[5:3]),
    .rreq_credit     (rreq_credit[5:3]),
    .rsp_valid       (rsp_valid[5:3]),
    .rsp_id          (rsp_id[5:3]),
    .rsp_partner     (rsp_partner[5:3]),
    .rsp_error       (rsp_error[5:3]),
    .rsp_data        (rsp_data[5:3]),
    .rsp_last        (rsp_last[5:3]),
    .rsp_credit      (rsp_credit[5:3]),
    .cpl_valid       (cpl_valid[5:3]),
    .cpl_id          (cpl_id[5:3]),
    .cpl_error       (cpl_error[5:3]),
    .cpl_credit      (cpl_credit[5:3])
  );

  // ==========================================================================
  // Partitions
  // ==========================================================================
  lcu_channel u_chan0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[19:0]),
    .scan_out        (scan_out[19:0]),
    .wreq_valid      (wreq_valid[0]),
    .wreq_addr       (wreq_addr[0]),
    .wreq_id         (wreq_id[0]),
    .wreq_data       (wreq_data[0]),
    .wreq_last       (wreq_last[0]),
    .wreq_credit     (wreq_credit[0]),
    .rreq_valid      (rreq_valid[0]),
    .rreq_addr       (rreq_addr[0]),
    .rreq_id         (rreq_id[0]),
    .rreq_credit     (rreq_credit[0]),
    .rsp_valid       (rsp_valid[0]),
    .rsp_id          (rsp_id[0]),
    .rsp_partner     (rsp_partner[0]),
    .rsp_error       (rsp_error[0]),
    .rsp_data        (rsp_data[0]),
    .rsp_last        (rsp_last[0]),
    .rsp_credit      (rsp_credit[0]),
    .cpl_valid       (cpl_valid[0]),
    .cpl_id          (cpl_id[0]),
    .cpl_error       (cpl_error[0]),
    .cpl_credit      (cpl_credit[0]),
    .sch_cmd_valid   (sch0_cmd_valid),
    .sch_cmd_write   (sch0_cmd_write),
    .sch_cmd_addr    (sch0_cmd_addr),
    .sch_cmd_tag     (sch0_cmd_tag),
    .sch_cmd_credit  (sch0_cmd_credit),
    .sch_wr_valid    (sch0_wr_valid),
    .sch_wr_data     (sch0_wr_data),
    .sch_wr_last     (sch0_wr_last),
    .sch_wr_credit   (sch0_wr_credit),
    .sch_rd_valid    (sch0_rd_valid),
    .sch_rd_data     (sch0_rd_data),
    .sch_rd_tag      (sch0_rd_tag),
    .sch_rd_last     (sch0_rd_last),
    .sch_rd_credit   (sch0_rd_credit),
    .cfg_even_marker (cfg_even_marker_copy[0]),
    .cfg_odd_marker  (cfg_odd_marker_copy[0]),
    .cfg_comp_enable (cfg_comp_enable_copy[0]),
    .cfg_window      (cfg_window_copy[0]),
    .stat_read       (stat_read[0]),
    .stat_write      (stat_write[0]),
    .stat_compressed (stat_compressed[0]),
    .stat_merge      (stat_merge[0]),
    .stat_replay     (stat_replay[0]),
    .stat_ctab_full  (stat_ctab_full[0]),
    .stat_full_addr  (stat_full_addr[0])
  );

  lcu_channel u_chan1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[39:20]),
    .scan_out        (scan_out[39:20]),
    .wreq_valid      (wreq_valid[1]),
    .wreq_addr       (wreq_addr[1]),
    .wreq_id         (wreq_id[1]),
    .wreq_data       (wreq_data[1]),
    .wreq_last       (wreq_last[1]),
    .wreq_credit     (wreq_credit[1]),
    .rreq_valid      (rreq_valid[1]),
    .rreq_addr       (rreq_addr[1]),
    .rreq_id         (rreq_id[1]),
    .rreq_credit     (rreq_credit[1]),
    .rsp_valid       (rsp_valid[1]),
    .rsp_id          (rsp_id[1]),
    .rsp_partner     (rsp_partner[1]),
    .rsp_error       (rsp_error[1]),
    .rsp_data        (rsp_data[1]),
    .rsp_last        (rsp_last[1]),
    .rsp_credit      (rsp_credit[1]),
    .cpl_valid       (cpl_valid[1]),
    .cpl_id          (cpl_id[1]),
    .cpl_error       (cpl_error[1]),
    .cpl_credit      (cpl_credit[1]),
    .sch_cmd_valid   (sch1_cmd_valid),
    .sch_cmd_write   (sch1_cmd_write),
    .sch_cmd_addr    (sch1_cmd_addr),
    .sch_cmd_tag     (sch1_cmd_tag),
    .sch_cmd_credit  (sch1_cmd_credit),
    .sch_wr_valid    (sch1_wr_valid),
    .sch_wr_data     (sch1_wr_data),
    .sch_wr_last     (sch1_wr_last),
    .sch_wr_credit   (sch1_wr_credit),
    .sch_rd_valid    (sch1_rd_valid),
    .sch_rd_data     (sch1_rd_data),
    .sch_rd_tag      (sch1_rd_tag),
    .sch_rd_last     (sch1_rd_last),
    .sch_rd_credit   (sch1_rd_credit),
    .cfg_even_marker (cfg_even_marker_copy[1]),
    .cfg_odd_marker  (cfg_odd_marker_copy[1]),
    .cfg_comp_enable (cfg_comp_enable_copy[1]),
    .cfg_window      (cfg_window_copy[1]),
    .stat_read       (stat_read[1]),
    .stat_write      (stat_write[1]),
    .stat_compressed (stat_compressed[1]),
    .stat_merge      (stat_merge[1]),
    .stat_replay     (stat_replay[1]),
    .stat_ctab_full  (stat_ctab_full[1]),
    .stat_full_addr  (stat_full_addr[1])
  );

  lcu_channel u_chan2 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[59:40]),
    .scan_out        (scan_out[59:40]),
    .wreq_valid      (wreq_valid[2]),
    .wreq_addr       (wreq_addr[2]),
    .wreq_id         (wreq_id[2]),
    .wreq_data       (wreq_data[2]),
    .wreq_last       (wreq_last[2]),
    .wreq_credit     (wreq_credit[2]),
    .rreq_valid      (rreq_valid[2]),
    .rreq_addr       (rreq_addr[2]),
    .rreq_id         (rreq_id[2]),
    .rreq_credit     (rreq_credit[2]),
    .rsp_valid       (rsp_valid[2]),
    .rsp_id          (rsp_id[2]),
    .rsp_partner     (rsp_partner[2]),
    .rsp_error       (rsp_error[2]),
    .rsp_data        (rsp_data[2]),
    .rsp_last        (rsp_last[2]),
    .rsp_credit      (rsp_credit[2]),
    .cpl_valid       (cpl_valid[2]),
    .cpl_id          (cpl_id[2]),
    .cpl_error       (cpl_error[2]),
    .cpl_credit      (cpl_credit[2]),
    .sch_cmd_valid   (sch2_cmd_valid),
    .sch_cmd_write   (sch2_cmd_write),
    .sch_cmd_addr    (sch2_cmd_addr),
    .sch_cmd_tag     (sch2_cmd_tag),
    .sch_cmd_credit  (sch2_cmd_credit),
    .sch_wr_valid    (sch2_wr_valid),
    .sch_wr_data     (sch2_wr_data),
    .sch_wr_last     (sch2_wr_last),
    .sch_wr_credit   (sch2_wr_credit),
    .sch_rd_valid    (sch2_rd_valid),
    .sch_rd_data     (sch2_rd_data),
    .sch_rd_tag      (sch2_rd_tag),
    .sch_rd_last     (sch2_rd_last),
    .sch_rd_credit   (sch2_rd_credit),
    .cfg_even_marker (cfg_even_marker_copy[2]),
    .cfg_odd_marker  (cfg_odd_marker_copy[2]),
    .cfg_comp_enable (cfg_comp_enable_copy[2]),
    .cfg_window      (cfg_window_copy[2]),
    .stat_read       (stat_read[2]),
    .stat_write      (stat_write[2]),
    .stat_compressed (stat_compressed[2]),
    .stat_merge      (stat_merge[2]),
    .stat_replay     (stat_replay[2]),
    .stat_ctab_full  (stat_ctab_full[2]),
    .stat_full_addr  (stat_full_addr[2])
  );

  lcu_channel u_chan3 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[79:60]),
    .scan_out        (scan_out[79:60]),
    .wreq_valid      (wreq_valid[3]),
    .wreq_addr       (wreq_addr[3]),
    .wreq_id         (wreq_id[3]),
    .wreq_data       (wreq_data[3]),
    .wreq_last       (wreq_last[3]),
    .wreq_credit     (wreq_credit[3]),
    .rreq_valid      (rreq_valid[3]),
    .rreq_addr       (rreq_addr[3]),
    .rreq_id         (rreq_id[3]),
    .rreq_credit     (rreq_credit[3]),
    .rsp_valid       (rsp_valid[3]),
    .rsp_id          (rsp_id[3]),
    .rsp_partner     (rsp_partner[3]),
    .rsp_error       (rsp_error[3]),
    .rsp_data        (rsp_data[3]),
    .rsp_last        (rsp_last[3]),
    .rsp_credit      (rsp_credit[3]),
    .cpl_valid       (cpl_valid[3]),
    .cpl_id          (cpl_id[3]),
    .cpl_error       (cpl_error[3]),
    .cpl_credit      (cpl_credit[3]),
    .sch_cmd_valid   (sch3_cmd_valid),
    .sch_cmd_write   (sch3_cmd_write),
    .sch_cmd_addr    (sch3_cmd_addr),
    .sch_cmd_tag     (sch3_cmd_tag),
    .sch_cmd_credit  (sch3_cmd_credit),
    .sch_wr_valid    (sch3_wr_valid),
    .sch_wr_data     (sch3_wr_data),
    .sch_wr_last     (sch3_wr_last),
    .sch_wr_credit   (sch3_wr_credit),
    .sch_rd_valid    (sch3_rd_valid),
    .sch_rd_data     (sch3_rd_data),
    .sch_rd_tag      (sch3_rd_tag),
    .sch_rd_last     (sch3_rd_last),
    .sch_rd_credit   (sch3_rd_credit),
    .cfg_even_marker (cfg_even_marker_copy[0]),
    .cfg_odd_marker  (cfg_odd_marker_copy[0]),
    .cfg_comp_enable (cfg_comp_enable_copy[0]),
    .cfg_window      (cfg_window_copy[0]),
    .stat_read       (stat_read[3]),
    .stat_write      (stat_write[3]),
    .stat_compressed (stat_compressed[3]),
    .stat_merge      (stat_merge[3]),
    .stat_replay     (stat_replay[3]),
    .stat_ctab_full  (stat_ctab_full[3]),
    .stat_full_addr  (stat_full_addr[3])
  );

  lcu_channel u_chan4 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[99:80]),
    .scan_out        (scan_out[99:80]),
    .wreq_valid      (wreq_valid[4]),
    .wreq_addr       (wreq_addr[4]),
    .wreq_id         (wreq_id[4]),
    .wreq_data       (wreq_data[4]),
    .wreq_last       (wreq_last[4]),
    .wreq_credit     (wreq_credit[4]),
    .rreq_valid      (rreq_valid[4]),
    .rreq_addr       (rreq_addr[4]),
    .rreq_id         (rreq_id[4]),
    .rreq_credit     (rreq_credit[4]),
    .rsp_valid       (rsp_valid[4]),
    .rsp_id          (rsp_id[4]),
    .rsp_partner     (rsp_partner[4]),
    .rsp_error       (rsp_error[4]),
    .rsp_data        (rsp_data[4]),
    .rsp_last        (rsp_last[4]),
    .rsp_credit      (rsp_credit[4]),
    .cpl_valid       (cpl_valid[4]),
    .cpl_id          (cpl_id[4]),
    .cpl_error       (cpl_error[4]),
    .cpl_credit      (cpl_credit[4]),
    .sch_cmd_valid   (sch4_cmd_valid),
    .sch_cmd_write   (sch4_cmd_write),
    .sch_cmd_addr    (sch4_cmd_addr),
    .sch_cmd_tag     (sch4_cmd_tag),
    .sch_cmd_credit  (sch4_cmd_credit),
    .sch_wr_valid    (sch4_wr_valid),
    .sch_wr_data     (sch4_wr_data),
    .sch_wr_last     (sch4_wr_last),
    .sch_wr_credit   (sch4_wr_credit),
    .sch_rd_valid    (sch4_rd_valid),
    .sch_rd_data     (sch4_rd_data),
    .sch_rd_tag      (sch4_rd_tag),
    .sch_rd_last     (sch4_rd_last),
    .sch_rd_credit   (sch4_rd_credit),
    .cfg_even_marker (cfg_even_marker_copy[1]),
    .cfg_odd_marker  (cfg_odd_marker_copy[1]),
    .cfg_comp_enable (cfg_comp_enable_copy[1]),
    .cfg_window      (cfg_window_copy[1]),
    .stat_read       (stat_read[4]),
    .stat_write      (stat_write[4]),
    .stat_compressed (stat_compressed[4]),
    .stat_merge      (stat_merge[4]),
    .stat_replay     (stat_replay[4]),
    .stat_ctab_full  (stat_ctab_full[4]),
    .stat_full_addr  (stat_full_addr[4])
  );

  lcu_channel u_chan5 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[119:100]),
    .scan_out        (scan_out[119:100]),
    .wreq_valid      (wreq_valid[5]),
    .wreq_addr       (wreq_addr[5]),
    .wreq_id         (wreq_id[5]),
    .wreq_data       (wreq_data[5]),
    .wreq_last       (wreq_last[5]),
    .wreq_credit     (wreq_credit[5]),
    .rreq_valid      (rreq_valid[5]),
    .rreq_addr       (rreq_addr[5]),
    .rreq_id         (rreq_id[5]),
    .rreq_credit     (rreq_credit[5]),
    .rsp_valid       (rsp_valid[5]),
    .rsp_id          (rsp_id[5]),
    .rsp_partner     (rsp_partner[5]),
    .rsp_error       (rsp_error[5]),
    .rsp_data        (rsp_data[5]),
    .rsp_last        (rsp_last[5]),
    .rsp_credit      (rsp_credit[5]),
    .cpl_valid       (cpl_valid[5]),
    .cpl_id          (cpl_id[5]),
    .cpl_error       (cpl_error[5]),
    .cpl_credit      (cpl_credit[5]),
    .sch_cmd_valid   (sch5_cmd_valid),
    .sch_cmd_write   (sch5_cmd_write),
    .sch_cmd_addr    (sch5_cmd_addr),
    .sch_cmd_tag     (sch5_cmd_tag),
    .sch_cmd_credit  (sch5_cmd_credit),
    .sch_wr_valid    (sch5_wr_valid),
    .sch_wr_data     (sch5_wr_data),
    .sch_wr_last     (sch5_wr_last),
    .sch_wr_credit   (sch5_wr_credit),
    .sch_rd_valid    (sch5_rd_valid),
    .sch_rd_data     (sch5_rd_data),
    .sch_rd_tag      (sch5_rd_tag),
    .sch_rd_last     (sch5_rd_last),
    .sch_rd_credit   (sch5_rd_credit),
    .cfg_even_marker (cfg_even_marker_copy[2]),
    .cfg_odd_marker  (cfg_odd_marker_copy[2]),
    .cfg_comp_enable (cfg_comp_enable_copy[2]),
    .cfg_window      (cfg_window_copy[2]),
    .stat_read       (stat_read[5]),
    .stat_write      (stat_write[5]),
    .stat_compressed (stat_compressed[5]),
    .stat_merge      (stat_merge[5]),
    .stat_replay     (stat_replay[5]),
    .stat_ctab_full  (stat_ctab_full[5]),
    .stat_full_addr  (stat_full_addr[5])
  );

  // ==========================================================================
  // Registers and configuration
  // ==========================================================================
  logic        reg_comp_enable;
  logic [31:0] reg_even_marker;
  logic [31:0] reg_odd_marker;
  logic [9:0]  reg_window;
  logic        xfer_start;
  logic        xfer_commit;
  logic [6:0]  xfer_index;
  logic        xfer_idle;
  logic        xfer_done;
  logic [31:0] xfer_rdata;
  logic        commit_busy;
  logic        core_in_reset;
  logic [5:0]  read_index;
  logic [31:0] read_value;

  lcu_ahb_regs u_ahb_regs (
    .hclk          (hclk),
    .hresetn       (ahb_hresetn),
    .hsel          (ahb_hsel),
    .haddr         (ahb_haddr),
    .htrans        (ahb_htrans),
    .hwrite        (ahb_hwrite),
    .hsize         (ahb_hsize),
    .hwdata        (ahb_hwdata),
    .hready        (ahb_hready),
    .hreadyout     (ahb_hreadyout),
    .hresp         (ahb_hresp),
    .hrdata        (ahb_hrdata),
    .comp_enable   (reg_comp_enable),
    .even_marker   (reg_even_marker),
    .odd_marker    (reg_odd_marker),
    .window        (reg_window),
    .xfer_start    (xfer_start),
    .xfer_commit   (xfer_commit),
    .xfer_index    (xfer_index),
    .xfer_idle     (xfer_idle),
    .xfer_done     (xfer_done),
    .xfer_rdata    (xfer_rdata),
    .commit_busy   (commit_busy),
    .core_in_reset (core_in_reset)
  );

  lcu_cfg_cdc u_cfg_cdc (
    .hclk            (hclk),
    .hresetn         (ahb_hresetn),
    .comp_enable     (reg_comp_enable),
    .even_marker     (reg_even_marker),
    .odd_marker      (reg_odd_marker),
    .window          (reg_window),
    .xfer_start      (xfer_start),
    .xfer_commit     (xfer_commit),
    .xfer_index      (xfer_index),
    .xfer_idle       (xfer_idle),
    .xfer_done       (xfer_done),
    .xfer_rdata      (xfer_rdata),
    .commit_busy     (commit_busy),
    .core_in_reset   (core_in_reset),
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .read_index      (read_index),
    .read_value      (read_value),
    .cfg_comp_enable (cfg_comp_enable),
    .cfg_even_marker (cfg_even_marker),
    .cfg_odd_marker  (cfg_odd_marker),
    .cfg_window      (cfg_window)
  );

  lcu_counters u_counters (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .stat_read       (stat_read),
    .stat_write      (stat_write),
    .stat_compressed (stat_compressed),
    .stat_merge      (stat_merge),
    .stat_replay     (stat_replay),
    .stat_ctab_full  (stat_ctab_full),
    .stat_full_addr  (stat_full_addr),
    .read_index      (read_index),
    .read_value      (read_value)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================
  assign scan_out[140:120] = 21'd0;

endmodule
