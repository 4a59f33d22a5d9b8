// ============================================================================
// lcu_rsp_buffer.sv
// Two read-data lines of a partition
// ============================================================================

module lcu_rsp_buffer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         rsp_valid,
  input  logic [7:0]   rsp_id,
  input  logic         rsp_partner,
  input  logic         rsp_error,
  input  logic [127:0] rsp_data,
  input  logic         rsp_last,
  output logic         rsp_credit,
  input  logic         wreq_credit,

  output logic         head_full,
  output logic         head_soon,
  output logic [7:0]   head_id,
  output logic         head_partner,
  output logic         head_error,
  output logic [511:0] head_data,
  input  logic         head_take,

  input  logic         partner_out,
  output logic         partner_clear
);

  // ==========================================================================
  // State
  // ==========================================================================
  // The head line sits in a fixed register, so the port selects it without a
  // pointer. The back line takes a line that arrives while the head is in
  // use and moves to the head once the head is free and the back is whole.
  logic [511:0] back_data;
  logic [7:0]   back_id;
  logic         back_partner;
  logic         back_error;
  logic         back_full;

  logic         in_line;
  logic [1:0]   in_beat;
  logic         to_back;

  logic         header_beat;
  logic         target_back;
  logic [1:0]   beat_index;
  logic         copy;
  logic         head_beat;
  logic         back_beat;

  assign header_beat = rsp_valid && !in_line;
  assign target_back = in_line ? to_back : (head_full || back_full);
  assign beat_index  = in_line ? in_beat : 2'd0;
  assign copy        = !head_full && back_full;
  assign head_beat   = rsp_valid && !target_back;
  assign back_beat   = rsp_valid && target_back;

  // ==========================================================================
  // Line registers
  // ==========================================================================
  // A copy and a beat into the head never meet, because the head takes beats
  // only while the back is empty. A quarter is loaded in every cycle in which
  // it is the next one that its line expects, with or without a beat, so its
  // load enable comes from local registers and not from the partition's late
  // valid (run 33: the far partitions' valid reached these enables 47 ps
  // late). A cycle without a beat leaves the line's state as it is, and the
  // beat that follows loads the quarter again; a line is offered only whole.
  logic head_open;
  logic back_open;

  assign head_open = !target_back;
  assign back_open = target_back && (!back_full || copy);

  for (genvar q = 0; q < 4; q++) begin : g_quarter
    always_ff @(posedge clk) begin
      if (copy) begin
        head_data[128*q +: 128] <= back_data[128*q +: 128];
      end else if (head_open && beat_index == q) begin
        head_data[128*q +: 128] <= rsp_data;
      end
      if (back_open && beat_index == q) begin
        back_data[128*q +: 128] <= rsp_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (copy) begin
      head_id      <= back_id;
      head_partner <= back_partner;
      head_error   <= back_error;
    end else if (header_beat && !target_back) begin
      head_id      <= rsp_id;
      head_partner <= rsp_partner;
      head_error   <= rsp_error;
    end
    if (header_beat && target_back) begin
      back_id      <= rsp_id;
      back_partner <= rsp_partner;
      back_error   <= rsp_error;
    end
  end

  // ==========================================================================
  // Control
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_full <= 1'b0;
      back_full <= 1'b0;
      in_line   <= 1'b0;
      in_beat   <= 2'd0;
      to_back   <= 1'b0;
    end else begin
      if (head_take) begin
        head_full <= 1'b0;
      end else if (copy || (head_beat && rsp_last)) begin
        head_full <= 1'b1;
      end
      back_full <= (back_full && !copy) || (back_beat && rsp_last);

      if (rsp_valid) begin
        in_line <= !rsp_last;
        in_beat <= beat_index + 2'd1;
      end
      if (header_beat) begin
        to_back <= target_back;
      end
    end
  end

  // The port decides its grant a cycle ahead. A head with three beats in is
  // offered on the guess that the last beat arrives now. A late beat only
  // costs the port that cycle, because it takes a head only when it is whole.
  assign head_soon = head_full || copy || (in_line && !to_back && in_beat == 2'd3);

  // ==========================================================================
  // Partner lines held
  // ==========================================================================
  // A partner line counts from its first beat until the fabric takes it from
  // the port register.
  logic [2:0] partner_lines;
  logic [2:0] partner_kept;
  logic [2:0] partner_left;

  // The fabric's take comes late, so it only selects
  assign partner_kept = partner_lines + 3'(header_beat && rsp_partner);
  assign partner_left = partner_kept - 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partner_lines <= '0;
    end else begin
      partner_lines <= partner_out ? partner_left : partner_kept;
    end
  end

  assign partner_clear = partner_lines == 3'd0;

  // ==========================================================================
  // Credit return
  // ==========================================================================
  // The counter starts at eight, so the initial credits leave like returned
  // ones, but only after the partition's first write credit. The partition
  // synchronizes rst_n on its own and may leave reset a cycle later, so an
  // earlier pulse could be lost. Both results of a take are formed ahead and
  // the take only selects, which keeps the fabric ready input off the adder.
  logic [3:0] pending;
  logic       link_up;
  logic [3:0] pending_kept;
  logic [3:0] pending_taken;
  logic       spend;

  assign spend         = link_up && pending != 4'd0;
  assign pending_kept  = pending - 4'(spend);
  assign pending_taken = pending + 4'd4 - 4'(link_up);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending    <= 4'd8;
      rsp_credit <= 1'b0;
      link_up    <= 1'b0;
    end else begin
      pending    <= head_take ? pending_taken : pending_kept;
      rsp_credit <= head_take ? link_up : spend;
      link_up    <= link_up || wreq_credit;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
`ifndef SYNTHESIS
  // Registers hold the simulator's start values until the first reset, so the checks start after it.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) if (!rst_n) checks_on <= 1'b1;

  line_room     : assert property (@(posedge clk) disable iff (!rst_n || !checks_on) header_beat |-> !(head_full && back_full));
  take_whole    : assert property (@(posedge clk) disable iff (!rst_n || !checks_on) head_take |-> head_full);
  copy_alone    : assert property (@(posedge clk) disable iff (!rst_n || !checks_on) copy |-> !head_beat);
  back_free     : assert property (@(posedge clk) disable iff (!rst_n || !checks_on) back_open |-> !back_full || copy);
  head_free     : assert property (@(posedge clk) disable iff (!rst_n || !checks_on) head_open |-> !head_full);
  back_taken    : assert property (@(posedge clk) disable iff (!rst_n || !checks_on) back_beat |-> back_open);
  credit_bound  : assert property (@(posedge clk) disable iff (!rst_n || !checks_on) pending <= 4'd8);
  partner_bound : assert property (@(posedge clk) disable iff (!rst_n || !checks_on) partner_lines <= 3'd3);
`endif

endmodule
