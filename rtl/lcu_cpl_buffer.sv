// ============================================================================
// lcu_cpl_buffer.sv
// Four completion entries of a partition
// ============================================================================

module lcu_cpl_buffer (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       cpl_valid,
  input  logic [7:0] cpl_id,
  input  logic       cpl_error,
  output logic       cpl_credit,
  input  logic       wreq_credit,

  output logic       head_valid,
  output logic [7:0] head_id,
  output logic       head_error,
  input  logic       head_take
);

  localparam int DEPTH = 4;

  // ==========================================================================
  // Entries
  // ==========================================================================
  logic [8:0] entry [DEPTH];
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] count;
  logic [2:0] count_up;
  logic [2:0] count_down;

  // The fabric's take and the partition's valid both come late, so the
  // count's outcomes are formed ahead and the two only select.
  assign count_up   = count + 3'd1;
  assign count_down = count - 3'd1;

  always_ff @(posedge clk) begin
    if (cpl_valid) begin
      entry[write_pointer] <= {cpl_error, cpl_id};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      write_pointer <= write_pointer + 2'(cpl_valid);
      read_pointer  <= read_pointer + 2'(head_take);
      case ({cpl_valid, head_take})
        2'b10:   count <= count_up;
        2'b01:   count <= count_down;
        default: count <= count;
      endcase
    end
  end

  assign head_valid = count != 3'd0;
  assign head_id    = entry[read_pointer][7:0];
  assign head_error = entry[read_pointer][8];

  // ==========================================================================
  // Credit return
  // ==========================================================================
  // The initial credits leave like returned ones, after the partition's first
  // write credit, as for the read data.
  logic [2:0] pending;
  logic       link_up;
  logic       spend;
  logic [2:0] pending_kept;
  logic [2:0] pending_taken;

  assign spend         = link_up && pending != 3'd0;
  assign pending_kept  = pending - 3'(spend);
  assign pending_taken = pending + 3'd1 - 3'(link_up);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending    <= 3'(DEPTH);
      cpl_credit <= 1'b0;
      link_up    <= 1'b0;
    end else begin
      pending    <= head_take ? pending_taken : pending_kept;
      cpl_credit <= head_take ? link_up : spend;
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

  entry_room    : assert property (@(posedge clk) disable iff (!rst_n || !checks_on) cpl_valid |-> (count != 3'(DEPTH)) || head_take);
  take_valid    : assert property (@(posedge clk) disable iff (!rst_n || !checks_on) head_take |-> head_valid);
  credit_bound  : assert property (@(posedge clk) disable iff (!rst_n || !checks_on) pending <= 3'(DEPTH));
`endif

endmodule
