// ============================================================================
// lcu_link_in.sv
// Request FIFO and scheduler input registers
// ============================================================================

module lcu_link_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         credit_enable,

  input  logic         req_valid,
  input  logic         req_write,
  input  logic [39:6]  req_addr,
  input  logic [7:0]   req_id,
  input  logic [127:0] req_data,
  input  logic         req_last,
  output logic         req_credit,

  output logic         head_valid,
  output logic         head_write,
  output logic [39:6]  head_addr,
  output logic [7:0]   head_id,
  input  logic         head_pop,
  output logic         beat_valid,
  output logic [127:0] beat_data,
  input  logic         beat_pop,

  input  logic         sch_rd_valid,
  input  logic [127:0] sch_rd_data,
  input  logic [4:0]   sch_rd_tag,
  input  logic         sch_rd_last,
  output logic         sch_rd_credit,
  output logic         rd_valid,
  output logic [127:0] rd_data,
  output logic [4:0]   rd_tag,
  output logic         rd_last,
  input  logic         rd_release,

  input  logic         rsp_credit,
  input  logic         sch_cmd_credit,
  input  logic         sch_wr_credit,
  output logic         rsp_credit_pulse,
  output logic         cmd_credit_pulse,
  output logic         wr_credit_pulse
);

  // ==========================================================================
  // Input registers
  // ==========================================================================
  logic         in_valid;
  logic         in_write;
  logic [39:6]  in_addr;
  logic [7:0]   in_id;
  logic [127:0] in_data;
  logic         in_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid         <= 1'b0;
      rd_valid         <= 1'b0;
      rsp_credit_pulse <= 1'b0;
      cmd_credit_pulse <= 1'b0;
      wr_credit_pulse  <= 1'b0;
    end else begin
      in_valid         <= req_valid;
      rd_valid         <= sch_rd_valid;
      rsp_credit_pulse <= rsp_credit;
      cmd_credit_pulse <= sch_cmd_credit;
      wr_credit_pulse  <= sch_wr_credit;
    end
  end

  always_ff @(posedge clk) begin
    in_write <= req_write;
    in_addr  <= req_addr;
    in_id    <= req_id;
    in_data  <= req_data;
    in_last  <= req_last;
    rd_data  <= sch_rd_data;
    rd_tag   <= sch_rd_tag;
    rd_last  <= sch_rd_last;
  end

  // ==========================================================================
  // Message framing
  // ==========================================================================
  logic in_body;
  logic head_push;
  logic data_push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_body <= 1'b0;
    end else if (in_valid) begin
      in_body <= !in_last;
    end
  end

  assign head_push = in_valid && !in_body;
  assign data_push = in_valid && (in_body || in_write);

  // ==========================================================================
  // Header FIFO
  // ==========================================================================
  logic [39:6] head_addr_mem [8];
  logic [7:0]  head_id_mem [8];
  logic [7:0]  head_write_mem;
  logic [2:0]  head_wr_ptr;
  logic [2:0]  head_rd_ptr;
  logic [3:0]  head_count;
  logic [3:0]  head_count_up;
  logic [3:0]  head_count_down;

  // pops arrive late and only select
  assign head_count_up   = head_count + 4'(head_push);
  assign head_count_down = head_count_up - 4'd1;

  always_ff @(posedge clk) begin
    if (head_push) begin
      head_addr_mem[head_wr_ptr]  <= in_addr;
      head_id_mem[head_wr_ptr]    <= in_id;
      head_write_mem[head_wr_ptr] <= in_write;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_wr_ptr <= '0;
      head_rd_ptr <= '0;
      head_count  <= '0;
    end else begin
      if (head_push) begin
        head_wr_ptr <= head_wr_ptr + 3'd1;
      end
      if (head_pop) begin
        head_rd_ptr <= head_rd_ptr + 3'd1;
      end
      head_count <= head_pop ? head_count_down : head_count_up;
    end
  end

  assign head_valid = head_count != 4'd0;
  assign head_write = head_write_mem[head_rd_ptr];
  assign head_addr  = head_addr_mem[head_rd_ptr];
  assign head_id    = head_id_mem[head_rd_ptr];

  // ==========================================================================
  // Write data FIFO
  // ==========================================================================
  logic [127:0] data_mem [8];
  logic [2:0]   data_wr_ptr;
  logic [2:0]   data_rd_ptr;
  logic [3:0]   data_count;
  logic [3:0]   data_count_up;
  logic [3:0]   data_count_down;

  assign data_count_up   = data_count + 4'(data_push);
  assign data_count_down = data_count_up - 4'd1;

  always_ff @(posedge clk) begin
    if (data_push) begin
      data_mem[data_wr_ptr] <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_wr_ptr <= '0;
      data_rd_ptr <= '0;
      data_count  <= '0;
    end else begin
      if (data_push) begin
        data_wr_ptr <= data_wr_ptr + 3'd1;
      end
      if (beat_pop) begin
        data_rd_ptr <= data_rd_ptr + 3'd1;
      end
      data_count <= beat_pop ? data_count_down : data_count_up;
    end
  end

  assign beat_valid = data_count != 4'd0;
  assign beat_data  = data_mem[data_rd_ptr];

  // ==========================================================================
  // Credit return
  // ==========================================================================
  // A read frees its beat when its header leaves; a write frees one beat per
  // data pop.
  logic       announced;
  logic       announce;
  logic [4:0] req_owed;
  logic [4:0] rd_owed;
  logic [4:0] req_base;
  logic [4:0] rd_base;
  logic [4:0] req_due [3];
  logic [4:0] rd_due [2];
  logic [4:0] req_left [3];
  logic [4:0] rd_left [2];
  logic [1:0] req_pops;
  logic       read_pop;

  assign announce = credit_enable && !announced;
  assign req_base = req_owed + (announce ? 5'd8 : 5'd0);
  assign rd_base  = rd_owed + (announce ? 5'd16 : 5'd0);

  // every count the pops can give, selected by the late pops
  for (genvar k = 0; k < 3; k++) begin : g_req_due
    assign req_due[k]  = req_base + 5'(k);
    assign req_left[k] = req_due[k] - 5'(req_due[k] != 5'd0);
  end

  for (genvar k = 0; k < 2; k++) begin : g_rd_due
    assign rd_due[k]  = rd_base + 5'(4 * k);
    assign rd_left[k] = rd_due[k] - 5'(rd_due[k] != 5'd0);
  end

  assign read_pop = head_pop && !head_write;
  assign req_pops = 2'(read_pop) + 2'(beat_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      announced     <= 1'b0;
      req_owed      <= '0;
      rd_owed       <= '0;
      req_credit    <= 1'b0;
      sch_rd_credit <= 1'b0;
    end else begin
      if (announce) begin
        announced <= 1'b1;
      end
      req_owed      <= req_left[req_pops];
      rd_owed       <= rd_left[rd_release];
      req_credit    <= req_due[req_pops] != 5'd0;
      sch_rd_credit <= rd_due[rd_release] != 5'd0;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
`ifndef SYNTHESIS
  // Registers hold the simulator's start values until the first reset, so the checks start after it.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) if (!rst_n) checks_on <= 1'b1;

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(head_push) || (head_count != 4'd8));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(data_push) || (data_count != 4'd8 || beat_pop));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(beat_pop) || (beat_valid));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(head_pop) || (head_valid));
`endif

endmodule
