// ============================================================================
// lcu_fab_port.sv
// Fabric port steering to three partitions
// ============================================================================

module lcu_fab_port (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               fab_req_valid,
  output logic               fab_req_ready,
  input  logic               fab_req_write,
  input  logic [1:0]         fab_req_chan,
  input  logic [39:6]        fab_req_addr,
  input  logic [7:0]         fab_req_id,
  input  logic [511:0]       fab_req_data,

  output logic               fab_rsp_valid,
  input  logic               fab_rsp_ready,
  output logic               fab_rsp_write,
  output logic [7:0]         fab_rsp_id,
  output logic               fab_rsp_partner,
  output logic               fab_rsp_error,
  output logic [511:0]       fab_rsp_data,

  output logic [2:0]         req_valid,
  output logic [2:0]         req_write,
  output logic [2:0][39:6]   req_addr,
  output logic [2:0][7:0]    req_id,
  output logic [2:0][127:0]  req_data,
  output logic [2:0]         req_last,
  input  logic [2:0]         req_credit,

  input  logic [2:0]         rsp_valid,
  input  logic [2:0]         rsp_write,
  input  logic [2:0][7:0]    rsp_id,
  input  logic [2:0]         rsp_partner,
  input  logic [2:0]         rsp_error,
  input  logic [2:0][127:0]  rsp_data,
  input  logic [2:0]         rsp_last,
  output logic [2:0]         rsp_credit
);

  // ==========================================================================
  // Request register
  // ==========================================================================
  logic         held_valid;
  logic         held_write;
  logic [1:0]   held_chan;
  logic [39:6]  held_addr;
  logic [7:0]   held_id;
  logic [511:0] held_data;

  logic         accept;
  logic         drain;
  logic         held_valid_next;
  logic [1:0]   chan_next;
  logic         target_ready;
  logic         target_ready_next;

  logic [2:0]   buffer_load;
  logic [2:0]   buffer_ready;
  logic [2:0]   buffer_ready_next;
  logic [2:0]   announced;

  logic         error_valid;
  logic         error_write;
  logic [7:0]   error_id;
  logic         error_load;
  logic         error_ready;
  logic         error_ready_next;

  logic ready_state;

  assign accept = fab_req_valid && fab_req_ready;

  always_ff @(posedge clk) begin
    if (accept) begin
      held_write <= fab_req_write;
      held_chan  <= fab_req_chan;
      held_addr  <= fab_req_addr;
      held_id    <= fab_req_id;
      held_data  <= fab_req_data;
    end
  end

  // ==========================================================================
  // Steering
  // ==========================================================================
  assign error_ready  = !error_valid;
  assign target_ready = (held_chan == 2'd3) ? error_ready : buffer_ready[held_chan];
  assign drain        = held_valid && target_ready;
  assign error_load   = drain && (held_chan == 2'd3);

  for (genvar i = 0; i < 3; i++) begin : g_load
    assign buffer_load[i] = drain && (held_chan == i);
  end

  // Ready is a register, so it is raised only when the request taken in this
  // cycle is known to leave the register in the next one. The error slot is
  // judged without its pending take to keep the response ready input short.
  assign held_valid_next   = accept || (held_valid && !drain);
  assign chan_next         = accept ? fab_req_chan : held_chan;
  assign error_ready_next  = !(error_valid || error_load);
  assign target_ready_next = (chan_next == 2'd3) ? error_ready_next : buffer_ready_next[chan_next];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid  <= 1'b0;
      ready_state <= 1'b0;
    end else begin
      held_valid  <= held_valid_next;
      ready_state <= (&announced) && (!held_valid_next || target_ready_next);
    end
  end

  // The synchronized reset falls as soon as rst_n does, so ready is masked
  // with it. Without the mask a request would be taken at the first edge in
  // reset, before the register clears.
  assign fab_req_ready = ready_state && rst_n;

  // ==========================================================================
  // Partition links
  // ==========================================================================
  logic [2:0]         head_valid;
  logic [2:0]         head_write;
  logic [2:0][7:0]    head_id;
  logic [2:0]         head_partner;
  logic [2:0]         head_error;
  logic [2:0][1:0]         head_line;
  logic [2:0][1:0][511:0]  line_data;
  logic [3:0]         take;

  for (genvar i = 0; i < 3; i++) begin : g_link
    lcu_req_buffer u_req_buffer (
      .clk             (clk),
      .rst_n           (rst_n),
      .load_valid      (buffer_load[i]),
      .load_write      (held_write),
      .load_addr       (held_addr),
      .load_id         (held_id),
      .load_data       (held_data),
      .load_ready      (buffer_ready[i]),
      .load_ready_next (buffer_ready_next[i]),
      .announced       (announced[i]),
      .req_valid       (req_valid[i]),
      .req_write       (req_write[i]),
      .req_addr        (req_addr[i]),
      .req_id          (req_id[i]),
      .req_data        (req_data[i]),
      .req_last        (req_last[i]),
      .req_credit      (req_credit[i])
    );

    lcu_rsp_buffer u_rsp_buffer (
      .clk          (clk),
      .rst_n        (rst_n),
      .rsp_valid    (rsp_valid[i]),
      .rsp_write    (rsp_write[i]),
      .rsp_id       (rsp_id[i]),
      .rsp_partner  (rsp_partner[i]),
      .rsp_error    (rsp_error[i]),
      .rsp_data     (rsp_data[i]),
      .rsp_last     (rsp_last[i]),
      .rsp_credit   (rsp_credit[i]),
      .req_credit   (req_credit[i]),
      .head_valid   (head_valid[i]),
      .head_write   (head_write[i]),
      .head_id      (head_id[i]),
      .head_partner (head_partner[i]),
      .head_error   (head_error[i]),
      .head_line    (head_line[i]),
      .line_data    (line_data[i]),
      .head_take    (take[i])
    );
  end

  // ==========================================================================
  // Error responses
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
    end else if (error_load) begin
      error_valid <= 1'b1;
    end else if (take[3]) begin
      error_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (error_load) begin
      error_write <= held_write;
      error_id    <= held_id;
    end
  end

  // ==========================================================================
  // Response arbitration
  // ==========================================================================
  logic [3:0] request;
  logic [3:0] grant;
  logic [1:0] last_grant;
  logic       advance;

  assign request = {error_valid, head_valid};
  assign advance = !fab_rsp_valid || fab_rsp_ready;
  assign take    = advance ? grant : 4'b0000;

  // Round robin, starting after the last grant
  function automatic logic [3:0] first_of(input logic [3:0] ordered);
    first_of[0] = ordered[0];
    first_of[1] = ordered[1] && !ordered[0];
    first_of[2] = ordered[2] && !(|ordered[1:0]);
    first_of[3] = ordered[3] && !(|ordered[2:0]);
  endfunction

  // Each order is fixed, so a grant is a shallow priority term and a 4:1 select
  logic [3:0] after_0;
  logic [3:0] after_1;
  logic [3:0] after_2;
  logic [3:0] after_3;

  assign after_0 = first_of({request[0], request[3:1]});
  assign after_1 = first_of({request[1:0], request[3:2]});
  assign after_2 = first_of({request[2:0], request[3]});
  assign after_3 = first_of(request);

  always_comb begin
    case (last_grant)
      2'd0    : grant = {after_0[2:0], after_0[3]};
      2'd1    : grant = {after_1[1:0], after_1[3:2]};
      2'd2    : grant = {after_2[0], after_2[3:1]};
      default : grant = after_3;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= 2'd3;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (take[i]) begin
          last_grant <= 2'(i);
        end
      end
    end
  end

  // ==========================================================================
  // Response register
  // ==========================================================================
  logic         next_write;
  logic [7:0]   next_id;
  logic         next_partner;
  logic         next_error;
  logic [511:0] next_data;

  always_comb begin
    next_write   = error_write;
    next_id      = error_id;
    next_partner = 1'b0;
    next_error   = 1'b1;
    for (int i = 0; i < 3; i++) begin
      if (grant[i]) begin
        next_write   = head_write[i];
        next_id      = head_id[i];
        next_partner = head_partner[i];
        next_error   = head_error[i];
      end
    end
  end

  // Flat six-way select keeps the 512-bit path at one AND-OR level
  always_comb begin
    next_data = '0;
    for (int i = 0; i < 3; i++) begin
      for (int s = 0; s < 2; s++) begin
        next_data = next_data | (line_data[i][s] & {512{grant[i] && head_line[i][s]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_rsp_valid <= 1'b0;
    end else if (advance) begin
      fab_rsp_valid <= |request;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_rsp_write   <= 1'b0;
      fab_rsp_id      <= 8'd0;
      fab_rsp_partner <= 1'b0;
      fab_rsp_error   <= 1'b0;
    end else if (advance && (|request)) begin
      fab_rsp_write   <= next_write;
      fab_rsp_id      <= next_id;
      fab_rsp_partner <= next_partner;
      fab_rsp_error   <= next_error;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && (|request)) begin
      fab_rsp_data <= next_data;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
`ifndef SYNTHESIS
  // Registers hold the simulator's start values until the first reset, so the checks start after it.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) if (!rst_n) checks_on <= 1'b1;

  no_overrun    : assert property (@(posedge clk) disable iff (!rst_n || !checks_on) (held_valid && !drain) |-> !accept);
  one_grant     : assert property (@(posedge clk) disable iff (!rst_n || !checks_on) $onehot0(grant));
  rsp_held      : assert property (@(posedge clk) disable iff (!rst_n || !checks_on) (fab_rsp_valid && !fab_rsp_ready) |=> $stable(fab_rsp_data) && fab_rsp_valid);
`endif

endmodule
