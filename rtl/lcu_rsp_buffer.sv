// ============================================================================
// lcu_rsp_buffer.sv
// Two response lines and message queue of a partition
// ============================================================================

module lcu_rsp_buffer (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                rsp_valid,
  input  logic                rsp_write,
  input  logic [7:0]          rsp_id,
  input  logic                rsp_partner,
  input  logic                rsp_error,
  input  logic [127:0]        rsp_data,
  input  logic                rsp_last,
  output logic                rsp_credit,
  input  logic                req_credit,

  output logic                head_valid,
  output logic                head_write,
  output logic [7:0]          head_id,
  output logic                head_partner,
  output logic                head_error,
  output logic [1:0]          head_line,
  output logic [1:0][511:0]   line_data,
  input  logic                head_take
);

  // Eight credits allow at most eight messages and two lines at a time.
  localparam int DEPTH = 8;

  typedef struct packed {
    logic       write;
    logic [7:0] id;
    logic       partner;
    logic       error;
  } message_t;

  // ==========================================================================
  // State
  // ==========================================================================
  message_t     queue [DEPTH];
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [3:0]   count;

  logic [1:0][511:0] slot;
  logic [1:0]   complete;
  logic         fill_slot;
  logic         drain_slot;
  logic         in_line;
  logic [1:0]   in_beat;

  logic [3:0]   pending;
  logic         link_up;

  message_t     head;
  message_t     following;
  logic         filled;
  message_t     arriving;
  logic         header_beat;
  logic         line_beat;
  logic [1:0]   beat_index;
  logic         take_line;
  logic [3:0]   returned;

  // ==========================================================================
  // Arrival
  // ==========================================================================
  assign header_beat = rsp_valid && !in_line;
  assign line_beat   = rsp_valid && (in_line || !rsp_write);
  assign beat_index  = in_line ? in_beat : 2'd0;

  assign arriving.write   = rsp_write;
  assign arriving.id      = rsp_id;
  assign arriving.partner = rsp_partner;
  assign arriving.error   = rsp_error;

  always_ff @(posedge clk) begin
    if (header_beat) begin
      queue[write_pointer] <= arriving;
    end
  end

  // Beats land in their quarter of the line being filled
  for (genvar q = 0; q < 4; q++) begin : g_quarter
    always_ff @(posedge clk) begin
      if (line_beat && (beat_index == q) && !fill_slot) begin
        slot[0][128*q +: 128] <= rsp_data;
      end
      if (line_beat && (beat_index == q) && fill_slot) begin
        slot[1][128*q +: 128] <= rsp_data;
      end
    end
  end

  // ==========================================================================
  // Head of queue
  // ==========================================================================
  // The head entry has its own register so that the 512-bit line select
  // does not wait for the queue read mux. The take only enables its load,
  // which keeps the fabric ready input short.
  assign following = (count == 4'd1) ? arriving : queue[read_pointer + 3'd1];

  always_ff @(posedge clk) begin
    if (head_take || !filled) begin
      head <= filled ? following : arriving;
    end
  end

  assign head_valid   = filled && (head.write || complete[drain_slot]);
  assign head_write   = head.write;
  assign head_id      = head.id;
  assign head_partner = head.partner;
  assign head_error   = head.error;
  assign take_line    = head_take && !head.write;

  // One-hot line select, zero for a completion
  assign head_line[0] = !head.write && !drain_slot;
  assign head_line[1] = !head.write && drain_slot;
  assign line_data[0] = slot[0];
  assign line_data[1] = slot[1];

  // ==========================================================================
  // Control
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      count         <= 4'd0;
      filled        <= 1'b0;
      complete      <= 2'b00;
      fill_slot     <= 1'b0;
      drain_slot    <= 1'b0;
      in_line       <= 1'b0;
      in_beat       <= 2'd0;
    end else begin
      if (header_beat) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (head_take) begin
        read_pointer <= read_pointer + 3'd1;
      end
      if (header_beat && !head_take) begin
        count  <= count + 4'd1;
        filled <= 1'b1;
      end
      if (!header_beat && head_take) begin
        count  <= count - 4'd1;
        filled <= count != 4'd1;
      end

      if (line_beat) begin
        in_line <= !rsp_last;
        in_beat <= beat_index + 2'd1;
      end
      if (line_beat && rsp_last) begin
        complete[fill_slot] <= 1'b1;
        fill_slot           <= !fill_slot;
      end
      if (take_line) begin
        complete[drain_slot] <= 1'b0;
        drain_slot           <= !drain_slot;
      end
    end
  end

  // ==========================================================================
  // Credit return
  // ==========================================================================
  // The counter starts at eight, so the initial credits leave like returned
  // ones, but only after the partition's first request credit. The partition
  // synchronizes rst_n on its own and may leave reset a cycle later, so an
  // earlier pulse could be lost. Both results of a take are formed ahead and
  // the take only selects, which keeps the fabric ready input off the adder.
  logic [3:0] pending_kept;
  logic [3:0] pending_taken;
  logic       credit_kept;
  logic       credit_taken;
  logic       spend;

  assign returned      = head.write ? 4'd1 : 4'd4;
  assign spend         = link_up && pending != 4'd0;
  assign pending_kept  = pending - 4'(spend);
  assign pending_taken = pending + returned - 4'(link_up);
  assign credit_kept   = spend;
  assign credit_taken  = link_up;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending    <= 4'd8;
      rsp_credit <= 1'b0;
      link_up    <= 1'b0;
    end else begin
      pending    <= head_take ? pending_taken : pending_kept;
      rsp_credit <= head_take ? credit_taken : credit_kept;
      link_up    <= link_up || req_credit;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
`ifndef SYNTHESIS
  // Registers hold the simulator's start values until the first reset, so the checks start after it.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) if (!rst_n) checks_on <= 1'b1;

  head_copy     : assert property (@(posedge clk) disable iff (!rst_n || !checks_on) filled |-> (head == queue[read_pointer]));
  queue_room    : assert property (@(posedge clk) disable iff (!rst_n || !checks_on) header_beat |-> (count != 4'd8) || head_take);
  slot_free     : assert property (@(posedge clk) disable iff (!rst_n || !checks_on) (header_beat && !rsp_write) |-> !complete[fill_slot]);
  take_valid    : assert property (@(posedge clk) disable iff (!rst_n || !checks_on) head_take |-> head_valid);
  credit_bound  : assert property (@(posedge clk) disable iff (!rst_n || !checks_on) pending <= 4'd8);
`endif

endmodule
