// ============================================================================
// lcu_link_out.sv
// Scheduler command and write-data output link
// ============================================================================

module lcu_link_out (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cmd_credit_pulse,
  input  logic         wr_credit_pulse,
  input  logic [1:0]   cmd_take,
  input  logic [3:0]   wr_take,
  input  logic [1:0]   cmd_refund,
  input  logic [3:0]   wr_refund,
  output logic [5:0]   cmd_avail,
  output logic [5:0]   wr_avail,

  input  logic         cmd_valid,
  input  logic         cmd_write,
  input  logic [39:6]  cmd_addr,
  input  logic [4:0]   cmd_tag,
  input  logic         wr_valid,
  input  logic [127:0] wr_data,
  input  logic         wr_last,

  output logic         sch_cmd_valid,
  output logic         sch_cmd_write,
  output logic [39:6]  sch_cmd_addr,
  output logic [4:0]   sch_cmd_tag,
  output logic         sch_wr_valid,
  output logic [127:0] sch_wr_data,
  output logic         sch_wr_last
);

  // ==========================================================================
  // Credit counters
  // ==========================================================================
  // The takes arrive late, so every possible result is formed beforehand and
  // the take only selects one. Write takes are whole lines (0, 4 or 8).
  logic [6:0] cmd_base;
  logic [6:0] wr_base;
  logic [5:0] cmd_next [3];
  logic [5:0] wr_next [3];

  function automatic logic [5:0] saturate(input logic [6:0] value);
    return value[6] ? 6'd63 : value[5:0];
  endfunction

  assign cmd_base = 7'(cmd_avail) + 7'(cmd_credit_pulse) + 7'(cmd_refund);
  assign wr_base  = 7'(wr_avail) + 7'(wr_credit_pulse) + 7'(wr_refund);

  for (genvar k = 0; k < 3; k++) begin : g_next
    assign cmd_next[k] = saturate(cmd_base - 7'(k));
    assign wr_next[k]  = saturate(wr_base - 7'(4 * k));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_avail <= '0;
      wr_avail  <= '0;
    end else begin
      cmd_avail <= cmd_take[1] ? cmd_next[2] : (cmd_take[0] ? cmd_next[1] : cmd_next[0]);
      wr_avail  <= wr_take[3] ? wr_next[2] : (wr_take[2] ? wr_next[1] : wr_next[0]);
    end
  end

  // ==========================================================================
  // Output registers
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sch_cmd_valid <= 1'b0;
      sch_wr_valid  <= 1'b0;
    end else begin
      sch_cmd_valid <= cmd_valid;
      sch_wr_valid  <= wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sch_cmd_write <= 1'b0;
      sch_cmd_addr  <= '0;
      sch_cmd_tag   <= '0;
      sch_wr_last   <= 1'b0;
    end else begin
      if (cmd_valid) begin
        sch_cmd_write <= cmd_write;
        sch_cmd_addr  <= cmd_addr;
        sch_cmd_tag   <= cmd_tag;
      end
      if (wr_valid) begin
        sch_wr_last <= wr_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wr_valid) begin
      sch_wr_data <= wr_data;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
`ifndef SYNTHESIS
  // Registers hold the simulator's start values until the first reset, so the checks start after it.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) if (!rst_n) checks_on <= 1'b1;

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) 7'(cmd_take) <= 7'(cmd_avail) + 7'(cmd_refund));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) 7'(wr_take) <= 7'(wr_avail) + 7'(wr_refund));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) cmd_take != 2'd3);
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) wr_take == 4'd0 || wr_take == 4'd4 || wr_take == 4'd8);
`endif

endmodule
