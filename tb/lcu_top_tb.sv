// ============================================================================
// lcu_top_tb.sv
// Self-checking top-level testbench of lcu_top
// ============================================================================

`timescale 1ns/1ps

module lcu_top_tb;

  import lcu_tb_pkg::*;

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_EVEN_MARKER = 12'h008;
  localparam logic [11:0] REG_ODD_MARKER  = 12'h00C;
  localparam logic [11:0] REG_WINDOW      = 12'h010;
  localparam logic [11:0] REG_COMMIT      = 12'h014;
  localparam logic [11:0] REG_ACTIVE_EVEN = 12'h018;
  localparam logic [11:0] REG_ACTIVE_ODD  = 12'h01C;

  localparam int COUNT_READ       = 0;
  localparam int COUNT_WRITE      = 1;
  localparam int COUNT_COMPRESSED = 2;
  localparam int COUNT_MERGE      = 3;
  localparam int COUNT_REPLAY     = 4;
  localparam int COUNT_CTAB_FULL  = 5;

  localparam logic [31:0] ID_VALUE     = 32'h4C435530;
  localparam logic [31:0] EVEN_DEFAULT = 32'h5A5AC3C3;
  localparam logic [31:0] ODD_DEFAULT  = 32'hA5A53C3C;

  function automatic logic [11:0] count_reg(int k, int n);
    return 12'(12'h100 + 32 * k + 4 * n);
  endfunction

  function automatic logic [11:0] full_lo_reg(int k);
    return 12'(12'h118 + 32 * k);
  endfunction

  function automatic logic [11:0] full_hi_reg(int k);
    return 12'(12'h11C + 32 * k);
  endfunction

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  real  period_ns = 0.938;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic ahb_hresetn = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.938;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // hclk is 2.5 ns and runs on its own phase
  initial begin
    #0.41;
    forever #1.25 hclk = ~hclk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic         scan_en = 1'b0;
  logic [140:0] scan_in = '0;
  logic [140:0] scan_out;

  logic         fab_req_valid   [2];
  logic         fab_req_ready   [2];
  logic [1:0]   fab_req_chan    [2];
  logic [39:6]  fab_req_addr    [2];
  logic [7:0]   fab_req_id      [2];
  logic [511:0] fab_req_data    [2];
  logic         fab_rd_valid    [2];
  logic         fab_rd_ready    [2];
  logic [1:0]   fab_rd_chan     [2];
  logic [39:6]  fab_rd_addr     [2];
  logic [7:0]   fab_rd_id       [2];
  logic         fab_rsp_valid   [2];
  logic         fab_rsp_ready   [2];
  logic [7:0]   fab_rsp_id      [2];
  logic         fab_rsp_partner [2];
  logic         fab_rsp_error   [2];
  logic [511:0] fab_rsp_data    [2];
  logic         fab_cpl_valid   [2];
  logic         fab_cpl_ready   [2];
  logic [7:0]   fab_cpl_id      [2];
  logic         fab_cpl_error   [2];

  logic         sch_cmd_valid  [6];
  logic         sch_cmd_write  [6];
  logic [39:6]  sch_cmd_addr   [6];
  logic [4:0]   sch_cmd_tag    [6];
  logic         sch_cmd_credit [6];
  logic         sch_wr_valid   [6];
  logic [127:0] sch_wr_data    [6];
  logic         sch_wr_last    [6];
  logic         sch_wr_credit  [6];
  logic         sch_rd_valid   [6];
  logic [127:0] sch_rd_data    [6];
  logic [4:0]   sch_rd_tag     [6];
  logic         sch_rd_last    [6];
  logic         sch_rd_credit  [6];

  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  // Single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  lcu_top dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .hclk                (hclk),
    .ahb_hresetn         (ahb_hresetn),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .fab0_req_valid      (fab_req_valid[0]),
    .fab0_req_ready      (fab_req_ready[0]),
    .fab0_req_chan       (fab_req_chan[0]),
    .fab0_req_addr       (fab_req_addr[0]),
    .fab0_req_id         (fab_req_id[0]),
    .fab0_req_data       (fab_req_data[0]),
    .fab0_rd_valid       (fab_rd_valid[0]),
    .fab0_rd_ready       (fab_rd_ready[0]),
    .fab0_rd_chan        (fab_rd_chan[0]),
    .fab0_rd_addr        (fab_rd_addr[0]),
    .fab0_rd_id          (fab_rd_id[0]),
    .fab0_rsp_valid      (fab_rsp_valid[0]),
    .fab0_rsp_ready      (fab_rsp_ready[0]),
    .fab0_rsp_id         (fab_rsp_id[0]),
    .fab0_rsp_partner    (fab_rsp_partner[0]),
    .fab0_rsp_error      (fab_rsp_error[0]),
    .fab0_rsp_data       (fab_rsp_data[0]),
    .fab0_cpl_valid      (fab_cpl_valid[0]),
    .fab0_cpl_ready      (fab_cpl_ready[0]),
    .fab0_cpl_id         (fab_cpl_id[0]),
    .fab0_cpl_error      (fab_cpl_error[0]),
    .fab1_req_valid      (fab_req_valid[1]),
    .fab1_req_ready      (fab_req_ready[1]),
    .fab1_req_chan       (fab_req_chan[1]),
    .fab1_req_addr       (fab_req_addr[1]),
    .fab1_req_id         (fab_req_id[1]),
    .fab1_req_data       (fab_req_data[1]),
    .fab1_rd_valid       (fab_rd_valid[1]),
    .fab1_rd_ready       (fab_rd_ready[1]),
    .fab1_rd_chan        (fab_rd_chan[1]),
    .fab1_rd_addr        (fab_rd_addr[1]),
    .fab1_rd_id          (fab_rd_id[1]),
    .fab1_rsp_valid      (fab_rsp_valid[1]),
    .fab1_rsp_ready      (fab_rsp_ready[1]),
    .fab1_rsp_id         (fab_rsp_id[1]),
    .fab1_rsp_partner    (fab_rsp_partner[1]),
    .fab1_rsp_error      (fab_rsp_error[1]),
    .fab1_rsp_data       (fab_rsp_data[1]),
    .fab1_cpl_valid      (fab_cpl_valid[1]),
    .fab1_cpl_ready      (fab_cpl_ready[1]),
    .fab1_cpl_id         (fab_cpl_id[1]),
    .fab1_cpl_error      (fab_cpl_error[1]),
    .sch0_cmd_valid      (sch_cmd_valid[0]),
    .sch0_cmd_write      (sch_cmd_write[0]),
    .sch0_cmd_addr       (sch_cmd_addr[0]),
    .sch0_cmd_tag        (sch_cmd_tag[0]),
    .sch0_cmd_credit     (sch_cmd_credit[0]),
    .sch0_wr_valid       (sch_wr_valid[0]),
    .sch0_wr_data        (sch_wr_data[0]),
    .sch0_wr_last        (sch_wr_last[0]),
    .sch0_wr_credit      (sch_wr_credit[0]),
    .sch0_rd_valid       (sch_rd_valid[0]),
    .sch0_rd_data        (sch_rd_data[0]),
    .sch0_rd_tag         (sch_rd_tag[0]),
    .sch0_rd_last        (sch_rd_last[0]),
    .sch0_rd_credit      (sch_rd_credit[0]),
    .sch1_cmd_valid      (sch_cmd_valid[1]),
    .sch1_cmd_write      (sch_cmd_write[1]),
    .sch1_cmd_addr       (sch_cmd_addr[1]),
    .sch1_cmd_tag        (sch_cmd_tag[1]),
    .sch1_cmd_credit     (sch_cmd_credit[1]),
    .sch1_wr_valid       (sch_wr_valid[1]),
    .sch1_wr_data        (sch_wr_data[1]),
    .sch1_wr_last        (sch_wr_last[1]),
    .sch1_wr_credit      (sch_wr_credit[1]),
    .sch1_rd_valid       (sch_rd_valid[1]),
    .sch1_rd_data        (sch_rd_data[1]),
    .sch1_rd_tag         (sch_rd_tag[1]),
    .sch1_rd_last        (sch_rd_last[1]),
    .sch1_rd_credit      (sch_rd_credit[1]),
    .sch2_cmd_valid      (sch_cmd_valid[2]),
    .sch2_cmd_write      (sch_cmd_write[2]),
    .sch2_cmd_addr       (sch_cmd_addr[2]),
    .sch2_cmd_tag        (sch_cmd_tag[2]),
    .sch2_cmd_credit     (sch_cmd_credit[2]),
    .sch2_wr_valid       (sch_wr_valid[2]),
    .sch2_wr_data        (sch_wr_data[2]),
    .sch2_wr_last        (sch_wr_last[2]),
    .sch2_wr_credit      (sch_wr_credit[2]),
    .sch2_rd_valid       (sch_rd_valid[2]),
    .sch2_rd_data        (sch_rd_data[2]),
    .sch2_rd_tag         (sch_rd_tag[2]),
    .sch2_rd_last        (sch_rd_last[2]),
    .sch2_rd_credit      (sch_rd_credit[2]),
    .sch3_cmd_valid      (sch_cmd_valid[3]),
    .sch3_cmd_write      (sch_cmd_write[3]),
    .sch3_cmd_addr       (sch_cmd_addr[3]),
    .sch3_cmd_tag        (sch_cmd_tag[3]),
    .sch3_cmd_credit     (sch_cmd_credit[3]),
    .sch3_wr_valid       (sch_wr_valid[3]),
    .sch3_wr_data        (sch_wr_data[3]),
    .sch3_wr_last        (sch_wr_last[3]),
    .sch3_wr_credit      (sch_wr_credit[3]),
    .sch3_rd_valid       (sch_rd_valid[3]),
    .sch3_rd_data        (sch_rd_data[3]),
    .sch3_rd_tag         (sch_rd_tag[3]),
    .sch3_rd_last        (sch_rd_last[3]),
    .sch3_rd_credit      (sch_rd_credit[3]),
    .sch4_cmd_valid      (sch_cmd_valid[4]),
    .sch4_cmd_write      (sch_cmd_write[4]),
    .sch4_cmd_addr       (sch_cmd_addr[4]),
    .sch4_cmd_tag        (sch_cmd_tag[4]),
    .sch4_cmd_credit     (sch_cmd_credit[4]),
    .sch4_wr_valid       (sch_wr_valid[4]),
    .sch4_wr_data        (sch_wr_data[4]),
    .sch4_wr_last        (sch_wr_last[4]),
    .sch4_wr_credit      (sch_wr_credit[4]),
    .sch4_rd_valid       (sch_rd_valid[4]),
    .sch4_rd_data        (sch_rd_data[4]),
    .sch4_rd_tag         (sch_rd_tag[4]),
    .sch4_rd_last        (sch_rd_last[4]),
    .sch4_rd_credit      (sch_rd_credit[4]),
    .sch5_cmd_valid      (sch_cmd_valid[5]),
    .sch5_cmd_write      (sch_cmd_write[5]),
    .sch5_cmd_addr       (sch_cmd_addr[5]),
    .sch5_cmd_tag        (sch_cmd_tag[5]),
    .sch5_cmd_credit     (sch_cmd_credit[5]),
    .sch5_wr_valid       (sch_wr_valid[5]),
    .sch5_wr_data        (sch_wr_data[5]),
    .sch5_wr_last        (sch_wr_last[5]),
    .sch5_wr_credit      (sch_wr_credit[5]),
    .sch5_rd_valid       (sch_rd_valid[5]),
    .sch5_rd_data        (sch_rd_data[5]),
    .sch5_rd_tag         (sch_rd_tag[5]),
    .sch5_rd_last        (sch_rd_last[5]),
    .sch5_rd_credit      (sch_rd_credit[5]),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .ahb_hrdata          (ahb_hrdata)
  );

  // ==========================================================================
  // Fabric requesters and scheduler models
  // ==========================================================================
  for (genvar p = 0; p < 2; p++) begin : g_fabric
    lcu_fabric_requester #(.PORT(p)) u_requester (
      .clk         (clk),
      .rst_n       (rst_n),
      .req_valid   (fab_req_valid[p]),
      .req_ready   (fab_req_ready[p]),
      .req_chan    (fab_req_chan[p]),
      .req_addr    (fab_req_addr[p]),
      .req_id      (fab_req_id[p]),
      .req_data    (fab_req_data[p]),
      .rd_valid    (fab_rd_valid[p]),
      .rd_ready    (fab_rd_ready[p]),
      .rd_chan     (fab_rd_chan[p]),
      .rd_addr     (fab_rd_addr[p]),
      .rd_id       (fab_rd_id[p]),
      .rsp_valid   (fab_rsp_valid[p]),
      .rsp_ready   (fab_rsp_ready[p]),
      .rsp_id      (fab_rsp_id[p]),
      .rsp_partner (fab_rsp_partner[p]),
      .rsp_error   (fab_rsp_error[p]),
      .rsp_data    (fab_rsp_data[p]),
      .cpl_valid   (fab_cpl_valid[p]),
      .cpl_ready   (fab_cpl_ready[p]),
      .cpl_id      (fab_cpl_id[p]),
      .cpl_error   (fab_cpl_error[p])
    );
  end

  for (genvar k = 0; k < 6; k++) begin : g_link
    lcu_sched_model #(.LINK(k)) u_sched (
      .clk        (clk),
      .rst_n      (rst_n),
      .cmd_valid  (sch_cmd_valid[k]),
      .cmd_write  (sch_cmd_write[k]),
      .cmd_addr   (sch_cmd_addr[k]),
      .cmd_tag    (sch_cmd_tag[k]),
      .cmd_credit (sch_cmd_credit[k]),
      .wr_valid   (sch_wr_valid[k]),
      .wr_data    (sch_wr_data[k]),
      .wr_last    (sch_wr_last[k]),
      .wr_credit  (sch_wr_credit[k]),
      .rd_valid   (sch_rd_valid[k]),
      .rd_data    (sch_rd_data[k]),
      .rd_tag     (sch_rd_tag[k]),
      .rd_last    (sch_rd_last[k]),
      .rd_credit  (sch_rd_credit[k])
    );
  end

  // ==========================================================================
  // Outputs during core reset
  // ==========================================================================
  // The first edge inside the reset clears the registers, so every later edge of the reset
  // must see the valid, ready and credit outputs at 0.
  // Header and data fields are left out, because the link registers keep them.
  int   reset_edges = 0;
  logic reset_settled = 1'b1;

  // Reset level as the design sees it at the next rising edge, free of the race with the
  // drive at the edge before
  always @(negedge clk) reset_settled <= rst_n;

  function automatic bit link_quiet(int k);
    return !sch_cmd_valid[k] && !sch_wr_valid[k] && !sch_rd_credit[k];
  endfunction

  function automatic bit port_quiet(int p);
    return !fab_req_ready[p] && !fab_rd_ready[p] && !fab_rsp_valid[p] && !fab_cpl_valid[p];
  endfunction

  always @(posedge clk) begin
    if (reset_settled) begin
      reset_edges <= 0;
    end else begin
      reset_edges <= reset_edges + 1;
      if (reset_edges >= 1 && links[0] != null && links[0].started) begin
        for (int k = 0; k < 6; k++)
          if (!link_quiet(k))
            fail($sformatf("sch%0d outputs not all 0 during core reset (edge %0d of the reset): cmd_valid %0b write %0b addr %h tag %0d, wr_valid %0b last %0b data %h, rd_credit %0b",
                           k, reset_edges + 1, sch_cmd_valid[k], sch_cmd_write[k], sch_cmd_addr[k], sch_cmd_tag[k],
                           sch_wr_valid[k], sch_wr_last[k], sch_wr_data[k], sch_rd_credit[k]));
        for (int p = 0; p < 2; p++)
          if (!port_quiet(p))
            fail($sformatf("fab%0d outputs not all 0 during core reset (edge %0d of the reset): req_ready %0b rd_ready %0b, rsp_valid %0b id %0d partner %0b error %0b data %h, cpl_valid %0b id %0d error %0b",
                           p, reset_edges + 1, fab_req_ready[p], fab_rd_ready[p], fab_rsp_valid[p], fab_rsp_id[p],
                           fab_rsp_partner[p], fab_rsp_error[p], fab_rsp_data[p], fab_cpl_valid[p], fab_cpl_id[p],
                           fab_cpl_error[p]));
      end
    end
  end

  // ==========================================================================
  // Rule 2 at every scheduler link
  // ==========================================================================
  // Spec 2.6 rule 2: a write to a pair is not issued while a read of that pair (fabric read,
  // merge read or replay) is in flight. Judged at the pins of every link in every run: a read
  // command opens its tag with its pair (address bits 39:7) and the last beat returned with
  // that tag (sch_rd_last) closes it. A write command of the pair in any cycle up to and
  // including the one of that last beat is an error. Core reset drops the reads in flight.
  logic [39:6] open_read_line [6][32];
  longint      open_read_edge [6][32];
  bit          open_read      [6][32];
  int          rule2_writes_checked;

  initial rule2_writes_checked = 0;

  always @(posedge clk) begin
    for (int k = 0; k < 6; k++) begin
      if (links[k] == null || !links[k].started || !reset_settled) begin
        for (int t = 0; t < 32; t++) open_read[k][t] = 1'b0;
      end else begin
        if (sch_cmd_valid[k] && sch_cmd_write[k]) begin
          rule2_writes_checked++;
          for (int t = 0; t < 32; t++)
            if (open_read[k][t] && open_read_line[k][t][39:7] == sch_cmd_addr[k][39:7])
              fail($sformatf("sch%0d: write command of slot %h entered the link while the read with tag %0d of its pair (slot %h, command at %0d) is in flight, its last beat not returned (spec 2.6 rule 2)",
                             k, {sch_cmd_addr[k], 6'b0}, t, {open_read_line[k][t], 6'b0}, open_read_edge[k][t]));
        end
        if (sch_rd_valid[k] && sch_rd_last[k]) open_read[k][sch_rd_tag[k]] = 1'b0;
        if (sch_cmd_valid[k] && !sch_cmd_write[k]) begin
          open_read[k][sch_cmd_tag[k]]      = 1'b1;
          open_read_line[k][sch_cmd_tag[k]] = sch_cmd_addr[k];
          open_read_edge[k][sch_cmd_tag[k]] = cycle;
        end
      end
    end
  end

  // ==========================================================================
  // Run control
  // ==========================================================================
  string       test_name;
  int unsigned seed_value;
  longint      watchdog_cycles = 40000;

  // Register values as written, committed and in use by the core
  logic [31:0] reg_ctrl;
  logic [31:0] reg_even;
  logic [31:0] reg_odd;
  logic [31:0] held_ctrl;
  logic [31:0] held_even;
  logic [31:0] held_odd;

  task automatic clocks(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic hclocks(int count);
    repeat (count) @(posedge hclk);
  endtask

  // ==========================================================================
  // Addresses and traffic
  // ==========================================================================
  function automatic logic [39:7] pair_of(int region, int index);
    return {8'(region), 25'(index)};
  endfunction

  function automatic logic [39:6] line_of(int region, int index, bit odd);
    return {8'(region), 25'(index), odd};
  endfunction

  function automatic request_t new_request(int k, bit write, logic [39:6] addr);
    request_t request;
    request.write        = write;
    request.chan         = 2'(k % 3);
    request.addr         = addr;
    request.data         = '0;
    request.error_rule   = ERROR_NO;
    request.data_unknown = 1'b0;
    request.release_at   = 0;
    request.serial       = 0;
    return request;
  endfunction

  function automatic longint push_write(int k, logic [39:6] addr, logic [511:0] data,
                                        error_rule_t rule = ERROR_NO, longint release_at = 0);
    request_t request;
    request            = new_request(k, 1'b1, addr);
    request.data       = data;
    request.error_rule = rule;
    request.release_at = release_at;
    return ports[k / 3].push(request);
  endfunction

  function automatic longint push_read(int k, logic [39:6] addr, error_rule_t rule = ERROR_NO,
                                       bit data_unknown = 1'b0, longint release_at = 0);
    request_t request;
    request              = new_request(k, 1'b0, addr);
    request.error_rule   = rule;
    request.data_unknown = data_unknown;
    request.release_at   = release_at;
    return ports[k / 3].push(request);
  endfunction

  function automatic void push_pair(int k, logic [39:7] pair, logic [1023:0] data,
                                    error_rule_t rule = ERROR_NO);
    void'(push_write(k, {pair, 1'b0}, data[511:0], rule));
    void'(push_write(k, {pair, 1'b1}, data[1023:512], rule));
  endfunction

  function automatic longint push_write_pair(int k, logic [39:7] pair, logic [1023:0] data);
    void'(push_write(k, {pair, 1'b0}, data[511:0]));
    return push_write(k, {pair, 1'b1}, data[1023:512]);
  endfunction

  function automatic void push_pair_reads(int k, logic [39:7] pair);
    void'(push_read(k, {pair, 1'b0}));
    void'(push_read(k, {pair, 1'b1}));
  endfunction

  function automatic logic [511:0] golden(int k, logic [39:6] addr);
    return ports[k / 3].value(2'(k % 3), addr);
  endfunction

  function automatic bit all_idle();
    for (int p = 0; p < 2; p++) if (!ports[p].idle()) return 1'b0;
    for (int k = 0; k < 6; k++) if (!links[k].idle()) return 1'b0;
    return 1'b1;
  endfunction

  // One process serves every wait, so the polling loop is generated once
  typedef enum int {
    WAIT_IDLE,
    WAIT_DONE,
    WAIT_ACCEPTED
  } wait_kind_t;

  bit         wait_request = 1'b0;
  wait_kind_t wait_kind;
  int         wait_link;
  longint     wait_serial;
  int         wait_limit;
  string      wait_what;

  task automatic wait_for(wait_kind_t kind, int k, longint serial, int limit, string what);
    wait_kind    = kind;
    wait_link    = k;
    wait_serial  = serial;
    wait_limit   = limit;
    wait_what    = what;
    wait_request = 1'b1;
    wait (!wait_request);
  endtask

  function automatic bit wait_met();
    case (wait_kind)
      WAIT_IDLE: return all_idle();
      WAIT_DONE: return ports[wait_link / 3].is_done(wait_serial);
      default:   return ports[wait_link / 3].accept_edge_of.exists(wait_serial);
    endcase
  endfunction

  initial begin
    int waited;
    forever begin
      wait (wait_request);
      waited = 0;
      while (!wait_met()) begin
        @(posedge clk);
        waited++;
        if (waited > wait_limit) begin
          if (wait_kind == WAIT_IDLE)
            fail($sformatf("%s: traffic not finished after %0d cycles (fab0 writes %0d + %0d queued, reads %0d + %0d queued; fab1 writes %0d + %0d queued, reads %0d + %0d queued)",
                           wait_what, wait_limit,
                           ports[0].writes.outstanding, ports[0].writes.pending.size(),
                           ports[0].reads.outstanding, ports[0].reads.pending.size(),
                           ports[1].writes.outstanding, ports[1].writes.pending.size(),
                           ports[1].reads.outstanding, ports[1].reads.pending.size()));
          else
            fail($sformatf("%s: no %s after %0d cycles", wait_what,
                           choose(wait_kind == WAIT_DONE, "response", "acceptance"), wait_limit));
        end
      end

      // Partner lines and write beats trail the last response
      if (wait_kind == WAIT_IDLE) clocks(24);
      wait_request = 1'b0;
    end
  end

  task automatic wait_idle(int limit, string what);
    wait_for(WAIT_IDLE, 0, 0, limit, what);
  endtask

  task automatic wait_done(int k, longint serial, int limit, string what);
    wait_for(WAIT_DONE, k, serial, limit, what);
  endtask

  task automatic wait_accepted(int k, longint serial, int limit, string what);
    wait_for(WAIT_ACCEPTED, k, serial, limit, what);
  endtask

  // Slot images the link must hold for a pair written whole
  task automatic expect_slots(int k, logic [39:7] pair, logic [1023:0] data, string what);
    encoded_t expected;
    expected = encode_pair(data, even_marker, odd_marker, comp_enable);
    if (links[k].peek({pair, 1'b0}) !== expected.even_slot)
      fail($sformatf("%s: even slot %h on sch%0d\n  got  %h\n  want %h (code %0d)", what,
                     {pair, 7'b0}, k, links[k].peek({pair, 1'b0}), expected.even_slot, expected.code));
    if (links[k].peek({pair, 1'b1}) !== expected.odd_slot)
      fail($sformatf("%s: odd slot %h on sch%0d\n  got  %h\n  want %h (code %0d)", what,
                     {pair, 1'b1, 6'b0}, k, links[k].peek({pair, 1'b1}), expected.odd_slot, expected.code));
  endtask

  task automatic expect_plain_slot(int k, logic [39:6] addr, logic [511:0] data, string what);
    if (links[k].peek(addr) !== data)
      fail($sformatf("%s: slot %h on sch%0d should hold the line plain\n  got  %h\n  want %h", what,
                     {addr, 6'b0}, k, links[k].peek(addr), data));
  endtask

  function automatic logic [511:0] with_tail(logic [511:0] line, logic [31:0] tail);
    line[511:480] = tail;
    return line;
  endfunction

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================
  // One engine runs every transfer; the test thread posts a request and waits for it, so
  // the bus sequence is generated once instead of at every call
  bit          ahb_request = 1'b0;
  bit          ahb_request_write;
  logic [11:0] ahb_request_addr;
  logic [31:0] ahb_request_wdata;
  logic [2:0]  ahb_request_size;
  bit          ahb_request_release;
  bit          core_release_at_address = 1'b0;
  logic [31:0] ahb_result_rdata;
  bit          ahb_result_error;

  task automatic ahb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            input logic [2:0] size, output logic [31:0] rdata, output bit error,
                            input bit release_reset = 1'b0);
    ahb_request_write   = write;
    ahb_request_addr    = addr;
    ahb_request_wdata   = wdata;
    ahb_request_size    = size;
    ahb_request_release = release_reset;
    ahb_request         = 1'b1;
    wait (!ahb_request);
    rdata = ahb_result_rdata;
    error = ahb_result_error;
  endtask

  initial begin
    int waits;
    bit error_first;
    forever begin
      wait (ahb_request);

      // Address phase, on the first edge after reset when asked
      @(posedge hclk);
      if (ahb_request_release) ahb_hresetn <= 1'b1;
      ahb_hsel   <= 1'b1;
      ahb_htrans <= 2'b10;
      ahb_haddr  <= ahb_request_addr;
      ahb_hwrite <= ahb_request_write;
      ahb_hsize  <= ahb_request_size;
      waits = 0;
      do begin
        @(posedge hclk);
        waits++;
        if (waits > 4000) fail($sformatf("AHB address phase at %h never taken", ahb_request_addr));
      end while (!ahb_hreadyout);

      // Core reset released right after the address is taken, when asked
      if (core_release_at_address) begin
        rst_n <= 1'b1;
        core_release_at_address = 1'b0;
      end

      // Data phase
      ahb_hsel   <= 1'b0;
      ahb_htrans <= 2'b00;
      ahb_hwdata <= ahb_request_wdata;
      waits       = 0;
      error_first = 1'b0;
      forever begin
        @(posedge hclk);
        if (ahb_hreadyout) break;
        error_first = ahb_hresp;
        waits++;
        if (waits > 4000) fail($sformatf("AHB data phase at %h never completed", ahb_request_addr));
      end
      ahb_result_error = ahb_hresp;
      ahb_result_rdata = ahb_hrdata;
      if (ahb_hresp && !error_first)
        fail($sformatf("AHB ERROR at %h without its first cycle (hresp high, hreadyout low)", ahb_request_addr));
      if (!ahb_hresp && error_first)
        fail($sformatf("AHB response at %h started as ERROR and ended OKAY", ahb_request_addr));
      ahb_request = 1'b0;
    end
  end

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] data);
    bit error;
    ahb_access(1'b0, addr, '0, 3'd2, data, error);
    if (error) fail($sformatf("AHB read of %h answered ERROR", addr));
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    ahb_access(1'b1, addr, data, 3'd2, unused, error);
    if (error) fail($sformatf("AHB write of %h to %h answered ERROR", data, addr));
  endtask

  task automatic ahb_expect_error(bit write, logic [11:0] addr, logic [31:0] data,
                                  logic [2:0] size, string what);
    logic [31:0] unused;
    bit          error;
    ahb_access(write, addr, data, size, unused, error);
    if (!error) fail($sformatf("%s: AHB %s of %h answered OKAY, ERROR expected", what,
                               choose(write, "write", "read"), addr));
  endtask

  task automatic ahb_check(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    ahb_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, addr, data, expected, mask));
  endtask

  // Commit and wait for the handshake; WINDOW is in use afterwards
  task automatic commit();
    logic [31:0] status;
    int          polls;
    ahb_write(REG_COMMIT, 32'h1);
    held_ctrl   = reg_ctrl;
    held_even   = reg_even;
    held_odd    = reg_odd;
    polls = 0;
    do begin
      ahb_read(REG_COMMIT, status);
      polls++;
      if (polls > 200) fail("COMMIT stays BUSY");
    end while (status[0]);
  endtask

  task automatic set_window(int cycles_value);
    ahb_write(REG_WINDOW, 32'(cycles_value));
    commit();
  endtask

  task automatic check_counter(int k, int n, longint expected, string what);
    ahb_check(count_reg(k, n), 32'(expected), '1, $sformatf("%s, partition %0d counter %0d", what, k, n));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic wait_core_ready(string what);
    int waited;
    clocks(270);
    waited = 270;
    for (int k = 0; k < 6; k++) begin
      while (links[k].rd_avail == 0) begin
        @(posedge clk);
        waited++;
        if (waited > 3000) fail($sformatf("%s: partition %0d announced no read-data credits", what, k));
      end
    end
    clocks(8);
  endtask

  // Markers and enable load as the core leaves reset
  task automatic core_reset(int hold);
    @(posedge clk);
    rst_n <= 1'b0;
    clocks(hold);
    rst_n <= 1'b1;
    even_marker = held_even;
    odd_marker  = held_odd;
    comp_enable = held_ctrl[0];
  endtask

  task automatic ahb_reset_registers();
    reg_ctrl   = 32'h1;
    reg_even   = EVEN_DEFAULT;
    reg_odd    = ODD_DEFAULT;
  endtask

  task automatic start();
    ahb_reset_registers();
    held_ctrl   = reg_ctrl;
    held_even   = reg_even;
    held_odd    = reg_odd;
    clocks(12);
    @(posedge hclk);
    ahb_hresetn <= 1'b1;
    core_reset(4);
    wait_core_ready("first reset");
  endtask

  // ==========================================================================
  // Throughput measurement
  // ==========================================================================
  // Data beats are counted at the fabric ports. A write line taken is four beats on the
  // partition's write path, and a line returned, partner lines included, four on its read path.
  real write_path [6];
  real read_path [6];
  real read_rate [6];
  real completion_rate [6];
  real partner_rate [6];
  real sch_wr_rate [6];
  real sch_rd_rate [6];

  task automatic measure_window(int warm, int length, bit writing, bit reading, string what);
    int p;
    clocks(warm);
    for (int q = 0; q < 2; q++) begin
      ports[q].clear_stats();
      ports[q].measure = 1'b1;
    end
    for (int k = 0; k < 6; k++) begin
      links[k].clear_stats();
      links[k].measure = 1'b1;
    end
    clocks(length);
    for (int q = 0; q < 2; q++) begin
      ports[q].measure = 1'b0;
      if (writing && ports[q].writes.pending.size() == 0)
        fail($sformatf("%s: fab%0d ran out of writes inside the measurement window", what, q));
      if (reading && ports[q].reads.pending.size() == 0)
        fail($sformatf("%s: fab%0d ran out of reads inside the measurement window", what, q));
    end
    for (int k = 0; k < 6; k++) begin
      links[k].measure = 1'b0;
      p = k / 3;
      write_path[k]      = real'(ports[p].data_beats_in[k % 3]) / length;
      read_path[k]       = real'(ports[p].data_beats_out[k % 3]) / length;
      read_rate[k]       = real'(ports[p].reads_taken[k % 3]) / length;
      completion_rate[k] = real'(ports[p].completions[k % 3]) / length;
      partner_rate[k]    = real'(ports[p].partner_lines[k % 3]) / length;
      sch_wr_rate[k]     = real'(links[k].stat_wr_beats) / length;
      sch_rd_rate[k]     = real'(links[k].stat_rd_beats) / length;
      $display("  %-18s partition %0d: write path %0.3f read path %0.3f beats/cycle, reads %0.3f partner lines %0.3f completions %0.3f a cycle, sch wr %0.3f rd %0.3f",
               what, k, write_path[k], read_path[k], read_rate[k], partner_rate[k], completion_rate[k],
               sch_wr_rate[k], sch_rd_rate[k]);
    end
  endtask

  function automatic real lowest(real values [6]);
    real result;
    result = values[0];
    for (int k = 1; k < 6; k++) if (values[k] < result) result = values[k];
    return result;
  endfunction

  // Lower of the two paths of each partition, lowest partition
  function automatic real mixed_figure();
    real both [6];
    for (int k = 0; k < 6; k++) both[k] = write_path[k] < read_path[k] ? write_path[k] : read_path[k];
    return lowest(both);
  endfunction

  // ==========================================================================
  // Test: sustained workload
  // ==========================================================================
  localparam int WORKLOAD_PAIRS = 220;
  localparam int MIXED_PAIRS    = 200;

  // Pair n of the written regions is plain when n is even and compressible when n is odd
  function automatic logic [1023:0] workload_pair(int n);
    if (n % 2 == 0) return make_pair(KIND_PLAIN);
    return make_compressible();
  endfunction

  task automatic push_region_writes(int region, int pairs, int kind);
    logic [1023:0] data [6];
    for (int n = 0; n < pairs; n++) begin
      for (int k = 0; k < 6; k++) begin
        case (kind)
          0:       data[k] = workload_pair(n);
          1:       data[k] = make_pair(KIND_PLAIN);
          default: data[k] = make_compressible();
        endcase
      end
      for (int odd = 0; odd < 2; odd++)
        for (int k = 0; k < 6; k++)
          void'(push_write(k, line_of(region, n, odd[0]), data[k][512*odd +: 512]));
    end
  endtask

  // Reads of the lines of the regions 1 and 2 whose pair index has the given parity, or all
  task automatic push_region_reads(int count, int parity);
    int pushed;
    pushed = 0;
    for (int region = 1; region <= 2 && pushed < count; region++) begin
      for (int n = 0; n < (region == 1 ? WORKLOAD_PAIRS : MIXED_PAIRS) && pushed < count; n++) begin
        if (parity >= 0 && n % 2 != parity) continue;
        for (int odd = 0; odd < 2; odd++)
          for (int k = 0; k < 6; k++) void'(push_read(k, line_of(region, n, odd[0])));
        pushed += 2;
      end
    end
  endtask

  // Lone lines read back from staging. Each read trails its write by STAGED_LAG cycles, well
  // inside WINDOW, so that it finds the line staged.
  localparam int STAGED_LINES = 400;
  localparam int STAGED_LAG   = 20;

  longint staged_serial [6][STAGED_LINES];
  bit     staged_reading;

  task automatic push_staged_reads();
    int next [6];
    int left;
    int p;
    foreach (next[k]) next[k] = 0;
    left = 6 * STAGED_LINES;
    while (left > 0) begin
      @(posedge clk);
      for (int k = 0; k < 6; k++) begin
        p = k / 3;
        while (next[k] < STAGED_LINES && ports[p].accept_edge_of.exists(staged_serial[k][next[k]])
               && cycle >= ports[p].accept_edge_of[staged_serial[k][next[k]]] + STAGED_LAG) begin
          void'(push_read(k, line_of(33, next[k], 1'b1)));
          next[k]++;
          left--;
        end
      end
    end
    staged_reading = 1'b0;
  endtask

  task automatic test_workload();
    localparam int WARM   = 300;
    localparam int WINDOW = 1000;
    logic [1023:0] data [6];
    real           write_rate;
    real           read_only_rate;
    real           mixed_rate;
    real           mixed_write;
    real           mixed_read;
    real           plain_rate;
    real           compressible_rate;
    real           merge_rate;
    real           staged_rate;
    real           staged_write;
    real           staged_read;
    int            staged;
    longint        begin_cycle;
    int            compressible;
    int            compressed;
    encoded_t      encoded;

    begin_cycle = cycle;
    start();

    // Write only: both lines of each pair back to back, one partition after another
    push_region_writes(1, WORKLOAD_PAIRS, 0);
    measure_window(WARM, WINDOW, 1'b1, 1'b0, "write");
    write_rate = lowest(write_path);
    wait_idle(20000, "workload write phase");

    // Share of encodable pairs that were stored compressed at full write rate
    compressible = 0;
    compressed   = 0;
    for (int n = 0; n < WORKLOAD_PAIRS; n++) begin
      for (int k = 0; k < 6; k++) begin
        encoded = encode_pair({golden(k, line_of(1, n, 1'b1)), golden(k, line_of(1, n, 1'b0))},
                              even_marker, odd_marker, comp_enable);
        if (encoded.code != 0) begin
          compressible++;
          if (links[k].peek(line_of(1, n, 1'b0)) == encoded.even_slot
              && links[k].peek(line_of(1, n, 1'b1)) == encoded.odd_slot)
            compressed++;
        end
      end
    end

    // Read only: every line of the written region
    push_region_reads(2 * WORKLOAD_PAIRS, -1);
    measure_window(WARM, WINDOW, 1'b0, 1'b1, "read");
    read_only_rate = lowest(read_path);
    wait_idle(20000, "workload read phase");

    // Mixed runs: writes of a new region and one read of a written line for each, both
    // channels offered at full rate
    push_region_writes(2, MIXED_PAIRS, 0);
    push_region_reads(2 * MIXED_PAIRS, -1);
    measure_window(WARM, WINDOW, 1'b1, 1'b1, "mixed");
    mixed_rate  = mixed_figure();
    mixed_write = lowest(write_path);
    mixed_read  = lowest(read_path);
    wait_idle(20000, "workload mixed phase");

    push_region_writes(3, MIXED_PAIRS, 1);
    push_region_reads(2 * MIXED_PAIRS, 0);
    measure_window(WARM, WINDOW, 1'b1, 1'b1, "mixed plain");
    plain_rate = mixed_figure();
    wait_idle(20000, "workload mixed plain phase");

    push_region_writes(4, MIXED_PAIRS, 2);
    push_region_reads(2 * MIXED_PAIRS, 1);
    measure_window(WARM, WINDOW, 1'b1, 1'b1, "mixed compressible");
    compressible_rate = mixed_figure();
    wait_idle(20000, "workload mixed compressible phase");

    // Writes with one lone line in ten over compressed pairs, which costs a merge read each
    for (int n = 0; n < WORKLOAD_PAIRS; n++) begin
      for (int k = 0; k < 6; k++) data[k] = make_pair(pair_kind_t'(rnd_range(0, 4)));
      for (int odd = 0; odd < 2; odd++)
        for (int k = 0; k < 6; k++)
          void'(push_write(k, line_of(5, n, odd[0]), data[k][512*odd +: 512]));
      if (n % 5 == 4)
        for (int k = 0; k < 6; k++)
          void'(push_write(k, line_of(4, n % MIXED_PAIRS, 1'b0), rnd_line()));
    end
    measure_window(WARM, WINDOW, 1'b1, 1'b0, "merging");
    merge_rate = lowest(write_path);
    wait_idle(20000, "workload merge phase");

    // Pairs changed by lone lines read back
    for (int n = 0; n < MIXED_PAIRS; n++)
      for (int k = 0; k < 6; k++) push_pair_reads(k, pair_of(4, n));
    wait_idle(20000, "workload read-back");

    // Lone lines read back from staging. Merge reads go to the even slots only, so a read of an
    // odd line that went to memory shows on its slot.
    for (int n = 0; n < STAGED_LINES; n++)
      for (int k = 0; k < 6; k++) staged_serial[k][n] = push_write(k, line_of(33, n, 1'b1), rnd_line());
    staged_reading = 1'b1;
    fork
      push_staged_reads();
    join_none
    measure_window(WARM, WINDOW, 1'b1, 1'b0, "staged reads");
    staged_rate  = mixed_figure();
    staged_write = lowest(write_path);
    staged_read  = lowest(read_path);
    wait (!staged_reading);
    wait_idle(20000, "workload staged read phase");
    staged = 0;
    for (int n = 0; n < STAGED_LINES; n++)
      for (int k = 0; k < 6; k++) if (links[k].reads_to(line_of(33, n, 1'b1)) == 0) staged++;
    $display("  staged reads: write path %0.3f, read path %0.3f beats a cycle, %0d of %0d reads answered from staging",
             staged_write, staged_read, staged, 6 * STAGED_LINES);

    $display("FIGURE write_beats_per_cycle %0.4f", write_rate);
    $display("FIGURE read_beats_per_cycle %0.4f", read_only_rate);
    $display("FIGURE mixed_write_beats_per_cycle %0.4f", mixed_write);
    $display("FIGURE mixed_read_beats_per_cycle %0.4f", mixed_read);
    $display("FIGURE mixed_beats_per_cycle %0.4f", mixed_rate);
    $display("FIGURE mixed_data_beats_per_cycle %0.4f", mixed_rate);
    $display("FIGURE mixed_plain_beats_per_cycle %0.4f", plain_rate);
    $display("FIGURE mixed_compressible_beats_per_cycle %0.4f", compressible_rate);
    $display("FIGURE merge_write_beats_per_cycle %0.4f", merge_rate);
    $display("FIGURE write_compressed_share %0.4f", real'(compressed) / compressible);
    $display("FIGURE staged_read_beats_per_cycle %0.4f", staged_rate);
    $display("FIGURE beats_per_cycle %0.4f", mixed_rate);
    $display("FIGURE cycles %0d", cycle - begin_cycle);
  endtask

  // ==========================================================================
  // Test: read latency without contention
  // ==========================================================================
  // Counted from the edge that registers the last sch_rd beat to the edge
  // that registers the requested line at the fabric port.
  task automatic test_latency();
    logic [1023:0] plain;
    logic [1023:0] packed_pair;
    logic [1023:0] listed;
    logic [39:6]   reads [5];
    string         names [5];
    longint        serial;
    longint        latency;
    longint        worst;
    longint        worst_path [5];

    start();
    for (int k = 0; k < 6; k++) begin
      plain       = make_pair(KIND_PLAIN);
      packed_pair = make_pair(KIND_B8D1);
      listed      = make_pair(KIND_PLAIN);
      listed[511:480] = even_marker;
      push_pair(k, pair_of(4, 0), plain);
      push_pair(k, pair_of(4, 1), packed_pair);
      push_pair(k, pair_of(4, 2), listed);
    end
    wait_idle(3000, "latency setup");

    reads[0] = line_of(4, 0, 1'b0);
    names[0] = "plain";
    reads[1] = line_of(4, 1, 1'b0);
    names[1] = "compressed";
    reads[2] = line_of(4, 1, 1'b1);
    names[2] = "replay";
    reads[3] = line_of(4, 2, 1'b0);
    names[3] = "listed";
    reads[4] = line_of(4, 0, 1'b1);
    names[4] = "plain odd";
    worst = 0;
    foreach (worst_path[i]) worst_path[i] = 0;
    for (int k = 0; k < 6; k++) begin
      for (int r = 0; r < 5; r++) begin
        serial = push_read(k, reads[r]);
        wait_done(k, serial, 500, $sformatf("latency read %s on partition %0d", names[r], k));
        latency = ports[k / 3].valid_edge_of[serial] - links[k].last_beat_edge;
        if (links[k].last_beat_addr[39:7] != reads[r][39:7])
          fail($sformatf("latency read %s on partition %0d: last returned slot is not of the pair read", names[r], k));
        if (latency > worst_path[r]) worst_path[r] = latency;
        if (latency > worst) worst = latency;
        wait_idle(500, "latency read");
      end
    end
    for (int r = 0; r < 5; r++) $display("  read latency %-10s %0d cycles", names[r], worst_path[r]);
    $display("FIGURE read_latency_cycles %0d", worst);

    lone_write_latency();
  endtask

  // ==========================================================================
  // Lone write latency beside a pair
  // ==========================================================================
  // Lone line after its merge read, beside a pair that differs from it only in address bit 18.
  // The neighbour shares the collision set and streams into the compressor queue in the cycle
  // in which the tracker answers for the lone line's READY unit. The port presents the requests
  // of its partitions one a cycle, and partition k's second neighbour line is released
  // 2 * (k % 3) cycles later, so the three partitions of a port meet the answer at different
  // offsets. Each round starts on a multiple of four cycles, so all rounds see the tracker's
  // turn in the same phase, and each round puts the neighbour in the next queue entry.
  //
  // Latency from the edge that registers the merge read's last beat (cycle 0) to the lone
  // line's write command at the sch pins: 3 unit appended to READY, 5 head copy fresh, 6 copy
  // stable, tracker answer and pick, 7 to 9 the issue stages, 10 command at the pins. The
  // tracker answers for the READY head every other cycle, so the pick can fall a cycle later.
  localparam int LONE_LATENCY_MIN  = 10;
  localparam int LONE_LATENCY_MAX  = 11;
  localparam int NEIGHBOUR_RELEASE = 62;

  task automatic lone_write_latency();
    logic [39:7]   lone [6];
    logic [39:7]   other [6];
    logic [1023:0] data [6];
    longint        base;
    longint        latency;
    longint        worst;

    set_window(40);
    worst = 0;
    for (int round = 0; round < 4; round++) begin
      while (cycle % 4 != 0) clocks(1);
      base = cycle;
      for (int k = 0; k < 6; k++) begin
        lone[k]  = pair_of(44, 2048 + 8 * round + k);
        other[k] = pair_of(44, 8 * round + k);
        data[k]  = make_compressible();
        void'(push_write(k, {lone[k], 1'b0}, rnd_line()));
      end
      for (int k = 0; k < 6; k++)
        void'(push_write(k, {other[k], 1'b0}, data[k][511:0], ERROR_NO, base + 30));
      for (int k = 0; k < 6; k++)
        void'(push_write(k, {other[k], 1'b1}, data[k][1023:512], ERROR_NO,
                         base + NEIGHBOUR_RELEASE + 2 * (k % 3)));
      wait_idle(1000, "lone write beside a pair");

      for (int k = 0; k < 6; k++) begin
        latency = links[k].write_edge({lone[k], 1'b0}) - links[k].return_edge({lone[k], 1'b0});
        if (latency < LONE_LATENCY_MIN || latency > LONE_LATENCY_MAX)
          fail($sformatf("lone write %h on partition %0d: write command %0d cycles after its merge read returned, expected %0d or %0d (neighbour pair %h in the compressor queue)",
                         {lone[k], 7'b0}, k, latency, LONE_LATENCY_MIN, LONE_LATENCY_MAX, {other[k], 7'b0}));
        if (latency > worst) worst = latency;
      end
    end
    $display("  lone write latency after its merge read, beside a pair: %0d cycles at most", worst);
  endtask

  // ==========================================================================
  // Test: encoding vectors of the reference model
  // ==========================================================================
  localparam string VECTOR_FILE = "tests/cases/encodings.hex";

  logic [2055:0] vectors [0:1023];

  function automatic logic [1023:0] boundary_pair(int n);
    logic [1023:0] pair;
    logic [63:0]   base;
    logic [63:0]   offset;
    base = {rnd(), rnd()};
    case (n % 4)
      0: base[31:0] = {16'hFFFF, 16'hFF00 | 16'(rnd_range(0, 255))};
      1: base[47:0] = {32'hFFFF_FFFF, 16'hFF00 | 16'(rnd_range(0, 255))};
      2: base[31:0] = {16'h0000, 16'(rnd_range(0, 255))};
      default: base[47:0] = {32'h0000_0000, 16'(rnd_range(0, 255))};
    endcase
    for (int i = 0; i < 16; i++) begin
      offset = (n / 4) % 2 ? 64'(signed'(8'(rnd()))) : 64'(signed'(16'(rnd())));
      pair[64*i +: 64] = (i == 0) ? base : base + offset;
    end
    pair[64*15 +: 64] = base + 64'd1;
    return pair;
  endfunction

  task automatic test_encodings();
    int            file;
    int            count;
    logic [7:0]    code;
    logic [511:0]  odd_slot;
    logic [511:0]  even_slot;
    logic [1023:0] pair;
    encoded_t      expected;
    int            index;
    int            codes_seen [8];

    file = $fopen(VECTOR_FILE, "r");
    if (file == 0) fail($sformatf("%s cannot be opened", VECTOR_FILE));
    $fclose(file);
    foreach (vectors[i]) vectors[i] = '1;
    $readmemh(VECTOR_FILE, vectors);
    count = 0;
    while (count < 1024 && vectors[count][2055:2048] != 8'hFF) count++;
    if (count == 0) fail($sformatf("%s holds no vectors", VECTOR_FILE));
    $display("  %0d encoding vectors", count);

    // The vectors must follow the encoding rules themselves
    foreach (codes_seen[i]) codes_seen[i] = 0;
    for (int i = 0; i < count; i++) begin
      {code, odd_slot, even_slot, pair} = vectors[i];
      if (code > 8'd5) fail($sformatf("vector %0d has code %0d", i, code));
      codes_seen[code]++;
      expected = encode_pair(pair, EVEN_DEFAULT, ODD_DEFAULT, 1'b1);
      if (expected.code != code || expected.even_slot != even_slot || expected.odd_slot != odd_slot)
        fail($sformatf("vector %0d (code %0d) disagrees with the encoding rules (code %0d)", i, code, expected.code));
    end
    for (int c = 0; c <= 5; c++)
      if (codes_seen[c] == 0) fail($sformatf("%s has no vector of code %0d", VECTOR_FILE, c));

    start();
    // One pair per partition at a time, so the compressor is always free
    for (int base = 0; base < count; base += 6) begin
      for (int k = 0; k < 6 && base + k < count; k++) begin
        {code, odd_slot, even_slot, pair} = vectors[base + k];
        push_pair(k, pair_of(5, base + k), pair);
      end
      wait_idle(2000, "encoding writes");
      for (int k = 0; k < 6 && base + k < count; k++) begin
        index = base + k;
        {code, odd_slot, even_slot, pair} = vectors[index];
        if (links[k].peek({pair_of(5, index), 1'b0}) !== even_slot
            || links[k].peek({pair_of(5, index), 1'b1}) !== odd_slot)
          fail($sformatf("vector %0d (code %0d) stored wrongly on sch%0d\n  even got  %h\n  even want %h\n  odd got   %h\n  odd want  %h",
                         index, code, k, links[k].peek({pair_of(5, index), 1'b0}), even_slot,
                         links[k].peek({pair_of(5, index), 1'b1}), odd_slot));
        if (links[k].writes_to({pair_of(5, index), 1'b0}) != 1 || links[k].writes_to({pair_of(5, index), 1'b1}) != 1)
          fail($sformatf("vector %0d: each slot must be written exactly once", index));
        push_pair_reads(k, pair_of(5, index));
      end
      wait_idle(2000, "encoding reads");
    end

    // Bases at a 16-bit segment boundary, so that carries and borrows ripple upward
    for (int n = 0; n < 16; n++) begin
      for (int k = 0; k < 6; k++) push_pair(k, pair_of(30, n), boundary_pair(n));
      wait_idle(2000, "boundary base writes");
      for (int k = 0; k < 6; k++) push_pair_reads(k, pair_of(30, n));
      wait_idle(2000, "boundary base reads");
    end
  endtask

  // ==========================================================================
  // Test: lone writes and merges
  // ==========================================================================
  localparam int MERGE_WINDOW   = 40;
  localparam int REPLACE_WINDOW = 300;
  localparam int READY_LINES    = 30;

  // Write-data credits withheld and the 32 the link gives spent by four plain pairs, so that
  // later writes wait ready to issue
  task automatic spend_write_credits(int region, int index);
    longint last [6];
    for (int k = 0; k < 6; k++) links[k].hold_wr_credit = 1'b1;
    for (int k = 0; k < 6; k++)
      for (int n = 0; n < 4; n++) last[k] = push_write_pair(k, pair_of(region, index + n), make_pair(KIND_PLAIN));
    for (int k = 0; k < 6; k++) wait_done(k, last[k], 2000, "write-data credits spent");
  endtask

  task automatic test_merge();
    logic [1023:0] old_pair;
    logic [1023:0] new_pair;
    logic [39:7]   pair;
    logic [511:0]  line;
    longint        first;
    longint        second;
    longint        placed;
    int            reads_before;
    int            case_index;
    int            offsets [4];
    longint        replaced [6];
    longint        replacing [6];
    longint        third [6];
    int            merge_reads [6][READY_LINES];
    int            partner_writes [6][READY_LINES];
    logic [511:0]  lone [6];
    logic [511:0]  later [6][READY_LINES];

    start();
    set_window(MERGE_WINDOW);

    // Lone even and odd lines over compressed pairs: the pair is expanded and rewritten whole
    for (int k = 0; k < 6; k++) begin
      for (int odd = 0; odd < 2; odd++) begin
        pair     = pair_of(6, 2 * k + odd);
        old_pair = make_pair(KIND_B8D1);
        push_pair(k, pair, old_pair);
      end
    end
    wait_idle(3000, "merge setup");
    for (int k = 0; k < 6; k++) begin
      for (int odd = 0; odd < 2; odd++) begin
        pair     = pair_of(6, 2 * k + odd);
        new_pair = {golden(k, {pair, 1'b1}), golden(k, {pair, 1'b0})};
        line     = new_pair[512*odd +: 512] + 512'd3;
        new_pair[512*odd +: 512] = line;
        reads_before = links[k].reads_to({pair, 1'b0});
        void'(push_write(k, {pair, odd[0]}, line));
        wait_idle(MERGE_WINDOW + 2000, "lone write over a compressed pair");
        if (links[k].reads_to({pair, 1'b0}) != reads_before + 1)
          fail($sformatf("lone %s line on partition %0d: %0d merge reads of the even slot, expected 1",
                         choose(odd[0], "odd", "even"), k, links[k].reads_to({pair, 1'b0}) - reads_before));
        expect_slots(k, pair, new_pair, "merged pair");
        push_pair_reads(k, pair);
      end
    end
    wait_idle(3000, "merged pair read-back");

    // Lone line over a plain pair: written on its own, the partner slot untouched
    for (int k = 0; k < 6; k++) begin
      pair     = pair_of(6, 20 + k);
      old_pair = make_pair(KIND_PLAIN);
      push_pair(k, pair, old_pair);
      wait_idle(3000, "plain pair setup");
      line = rnd_line();
      void'(push_write(k, {pair, k[0]}, line));
      wait_idle(MERGE_WINDOW + 2000, "lone write over a plain pair");
      if (links[k].writes_to({pair, ~k[0]}) != 1)
        fail($sformatf("lone write over a plain pair on partition %0d rewrote the partner slot", k));
      expect_plain_slot(k, {pair, k[0]}, line, "lone write over a plain pair");
      push_pair_reads(k, pair);
    end

    // Lone line that makes a compressed pair incompressible: both slots rewritten plain
    for (int k = 0; k < 6; k++) begin
      pair     = pair_of(6, 30 + k);
      old_pair = make_pair(KIND_REPEAT);
      push_pair(k, pair, old_pair);
      wait_idle(3000, "compressed pair setup");
      line = rnd_line();
      new_pair = old_pair;
      new_pair[511:0] = line;
      void'(push_write(k, {pair, 1'b0}, line));
      wait_idle(MERGE_WINDOW + 2000, "lone write making a pair plain");
      expect_slots(k, pair, new_pair, "pair rewritten plain");
      push_pair_reads(k, pair);
    end

    // Lone line of a pair never written since reset reads as a zero plain slot
    for (int k = 0; k < 6; k++) begin
      pair = pair_of(6, 40 + k);
      line = rnd_line();
      void'(push_write(k, {pair, 1'b1}, line));
      wait_idle(MERGE_WINDOW + 2000, "lone write over an empty pair");
      expect_plain_slot(k, {pair, 1'b1}, line, "lone write over an empty pair");
      void'(push_read(k, {pair, 1'b1}));
    end
    wait_idle(3000, "lone line read-back");

    // Partner at the end of the window: WINDOW - 1 and WINDOW cycles after the first line
    // are still matched, so no merge read is made; later ones may merge
    offsets = '{MERGE_WINDOW - 1, MERGE_WINDOW, MERGE_WINDOW + 1, MERGE_WINDOW + 3};
    case_index = 0;
    for (int k = 0; k < 6; k++) begin
      for (int o = 0; o < 4; o++) begin
        pair     = pair_of(6, 50 + case_index);
        case_index++;
        old_pair = make_pair(KIND_B4D1);
        push_pair(k, pair, old_pair);
        wait_idle(3000, "window-end setup");
        new_pair = make_pair(KIND_B8D2);
        reads_before = links[k].reads_to({pair, 1'b0});
        first = push_write(k, {pair, 1'b0}, new_pair[511:0]);
        wait_accepted(k, first, 500, "window-end first line");
        placed = ports[k / 3].accept_edge_of[first] + offsets[o];
        second = push_write(k, {pair, 1'b1}, new_pair[1023:512], ERROR_NO, placed);
        wait_idle(MERGE_WINDOW + 2000, "window-end pair");
        if (ports[k / 3].accept_edge_of[second] != placed)
          fail($sformatf("window-end case: partner accepted at %0d instead of %0d (fabric not ready)",
                         ports[k / 3].accept_edge_of[second], placed));
        if (offsets[o] <= MERGE_WINDOW && links[k].reads_to({pair, 1'b0}) != reads_before)
          fail($sformatf("partner %0d cycles after its line (WINDOW %0d) on partition %0d was not matched: merge read made",
                         offsets[o], MERGE_WINDOW, k));
        expect_slots(k, pair, new_pair, "pair completed at the window end");
        push_pair_reads(k, pair);
      end
    end
    wait_idle(3000, "window-end read-back");

    // Partner arriving while the merge read is in flight joins it: one merge read only
    for (int k = 0; k < 6; k++) begin
      pair     = pair_of(6, 80 + k);
      old_pair = make_pair(KIND_B8D1);
      push_pair(k, pair, old_pair);
      wait_idle(3000, "merge join setup");
      links[k].latency_min = 150;
      links[k].latency_max = 150;
      new_pair = make_pair(KIND_B8D1);
      reads_before = links[k].reads_to({pair, 1'b0});
      void'(push_write(k, {pair, k[0]}, new_pair[512*k[0] +: 512]));
      first = 0;
      while (links[k].reads_to({pair, 1'b0}) == reads_before) begin
        @(posedge clk);
        first++;
        if (first > MERGE_WINDOW + 500) fail($sformatf("no merge read for a lone line on partition %0d", k));
      end
      clocks(20);
      void'(push_write(k, {pair, ~k[0]}, new_pair[512*(1-k[0]) +: 512]));
      wait_idle(MERGE_WINDOW + 3000, "merge join");
      if (links[k].reads_to({pair, 1'b0}) != reads_before + 1)
        fail($sformatf("second line of a pair with a merge in flight on partition %0d made its own merge read", k));
      expect_slots(k, pair, new_pair, "pair joined to a merge");
      links[k].latency_min = 6;
      links[k].latency_max = 6;
      push_pair_reads(k, pair);
    end
    wait_idle(3000, "merge join read-back");

    // A newer write to a staged line replaces it; the older write completes at once
    for (int k = 0; k < 6; k++) begin
      pair     = pair_of(6, 90 + k);
      new_pair = make_pair(KIND_ZERO);
      void'(push_write(k, {pair, 1'b0}, rnd_line()));
      void'(push_write(k, {pair, 1'b0}, new_pair[511:0]));
      void'(push_write(k, {pair, 1'b1}, new_pair[1023:512]));
      wait_idle(MERGE_WINDOW + 2000, "replacement in staging");
      if (links[k].writes_to({pair, 1'b0}) != 1)
        fail($sformatf("replaced line on partition %0d written %0d times", k, links[k].writes_to({pair, 1'b0})));
      expect_slots(k, pair, new_pair, "pair after a replaced line");
      push_pair_reads(k, pair);
    end
    wait_idle(3000, "replacement read-back");

    // A replaced write completes only with the line that replaced it, and a third write
    // to the line waits until then
    set_window(REPLACE_WINDOW);
    for (int k = 0; k < 6; k++) begin
      pair      = pair_of(6, 100 + k);
      new_pair  = make_pair(KIND_B8D1);
      replaced[k] = push_write(k, {pair, 1'b0}, rnd_line());
      replacing[k] = push_write(k, {pair, 1'b0}, rnd_line());
      third[k]  = push_write(k, {pair, 1'b0}, new_pair[511:0]);
      void'(push_write(k, {pair, 1'b1}, new_pair[1023:512]));
    end
    for (int k = 0; k < 6; k++) wait_accepted(k, replacing[k], 500, "replacing write");
    clocks(REPLACE_WINDOW / 2);
    for (int k = 0; k < 6; k++) begin
      pair = pair_of(6, 100 + k);
      if (ports[k / 3].is_done(replaced[k]) || ports[k / 3].is_done(replacing[k]))
        fail($sformatf("replaced write on partition %0d completed with no command of its line in the link", k));
      if (links[k].writes_to({pair, 1'b0}) != 0)
        fail($sformatf("replaced line on partition %0d written before its window ended", k));
    end
    wait_idle(REPLACE_WINDOW * 3 + 3000, "third write to a replaced line");
    for (int k = 0; k < 6; k++) begin
      pair = pair_of(6, 100 + k);
      expect_slots(k, pair, new_pair_of(k, pair), "pair after a line replaced twice");
      push_pair_reads(k, pair);
    end
    wait_idle(3000, "replaced line read-back");
    set_window(MERGE_WINDOW);

    // Merge returns queued behind expanded reads and their partner lines
    for (int k = 0; k < 6; k++)
      for (int n = 0; n < 12; n++) push_pair(k, pair_of(6, 120 + n), make_pair(n % 3 == 2 ? KIND_PLAIN : KIND_B8D1));
    wait_idle(3000, "bunched returns setup");
    for (int round = 0; round < 6; round++) begin
      for (int k = 0; k < 6; k++) begin
        links[k].hold_return = 1'b1;
        for (int n = 0; n < 3; n++) void'(push_read(k, line_of(6, 120 + 3 * ((round + n) % 4), 1'b0)));
        for (int n = 0; n < 3; n++) void'(push_write(k, line_of(6, 121 + 3 * ((round + n) % 4) + (n % 2), round[0]), rnd_line()));
      end
      clocks(MERGE_WINDOW + 60);
      for (int k = 0; k < 6; k++) links[k].hold_return = 1'b0;
      wait_idle(MERGE_WINDOW + 3000, "bunched returns");
    end
    for (int k = 0; k < 6; k++)
      for (int n = 0; n < 12; n++) push_pair_reads(k, pair_of(6, 120 + n));
    wait_idle(3000, "bunched returns read-back");

    // Lone lines whose merges found plain slots wait to issue while write-data credits are
    // withheld, one in each of the 30 pool slots that leave room for a write. A newer write of
    // each line replaces it in place, and no partner slot is written.
    for (int k = 0; k < 6; k++)
      for (int n = 0; n < READY_LINES; n++) push_pair(k, pair_of(36, n), make_pair(KIND_PLAIN));
    wait_idle(6000, "ready lone lines setup");
    spend_write_credits(36, 40);
    for (int k = 0; k < 6; k++) begin
      for (int n = 0; n < READY_LINES; n++) begin
        merge_reads[k][n]    = links[k].reads_to(line_of(36, n, 1'b0));
        partner_writes[k][n] = links[k].writes_to(line_of(36, n, 1'b1));
      end
    end
    for (int n = 0; n < READY_LINES; n++)
      for (int k = 0; k < 6; k++) void'(push_write(k, line_of(36, n, 1'b0), rnd_line()));
    first = 0;
    for (int k = 0; k < 6; k++) begin
      for (int n = 0; n < READY_LINES; n++) begin
        while (links[k].reads_to(line_of(36, n, 1'b0)) == merge_reads[k][n]) begin
          @(posedge clk);
          first++;
          if (first > 3000) fail($sformatf("no merge read for lone line %0d on partition %0d", n, k));
        end
      end
    end
    clocks(60);
    for (int n = 0; n < READY_LINES; n++) begin
      for (int k = 0; k < 6; k++) begin
        later[k][n] = rnd_line();
        void'(push_write(k, line_of(36, n, 1'b0), later[k][n]));
      end
    end
    clocks(300);
    for (int k = 0; k < 6; k++) links[k].hold_wr_credit = 1'b0;
    wait_idle(6000, "writes over lone lines ready to issue");
    for (int k = 0; k < 6; k++) begin
      for (int n = 0; n < READY_LINES; n++) begin
        if (links[k].writes_to(line_of(36, n, 1'b1)) != partner_writes[k][n])
          fail($sformatf("lone line %0d replaced while ready to issue on partition %0d: the partner slot was written", n, k));
        expect_plain_slot(k, line_of(36, n, 1'b0), later[k][n], "lone line replaced while ready to issue");
        push_pair_reads(k, pair_of(36, n));
      end
    end
    wait_idle(6000, "replaced lone lines read-back");

    // A write of the partner line joins a lone line that is ready to issue, as a pair
    for (int k = 0; k < 6; k++) push_pair(k, pair_of(36, 32), make_pair(KIND_PLAIN));
    wait_idle(3000, "joined lone line setup");
    spend_write_credits(36, 44);
    for (int k = 0; k < 6; k++) begin
      merge_reads[k][0] = links[k].reads_to(line_of(36, 32, 1'b0));
      lone[k] = rnd_line();
      void'(push_write(k, line_of(36, 32, 1'b0), lone[k]));
    end
    first = 0;
    for (int k = 0; k < 6; k++) begin
      while (links[k].reads_to(line_of(36, 32, 1'b0)) == merge_reads[k][0]) begin
        @(posedge clk);
        first++;
        if (first > MERGE_WINDOW + 500) fail($sformatf("no merge read for a lone line on partition %0d", k));
      end
    end
    clocks(60);
    for (int k = 0; k < 6; k++) begin
      later[k][0] = rnd_line();
      void'(push_write(k, line_of(36, 32, 1'b1), later[k][0]));
    end
    clocks(60);
    for (int k = 0; k < 6; k++) links[k].hold_wr_credit = 1'b0;
    wait_idle(3000, "partner joined to a lone line ready to issue");
    for (int k = 0; k < 6; k++) begin
      expect_plain_slot(k, line_of(36, 32, 1'b0), lone[k], "lone line joined by its partner while ready to issue");
      expect_plain_slot(k, line_of(36, 32, 1'b1), later[k][0], "partner joined to a lone line ready to issue");
      push_pair_reads(k, pair_of(36, 32));
    end
    wait_idle(3000, "joined lone line read-back");

    // A lone write of a pair issued while a read of the pair is in flight
    lone_write_behind_pair_read();
  endtask

  function automatic logic [1023:0] new_pair_of(int k, logic [39:7] pair);
    return {golden(k, {pair, 1'b1}), golden(k, {pair, 1'b0})};
  endfunction

  // ==========================================================================
  // Test: marker collisions and the collision table
  // ==========================================================================
  // Pairs of one set differ in address bits 39:15; the set is bits 14:7.
  function automatic logic [39:7] set_pair(int set_index, int upper);
    return {8'(upper >> 17), 17'(upper), 8'(set_index)};
  endfunction

  function automatic logic [1023:0] colliding_pair(bit even_hit, bit odd_hit);
    logic [1023:0] pair;
    pair = make_pair(KIND_PLAIN);
    if (even_hit) pair[511:480] = even_marker;
    if (odd_hit) pair[1023:992] = odd_marker;
    return pair;
  endfunction

  task automatic test_collision();
    logic [1023:0] data;
    logic [1023:0] kept;
    logic [39:7]   pair;
    logic [39:7]   failing;
    int            full_count [6];
    int            set_index;

    start();
    set_window(MERGE_WINDOW);
    foreach (full_count[k]) full_count[k] = 0;

    for (int k = 0; k < 6; k++) begin
      set_index = 16 + 9 * k;

      // Listed lines read back as data, not as compressed or replayed pairs
      pair = set_pair(set_index, 1);
      data = colliding_pair(1'b1, 1'b0);
      push_pair(k, pair, data);
      wait_idle(3000, "listed even line");
      expect_slots(k, pair, data, "listed even line");
      void'(push_read(k, {pair, 1'b1}));
      void'(push_read(k, {pair, 1'b0}));
      pair = set_pair(set_index, 2);
      data = colliding_pair(1'b0, 1'b1);
      push_pair(k, pair, data);
      wait_idle(3000, "listed odd line");
      void'(push_read(k, {pair, 1'b1}));
      void'(push_read(k, {pair, 1'b0}));
      wait_idle(3000, "listed read-back");

      // An even line with the odd marker is not a collision
      pair = set_pair(set_index, 3);
      data = make_pair(KIND_PLAIN);
      data[511:480] = odd_marker;
      push_pair(k, pair, data);
      wait_idle(3000, "even line with the odd marker");
      push_pair_reads(k, pair);
      wait_idle(3000, "even line with the odd marker read-back");

      // Fill the set: 2 used above, then one pair with both lines listed makes 4
      pair = set_pair(set_index, 4);
      push_pair(k, pair, colliding_pair(1'b1, 1'b1));
      wait_idle(3000, "set fill");

      // The set 128 above is a set of its own, with four free ways
      pair = set_pair(set_index + 128, 5);
      data = colliding_pair(1'b1, 1'b1);
      push_pair(k, pair, data);
      wait_idle(3000, "pair in the set 128 above a full set");
      expect_slots(k, pair, data, "pair in the set 128 above a full set");
      push_pair_reads(k, pair);
      wait_idle(3000, "pair in the set 128 above a full set read-back");

      // A compressed pair already stored in the same set, then a pair that needs 2 ways fails
      failing = set_pair(set_index, 32'h1A5A5);
      kept    = make_pair(KIND_B8D2);
      push_pair(k, failing, kept);
      wait_idle(3000, "pair to be kept");
      expect_slots(k, failing, kept, "pair to be kept");
      push_pair(k, failing, colliding_pair(1'b1, 1'b1), ERROR_YES);
      wait_idle(3000, "full set");
      full_count[k]++;
      expect_slots(k, failing, kept, "pair after a full-set failure");
      if (links[k].writes_to({failing, 1'b0}) != 1 || links[k].writes_to({failing, 1'b1}) != 1)
        fail($sformatf("full set on partition %0d: a slot of the failed pair was written", k));
      push_pair_reads(k, failing);
      wait_idle(3000, "failed pair read-back");
      check_counter(k, COUNT_CTAB_FULL, full_count[k], "full set");
      ahb_check(full_lo_reg(k), {failing[31:7], 7'b0}, '1, "FULL_ADDR_LO after a full set");
      ahb_check(full_hi_reg(k), {24'b0, failing[39:32]}, '1, "FULL_ADDR_HI after a full set");

      // Free one way: 3 used, so a pair needing 2 still fails and a pair needing 1 fits
      pair = set_pair(set_index, 1);
      data = make_pair(KIND_PLAIN);
      push_pair(k, pair, data);
      wait_idle(3000, "way removal");
      push_pair(k, failing, colliding_pair(1'b1, 1'b1), ERROR_YES);
      wait_idle(3000, "set with one free way");
      full_count[k]++;
      expect_slots(k, failing, kept, "pair after the second full-set failure");

      // A write replaced in staging fails with the pair that replaced it
      data = colliding_pair(1'b1, 1'b1);
      void'(push_write(k, {failing, 1'b0}, rnd_line(), ERROR_YES));
      void'(push_write(k, {failing, 1'b0}, data[511:0], ERROR_YES));
      void'(push_write(k, {failing, 1'b1}, data[1023:512], ERROR_YES));
      wait_idle(3000, "replaced write in a failing pair");
      full_count[k]++;
      expect_slots(k, failing, kept, "pair after a failure with a replaced write");
      push_pair_reads(k, failing);
      wait_idle(3000, "pair after a failure with a replaced write read-back");
      data = colliding_pair(1'b0, 1'b1);
      push_pair(k, failing, data);
      wait_idle(3000, "pair needing the last way");
      expect_slots(k, failing, data, "pair needing the last way");
      push_pair_reads(k, failing);

      // A lone listed line over a plain pair, in another set
      pair = set_pair(set_index + 1, 7);
      push_pair(k, pair, make_pair(KIND_PLAIN));
      wait_idle(3000, "lone collision setup");
      void'(push_write(k, {pair, 1'b0}, with_tail(rnd_line(), even_marker)));
      wait_idle(MERGE_WINDOW + 2000, "lone listed line");
      push_pair_reads(k, pair);

      // A listed line rewritten without the marker tail leaves the table
      pair = set_pair(set_index, 4);
      data = make_pair(KIND_B4D1);
      push_pair(k, pair, data);
      wait_idle(3000, "listed pair rewritten compressed");
      expect_slots(k, pair, data, "listed pair rewritten compressed");
      push_pair_reads(k, pair);
      wait_idle(3000, "collision read-back");
      check_counter(k, COUNT_CTAB_FULL, full_count[k], "full sets");
    end

    // A pair write from READY picked while a read of its pair is in flight
    pair_write_behind_read_full_set();
  endtask

  // ==========================================================================
  // Test: replays, partner lines and undecodable slots
  // ==========================================================================
  task automatic test_replay();
    logic [39:7]   pair;
    logic [511:0]  slot;
    longint        partners;
    int            replays [6];
    int            reads_before;
    longint        last_read [6];
    longint        last_write [6];

    start();
    foreach (replays[k]) replays[k] = 0;
    for (int n = 0; n < 8; n++) begin
      for (int k = 0; k < 6; k++) push_pair(k, pair_of(7, n), make_compressible());
      wait_idle(3000, "replay setup");
    end

    for (int k = 0; k < 6; k++) begin
      // Odd line: replay to the even slot with the same tag, then the partner follows
      pair = pair_of(7, 0);
      partners = ports[k / 3].partners_taken;
      reads_before = links[k].reads_to({pair, 1'b0});
      void'(push_read(k, {pair, 1'b1}));
      wait_idle(1000, "replayed read");
      replays[k]++;
      if (links[k].reads_to({pair, 1'b0}) != reads_before + 1)
        fail($sformatf("odd line of a compressed pair on partition %0d: no replay of the even slot", k));
      if (links[k].last_read_tag[{pair, 1'b0}] != links[k].last_read_tag[{pair, 1'b1}])
        fail($sformatf("replay on partition %0d used another tag", k));
      if (ports[k / 3].partners_taken != partners + 1)
        fail($sformatf("replayed odd line on partition %0d came without its partner line", k));

      // Even line: expanded, partner follows
      partners = ports[k / 3].partners_taken;
      void'(push_read(k, {pair, 1'b0}));
      wait_idle(1000, "expanded read");
      if (ports[k / 3].partners_taken != partners + 1)
        fail($sformatf("expanded even line on partition %0d came without its partner line", k));

      // Both lines in flight: each is answered once and no partner line is sent
      links[k].latency_min = 40;
      links[k].latency_max = 60;
      for (int n = 1; n < 8; n++) begin
        pair = pair_of(7, n);
        partners = ports[k / 3].partners_taken + ports[k / 3].partners_dropped;
        push_pair_reads(k, pair);
        wait_idle(1000, "reads of both lines in flight");
        if (ports[k / 3].partners_taken + ports[k / 3].partners_dropped != partners)
          fail($sformatf("reads of both lines of a pair on partition %0d: partner line sent while its read was in flight", k));
        if (links[k].reads_to({pair, 1'b0}) == 0 || links[k].reads_to({pair, 1'b1}) == 0)
          fail($sformatf("reads of both lines of a pair on partition %0d: a read command is missing", k));
        replays[k] += links[k].reads_to({pair, 1'b0}) - 1;
      end
      links[k].latency_min = 6;
      links[k].latency_max = 6;

      // Unknown header code in a marked even slot: error and zero data
      pair = pair_of(7, 20);
      slot = rnd_line();
      slot[7:0] = 8'h09;
      slot[511:480] = even_marker;
      links[k].mem[{pair, 1'b0}] = slot;
      links[k].mem[{pair, 1'b1}] = with_tail('0, odd_marker);
      void'(push_read(k, {pair, 1'b0}, ERROR_YES, 1'b1));
      wait_idle(1000, "unknown header code");
      void'(push_read(k, {pair, 1'b1}, ERROR_YES, 1'b1));
      wait_idle(1000, "unknown header code after a replay");
      replays[k]++;

      // Replay that finds a plain even slot: error and zero data
      pair = pair_of(7, 21);
      links[k].mem[{pair, 1'b0}] = rnd_line();
      links[k].mem[{pair, 1'b1}] = with_tail(rnd_line(), odd_marker);
      void'(push_read(k, {pair, 1'b1}, ERROR_YES, 1'b1));
      wait_idle(1000, "replay to a plain slot");
      replays[k]++;
      check_counter(k, COUNT_REPLAY, replays[k], "replays");
    end

    // Lone lines staged in 31 slots: a read of the other line of each pair sends no partner
    set_window(1000);
    for (int n = 0; n < 31; n++)
      for (int k = 0; k < 6; k++) push_pair(k, pair_of(31, n), make_pair(KIND_B8D1));
    wait_idle(3000, "staged partner setup");
    partners = ports[0].partners_taken + ports[0].partners_dropped + ports[1].partners_taken + ports[1].partners_dropped;
    for (int k = 0; k < 6; k++)
      for (int n = 0; n < 31; n++) last_write[k] = push_write(k, line_of(31, n, 1'b1), rnd_line());

    // Reads go out on their own channel, so they wait until every write is in staging
    for (int k = 0; k < 6; k++) wait_accepted(k, last_write[k], 900, "lone lines for staged partners");
    clocks(40);
    for (int k = 0; k < 6; k++)
      for (int n = 0; n < 31; n++) last_read[k] = push_read(k, line_of(31, n, 1'b0));
    for (int k = 0; k < 6; k++) wait_done(k, last_read[k], 900, "reads beside staged partner lines");
    if (ports[0].partners_taken + ports[0].partners_dropped + ports[1].partners_taken + ports[1].partners_dropped != partners)
      fail("partner line sent while a write of it was staged");
    wait_idle(5000, "staged partner lines after their window");
    for (int n = 0; n < 31; n++)
      for (int k = 0; k < 6; k++) push_pair_reads(k, pair_of(31, n));
    wait_idle(3000, "staged partner read-back");
  endtask

  // ==========================================================================
  // Test: ordering hazards
  // ==========================================================================
  bit polling;

  task automatic poll_reads(int k, logic [39:6] addr, int period);
    while (polling) begin
      void'(push_read(k, addr));
      clocks(period);
    end
  endtask

  task automatic test_hazards();
    logic [39:7]   pair;
    longint        serial;
    int            reads_before;
    longint        taken [6];
    longint        held_serial [6];
    logic [1023:0] first_pair [6];

    start();

    // Read of a staged line is answered from staging without a memory read
    set_window(300);
    for (int k = 0; k < 6; k++) push_pair(k, pair_of(8, k), make_compressible());
    wait_idle(3000, "staged read setup");
    for (int k = 0; k < 6; k++) begin
      pair = pair_of(8, k);
      reads_before = links[k].reads_to({pair, k[0]});
      serial = push_write(k, {pair, k[0]}, rnd_line());
      wait_accepted(k, serial, 200, "write of a line to be staged");
      clocks(12);
      serial = push_read(k, {pair, k[0]});
      wait_done(k, serial, 200, "read of a staged line");
      if (links[k].reads_to({pair, k[0]}) != reads_before)
        fail($sformatf("read of a staged line on partition %0d went to memory", k));
    end
    wait_idle(3000, "staged lines");
    for (int k = 0; k < 6; k++) push_pair_reads(k, pair_of(8, k));
    wait_idle(3000, "staged read-back");

    // A pair write waits while a read of its pair is in flight (checked by the link model)
    set_window(MERGE_WINDOW);
    for (int k = 0; k < 6; k++) begin
      links[k].latency_min = 150;
      links[k].latency_max = 200;
      pair = pair_of(8, 10 + k);
      void'(push_read(k, {pair, 1'b1}, ERROR_NO, 1'b1));
      clocks(4);
      push_pair(k, pair, make_pair(pair_kind_t'(k)));
    end
    wait_idle(3000, "write behind a read of its pair");
    for (int k = 0; k < 6; k++) begin
      links[k].latency_min = 6;
      links[k].latency_max = 6;
      push_pair_reads(k, pair_of(8, 10 + k));
    end
    wait_idle(3000, "write behind a read read-back");

    // A compressed pair rewritten plain while write-data credits are short: a read of the
    // odd line must never see the new even slot under the old odd marker
    for (int k = 0; k < 6; k++) push_pair(k, pair_of(8, 20 + k), make_pair(KIND_B8D1));
    wait_idle(3000, "credit-short setup");
    for (int k = 0; k < 6; k++) links[k].hold_wr_credit = 1'b1;
    for (int k = 0; k < 6; k++)
      for (int n = 0; n < 5; n++) push_pair(k, pair_of(8, 40 + n), make_pair(KIND_PLAIN));
    clocks(200);
    for (int k = 0; k < 6; k++) begin
      pair = pair_of(8, 20 + k);
      push_pair(k, pair, make_pair(KIND_PLAIN));
      void'(push_read(k, {pair, 1'b1}));
      void'(push_read(k, {pair, 1'b0}));
    end
    clocks(300);
    for (int k = 0; k < 6; k++) links[k].hold_wr_credit = 1'b0;
    wait_idle(4000, "pair rewritten plain with credits short");
    for (int k = 0; k < 6; k++) begin
      pair = pair_of(8, 20 + k);
      if (links[k].write_edge({pair, 1'b1}) - links[k].write_edge({pair, 1'b0}) != 1)
        fail($sformatf("pair rewrite on partition %0d: slot commands not back to back", k));
      push_pair_reads(k, pair);
    end
    wait_idle(3000, "credit-short read-back");

    // A read held for a pair write in the compressor keeps a later write of the pair out until
    // it has issued, so it returns the first write's line
    spend_write_credits(35, 8);
    for (int k = 0; k < 6; k++) begin
      first_pair[k] = make_pair(KIND_B8D1);
      push_pair(k, pair_of(35, k), first_pair[k]);
    end
    clocks(60);
    for (int k = 0; k < 6; k++) held_serial[k] = push_read(k, line_of(35, k, k[0]));
    clocks(30);
    for (int k = 0; k < 6; k++) push_pair(k, pair_of(35, k), make_pair(KIND_B8D2));
    clocks(150);
    for (int k = 0; k < 6; k++) links[k].hold_wr_credit = 1'b0;
    wait_idle(4000, "held read with a later write of its pair");
    for (int k = 0; k < 6; k++) begin
      if (ports[k / 3].answer_of[held_serial[k]] !== first_pair[k][512*k[0] +: 512])
        fail($sformatf("partition %0d: read held for a pair write did not return that write's line\n  got  %h\n  want %h",
                       k, ports[k / 3].answer_of[held_serial[k]], first_pair[k][512*k[0] +: 512]));
      push_pair_reads(k, pair_of(35, k));
    end
    wait_idle(3000, "held read with a later write read-back");

    // Pool filled with lone lines of more than 32 pairs under a long WINDOW must not hang,
    // and a partner line queued behind them must still complete its pair
    set_window(600);
    for (int k = 0; k < 6; k++)
      for (int n = 0; n < 36; n++) push_pair(k, pair_of(9, n), make_compressible());
    wait_idle(6000, "pool fill setup");
    for (int k = 0; k < 6; k++) taken[k] = ports[k / 3].writes_accepted[k % 3];
    for (int n = 0; n < 36; n++)
      for (int k = 0; k < 6; k++) void'(push_write(k, line_of(9, n, 1'b0), rnd_line()));
    for (int k = 0; k < 6; k++) void'(push_write(k, line_of(9, 0, 1'b1), rnd_line()));
    clocks(500);
    for (int k = 0; k < 6; k++) taken[k] = ports[k / 3].writes_accepted[k % 3] - taken[k];
    $display("  pool fill: lone lines taken before the windows end: %0d %0d %0d %0d %0d %0d of 37",
             taken[0], taken[1], taken[2], taken[3], taken[4], taken[5]);
    wait_idle(600 + 6000, "pool filled with lone lines");
    for (int k = 0; k < 6; k++)
      for (int n = 0; n < 36; n++) push_pair_reads(k, pair_of(9, n));
    wait_idle(6000, "pool fill read-back");

    // Merge of a newer line while an older pair of the same lines waits in the compressor
    set_window(8);
    for (int k = 0; k < 6; k++) push_pair(k, pair_of(10, k), make_pair(KIND_B8D1));
    wait_idle(3000, "held pair setup");
    for (int k = 0; k < 6; k++) begin
      links[k].latency_min = 120;
      links[k].latency_max = 120;
      pair = pair_of(10, k);
      void'(push_read(k, {pair, 1'b0}));
      clocks(4);
      push_pair(k, pair, make_pair(KIND_B8D2));
      void'(push_write(k, {pair, 1'b1}, rnd_line()));
    end
    wait_idle(3000, "merge behind a held pair");
    for (int k = 0; k < 6; k++) begin
      links[k].latency_min = 6;
      links[k].latency_max = 6;
      push_pair_reads(k, pair_of(10, k));
    end
    wait_idle(3000, "merge behind a held pair read-back");

    // A write must complete while reads of its pair keep overlapping
    set_window(20);
    for (int k = 0; k < 6; k++) push_pair(k, pair_of(11, k), make_pair(KIND_PLAIN));
    wait_idle(3000, "overlapping reads setup");
    for (int k = 0; k < 6; k++) begin
      links[k].latency_min = 60;
      links[k].latency_max = 60;
    end
    polling = 1'b1;
    for (int k = 0; k < 6; k++) begin
      fork
        poll_reads(k, line_of(11, k, 1'b1), 30);
      join_none
    end
    clocks(100);
    for (int k = 0; k < 6; k++) begin
      serial = push_write(k, line_of(11, k, 1'b0), rnd_line());
      wait_done(k, serial, 1500, $sformatf("write to line A of partition %0d while reads of B overlap", k));
      serial = push_write(k, line_of(11, k, 1'b1), rnd_line());
      wait_done(k, serial, 1500, $sformatf("flag write to line B of partition %0d", k));
    end
    clocks(100);
    polling = 1'b0;
    clocks(40);
    wait_idle(3000, "overlapping reads");
    for (int k = 0; k < 6; k++) begin
      links[k].latency_min = 6;
      links[k].latency_max = 6;
      push_pair_reads(k, pair_of(11, k));
    end
    wait_idle(3000, "overlapping reads read-back");

    // Read and write of one pair presented in the same cycle
    test_meetings();
    test_held_partner();
    test_held_read_stream();
    test_partner_before_completion();
    test_write_held_by_reads();
    reads_inside_window();
    held_read_release();
  endtask

  // ==========================================================================
  // Held read released by a lone pool write
  // ==========================================================================
  // A lone line waits ready to issue for write-data credits, a read of its partner line is held
  // behind it, and a write of the partner line waits behind that read. Cycles are counted from
  // the lone line's write command at the sch pins (cycle 0). The read is released and taken by
  // the issue stage in cycle 0, and the partner write, which yields to a read held in the cycle
  // before, is taken in cycle 1. Its window ends in cycle 41, it is marked timed out in cycle
  // 42 and its merge read is picked in cycle 43, so the merge read command is at the pins in
  // cycle 47. The read's own command is at the pins in cycle 4.
  localparam int RELEASED_READ_DELAY  = 4;
  localparam int RELEASED_MERGE_DELAY = 47;

  task automatic held_read_release();
    logic [39:7] pair;
    longint      read_delay;
    longint      delay;

    set_window(MERGE_WINDOW);
    for (int k = 0; k < 6; k++) push_pair(k, pair_of(45, k), make_pair(KIND_PLAIN));
    wait_idle(3000, "held read release setup");

    // Lone line merged and left waiting for credits
    spend_write_credits(46, 0);
    for (int k = 0; k < 6; k++) void'(push_write(k, line_of(45, k, 1'b0), rnd_line()));
    clocks(MERGE_WINDOW + 80);

    // Held read, then a write of the pair behind it
    for (int k = 0; k < 6; k++) void'(push_read(k, line_of(45, k, 1'b1)));
    clocks(20);
    for (int k = 0; k < 6; k++) void'(push_write(k, line_of(45, k, 1'b1), rnd_line()));
    clocks(20);
    for (int k = 0; k < 6; k++) links[k].hold_wr_credit = 1'b0;
    wait_idle(3000, "held read release");

    for (int k = 0; k < 6; k++) begin
      pair       = pair_of(45, k);
      read_delay = links[k].read_edge({pair, 1'b1}) - links[k].write_edge({pair, 1'b0});
      delay      = links[k].read_edge({pair, 1'b0}) - links[k].write_edge({pair, 1'b0});
      if (read_delay != RELEASED_READ_DELAY)
        fail($sformatf("partition %0d: held read of %h issued %0d cycles after the lone write of its pair, expected %0d",
                       k, {pair, 1'b1, 6'b0}, read_delay, RELEASED_READ_DELAY));
      if (delay != RELEASED_MERGE_DELAY)
        fail($sformatf("partition %0d: merge read of the write behind a held read %0d cycles after the lone write of its pair, expected %0d",
                       k, delay, RELEASED_MERGE_DELAY));
      push_pair_reads(k, pair);
    end
    wait_idle(3000, "held read release read-back");
  endtask

  // ==========================================================================
  // Read and write of one pair presented in the same cycle
  // ==========================================================================
  typedef enum int {
    MEET_LINE,
    MEET_PARTNER,
    MEET_PAIR
  } meet_t;

  int meet_new;
  int meet_old;
  int meet_together;
  int meet_cases;

  // The read is of line A. MEET_LINE writes A, MEET_PARTNER writes its partner B, and
  // MEET_PAIR writes A with the read and B right after it. With lead set, a write of
  // another pair is taken two cycles before them.
  task automatic meet_in_cycle(int first, bit packed_pair, meet_t mode, bit lead, int index);
    logic [39:7]   pair;
    logic [39:7]   lead_pair;
    logic [1023:0] old_pair [6];
    logic [1023:0] new_pair [6];
    logic [1023:0] after [6];
    logic [39:6]   target;
    logic [39:6]   written;
    logic [511:0]  got;
    longint        release_edge;
    longint        write_serial [6];
    longint        read_serial [6];
    longint        later_even [6];
    longint        later_odd [6];
    int            used [2];
    int            k;
    int            p;
    bit            odd;
    string         what;

    used   = '{first, first + 3};
    pair   = pair_of(22, index);
    lead_pair = pair_of(22, 128 + index);
    odd    = index[0];
    target = {pair, odd};
    written = mode == MEET_PARTNER ? {pair, ~odd} : target;
    what = $sformatf("%s of pair %h read with %s (%s line read%s)",
                     choose(packed_pair, "compressed", "plain"), {pair, 7'b0},
                     mode == MEET_LINE ? "a write of the line" :
                     mode == MEET_PARTNER ? "a write of its partner" : "a write of the pair",
                     choose(odd, "odd", "even"), choose(lead, ", behind another write", ""));

    // Pair stored plain or compressed
    foreach (used[i]) begin
      k = used[i];
      old_pair[k] = make_pair(packed_pair ? KIND_B8D1 : KIND_PLAIN);
      push_pair(k, pair, old_pair[k]);
      if (lead) push_pair(k, lead_pair, make_pair(KIND_PLAIN));
    end
    wait_idle(3000, {what, ", setup"});
    foreach (used[i]) expect_slots(used[i], pair, old_pair[used[i]], {what, ", setup"});

    // Both channels idle, so both requests reach the pins at the same edge
    release_edge = cycle + 4;
    foreach (used[i]) begin
      k = used[i];
      new_pair[k] = make_pair(packed_pair ? KIND_B8D2 : KIND_PLAIN);
      after[k]    = old_pair[k];
      after[k][512*written[6] +: 512] = new_pair[k][512*written[6] +: 512];
      if (lead) void'(push_write(k, {lead_pair, odd}, rnd_line(), ERROR_NO, release_edge - 2));
      write_serial[k] = push_write(k, written, new_pair[k][512*written[6] +: 512], ERROR_NO, release_edge);
      read_serial[k]  = push_read(k, target, ERROR_NO, 1'b0, release_edge);
      if (mode == MEET_PAIR) begin
        after[k] = new_pair[k];
        void'(push_write(k, {pair, ~odd}, new_pair[k][(odd ? 0 : 512) +: 512], ERROR_NO, release_edge));
      end
    end
    wait_idle(3000, what);

    // Allowed outcomes of the read
    foreach (used[i]) begin
      k = used[i];
      p = k / 3;
      meet_cases++;
      if (ports[p].present_edge_of[write_serial[k]] != ports[p].present_edge_of[read_serial[k]])
        fail($sformatf("%s on partition %0d: write presented at %0d and read at %0d, not in the same cycle",
                       what, k, ports[p].present_edge_of[write_serial[k]], ports[p].present_edge_of[read_serial[k]]));
      if (ports[p].accept_edge_of[write_serial[k]] == ports[p].accept_edge_of[read_serial[k]]) meet_together++;
      got = ports[p].answer_of[read_serial[k]];
      if (mode == MEET_PARTNER) begin
        if (got !== old_pair[k][512*odd +: 512])
          fail($sformatf("%s on partition %0d: the read returned other data than its own line\n  got  %h\n  want %h",
                         what, k, got, old_pair[k][512*odd +: 512]));
      end else if (got === new_pair[k][512*odd +: 512]) begin
        meet_new++;
      end else if (got === old_pair[k][512*odd +: 512]) begin
        meet_old++;
      end else begin
        fail($sformatf("%s on partition %0d: the read returned neither the line before the write nor the written line\n  got  %h\n  old  %h\n  new  %h",
                       what, k, got, old_pair[k][512*odd +: 512], new_pair[k][512*odd +: 512]));
      end
      expect_slots(k, pair, after[k], what);
    end

    // Reads after the completions return the written data, and the other line unchanged
    foreach (used[i]) begin
      later_even[used[i]] = push_read(used[i], {pair, 1'b0});
      later_odd[used[i]]  = push_read(used[i], {pair, 1'b1});
    end
    wait_idle(3000, {what, ", read-back"});
    foreach (used[i]) begin
      k = used[i];
      p = k / 3;
      if (ports[p].answer_of[later_even[k]] !== after[k][511:0]
          || ports[p].answer_of[later_odd[k]] !== after[k][1023:512])
        fail($sformatf("%s on partition %0d: read-back after the completions\n  even got  %h\n  even want %h\n  odd got   %h\n  odd want  %h",
                       what, k, ports[p].answer_of[later_even[k]], after[k][511:0],
                       ports[p].answer_of[later_odd[k]], after[k][1023:512]));
    end
  endtask

  task automatic test_meetings();
    longint dropped;
    int     index;

    set_window(16);
    meet_new      = 0;
    meet_old      = 0;
    meet_together = 0;
    meet_cases    = 0;
    dropped = ports[0].partners_dropped + ports[1].partners_dropped;
    index = 0;
    for (int first = 0; first < 3; first++) begin
      for (int packed_pair = 0; packed_pair < 2; packed_pair++) begin
        for (int mode = 0; mode < 3; mode++) begin
          for (int odd = 0; odd < 2; odd++) begin
            meet_in_cycle(first, packed_pair[0], meet_t'(mode), 1'b0, 2 * index + odd);
            meet_in_cycle(first, packed_pair[0], meet_t'(mode), 1'b1, 2 * index + odd);
          end
          index++;
        end
      end
    end
    $display("  same-cycle read and write: %0d cases, %0d accepted together, line read back new %0d and old %0d times, %0d partner lines dropped",
             meet_cases, meet_together, meet_new, meet_old,
             ports[0].partners_dropped + ports[1].partners_dropped - dropped);
  endtask

  // A partner line held at the port by rsp_ready keeps back the completion of a later write
  // of its line, which the requester would otherwise take first and then the stale line
  task automatic test_held_partner();
    logic [39:7]  pair;
    logic [511:0] line [6];
    longint       write_serial [6];
    longint       read_serial [6];
    longint       partners;
    int           issued;

    for (int k = 0; k < 6; k++) push_pair(k, pair_of(27, k), make_pair(KIND_B8D1));
    wait_idle(3000, "held partner setup");
    partners = ports[0].partners_taken + ports[0].partners_dropped
               + ports[1].partners_taken + ports[1].partners_dropped;

    // Even line read with read data held, so that the expansion's partner line waits in the top
    for (int p = 0; p < 2; p++) ports[p].rsp_ready_pct = 0;
    for (int k = 0; k < 6; k++) read_serial[k] = push_read(k, {pair_of(27, k), 1'b0});
    clocks(80);
    for (int k = 0; k < 6; k++) begin
      line[k] = rnd_line();
      write_serial[k] = push_write(k, {pair_of(27, k), 1'b1}, line[k]);
    end
    clocks(300);
    issued = 0;
    for (int k = 0; k < 6; k++) begin
      pair = pair_of(27, k);
      if (ports[k / 3].is_done(write_serial[k]))
        fail($sformatf("partition %0d: write of line %h completed while the partner line of an earlier read was held at the port",
                       k, {pair, 1'b1, 6'b0}));
      if (links[k].write_edge({pair, 1'b1}) >= ports[k / 3].accept_edge_of[write_serial[k]]) issued++;
    end
    for (int p = 0; p < 2; p++) ports[p].rsp_ready_pct = 100;
    wait_idle(3000, "held partner release");
    if (ports[0].partners_taken + ports[0].partners_dropped + ports[1].partners_taken
        + ports[1].partners_dropped != partners + 6)
      fail("held partner: not every expanded read returned its partner line");

    for (int k = 0; k < 6; k++) read_serial[k] = push_read(k, {pair_of(27, k), 1'b1});
    wait_idle(3000, "held partner read-back");
    for (int k = 0; k < 6; k++)
      if (ports[k / 3].answer_of[read_serial[k]] !== line[k])
        fail($sformatf("partition %0d: line written behind a held partner line reads back wrong\n  got  %h\n  want %h",
                       k, ports[k / 3].answer_of[read_serial[k]], line[k]));
    $display("  held partner lines: %0d of 6 writes of their lines entered the link while held", issued);
  endtask


  // ==========================================================================
  // Read of a pair that takes a write line every four cycles
  // ==========================================================================
  localparam int STREAM_PAIRS = 84;
  localparam int STREAM_LEAD  = 8;

  // Bound on the read's wait, from its acceptance to its line at the port. Rule 9 holds the
  // read only for the writes of its pair that are in the compressor or ready to issue when it
  // is first held, and the stream's later writes wait for the read. The stream forms a pair
  // every eight cycles and the link carries a pair write in eight, so one pair at most is in
  // the compressor (32 words at four a cycle) and one ready. The read command then waits in
  // the scheduler behind their write beats, and a read of the odd line adds its replay.
  localparam int WAIT_REQUEST = 5;
  localparam int WAIT_HELD    = 24;
  localparam int WAIT_ISSUE   = 2;
  localparam int WAIT_BEATS   = 8;
  localparam int WAIT_LATENCY = 10;

  int held_read_worst;

  function automatic int held_read_bound(int k, bit odd);
    int bound;
    bound = WAIT_REQUEST + WAIT_HELD + WAIT_ISSUE + WAIT_BEATS + links[k].latency_max + 4 + WAIT_LATENCY;
    if (odd) bound += WAIT_ISSUE + links[k].latency_max + 4 + 1;
    return bound;
  endfunction

  task automatic held_read_stream(int round, bit odd);
    logic [39:7]   pair [6];
    logic [1023:0] data;
    longint        stream [6][2 * STREAM_PAIRS];
    longint        read_serial [6];
    longint        answer_edge;
    int            reads_before [6];
    bit            pushed [6];
    int            remaining;
    int            waited;
    int            bound;
    int            wait_cycles;
    int            after;
    int            version;
    int            p;
    string         what;
    LineHistory    history;

    // Write stream of each pair. Zero pairs are left out, so that the version a read returns
    // is unique.
    for (int k = 0; k < 6; k++) begin
      pair[k]   = pair_of(28, 8 * round + k);
      pushed[k] = 1'b0;
    end
    for (int n = 0; n < STREAM_PAIRS; n++) begin
      for (int line = 0; line < 2; line++) begin
        for (int k = 0; k < 6; k++) begin
          data = make_pair(pair_kind_t'(rnd_range(1, 5)));
          stream[k][2 * n + line] = push_write(k, {pair[k], line[0]}, data[512*line +: 512]);
        end
      end
    end

    // Read presented k cycles after the lead write is taken, so each partition meets the
    // stream at another phase
    remaining = 6;
    waited    = 0;
    while (remaining > 0) begin
      @(posedge clk);
      waited++;
      if (waited > 2000) fail("held read stream: lead writes not taken");
      for (int k = 0; k < 6; k++) begin
        p = k / 3;
        if (!pushed[k] && ports[p].accept_edge_of.exists(stream[k][STREAM_LEAD])
            && cycle >= ports[p].accept_edge_of[stream[k][STREAM_LEAD]] + k) begin
          reads_before[k] = links[k].reads_to({pair[k], odd});
          read_serial[k]  = push_read(k, {pair[k], odd});
          pushed[k]       = 1'b1;
          remaining--;
        end
      end
    end
    wait_idle(STREAM_PAIRS * 16 + 3000, "held read stream");

    // Wait and outcome of each read
    for (int k = 0; k < 6; k++) begin
      p           = k / 3;
      what        = $sformatf("held read stream, %s line, partition %0d", choose(odd, "odd", "even"), k);
      bound       = held_read_bound(k, odd);
      wait_cycles = ports[p].valid_edge_of[read_serial[k]] - ports[p].accept_edge_of[read_serial[k]];
      answer_edge = ports[p].answer_edge_of[read_serial[k]];
      after       = 0;
      foreach (stream[k][n]) if (ports[p].accept_edge_of[stream[k][n]] > answer_edge) after++;
      history = ports[p].lines[FabricPort::key(2'(k % 3), {pair[k], odd})];
      version = 0;
      foreach (history.versions[i])
        if (history.versions[i].data === ports[p].answer_of[read_serial[k]]) version = i + 1;
      $display("  %s: waited %0d cycles (bound %0d) %s, returned write %0d of %0d, %0d of %0d stream writes taken after it, a write every %0.2f cycles ahead of it",
               what, wait_cycles, bound,
               choose(links[k].reads_to({pair[k], odd}) != reads_before[k], "from memory", "from staging"),
               version, history.versions.size(), after, 2 * STREAM_PAIRS,
               real'(ports[p].accept_edge_of[stream[k][STREAM_LEAD]] - ports[p].accept_edge_of[stream[k][0]]) / STREAM_LEAD);
      if (wait_cycles > held_read_worst) held_read_worst = wait_cycles;
      if (wait_cycles > bound)
        fail($sformatf("%s: read accepted at %0d waited %0d cycles for its line, bound %0d",
                       what, ports[p].accept_edge_of[read_serial[k]], wait_cycles, bound));
      if (answer_edge >= ports[p].accept_edge_of[stream[k][2 * STREAM_PAIRS - 1]])
        fail($sformatf("%s: read answered at %0d, after the last stream write was taken at %0d",
                       what, answer_edge, ports[p].accept_edge_of[stream[k][2 * STREAM_PAIRS - 1]]));
      if (version == 0) fail($sformatf("%s: read returned data of no write of its line", what));
    end

    // Last stream pair in memory
    for (int k = 0; k < 6; k++) begin
      expect_slots(k, pair[k], new_pair_of(k, pair[k]), "held read stream");
      push_pair_reads(k, pair[k]);
    end
    wait_idle(3000, "held read stream read-back");
  endtask

  task automatic test_held_read_stream();
    set_window(64);
    held_read_worst = 0;
    held_read_stream(0, 1'b0);
    held_read_stream(1, 1'b1);
    $display("FIGURE held_read_wait_cycles %0d", held_read_worst);
  endtask

  // ==========================================================================
  // Completion of a pair write behind the partner line of an earlier read
  // ==========================================================================
  int partner_first_sent;
  int partner_first_memory;
  int partner_first_cases;

  // Write A1 and a read of A meet at the port over the compressed pair (A0, B0), and rsp_ready
  // stays 0 until the pair write (A1, B1) has entered the link. B1 follows once the read's
  // slot has come back from the scheduler, or with at_port once its line is at the port. The
  // port register shows one held line, so each port runs one partition at a time.
  task automatic partner_before_completion(int chan, bit odd, bit at_port);
    logic [39:7]   pair [6];
    logic [1023:0] old_pair [6];
    logic [511:0]  line_a [6];
    logic [511:0]  line_b [6];
    longint        read_serial [6];
    longint        first_serial [6];
    longint        second_serial [6];
    int            returns_before [6];
    int            used [2];
    bit            pushed [6];
    bit            queued;
    longint        release_edge;
    longint        partner_edge;
    int            waited;
    int            k;
    int            p;
    string         what;

    used = '{chan, chan + 3};
    what = $sformatf("partner before completion, %s line read, B1 after its %s",
                     choose(odd, "odd", "even"), choose(at_port, "line at the port", "slot returned"));
    foreach (used[i]) begin
      k           = used[i];
      pair[k]     = pair_of(29, 8 * k + 2 * at_port + odd);
      old_pair[k] = make_pair(KIND_B8D1);
      push_pair(k, pair[k], old_pair[k]);
    end
    wait_idle(3000, {what, ", setup"});

    // A1 and the read together
    for (int q = 0; q < 2; q++) ports[q].rsp_held = 1'b1;
    release_edge = cycle + 4;
    foreach (used[i]) begin
      k                 = used[i];
      line_a[k]         = rnd_line();
      line_b[k]         = rnd_line();
      returns_before[k] = links[k].returns_of({pair[k], 1'b0});
      first_serial[k]   = push_write(k, {pair[k], odd}, line_a[k], ERROR_NO, release_edge);
      read_serial[k]    = push_read(k, {pair[k], odd}, ERROR_NO, 1'b0, release_edge);
      pushed[k]         = 1'b0;
    end

    // B1 after the return. A read answered from staging makes no memory read, so B1 then waits
    // for the line at the port.
    waited = 0;
    while (!pushed[used[0]] || !pushed[used[1]]) begin
      @(posedge clk);
      waited++;
      if (waited > 1000) fail($sformatf("%s: the read's line never reached the port", what));
      foreach (used[i]) begin
        k = used[i];
        p = k / 3;
        if (!pushed[k] && (!at_port && links[k].returns_of({pair[k], 1'b0}) > returns_before[k]
                           || read_line_at_port(k, read_serial[k]))) begin
          second_serial[k] = push_write(k, {pair[k], ~odd}, line_b[k]);
          pushed[k] = 1'b1;
          if (links[k].returns_of({pair[k], 1'b0}) > returns_before[k]) partner_first_memory++;
        end
      end
    end

    // Read data stay held until the pair write is in the link and 40 cycles more, so that a
    // completion that is not held would reach the port.
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > 2000) fail($sformatf("%s: pair write (A1, B1) never entered the link", what));
      queued = 1'b1;
      foreach (used[i]) begin
        k = used[i];
        p = k / 3;
        if (!ports[p].accept_edge_of.exists(second_serial[k])
            || links[k].write_edge({pair[k], ~odd}) < ports[p].accept_edge_of[second_serial[k]]
            || links[k].write_edge({pair[k], odd}) < ports[p].accept_edge_of[second_serial[k]])
          queued = 1'b0;
      end
    end while (!queued);
    clocks(40);
    for (int q = 0; q < 2; q++) ports[q].rsp_held = 1'b0;
    wait_idle(3000, what);

    // B0 taken no later than either completion
    foreach (used[i]) begin
      k = used[i];
      p = k / 3;
      partner_first_cases++;
      if (!ports[p].partner_edge_of.exists(read_serial[k])) continue;
      partner_first_sent++;
      partner_edge = ports[p].partner_edge_of[read_serial[k]];
      if (ports[p].answer_edge_of[second_serial[k]] < partner_edge)
        fail($sformatf("%s on partition %0d: completion of B1 taken at %0d, partner line B0 at %0d",
                       what, k, ports[p].answer_edge_of[second_serial[k]], partner_edge));
      if (ports[p].answer_edge_of[first_serial[k]] < partner_edge)
        fail($sformatf("%s on partition %0d: completion of A1 taken at %0d, partner line B0 at %0d",
                       what, k, ports[p].answer_edge_of[first_serial[k]], partner_edge));
    end

    // Pair (A1, B1) read back
    foreach (used[i]) begin
      k = used[i];
      expect_slots(k, pair[k], odd ? {line_a[k], line_b[k]} : {line_b[k], line_a[k]}, what);
      push_pair_reads(k, pair[k]);
    end
    wait_idle(3000, {what, ", read-back"});
  endtask

  function automatic bit read_line_at_port(int k, longint serial);
    int p;
    p = k / 3;
    return fab_rsp_valid[p] && !fab_rsp_partner[p] && ports[p].reads.record[fab_rsp_id[p]].serial == serial
           || ports[p].is_done(serial);
  endfunction

  task automatic test_partner_before_completion();
    longint dropped;
    set_window(64);
    partner_first_sent   = 0;
    partner_first_memory = 0;
    partner_first_cases  = 0;
    dropped = ports[0].partners_dropped + ports[1].partners_dropped;
    for (int at_port = 0; at_port < 2; at_port++)
      for (int odd = 0; odd < 2; odd++)
        for (int chan = 0; chan < 3; chan++) partner_before_completion(chan, odd[0], at_port[0]);
    $display("  partner before completion: %0d cases, %0d reads went to memory, %0d partner lines B0 sent, each ahead of both completions, %0d dropped for B1 outstanding",
             partner_first_cases, partner_first_memory, partner_first_sent,
             ports[0].partners_dropped + ports[1].partners_dropped - dropped);
    if (partner_first_sent == 0)
      fail("partner before completion: no case sent the partner line B0, so the order was never checked");
  endtask

  // ==========================================================================
  // A write held off by reads of its line
  // ==========================================================================
  // Spec 2.6 rule 9 and the paragraph after it, interface 6.2: reads that keep arriving for
  // one line can no longer hold off a write to its partner, and 2.4: a write completes when
  // the command of its slot has entered the link. A read of a staged line is served from
  // staging (rule 1) and holds nothing, so it cannot hold off the staged write either. A lone
  // write W (WINDOW 8) is taken while reads of the even line A arrive every few cycles for
  // at least POLL_CYCLES, with read returns after 20 to 60 cycles and credits plentiful. W
  // must complete within the bound below while the reads go on.
  //
  // Bound, from W's acceptance at the port to its completion at the port:
  //   POLL_ENTRY     16  W's four beats through the top into staging (3.1)
  //   POLL_WINDOW+1   9  WINDOW, and the deadline cycle in which a partner is still matched
  //   POLL_MERGE      8  merge read picked: tracker entry, collision lookup, command register
  //   latency_max+8  68  merge read in the scheduler, its four beats and the tail decision
  //   POLL_ISSUE     12  pool read-out of the lone line, tracker check, collision update,
  //                      command into the link (2.4: the completion is queued then)
  //   POLL_CPL       10  completion FIFO, the top's completion entry and the port register
  //   POLL_TURNS     48  every step that needs W's slot (merge candidate, placement or
  //                      load, READY) waits for at most one forward of a staged read, two
  //                      pool accesses and four beats (3.1, 3.2), 4 turns of 12 cycles
  // A compressed pair in memory (second form) adds:
  //   latency_max+8  68  reads of the pair that entered the link before W was ready finish
  //                      first (rule 9), a read entering just before the merge returned
  //   POLL_COMP      20  old partner line into the reserved slot (2.4), the pair read into
  //                      the compressor (32 words at LANES 4) and its output
  // That is 171 cycles for a lone line over a plain slot and 259 over a compressed pair. The
  // bound allows 64 cycles more than that for queueing not counted above.
  localparam int POLL_WINDOW  = 8;
  localparam int POLL_CYCLES  = 1200;
  localparam int POLL_LAT_MIN = 20;
  localparam int POLL_LAT_MAX = 60;
  localparam int POLL_LEAD    = 16;
  localparam int POLL_ENTRY   = 16;
  localparam int POLL_MERGE   = 8;
  localparam int POLL_ISSUE   = 12;
  localparam int POLL_CPL     = 10;
  localparam int POLL_TURNS   = 48;
  localparam int POLL_COMP    = 20;
  localparam int POLL_SLACK   = 64;

  function automatic int polled_write_bound(bit over_compressed);
    int bound;
    bound = POLL_ENTRY + POLL_WINDOW + 1 + POLL_MERGE + POLL_LAT_MAX + 8 + POLL_ISSUE + POLL_CPL
            + POLL_TURNS + POLL_SLACK;
    if (over_compressed) bound += POLL_LAT_MAX + 8 + POLL_COMP;
    return bound;
  endfunction

  int polled_write_worst;

  // One round on all six partitions. Form 1 (over_compressed 0): line A alone, written once
  // before so that its old data are known, then a lone write A1 whose partner line was never
  // written; every read of A, presented from POLL_LEAD cycles after the port took A1, returns
  // A1. Form 2: the compressed pair (A0, B0), a lone write B1; every read of A returns A0, and
  // afterwards A reads A0 and B reads B1.
  task automatic polled_line_write(int round, bit over_compressed, int period [6]);
    logic [39:7]   pair [6];
    logic [1023:0] old_pair [6];
    logic [511:0]  new_line [6];
    logic [511:0]  want;
    longint        write_serial [6];
    longint        read_serial [6][POLL_CYCLES / 4 + 1];
    int            read_count [6];
    longint        accept_edge [6];
    longint        first_read;
    longint        complete_edge;
    longint        readback_even [6];
    longint        readback_odd [6];
    int            bound;
    int            waited;
    int            p;
    bit            all_taken;
    string         what;

    what  = $sformatf("write held off by reads, round %0d (%s)", round,
                      choose(over_compressed, "lone B1 over the compressed pair (A0, B0), reads of A",
                             "lone A1, partner never written, reads of A"));
    bound = polled_write_bound(over_compressed);

    // Old contents: A alone, or the compressed pair
    set_window(POLL_WINDOW);
    for (int k = 0; k < 6; k++) begin
      pair[k] = pair_of(40, 8 * round + k);
      old_pair[k] = make_pair(KIND_B8D1);
      if (over_compressed) push_pair(k, pair[k], old_pair[k]);
      else void'(push_write(k, {pair[k], 1'b0}, old_pair[k][511:0]));
    end
    wait_idle(3000, {what, ", setup"});
    for (int k = 0; k < 6; k++) begin
      if (over_compressed) expect_slots(k, pair[k], old_pair[k], {what, ", setup"});
      else expect_plain_slot(k, {pair[k], 1'b0}, old_pair[k][511:0], {what, ", setup"});
      links[k].latency_min = POLL_LAT_MIN;
      links[k].latency_max = POLL_LAT_MAX;
    end

    // The lone write
    for (int k = 0; k < 6; k++) begin
      new_line[k] = rnd_line();
      write_serial[k] = push_write(k, {pair[k], over_compressed}, new_line[k]);
    end
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > 500) fail($sformatf("%s: lone write not taken at the port", what));
      all_taken = 1'b1;
      for (int k = 0; k < 6; k++)
        if (!ports[k / 3].accept_edge_of.exists(write_serial[k])) all_taken = 1'b0;
    end while (!all_taken);
    for (int k = 0; k < 6; k++) accept_edge[k] = ports[k / 3].accept_edge_of[write_serial[k]];

    // Reads of A every period cycles for POLL_CYCLES, presented by the requester's release
    // times. A port's reads form one queue, so they are pushed in the order of those times.
    first_read = cycle + POLL_LEAD;
    for (int k = 0; k < 6; k++) begin
      if (period[k] < 4) fail($sformatf("%s: read period %0d below 4", what, period[k]));
      read_count[k] = 0;
    end
    for (int t = 0; t <= POLL_CYCLES; t++)
      for (int k = 0; k < 6; k++)
        if (t % period[k] == 0) begin
          read_serial[k][read_count[k]] = push_read(k, {pair[k], 1'b0}, ERROR_NO, 1'b0, first_read + t);
          read_count[k]++;
        end

    // The write completes within the bound while the reads go on
    while (cycle < first_read + POLL_CYCLES) begin
      @(posedge clk);
      for (int k = 0; k < 6; k++) begin
        p = k / 3;
        if (!ports[p].is_done(write_serial[k]) && cycle > accept_edge[k] + bound)
          fail($sformatf("%s, partition %0d: write of line %h taken at the port at %0d has no completion after %0d cycles (bound %0d), while a read of line %h arrives every %0d cycles (%0d presented so far); %s",
                         what, k, {pair[k], over_compressed, 6'b0}, accept_edge[k], cycle - accept_edge[k],
                         bound, {pair[k], 7'b0}, period[k], (cycle - first_read) / period[k] + 1,
                         choose(links[k].write_edge({pair[k], over_compressed}) >= accept_edge[k],
                                "its slot command entered the link", "no command of its slot entered the link since")));
      end
    end
    for (int k = 0; k < 6; k++) begin
      p = k / 3;
      complete_edge = ports[p].answer_edge_of[write_serial[k]];
      $display("  %s, partition %0d: reads every %0d cycles, write completed %0d cycles after it was taken (bound %0d)",
               what, k, period[k], complete_edge - accept_edge[k], bound);
      if (complete_edge - accept_edge[k] > polled_write_worst) polled_write_worst = complete_edge - accept_edge[k];
    end
    wait_idle(3000, what);

    // Every read of A returned the new A1 (form 1) or the old A0 (form 2)
    for (int k = 0; k < 6; k++) begin
      p = k / 3;
      want = over_compressed ? old_pair[k][511:0] : new_line[k];
      for (int i = 0; i < read_count[k]; i++)
        if (ports[p].answer_of[read_serial[k][i]] !== want)
          fail($sformatf("%s, partition %0d: read %0d of line %h, presented at %0d and answered at %0d, returned %s, not %s\n  got  %h\n  want %h",
                         what, k, i, {pair[k], 7'b0}, ports[p].present_edge_of[read_serial[k][i]],
                         ports[p].answer_edge_of[read_serial[k][i]],
                         choose(ports[p].answer_of[read_serial[k][i]] === old_pair[k][511:0], "the line from before the write",
                                choose(ports[p].answer_of[read_serial[k][i]] === new_line[k], "the written line", "other data")),
                         choose(over_compressed, "the old line A0", "the new line A1"),
                         ports[p].answer_of[read_serial[k][i]], want));
    end

    // Afterwards A and B read back, with the partner lines checked by the requester
    for (int k = 0; k < 6; k++) begin
      links[k].latency_min = 6;
      links[k].latency_max = 6;
      if (over_compressed) begin
        old_pair[k][1023:512] = new_line[k];
        expect_slots(k, pair[k], old_pair[k], what);
      end else begin
        expect_plain_slot(k, {pair[k], 1'b0}, new_line[k], what);
      end
      readback_even[k] = push_read(k, {pair[k], 1'b0});
      readback_odd[k]  = over_compressed ? push_read(k, {pair[k], 1'b1}) : 0;
    end
    wait_idle(3000, {what, ", read-back"});
    for (int k = 0; k < 6; k++) begin
      p = k / 3;
      want = over_compressed ? old_pair[k][511:0] : new_line[k];
      if (ports[p].answer_of[readback_even[k]] !== want)
        fail($sformatf("%s, partition %0d: line A read back wrong\n  got  %h\n  want %h", what, k,
                       ports[p].answer_of[readback_even[k]], want));
      if (over_compressed && ports[p].answer_of[readback_odd[k]] !== new_line[k])
        fail($sformatf("%s, partition %0d: line B read back without B1\n  got  %h\n  want %h", what, k,
                       ports[p].answer_of[readback_odd[k]], new_line[k]));
    end
  endtask

  // ==========================================================================
  // Reads of a line still inside its window
  // ==========================================================================
  // Spec 2.6 rule 9 holds forwards only for the READY head and for lone lines whose window
  // has ended. A lone line A that is still inside a long WINDOW is read every few cycles, so
  // that forwards keep its slot locked, and every read must come back from staging within
  // FRESH_READ_BOUND cycles of its presentation. A lone line of another pair is taken first,
  // so that A waits in pool slot 1.
  localparam int FRESH_WINDOW     = 400;
  localparam int FRESH_READS      = 24;
  localparam int FRESH_PERIOD     = 6;
  localparam int FRESH_READ_BOUND = 60;

  task automatic reads_inside_window();
    logic [39:7]  pair [6];
    logic [511:0] line [6];
    longint       serial [6][FRESH_READS];
    longint       write_serial [6];
    longint       start_edge;
    longint       waited;
    longint       worst;
    int           p;

    set_window(FRESH_WINDOW);
    for (int k = 0; k < 6; k++) begin
      pair[k] = pair_of(42, k);
      line[k] = rnd_line();
      void'(push_write(k, line_of(42, 8 + k, 1'b1), rnd_line()));
      write_serial[k] = push_write(k, {pair[k], 1'b0}, line[k]);
    end
    for (int k = 0; k < 6; k++) wait_accepted(k, write_serial[k], 500, "lone line inside its window");

    start_edge = cycle + 8;
    for (int n = 0; n < FRESH_READS; n++)
      for (int k = 0; k < 6; k++)
        serial[k][n] = push_read(k, {pair[k], 1'b0}, ERROR_NO, 1'b0, start_edge + FRESH_PERIOD * n);
    for (int k = 0; k < 6; k++)
      wait_done(k, serial[k][FRESH_READS - 1], FRESH_PERIOD * FRESH_READS + FRESH_WINDOW, "reads inside the window");

    worst = 0;
    for (int k = 0; k < 6; k++) begin
      p = k / 3;
      if (ports[p].is_done(write_serial[k]))
        fail($sformatf("partition %0d: lone line completed before its window of %0d cycles ended", k, FRESH_WINDOW));
      for (int n = 0; n < FRESH_READS; n++) begin
        waited = ports[p].answer_edge_of[serial[k][n]] - ports[p].present_edge_of[serial[k][n]];
        if (ports[p].answer_of[serial[k][n]] !== line[k])
          fail($sformatf("partition %0d: read %0d of the lone line inside its window returned other data\n  got  %h\n  want %h",
                         k, n, ports[p].answer_of[serial[k][n]], line[k]));
        if (waited > worst) worst = waited;
        if (waited > FRESH_READ_BOUND)
          fail($sformatf("partition %0d: read %0d of lone line %h inside its window answered %0d cycles after it was presented (bound %0d)",
                         k, n, {pair[k], 7'b0}, waited, FRESH_READ_BOUND));
      end
    end
    $display("  reads inside the window: longest wait %0d cycles (bound %0d)", worst, FRESH_READ_BOUND);
    wait_idle(FRESH_WINDOW + 3000, "lone lines inside their window");
  endtask

  task automatic test_write_held_by_reads();
    polled_write_worst = 0;
    polled_line_write(0, 1'b0, '{8, 8, 8, 8, 8, 8});
    polled_line_write(1, 1'b0, '{4, 6, 4, 6, 4, 6});
    polled_line_write(2, 1'b1, '{8, 8, 8, 8, 4, 4});
    $display("FIGURE polled_write_cycles %0d", polled_write_worst);
  endtask

  // ==========================================================================
  // A write of a pair entering the link while a read of the pair is in flight
  // ==========================================================================
  // Spec 2.6 rule 2, interface 6.1 ("Read R of a line in flight in the partition, then a
  // write W of the same line"), judged at the pins by the rule 2 checker of every link.
  //
  // Two lone writes of one pair go out through READY, each after its merge read. Between
  // them a fabric read R of the pair enters the link and the scheduler keeps it for
  // PAIR_READ_HOLD cycles, while the second write's merge read returns after 20 cycles. The
  // second write must wait for R's last beat. Partition k % 3 picks the lines: R of B then
  // B1, R of B then A2, or R of A then A2. R returns the line from before the second write.
  localparam int PAIR_READ_HOLD = 400;

  task automatic lone_write_behind_pair_read();
    logic [39:7]   pair [6];
    logic [1023:0] old_pair [6];
    logic [1023:0] after [6];
    logic [1023:0] prior [6];
    logic [511:0]  line [6];
    logic [39:6]   read_line [6];
    logic [39:6]   second [6];
    longint        serial [6];
    longint        read_serial [6];
    int            reads_before [6];
    int            waited;
    int            p;
    bit            all;
    string         what;

    what = "lone write behind a read of its pair";
    set_window(8);
    for (int k = 0; k < 6; k++) begin
      pair[k]      = pair_of(41, k);
      old_pair[k]  = make_pair(KIND_PLAIN);
      push_pair(k, pair[k], old_pair[k]);
      links[k].latency_min = 20;
      links[k].latency_max = 20;
    end
    wait_idle(3000, {what, ", setup"});

    // First lone write A1: merge read, plain even slot, written plain by itself. It waits
    // ready to issue for write-data credits, which come back on each partition k cycles
    // apart, so that it is picked in cycles of either phase of the issue stage.
    spend_write_credits(41, 16);
    for (int k = 0; k < 6; k++) begin
      line[k]   = rnd_line();
      reads_before[k] = links[k].returns_of({pair[k], 1'b0});
      serial[k] = push_write(k, {pair[k], 1'b0}, line[k]);
      after[k]  = old_pair[k];
      after[k][511:0] = line[k];
    end
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > 500) fail($sformatf("%s: no merge read of the first lone write returned", what));
      all = 1'b1;
      for (int k = 0; k < 6; k++) if (links[k].returns_of({pair[k], 1'b0}) == reads_before[k]) all = 1'b0;
    end while (!all);
    clocks(30);
    for (int k = 0; k < 6; k++) begin
      links[k].hold_wr_credit = 1'b0;
      clocks(1);
    end
    for (int k = 0; k < 6; k++) wait_done(k, serial[k], 500, {what, ", first lone write"});

    // R enters the link and is kept there; later reads return after 20 cycles again
    for (int k = 0; k < 6; k++) begin
      read_line[k]    = {pair[k], k % 3 != 2};
      second[k]       = {pair[k], k % 3 == 0};
      reads_before[k] = links[k].reads_to(read_line[k]);
      links[k].latency_min = PAIR_READ_HOLD;
      links[k].latency_max = PAIR_READ_HOLD;
      read_serial[k]  = push_read(k, read_line[k]);
    end
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > 200) fail($sformatf("%s: read of the pair never entered the link", what));
      all = 1'b1;
      for (int k = 0; k < 6; k++) begin
        if (links[k].reads_to(read_line[k]) > reads_before[k]) begin
          links[k].latency_min = 20;
          links[k].latency_max = 20;
        end else begin
          all = 1'b0;
        end
      end
    end while (!all);

    // Second lone write of the pair, B1 or A2
    for (int k = 0; k < 6; k++) begin
      prior[k] = after[k];
      line[k]   = rnd_line();
      serial[k] = push_write(k, second[k], line[k]);
      after[k][512*second[k][6] +: 512] = line[k];
    end
    wait_idle(PAIR_READ_HOLD + 2000, what);

    for (int k = 0; k < 6; k++) begin
      p = k / 3;
      if (ports[p].answer_of[read_serial[k]] !== prior[k][512*read_line[k][6] +: 512])
        fail($sformatf("%s, partition %0d: read of line %h, in flight before the second write of its pair, did not return the data from before that write (interface 6.1)\n  got  %h\n  want %h",
                       what, k, {read_line[k], 6'b0}, ports[p].answer_of[read_serial[k]],
                       prior[k][512*read_line[k][6] +: 512]));
      links[k].latency_min = 6;
      links[k].latency_max = 6;
      expect_plain_slot(k, {pair[k], 1'b0}, after[k][511:0], what);
      expect_plain_slot(k, {pair[k], 1'b1}, after[k][1023:512], what);
      push_pair_reads(k, pair[k]);
    end
    wait_idle(3000, {what, ", read-back"});
  endtask

  // A pair write behind a held read, with a full set. Pair P = (A0, B0) is stored compressed and its
  // collision set is full. The compressor is kept busy: the pair write of Z waits in it for a
  // read of Z that the scheduler holds, and three more pairs follow. (A1, B1), with A1's tail
  // equal to the even marker, is then written plain from READY, fails on the full set, and
  // both complete with the error flag. A read R of A enters the link and the scheduler holds
  // its return too. (A2, B2) follows, plain from READY again. It must wait for R (rule 2);
  // R returns A0 (interface 6.1) and no partner line B0 follows B2's completion (interface
  // 4.4, checked by the requester).
  localparam int FULL_SET  = 8'h5C;
  localparam int FULL_HOLD = 400;

  task automatic pair_write_behind_read_full_set();
    logic [39:7]   pair [6];
    logic [39:7]   busy_pair [6];
    logic [1023:0] old_pair [6];
    logic [1023:0] new_pair [6];
    logic [1023:0] data;
    longint        failed_serial [6];
    longint        read_serial [6];
    longint        z_read [6];
    int            reads_before [6];
    int            waited;
    int            p;
    bit            all;
    string         what;

    what = "pair write behind a read of its pair, set full, compressor busy";
    set_window(64);
    for (int k = 0; k < 6; k++) begin
      pair[k]      = set_pair(FULL_SET, (42 << 17) + 8 * k);
      busy_pair[k] = pair_of(43, 8 * k);
      old_pair[k]  = make_pair(KIND_B8D1);
      push_pair(k, pair[k], old_pair[k]);
      push_pair(k, set_pair(FULL_SET, (42 << 17) + 8 * k + 1), colliding_pair(1'b1, 1'b1));
      push_pair(k, set_pair(FULL_SET, (42 << 17) + 8 * k + 2), colliding_pair(1'b1, 1'b1));
      push_pair(k, busy_pair[k], make_pair(KIND_PLAIN));
    end
    wait_idle(3000, {what, ", setup"});
    for (int k = 0; k < 6; k++) expect_slots(k, pair[k], old_pair[k], {what, ", setup"});

    // A read of Z held by the scheduler, then Z and three more pairs into the compressor
    for (int k = 0; k < 6; k++) begin
      links[k].hold_return = 1'b1;
      reads_before[k] = links[k].reads_to({busy_pair[k], 1'b0});
      z_read[k] = push_read(k, {busy_pair[k], 1'b0});
    end
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > 200) fail($sformatf("%s: read of Z never entered the link", what));
      all = 1'b1;
      for (int k = 0; k < 6; k++) if (links[k].reads_to({busy_pair[k], 1'b0}) == reads_before[k]) all = 1'b0;
    end while (!all);
    for (int k = 0; k < 6; k++)
      for (int n = 0; n < 4; n++) push_pair(k, pair_of(43, 8 * k + n), make_pair(KIND_B8D1));
    clocks(60);

    // (A1, B1) written plain for the busy compressor fails on the full set
    for (int k = 0; k < 6; k++) begin
      data = make_pair(KIND_PLAIN);
      data[511:480] = even_marker;
      void'(push_write(k, {pair[k], 1'b0}, data[511:0], ERROR_YES));
      failed_serial[k] = push_write(k, {pair[k], 1'b1}, data[1023:512], ERROR_YES);
    end
    for (int k = 0; k < 6; k++) wait_done(k, failed_serial[k], 1000, {what, ", (A1, B1) on the full set"});

    // R of A into the link, then (A2, B2)
    for (int k = 0; k < 6; k++) begin
      reads_before[k] = links[k].reads_to({pair[k], 1'b0});
      read_serial[k]  = push_read(k, {pair[k], 1'b0});
    end
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > 200) fail($sformatf("%s: read R of A never entered the link", what));
      all = 1'b1;
      for (int k = 0; k < 6; k++) if (links[k].reads_to({pair[k], 1'b0}) == reads_before[k]) all = 1'b0;
    end while (!all);
    for (int k = 0; k < 6; k++) begin
      new_pair[k] = make_pair(KIND_PLAIN);
      push_pair(k, pair[k], new_pair[k]);
    end
    clocks(FULL_HOLD);
    for (int k = 0; k < 6; k++) links[k].hold_return = 1'b0;
    wait_idle(3000, what);

    for (int k = 0; k < 6; k++) begin
      p = k / 3;
      if (ports[p].answer_of[read_serial[k]] !== old_pair[k][511:0])
        fail($sformatf("%s, partition %0d: read R of A, in flight before (A2, B2), did not return A0 (interface 6.1)\n  got  %h\n  want %h",
                       what, k, ports[p].answer_of[read_serial[k]], old_pair[k][511:0]));
      expect_slots(k, pair[k], new_pair[k], what);
      push_pair_reads(k, pair[k]);
    end
    wait_idle(3000, {what, ", read-back"});
  endtask

  // ==========================================================================
  // Test: core and AHB resets alone, in mid-traffic
  // ==========================================================================
  task automatic random_traffic(int region, int count);
    int            k;
    int            index;
    for (int n = 0; n < count; n++) begin
      k = rnd_range(0, 5);
      index = rnd_range(0, 15);
      case (rnd_range(0, 3))
        0: push_pair(k, pair_of(region, index), make_compressible());
        1: push_pair(k, pair_of(region, index), make_pair(KIND_PLAIN));
        2: void'(push_write(k, line_of(region, index, rnd_range(0, 1)), rnd_line()));
        default: void'(push_read(k, line_of(region, index, rnd_range(0, 1))));
      endcase
    end
  endtask

  // Cycles from a lone line's acceptance to its merge read at the link
  task automatic merge_delay(int k, int index, output longint delay);
    logic [39:7] pair;
    longint      serial;
    int          reads_before;
    int          waited;
    pair = pair_of(12, index);
    reads_before = links[k].reads_to({pair, 1'b0});
    serial = push_write(k, {pair, 1'b0}, rnd_line());
    waited = 0;
    while (links[k].reads_to({pair, 1'b0}) == reads_before) begin
      @(posedge clk);
      waited++;
      if (waited > 3000) fail($sformatf("no merge read for a lone line on partition %0d", k));
    end
    delay = links[k].last_read_edge[{pair, 1'b0}] - ports[k / 3].accept_edge_of[serial];
    wait_idle(3000, "merge delay");
  endtask

  // The partition's choice between its write and read FIFO heads can add a cycle before a
  // line is staged, so a delay within one cycle of the expected one passes. The WINDOW
  // values compared differ by at least eight cycles.
  function automatic bit delay_off(longint delay, longint expected);
    return delay < expected - 1 || delay > expected + 1;
  endfunction

  // Core reset alone, then the markers seen in traffic of every partition
  task automatic core_reset_observed(logic [31:0] even, logic [31:0] odd, int index, string what);
    logic [39:7]   pair;
    logic [39:7]   listed;
    logic [1023:0] data [6];
    logic [31:0]   value;
    bit            error;
    int            reads_before;
    longint        partners;

    pair   = pair_of(26, index);
    listed = pair_of(26, 16 + index);
    @(posedge clk);
    rst_n <= 1'b0;
    clocks(4);
    for (int k = 0; k < 6; k++) begin
      data[k] = make_pair(KIND_B8D1);
      push_pair(k, pair, data[k]);
    end
    void'(push_read(1, line_of(26, 8 + index, 1'b0), ERROR_ANY, 1'b1));
    void'(push_read(4, line_of(26, 8 + index, 1'b1), ERROR_ANY, 1'b1));
    clocks(4);
    rst_n <= 1'b1;
    even_marker = even;
    odd_marker  = odd;
    comp_enable = held_ctrl[0];

    // First cycle after the reset
    if (!fab_req_valid[0] || !fab_req_valid[1]) fail($sformatf("%s: first-cycle fabric writes not presented", what));
    if (!fab_rd_valid[0] || !fab_rd_valid[1]) fail($sformatf("%s: first-cycle fabric reads not presented", what));
    ahb_access(1'b0, REG_ACTIVE_EVEN, '0, 3'd2, value, error);
    if (!error && value !== even)
      fail($sformatf("%s: ACTIVE_EVEN right after core reset reads %h, expected %h", what, value, even));
    wait_core_ready(what);
    wait_idle(3000, what);
    ahb_check(REG_ACTIVE_EVEN, even, '1, what);
    ahb_check(REG_ACTIVE_ODD, odd, '1, what);

    // Compressed pairs
    for (int k = 0; k < 6; k++) begin
      expect_slots(k, pair, data[k], what);
      push_pair_reads(k, pair);
    end
    wait_idle(3000, $sformatf("%s, compressed pair read-back", what));

    // Plain lines with marker tails
    for (int k = 0; k < 6; k++) push_pair(k, listed, colliding_pair(1'b1, 1'b1));
    wait_idle(3000, $sformatf("%s, listed pair", what));
    for (int k = 0; k < 6; k++) begin
      expect_slots(k, listed, new_pair_of(k, listed), $sformatf("%s, listed pair", what));
      reads_before = links[k].reads_to({listed, 1'b0});
      partners = ports[k / 3].partners_taken + ports[k / 3].partners_dropped;
      void'(push_read(k, {listed, 1'b1}));
      wait_idle(1000, $sformatf("%s, listed odd line", what));
      void'(push_read(k, {listed, 1'b0}));
      wait_idle(1000, $sformatf("%s, listed even line", what));
      if (links[k].reads_to({listed, 1'b0}) != reads_before + 1)
        fail($sformatf("%s: listed odd line on partition %0d was replayed", what, k));
      if (ports[k / 3].partners_taken + ports[k / 3].partners_dropped != partners)
        fail($sformatf("%s: listed line on partition %0d came back with a partner line", what, k));
    end
  endtask

  task automatic test_resets();
    localparam logic [31:0] KEPT_EVEN   = 32'h6B1D2E4F;
    localparam logic [31:0] KEPT_ODD    = 32'h3C7A9E15;
    localparam logic [31:0] KEPT_WINDOW = 32'h38;
    logic [31:0] value;
    bit          error;
    longint      base_delay;
    longint      delay;
    longint      first [2];
    longint      first_read [2];
    logic [511:0] line [2];
    int           probe;

    start();
    probe = 0;

    // Configuration to be kept
    ahb_write(REG_EVEN_MARKER, 32'h11223344);
    reg_even = 32'h11223344;
    ahb_write(REG_ODD_MARKER, 32'h55667788);
    reg_odd = 32'h55667788;
    ahb_write(REG_WINDOW, 32'h30);
    commit();
    core_reset(8);
    wait_core_ready("reset to load markers");
    ahb_check(REG_ACTIVE_EVEN, 32'h11223344, '1, "markers after core reset");
    ahb_check(REG_ACTIVE_ODD, 32'h55667788, '1, "markers after core reset");
    set_window(32'h30);
    merge_delay(0, probe++, base_delay);
    $display("  merge read %0d cycles after a lone line at WINDOW 48", base_delay);

    // Request presented on an idle port in the cycle the core reset asserts: never taken
    begin
      longint edge_now;
      edge_now = cycle;
      void'(push_write(0, line_of(13, 40, 1'b0), rnd_line(), ERROR_NO, edge_now + 4));
      void'(push_read(0, line_of(13, 41, 1'b0), ERROR_ANY, 1'b1, edge_now + 4));
      void'(push_write(3, line_of(13, 41, 1'b1), rnd_line(), ERROR_NO, edge_now + 4));
      void'(push_read(3, line_of(13, 40, 1'b0), ERROR_ANY, 1'b1, edge_now + 4));
      while (cycle < edge_now + 3) @(posedge clk);
      $display("  core reset asserted at cycle %0d with requests presented on both ports", cycle);
      rst_n <= 1'b0;
      clocks(10);
      rst_n <= 1'b1;
      wait_core_ready("reset with a request presented");
      wait_idle(3000, "after reset with a request presented");
    end

    // Core reset asserted while one partition streams a pair write: the link goes quiet at
    // once. Each partition takes a turn, since each releases the reset through its own
    // synchronizer.
    for (int k = 0; k < 6; k++) begin
      int waited;
      for (int n = 0; n < 12; n++) push_pair(k, pair_of(13, 48 + 16 * k + n), make_pair(KIND_PLAIN));
      waited = 0;
      while (!(sch_wr_valid[k] && !sch_wr_last[k])) begin
        @(posedge clk);
        waited++;
        if (waited > 2000) fail($sformatf("partition %0d sent no write beat to reset on", k));
      end
      rst_n <= 1'b0;
      clocks(6);
      rst_n <= 1'b1;
      wait_core_ready($sformatf("reset during a write stream of partition %0d", k));
      wait_idle(3000, $sformatf("after reset during a write stream of partition %0d", k));
    end

    // Counter read taken while CORE_RESET still reads 1, with the core reset released at its
    // address phase. It is refused, although the core leaves reset before the handshake ends.
    @(posedge clk);
    rst_n <= 1'b0;
    hclocks(4);
    core_release_at_address = 1'b1;
    ahb_expect_error(1'b0, count_reg(3, COUNT_WRITE), '0, 3'd2, "counter read taken as the core reset ends");
    if (!rst_n) fail("core reset not released at the address phase of the counter read");
    wait_core_ready("reset released at a counter read");

    // Core reset alone in mid-traffic
    random_traffic(13, 400);
    clocks(400);
    @(posedge clk);
    $display("  core reset asserted at cycle %0d in mid-traffic", cycle);
    rst_n <= 1'b0;
    hclocks(4);
    ahb_check(REG_COMMIT, 32'h2, 32'h2, "CORE_RESET during core reset");
    ahb_expect_error(1'b0, count_reg(0, COUNT_READ), '0, 3'd2, "counter read during core reset");
    ahb_expect_error(1'b0, REG_ACTIVE_EVEN, '0, 3'd2, "ACTIVE_EVEN read during core reset");
    ahb_expect_error(1'b0, full_lo_reg(3), '0, 3'd2, "FULL_ADDR read during core reset");
    ahb_check(REG_ID, ID_VALUE, '1, "ID during core reset");
    ahb_check(REG_EVEN_MARKER, 32'h11223344, '1, "EVEN_MARKER kept over core reset");
    ahb_check(REG_WINDOW, 32'h30, 32'h3FF, "WINDOW kept over core reset");
    line[0] = rnd_line();
    line[1] = rnd_line();
    first[0] = push_write(1, line_of(14, 0, 1'b1), line[0]);
    first[1] = push_write(4, line_of(14, 0, 1'b0), line[1]);
    first_read[0] = push_read(2, line_of(14, 2, 1'b1), ERROR_ANY, 1'b1);
    first_read[1] = push_read(5, line_of(14, 2, 1'b0), ERROR_ANY, 1'b1);
    clocks(6);
    rst_n <= 1'b1;
    even_marker = held_even;
    odd_marker  = held_odd;
    comp_enable = held_ctrl[0];

    // Access in the first cycle after the reset: it waits for the sweep and then completes
    if (!fab_req_valid[0] || !fab_req_valid[1]) fail("first-cycle fabric writes not presented");
    if (!fab_rd_valid[0] || !fab_rd_valid[1]) fail("first-cycle fabric reads not presented");
    ahb_access(1'b0, count_reg(1, COUNT_WRITE), '0, 3'd2, value, error);
    if (!error && value != 0) fail($sformatf("counter right after core reset reads %0d", value));
    wait_core_ready("core reset in mid-traffic");
    wait_done(1, first[0], 2000, "first write after core reset on fab0");
    wait_done(4, first[1], 2000, "first write after core reset on fab1");
    wait_done(2, first_read[0], 2000, "first read after core reset on fab0");
    wait_done(5, first_read[1], 2000, "first read after core reset on fab1");
    wait_idle(3000, "after core reset");
    void'(push_read(1, line_of(14, 0, 1'b1)));
    void'(push_read(4, line_of(14, 0, 1'b0)));
    for (int k = 0; k < 6; k++) push_pair(k, pair_of(14, 1), make_pair(KIND_B4D1));
    wait_idle(3000, "traffic after core reset");
    for (int k = 0; k < 6; k++) expect_slots(k, pair_of(14, 1), {golden(k, line_of(14, 1, 1'b1)), golden(k, line_of(14, 1, 1'b0))}, "pair after core reset");
    ahb_check(REG_ACTIVE_EVEN, 32'h11223344, '1, "ACTIVE_EVEN after core reset");
    check_counter(1, COUNT_WRITE, 3, "writes after core reset");
    check_counter(1, COUNT_READ, 1, "reads after core reset");

    // AHB reset alone in mid-traffic; the first transfer after it must take effect
    ahb_write(REG_EVEN_MARKER, 32'h99AABBCC);
    random_traffic(15, 300);
    clocks(200);
    @(posedge hclk);
    ahb_hresetn <= 1'b0;
    hclocks(6);
    ahb_access(1'b1, REG_WINDOW, 32'h25, 3'd2, value, error, 1'b1);
    if (error) fail("first AHB write after AHB reset answered ERROR");
    ahb_reset_registers();
    ahb_check(REG_WINDOW, 32'h25, 32'h3FF, "first AHB write after AHB reset");
    ahb_check(REG_EVEN_MARKER, EVEN_DEFAULT, '1, "EVEN_MARKER after AHB reset");
    ahb_check(REG_ODD_MARKER, ODD_DEFAULT, '1, "ODD_MARKER after AHB reset");
    ahb_check(REG_CTRL, 32'h1, 32'h1, "CTRL after AHB reset");
    ahb_check(REG_COMMIT, 32'h0, 32'h3, "COMMIT after AHB reset");
    ahb_check(REG_ACTIVE_EVEN, 32'h11223344, '1, "core markers kept over AHB reset");
    ahb_check(REG_ACTIVE_ODD, 32'h55667788, '1, "core markers kept over AHB reset");
    wait_idle(6000, "traffic across AHB reset");
    merge_delay(0, probe++, delay);
    if (delay_off(delay, base_delay)) fail($sformatf("core WINDOW not kept over AHB reset: merge after %0d cycles, %0d before", delay, base_delay));
    for (int k = 0; k < 6; k++) push_pair(k, pair_of(15, 20), make_pair(KIND_B8D1));
    wait_idle(3000, "compressed pair after AHB reset");
    for (int k = 0; k < 6; k++) expect_slots(k, pair_of(15, 20), {golden(k, line_of(15, 20, 1'b1)), golden(k, line_of(15, 20, 1'b0))}, "pair after AHB reset");

    // AHB reset while a commit is in its handshake: the commit still arrives
    ahb_write(REG_WINDOW, 32'h70);
    ahb_write(REG_COMMIT, 32'h1);
    @(posedge hclk);
    ahb_hresetn <= 1'b0;
    hclocks(3);
    @(posedge hclk);
    ahb_hresetn <= 1'b1;
    ahb_reset_registers();
    hclocks(20);
    merge_delay(0, probe++, delay);
    if (delay_off(delay, base_delay + 32'h70 - 32'h30))
      fail($sformatf("commit interrupted by AHB reset: merge after %0d cycles, expected %0d", delay, base_delay + 32'h40));

    // A register written just after a commit does not reach the core with it
    ahb_write(REG_WINDOW, 32'h50);
    ahb_write(REG_COMMIT, 32'h1);
    ahb_write(REG_WINDOW, 32'h2F);
    hclocks(30);
    merge_delay(0, probe++, delay);
    if (delay_off(delay, base_delay + 32'h50 - 32'h30))
      fail($sformatf("WINDOW written after a commit reached the core: merge after %0d cycles, expected %0d", delay, base_delay + 32'h20));
    commit();
    merge_delay(0, probe++, delay);
    if (delay_off(delay, base_delay + 32'h2F - 32'h30))
      fail($sformatf("second commit: merge after %0d cycles, expected %0d", delay, base_delay - 1));

    // Commit kept over an AHB reset alone and loaded by the next core reset
    ahb_write(REG_CTRL, 32'h1);
    reg_ctrl = 32'h1;
    ahb_write(REG_EVEN_MARKER, KEPT_EVEN);
    reg_even = KEPT_EVEN;
    ahb_write(REG_ODD_MARKER, KEPT_ODD);
    reg_odd = KEPT_ODD;
    ahb_write(REG_WINDOW, KEPT_WINDOW);
    commit();
    core_reset_observed(KEPT_EVEN, KEPT_ODD, 0, "committed markers loaded");
    merge_delay(0, probe++, delay);
    if (delay_off(delay, base_delay + KEPT_WINDOW - 32'h30))
      fail($sformatf("committed WINDOW: merge after %0d cycles, expected %0d", delay, base_delay + KEPT_WINDOW - 32'h30));

    // AHB reset alone in mid-traffic, then register reset values
    random_traffic(27, 300);
    clocks(200);
    @(posedge hclk);
    $display("  AHB reset asserted at cycle %0d in mid-traffic, markers %h %h committed", cycle, KEPT_EVEN, KEPT_ODD);
    ahb_hresetn <= 1'b0;
    hclocks(5);
    ahb_access(1'b0, REG_EVEN_MARKER, '0, 3'd2, value, error, 1'b1);
    if (error) fail("first AHB read after AHB reset answered ERROR");
    if (value !== EVEN_DEFAULT)
      fail($sformatf("EVEN_MARKER read in the first cycle after AHB reset: %h, expected %h", value, EVEN_DEFAULT));
    ahb_reset_registers();
    ahb_check(REG_ODD_MARKER, ODD_DEFAULT, '1, "ODD_MARKER after AHB reset");
    ahb_check(REG_CTRL, 32'h1, '1, "CTRL after AHB reset");
    ahb_check(REG_WINDOW, 32'h40, '1, "WINDOW after AHB reset");
    ahb_check(REG_COMMIT, 32'h0, '1, "COMMIT after AHB reset");
    ahb_check(REG_ACTIVE_EVEN, KEPT_EVEN, '1, "core markers kept over AHB reset");
    ahb_check(REG_ACTIVE_ODD, KEPT_ODD, '1, "core markers kept over AHB reset");
    wait_idle(6000, "traffic across the second AHB reset");

    // Core reset with no AHB write since
    core_reset_observed(KEPT_EVEN, KEPT_ODD, 1, "core reset after AHB reset");
    ahb_check(REG_EVEN_MARKER, EVEN_DEFAULT, '1, "EVEN_MARKER after the core reset");
    merge_delay(0, probe++, delay);
    if (delay_off(delay, base_delay + KEPT_WINDOW - 32'h30))
      fail($sformatf("WINDOW after AHB and core reset: merge after %0d cycles, expected %0d", delay, base_delay + KEPT_WINDOW - 32'h30));
  endtask

  // ==========================================================================
  // Test: AHB register map
  // ==========================================================================
  task automatic test_ahb();
    logic [31:0]   value;
    longint        delay;
    longint        base_delay;
    logic [11:0]   unmapped [6];
    logic [1023:0] marked [6];

    start();

    // Reset values
    ahb_check(REG_ID, ID_VALUE, '1, "ID reset value");
    ahb_check(REG_CTRL, 32'h1, '1, "CTRL reset value");
    ahb_check(REG_EVEN_MARKER, EVEN_DEFAULT, '1, "EVEN_MARKER reset value");
    ahb_check(REG_ODD_MARKER, ODD_DEFAULT, '1, "ODD_MARKER reset value");
    ahb_check(REG_WINDOW, 32'h40, '1, "WINDOW reset value");
    ahb_check(REG_COMMIT, 32'h0, '1, "COMMIT reset value");
    ahb_check(REG_ACTIVE_EVEN, EVEN_DEFAULT, '1, "ACTIVE_EVEN after reset");
    ahb_check(REG_ACTIVE_ODD, ODD_DEFAULT, '1, "ACTIVE_ODD after reset");
    for (int k = 0; k < 6; k++) begin
      for (int n = 0; n < 6; n++) check_counter(k, n, 0, "counter reset value");
      ahb_check(full_lo_reg(k), '0, '1, "FULL_ADDR_LO reset value");
      ahb_check(full_hi_reg(k), '0, '1, "FULL_ADDR_HI reset value");
    end

    // Read-only registers, unmapped offsets and sizes
    ahb_expect_error(1'b1, REG_ID, 32'h1234, 3'd2, "write to ID");
    ahb_expect_error(1'b1, REG_ACTIVE_EVEN, 32'h1234, 3'd2, "write to ACTIVE_EVEN");
    ahb_expect_error(1'b1, REG_ACTIVE_ODD, 32'h1234, 3'd2, "write to ACTIVE_ODD");
    ahb_expect_error(1'b1, count_reg(2, COUNT_MERGE), 32'h1234, 3'd2, "write to a counter");
    ahb_expect_error(1'b1, full_lo_reg(5), 32'h1234, 3'd2, "write to FULL_ADDR_LO");
    ahb_expect_error(1'b1, full_hi_reg(5), 32'h1234, 3'd2, "write to FULL_ADDR_HI");
    ahb_check(REG_ID, ID_VALUE, '1, "ID after a write");
    unmapped = '{12'h020, 12'h024, 12'h0FC, 12'h080, 12'h1C0, 12'hFFC};
    foreach (unmapped[i]) begin
      ahb_expect_error(1'b0, unmapped[i], '0, 3'd2, $sformatf("read of unmapped %h", unmapped[i]));
      ahb_expect_error(1'b1, unmapped[i], '1, 3'd2, $sformatf("write of unmapped %h", unmapped[i]));
    end
    ahb_expect_error(1'b0, REG_ID, '0, 3'd0, "byte read");
    ahb_expect_error(1'b0, REG_ID, '0, 3'd1, "halfword read");
    ahb_expect_error(1'b1, REG_WINDOW, 32'h11, 3'd0, "byte write");
    ahb_check(REG_WINDOW, 32'h40, '1, "WINDOW after a byte write");

    // Read-write registers
    ahb_write(REG_CTRL, 32'h0);
    ahb_check(REG_CTRL, 32'h0, 32'h1, "CTRL written 0");
    ahb_write(REG_CTRL, 32'h1);
    reg_ctrl = 32'h1;
    ahb_check(REG_CTRL, 32'h1, 32'h1, "CTRL written 1");
    ahb_write(REG_WINDOW, 32'h155);
    ahb_check(REG_WINDOW, 32'h155, 32'h3FF, "WINDOW written");
    ahb_write(REG_WINDOW, 32'h40);

    // Marker rules
    ahb_expect_error(1'b1, REG_EVEN_MARKER, 32'h0, 3'd2, "even marker of zero");
    ahb_expect_error(1'b1, REG_EVEN_MARKER, 32'hFFFFFFFF, 3'd2, "even marker of all ones");
    ahb_expect_error(1'b1, REG_ODD_MARKER, 32'h0, 3'd2, "odd marker of zero");
    ahb_expect_error(1'b1, REG_ODD_MARKER, 32'hFFFFFFFF, 3'd2, "odd marker of all ones");
    ahb_check(REG_EVEN_MARKER, EVEN_DEFAULT, '1, "EVEN_MARKER after refused writes");
    ahb_check(REG_ODD_MARKER, ODD_DEFAULT, '1, "ODD_MARKER after refused writes");

    // Commit: BUSY while the handshake runs, and a second commit meanwhile is refused
    ahb_write(REG_COMMIT, 32'h1);
    ahb_check(REG_COMMIT, 32'h1, 32'h1, "BUSY right after a commit");
    value = 32'h1;
    for (int n = 0; n < 100 && value[0]; n++) ahb_read(REG_COMMIT, value);
    if (value[0]) fail("COMMIT BUSY never cleared");
    ahb_write(REG_COMMIT, 32'h1);
    ahb_expect_error(1'b1, REG_COMMIT, 32'h1, 3'd2, "commit while BUSY");
    value = 32'h1;
    for (int n = 0; n < 100 && value[0]; n++) ahb_read(REG_COMMIT, value);
    if (value[0]) fail("COMMIT BUSY never cleared after a refused commit");

    // WINDOW reaches the core on commit only
    set_window(32'h20);
    merge_delay(0, 0, base_delay);
    ahb_write(REG_WINDOW, 32'h60);
    merge_delay(0, 1, delay);
    if (delay_off(delay, base_delay)) fail($sformatf("WINDOW used before its commit: merge after %0d cycles, %0d expected", delay, base_delay));
    commit();
    merge_delay(0, 2, delay);
    if (delay_off(delay, base_delay + 32'h40)) fail($sformatf("committed WINDOW not used: merge after %0d cycles, %0d expected", delay, base_delay + 32'h40));
    set_window(32'h20);

    // Markers reach the core only at the end of a core reset
    ahb_write(REG_EVEN_MARKER, 32'h13572468);
    reg_even = 32'h13572468;
    ahb_write(REG_ODD_MARKER, 32'h24681357);
    reg_odd = 32'h24681357;
    commit();
    ahb_check(REG_ACTIVE_EVEN, EVEN_DEFAULT, '1, "ACTIVE_EVEN before core reset");
    for (int k = 0; k < 6; k++) push_pair(k, pair_of(16, 0), make_pair(KIND_B8D1));
    wait_idle(3000, "pair before the marker change");
    for (int k = 0; k < 6; k++) expect_slots(k, pair_of(16, 0), {golden(k, line_of(16, 0, 1'b1)), golden(k, line_of(16, 0, 1'b0))}, "old markers before core reset");
    core_reset(8);
    wait_core_ready("marker change");
    ahb_check(REG_ACTIVE_EVEN, 32'h13572468, '1, "ACTIVE_EVEN after core reset");
    ahb_check(REG_ACTIVE_ODD, 32'h24681357, '1, "ACTIVE_ODD after core reset");
    for (int k = 0; k < 6; k++) push_pair(k, pair_of(16, 1), make_pair(KIND_B8D1));
    wait_idle(3000, "pair after the marker change");
    for (int k = 0; k < 6; k++) expect_slots(k, pair_of(16, 1), {golden(k, line_of(16, 1, 1'b1)), golden(k, line_of(16, 1, 1'b0))}, "new markers after core reset");

    // A marker written without commit is not loaded by a core reset
    ahb_write(REG_EVEN_MARKER, 32'h0F0F0F0F);
    reg_even = 32'h0F0F0F0F;
    core_reset(8);
    wait_core_ready("reset without commit");
    ahb_check(REG_ACTIVE_EVEN, 32'h13572468, '1, "ACTIVE_EVEN after a reset without commit");

    // Compression disabled: every pair is written plain
    ahb_write(REG_CTRL, 32'h0);
    reg_ctrl = 32'h0;
    commit();
    core_reset(8);
    wait_core_ready("compression disabled");
    for (int k = 0; k < 6; k++) push_pair(k, pair_of(16, 2), make_pair(KIND_ZERO));
    wait_idle(3000, "pair with compression disabled");
    for (int k = 0; k < 6; k++) begin
      expect_plain_slot(k, line_of(16, 2, 1'b0), '0, "compression disabled");
      expect_plain_slot(k, line_of(16, 2, 1'b1), '0, "compression disabled");
      push_pair_reads(k, pair_of(16, 2));
    end
    wait_idle(3000, "compression disabled read-back");
    ahb_write(REG_CTRL, 32'h1);
    reg_ctrl = 32'h1;
    commit();
    core_reset(8);
    wait_core_ready("compression enabled");
    set_window(32'h20);

    // Event counters against known traffic; pairs are spaced so the compressor is always free
    for (int n = 0; n < 6; n++) begin
      for (int k = n; k < 6; k++) push_pair(k, pair_of(17, n), make_pair(KIND_B8D1));
      wait_idle(3000, "counter traffic");
    end
    for (int k = 0; k < 6; k++) void'(push_write(k, line_of(17, 0, 1'b0), golden(k, line_of(17, 0, 1'b0))));
    wait_idle(3000, "counter merge");
    for (int k = 0; k < 6; k++) begin
      void'(push_read(k, line_of(17, 0, 1'b1)));
      for (int n = 1; n <= k; n++) void'(push_read(k, line_of(17, n, 1'b0)));
      void'(push_read(k, line_of(17, 0, 1'b1)));
      wait_idle(3000, "counter reads");
    end
    for (int k = 0; k < 6; k++) begin
      check_counter(k, COUNT_READ, k + 2, "counter traffic");
      check_counter(k, COUNT_WRITE, 2 * (k + 1) + 1, "counter traffic");
      check_counter(k, COUNT_COMPRESSED, k + 2, "counter traffic");
      check_counter(k, COUNT_MERGE, 1, "counter traffic");
      check_counter(k, COUNT_REPLAY, 2, "counter traffic");
      check_counter(k, COUNT_CTAB_FULL, 0, "counter traffic");
    end

    // A merge that expands a compressed pair whose even line ends in the even marker writes
    // that line plain, so it must be listed to read back as data. The marker sets bits that
    // are zero in the reset marker.
    ahb_write(REG_EVEN_MARKER, 32'h4D3C2B1A);
    reg_even = 32'h4D3C2B1A;
    ahb_write(REG_ODD_MARKER, 32'h2C4E6A8B);
    reg_odd = 32'h2C4E6A8B;
    commit();
    core_reset(8);
    wait_core_ready("markers for the listed partner");
    for (int k = 0; k < 6; k++) begin
      marked[k] = marker_tail_pair();
      push_pair(k, pair_of(37, k), marked[k]);
    end
    wait_idle(3000, "pair with the even marker in its even line");
    for (int k = 0; k < 6; k++) begin
      expect_slots(k, pair_of(37, k), marked[k], "pair with the even marker in its even line");
      marked[k][1023:512] = rnd_line();
      void'(push_write(k, line_of(37, k, 1'b1), marked[k][1023:512]));
    end
    wait_idle(32'h20 + 3000, "lone odd line over a pair with the even marker in its even line");
    for (int k = 0; k < 6; k++) begin
      expect_slots(k, pair_of(37, k), marked[k], "even line with the marker tail after a merge");
      push_pair_reads(k, pair_of(37, k));
    end
    wait_idle(3000, "even line with the marker tail read-back");
  endtask

  // B8D1 pair whose even line ends in the even marker: the base carries the marker in its upper
  // word and no delta reaches it
  function automatic logic [1023:0] marker_tail_pair();
    logic [1023:0] pair;
    logic [63:0]   base;
    base = {even_marker, 32'h0100_0000 | 32'(rnd_range(0, 65535))};
    for (int d = 0; d < 16; d++) pair[64*d +: 64] = d == 0 ? base : base + 64'(signed'(8'(rnd())));
    return pair;
  endfunction

  // ==========================================================================
  // Test: credits withheld, full tracker, full pool
  // ==========================================================================
  bit toggling;

  task automatic toggle_holds(int first_link, int last_link, int period);
    while (toggling) begin
      for (int k = first_link; k <= last_link; k++) begin
        links[k].hold_cmd_credit = rnd_range(0, 2) == 0;
        links[k].hold_wr_credit  = rnd_range(0, 2) == 0;
        links[k].hold_return     = rnd_range(0, 3) == 0;
      end
      clocks(period);
    end
    for (int k = first_link; k <= last_link; k++) begin
      links[k].hold_cmd_credit = 1'b0;
      links[k].hold_wr_credit  = 1'b0;
      links[k].hold_return     = 1'b0;
    end
  endtask

  task automatic test_credits();
    longint accepted;

    // Fewest credits a pair write can use on port 0, the most a counter holds on port 1
    for (int k = 0; k < 3; k++) begin
      links[k].cmd_room = 2;
      links[k].wr_room  = 8;
    end
    for (int k = 3; k < 6; k++) begin
      links[k].cmd_room    = 63;
      links[k].wr_room     = 63;
      links[k].execute_pct = 30;
    end
    start();
    set_window(24);

    // Credits withheld at random while traffic and response back-pressure run
    for (int k = 0; k < 6; k++) begin
      links[k].latency_min = 5;
      links[k].latency_max = 80;
    end
    ports[0].rsp_ready_pct = 40;
    ports[0].cpl_ready_pct = 55;
    ports[1].rsp_ready_pct = 60;
    ports[1].cpl_ready_pct = 35;
    toggling = 1'b1;
    fork
      toggle_holds(0, 5, 37);
    join_none
    random_traffic(18, 600);
    wait_idle(20000, "traffic with credits withheld");
    toggling = 1'b0;
    clocks(40);
    for (int p = 0; p < 2; p++) begin
      ports[p].rsp_ready_pct = 100;
      ports[p].cpl_ready_pct = 100;
    end
    for (int k = 0; k < 6; k++)
      for (int n = 0; n < 16; n++) push_pair_reads(k, pair_of(18, n));
    wait_idle(6000, "credits read-back");

    // Full tracker: more reads than entries, all in flight together
    for (int k = 0; k < 6; k++) begin
      links[k].latency_min = 300;
      links[k].latency_max = 340;
      links[k].max_tags_in_flight = 0;
      for (int n = 0; n < 24; n++) push_pair_reads(k, pair_of(18, n % 16));
    end
    wait_idle(6000, "full tracker");
    for (int k = 0; k < 6; k++) begin
      if (links[k].max_tags_in_flight != 32)
        fail($sformatf("full tracker on partition %0d: at most %0d reads in flight, 32 expected", k, links[k].max_tags_in_flight));
      links[k].latency_min = 6;
      links[k].latency_max = 6;
    end

    // Full pool: command credits held while lone lines arrive; writes must be refused, then all complete
    set_window(400);
    links[1].hold_cmd_credit = 1'b1;
    accepted = ports[0].writes_accepted[1];
    for (int n = 0; n < 48; n++) void'(push_write(1, line_of(19, n, 1'b0), rnd_line()));
    void'(push_write(0, line_of(19, 0, 1'b0), rnd_line()));
    clocks(900);
    accepted = ports[0].writes_accepted[1] - accepted;
    $display("  full pool: %0d of 48 lone lines taken with command credits held", accepted);
    if (accepted >= 48)
      fail("full pool: partition 1 took every write with command credits held");
    links[1].hold_cmd_credit = 1'b0;
    wait_idle(12000, "full pool");
    for (int n = 0; n < 48; n++) void'(push_read(1, line_of(19, n, 1'b0)));
    wait_idle(6000, "full pool read-back");

    // A lone line ready to issue holds reads of its partner, in every pool slot. Partition 0
    // has eight write-data credits, which one pair spends while they are withheld; lines
    // under a long WINDOW fill the slots below the one tried.
    for (int n = 0; n < 31; n++) push_pair(0, pair_of(23, n), make_pair(KIND_PLAIN));
    wait_idle(6000, "held read setup");
    for (int fill = 0; fill <= 30; fill++) held_read_in_slot(fill);

    test_rsp_held();
  endtask

  task automatic held_read_in_slot(int fill);
    logic [39:7] pair;
    longint      serial;
    int          reads_before;
    int          waited;

    pair = pair_of(23, fill);
    links[0].hold_wr_credit = 1'b1;
    void'(push_write(0, {pair_of(25, fill), 1'b0}, rnd_line()));
    serial = push_write(0, {pair_of(25, fill), 1'b1}, rnd_line());
    wait_done(0, serial, 3000, "write-data credits spent");
    set_window(1000);
    for (int n = 0; n < fill; n++) serial = push_write(0, line_of(24, 32 * fill + n, 1'b0), rnd_line());
    if (fill > 0) wait_accepted(0, serial, 1000, "lines under the long WINDOW");
    set_window(4);

    // Lone line whose merge read returns a plain slot: it is then ready to issue
    reads_before = links[0].reads_to({pair, 1'b0});
    void'(push_write(0, {pair, 1'b0}, rnd_line()));
    waited = 0;
    while (links[0].reads_to({pair, 1'b0}) == reads_before) begin
      @(posedge clk);
      waited++;
      if (waited > 2000) fail($sformatf("slot %0d: no merge read for a lone line", fill));
    end
    clocks(60);
    reads_before = links[0].reads_to({pair, 1'b1});
    serial = push_read(0, {pair, 1'b1});
    clocks(150);
    if (links[0].reads_to({pair, 1'b1}) != reads_before)
      fail($sformatf("slot %0d: read of the partner of a line ready to issue left before the write", fill));
    links[0].hold_wr_credit = 1'b0;
    wait_done(0, serial, 2000, $sformatf("slot %0d: held read", fill));
    if (links[0].last_read_edge[{pair, 1'b1}] < links[0].write_edge({pair, 1'b0}))
      fail($sformatf("slot %0d: held read entered the link before the write", fill));
    wait_idle(6000, $sformatf("slot %0d: lines under the long WINDOW", fill));
  endtask


  // ==========================================================================
  // Read data held at the port while completions flow
  // ==========================================================================
  localparam int RSP_HOLD    = 600;
  localparam int RSP_PAIRS   = 6;
  localparam int BOTH_HOLD   = 100;

  // The partitions of one parity read even lines of compressed pairs, so their partner lines
  // queue ahead of every later completion. The others read plain lines and have no partner
  // line, so their completions must keep flowing while rsp_ready is 0. Each round swaps the
  // parity, so every partition takes both parts.
  task automatic rsp_held_round(int region, int packed_parity);
    logic [1023:0] data;
    longint        read_serial [6][3];
    longint        write_serial [6][2 * RSP_PAIRS + 2];
    int            writes [6];
    int            taken [6];
    longint        same_cycle;
    longint        same_line;
    longint        partner_edge;
    bit            partnered;
    bit            packed_reads [6];
    int            p;

    foreach (packed_reads[k]) packed_reads[k] = k % 2 == packed_parity;
    set_window(64);
    for (int k = 0; k < 6; k++) begin
      for (int n = 0; n < 4; n++) push_pair(k, pair_of(region, n), make_pair(KIND_B8D1));
      for (int n = 4; n < 8; n++) push_pair(k, pair_of(region, n), make_pair(KIND_PLAIN));
    end
    wait_idle(3000, "rsp held setup");

    // Reads under the rsp hold
    for (int q = 0; q < 2; q++) begin
      ports[q].rsp_held      = 1'b1;
      ports[q].cpl_ready_pct = 100;
    end
    for (int k = 0; k < 6; k++)
      for (int n = 0; n < 3; n++)
        read_serial[k][n] = push_read(k, line_of(region, packed_reads[k] ? n : 4 + n, 1'b0));
    clocks(60);

    // Writes behind the reads
    for (int k = 0; k < 6; k++) begin
      writes[k] = 0;
      for (int n = 0; n < RSP_PAIRS; n++) begin
        data = make_compressible();
        write_serial[k][writes[k]++] = push_write(k, line_of(region, 16 + n, 1'b0), data[511:0]);
        write_serial[k][writes[k]++] = push_write(k, line_of(region, 16 + n, 1'b1), data[1023:512]);
      end
      if (packed_reads[k]) begin
        data = make_compressible();
        write_serial[k][writes[k]++] = push_write(k, line_of(region, 0, 1'b0), data[511:0]);
        write_serial[k][writes[k]++] = push_write(k, line_of(region, 0, 1'b1), data[1023:512]);
      end
    end
    clocks(RSP_HOLD);

    // Completions during the hold
    for (int k = 0; k < 6; k++) begin
      p        = k / 3;
      taken[k] = 0;
      for (int w = 0; w < writes[k]; w++) if (ports[p].is_done(write_serial[k][w])) taken[k]++;
      for (int n = 0; n < 3; n++)
        if (ports[p].is_done(read_serial[k][n]))
          fail($sformatf("rsp held: partition %0d read %0d answered while rsp_ready was 0", k, n));
      if (!packed_reads[k] && taken[k] != writes[k])
        fail($sformatf("rsp held: partition %0d, which has no partner line, had %0d of %0d completions taken after %0d cycles of rsp_ready at 0",
                       k, taken[k], writes[k], RSP_HOLD));
      if (packed_reads[k] && taken[k] != 0)
        fail($sformatf("rsp held: partition %0d had %0d completions taken ahead of the partner lines queued before them",
                       k, taken[k]));
    end
    $display("  rsp held %0d cycles, compressed reads on the %s partitions: completions taken %0d %0d %0d %0d %0d %0d of %0d %0d %0d %0d %0d %0d",
             RSP_HOLD, choose(packed_parity == 0, "even", "odd"), taken[0], taken[1], taken[2], taken[3], taken[4], taken[5],
             writes[0], writes[1], writes[2], writes[3], writes[4], writes[5]);

    // Completions are held too for a while, so that both channels have transfers waiting when
    // the two ready inputs rise in one cycle.
    same_cycle = ports[0].same_cycle_takes + ports[1].same_cycle_takes;
    same_line  = ports[0].same_cycle_same_line + ports[1].same_cycle_same_line;
    for (int q = 0; q < 2; q++) ports[q].cpl_ready_pct = 0;
    for (int n = 24; n < 29; n++)
      for (int k = 0; k < 6; k++) if (!packed_reads[k]) push_pair(k, pair_of(region, n), make_compressible());
    clocks(BOTH_HOLD);
    for (int q = 0; q < 2; q++) begin
      ports[q].rsp_held      = 1'b0;
      ports[q].cpl_ready_pct = 100;
    end
    wait_idle(6000, "rsp held release");
    same_cycle = ports[0].same_cycle_takes + ports[1].same_cycle_takes - same_cycle;
    same_line  = ports[0].same_cycle_same_line + ports[1].same_cycle_same_line - same_line;

    // Partner lines and completion order
    for (int k = 0; k < 6; k++) begin
      if (!packed_reads[k]) continue;
      p = k / 3;
      for (int n = 0; n < 3; n++)
        if (!ports[p].partner_edge_of.exists(read_serial[k][n]))
          fail($sformatf("rsp held: partition %0d, read of compressed pair %0d returned no partner line", k, n));
      for (int w = 0; w < writes[k]; w++) begin
        for (int n = 0; n < 2; n++) begin
          partner_edge = ports[p].partner_edge_of[read_serial[k][n]];
          if (ports[p].answer_edge_of[write_serial[k][w]] < partner_edge)
            fail($sformatf("rsp held: partition %0d, completion of write serial %0d taken at %0d, before the partner line of read %0d at %0d",
                           k, write_serial[k][w], ports[p].answer_edge_of[write_serial[k][w]], n, partner_edge));
        end
      end
    end
    $display("  rsp held release: %0d partner lines taken in the same cycle as a completion, %0d of them with a completion of their own line",
             same_cycle, same_line);
    if (same_cycle == 0) fail("rsp held release: no partner line was taken in the same cycle as a completion");

    for (int k = 0; k < 6; k++) begin
      for (int n = 0; n < 8; n++) push_pair_reads(k, pair_of(region, n));
      for (int n = 0; n < RSP_PAIRS; n++) push_pair_reads(k, pair_of(region, 16 + n));
      if (!packed_reads[k]) for (int n = 24; n < 29; n++) push_pair_reads(k, pair_of(region, n));
    end
    wait_idle(6000, "rsp held read-back");
  endtask

  task automatic test_rsp_held();
    rsp_held_round(32, 0);
    rsp_held_round(34, 1);
  endtask

  // ==========================================================================
  // Test: random traffic and link behaviour
  // ==========================================================================
  task automatic push_chan3(int p, bit write);
    request_t request;
    request       = new_request(0, write, line_of(20, rnd_range(0, 7), rnd_range(0, 1)));
    request.chan  = 2'd3;
    request.data  = write ? rnd_line() : '0;
    request.error_rule = ERROR_YES;
    void'(ports[p].push(request));
  endtask

  task automatic test_random();
    logic [1023:0] data;
    int            k;
    int            index;
    int            pairs;

    pairs = 48;
    for (int k = 0; k < 6; k++) begin
      links[k].cmd_room = rnd_range(2, 63);
      links[k].wr_room  = rnd_range(8, 63);
    end
    start();
    set_window(rnd_range(4, 160));
    for (int k = 0; k < 6; k++) begin
      links[k].latency_min = rnd_range(4, 20);
      links[k].latency_max = links[k].latency_min + rnd_range(0, 80);
      links[k].execute_pct = rnd_range(50, 100);
    end
    for (int p = 0; p < 2; p++) begin
      ports[p].gap_pct       = rnd_range(0, 40);
      ports[p].rsp_ready_pct = rnd_range(50, 100);
      ports[p].cpl_ready_pct = rnd_range(40, 100);
    end

    // Long rsp_ready holds
    for (int p = 0; p < 2; p++) begin
      if (rnd_range(0, 1) == 0) continue;
      ports[p].rsp_hold_length = rnd_range(100, 400);
      ports[p].rsp_hold_period = ports[p].rsp_hold_length + rnd_range(300, 900);
      $display("  random: fab%0d holds rsp_ready at 0 for %0d cycles of every %0d", p,
               ports[p].rsp_hold_length, ports[p].rsp_hold_period);
    end

    // Known contents first; one pair per collision set, so a set never fills
    for (int n = 0; n < pairs; n++)
      for (int k = 0; k < 6; k++) push_pair(k, pair_of(21, n), make_compressible());
    wait_idle(20000, "random setup");

    toggling = 1'b1;
    fork
      toggle_holds(0, 5, 53);
    join_none
    for (int n = 0; n < 1500; n++) begin
      k = rnd_range(0, 5);
      index = rnd_range(0, pairs - 1);
      case (rnd_range(0, 11))
        0, 1: push_pair(k, pair_of(21, index), make_compressible());
        2: push_pair(k, pair_of(21, index), make_pair(KIND_PLAIN));
        3: begin
          data = make_pair(KIND_PLAIN);
          data[511:480]  = even_marker;
          data[1023:992] = odd_marker;
          push_pair(k, pair_of(21, index), data);
        end
        4: void'(push_write(k, line_of(21, index, rnd_range(0, 1)), with_tail(rnd_line(), rnd_range(0, 1) ? even_marker : odd_marker)));
        5, 6: void'(push_write(k, line_of(21, index, rnd_range(0, 1)), golden(k, line_of(21, index, 1'b0)) + 512'(rnd_range(0, 100))));
        7: push_chan3(rnd_range(0, 1), rnd_range(0, 1));
        default: void'(push_read(k, line_of(21, index, rnd_range(0, 1))));
      endcase
      if (rnd_range(0, 9) == 0) clocks(rnd_range(1, 30));
    end
    wait_idle(40000, "random traffic");
    toggling = 1'b0;
    clocks(60);
    for (int n = 0; n < pairs; n++)
      for (int k = 0; k < 6; k++) push_pair_reads(k, pair_of(21, n));
    wait_idle(20000, "random read-back");
    $display("  random: %0d writes completed, %0d partner lines checked, %0d dropped for a write outstanding",
             ports[0].completed_writes + ports[1].completed_writes,
             ports[0].partners_taken + ports[1].partners_taken,
             ports[0].partners_dropped + ports[1].partners_dropped);
  endtask

  // ==========================================================================
  // Main sequence and watchdog
  // ==========================================================================
  // Each test runs in its own process, which keeps the generated code of each one small
  typedef enum int {
    RUN_NONE,
    RUN_WORKLOAD,
    RUN_LATENCY,
    RUN_ENCODINGS,
    RUN_MERGE,
    RUN_COLLISION,
    RUN_REPLAY,
    RUN_HAZARDS,
    RUN_RESETS,
    RUN_AHB,
    RUN_CREDITS,
    RUN_RANDOM
  } run_t;

  run_t selected = RUN_NONE;
  bit   finished = 1'b0;

  initial begin
    build();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed_value)) seed_value = 1;
    seed(seed_value);
    $display("lcu_top_tb: test %s, seed %0d, clk period %0.3f ns", test_name, seed_value, period_ns);

    case (test_name)
      "workload":  begin watchdog_cycles = 80000;  selected = RUN_WORKLOAD; end
      "latency":   begin watchdog_cycles = 20000;  selected = RUN_LATENCY; end
      "encodings": begin watchdog_cycles = 40000;  selected = RUN_ENCODINGS; end
      "merge":     begin watchdog_cycles = 60000;  selected = RUN_MERGE; end
      "collision": begin watchdog_cycles = 60000;  selected = RUN_COLLISION; end
      "replay":    begin watchdog_cycles = 40000;  selected = RUN_REPLAY; end
      "hazards":   begin watchdog_cycles = 80000;  selected = RUN_HAZARDS; end
      "resets":    begin watchdog_cycles = 60000;  selected = RUN_RESETS; end
      "ahb":       begin watchdog_cycles = 60000;  selected = RUN_AHB; end
      "credits":   begin watchdog_cycles = 80000;  selected = RUN_CREDITS; end
      "random":    begin watchdog_cycles = 120000; selected = RUN_RANDOM; end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait (finished);
    wait_idle(5000, "end of test");
    $display("  rule 2: %0d write commands checked against the reads in flight at the links", rule2_writes_checked);
    $display("BENCH PASS");
    $finish;
  end

  initial begin wait (selected == RUN_WORKLOAD);  test_workload();  finished = 1'b1; end
  initial begin wait (selected == RUN_LATENCY);   test_latency();   finished = 1'b1; end
  initial begin wait (selected == RUN_ENCODINGS); test_encodings(); finished = 1'b1; end
  initial begin wait (selected == RUN_MERGE);     test_merge();     finished = 1'b1; end
  initial begin wait (selected == RUN_COLLISION); test_collision(); finished = 1'b1; end
  initial begin wait (selected == RUN_REPLAY);    test_replay();    finished = 1'b1; end
  initial begin wait (selected == RUN_HAZARDS);   test_hazards();   finished = 1'b1; end
  initial begin wait (selected == RUN_RESETS);    test_resets();    finished = 1'b1; end
  initial begin wait (selected == RUN_AHB);       test_ahb();       finished = 1'b1; end
  initial begin wait (selected == RUN_CREDITS);   test_credits();   finished = 1'b1; end
  initial begin wait (selected == RUN_RANDOM);    test_random();    finished = 1'b1; end

  initial begin
    #1;
    #(real'(watchdog_cycles) * period_ns);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
  end

endmodule
