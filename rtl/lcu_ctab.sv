// ============================================================================
// lcu_ctab.sv
// Collision table lookup, update and reset sweep
// ============================================================================

module lcu_ctab (
  input  logic        clk,
  input  logic        rst_n,
  output logic        sweep_done,

  input  logic        op_valid,
  input  logic        op_write,
  input  logic [39:7] op_pair,
  input  logic        op_wr_even,
  input  logic        op_wr_odd,
  input  logic        op_ins_even,
  input  logic        op_ins_odd,

  output logic        res_valid,
  output logic        res_hit_even,
  output logic        res_hit_odd,
  output logic        res_full
);

  // ==========================================================================
  // Reset sweep
  // ==========================================================================
  logic [7:0] sweep_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_set  <= '0;
      sweep_done <= 1'b0;
    end else if (!sweep_done) begin
      sweep_set  <= sweep_set + 8'd1;
      sweep_done <= sweep_set == 8'd255;
    end
  end

  // ==========================================================================
  // Lookup stages
  // ==========================================================================
  // The SRAM sees only flops: a request is registered, the set is read in the
  // next cycle and the read data are matched straight from the macro.
  logic         s1_valid;
  logic         s1_write;
  logic [39:7]  s1_pair;
  logic [3:0]   s1_flags;
  logic         s2_valid;
  logic         s2_write;
  logic [39:7]  s2_pair;
  logic [3:0]   s2_flags;
  logic [127:0] s2_set;
  logic [127:0] ram_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      s1_valid <= op_valid;
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_write <= op_write;
    s1_pair  <= op_pair;
    s1_flags <= {op_ins_odd, op_ins_even, op_wr_odd, op_wr_even};
    s2_write <= s1_write;
    s2_pair  <= s1_pair;
    s2_flags <= s1_flags;
  end

  assign s2_set = ram_rdata;

  // ==========================================================================
  // Way match
  // ==========================================================================
  // Only the hit bits and the full flag are formed at the SRAM output. The
  // updated set is built from registered copies in the next stage.
  logic [24:0] tag;
  logic [3:0]  match_even;
  logic [3:0]  match_odd;
  logic [3:0]  way_valid;

  assign tag = s2_pair[39:15];

  for (genvar w = 0; w < 4; w++) begin : g_way
    logic same;

    assign way_valid[w]  = s2_set[32*w + 31];
    assign same          = way_valid[w] && s2_set[32*w +: 25] == tag;
    assign match_even[w] = same && !s2_set[32*w + 26];
    assign match_odd[w]  = same && s2_set[32*w + 26];
  end

  // A slot that is written and not entered drops its entry, which frees that
  // way for an insert of the other slot in the same update.
  logic        hit_even;
  logic        hit_odd;
  logic        need_even;
  logic        need_odd;
  logic        all_valid;
  logic        two_free;
  logic        full;

  assign hit_even  = |match_even;
  assign hit_odd   = |match_odd;
  assign need_even = s2_flags[2] && s2_flags[0] && !hit_even;
  assign need_odd  = s2_flags[3] && s2_flags[1] && !hit_odd;
  assign all_valid = &way_valid;
  assign two_free  = !(all_valid || way_valid == 4'b1110 || way_valid == 4'b1101 ||
                       way_valid == 4'b1011 || way_valid == 4'b0111);

  always_comb begin
    full = 1'b0;
    if (need_even && need_odd) begin
      full = !two_free;
    end else if (need_even) begin
      full = all_valid && !(s2_flags[1] && !s2_flags[3] && hit_odd);
    end else if (need_odd) begin
      full = all_valid && !(s2_flags[0] && !s2_flags[2] && hit_even);
    end
  end

  logic         res_write;
  logic [127:0] res_old;
  logic [24:0]  res_tag;
  logic [3:0]   res_flags;
  logic [3:0]   res_match_even;
  logic [3:0]   res_match_odd;
  logic [7:0]   res_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    res_write      <= s2_write;
    res_hit_even   <= hit_even;
    res_hit_odd    <= hit_odd;
    res_full       <= s2_write && full;
    res_old        <= s2_set;
    res_tag        <= tag;
    res_flags      <= s2_flags;
    res_match_even <= match_even;
    res_match_odd  <= match_odd;
    res_index      <= s2_pair[14:7];
  end

  // ==========================================================================
  // Update
  // ==========================================================================
  logic        write_even;
  logic        write_odd;
  logic        insert_even;
  logic        insert_odd;
  logic        remove_even;
  logic        remove_odd;
  logic        add_even;
  logic        add_odd;
  logic [3:0]  keep;
  logic [3:0]  free;
  logic [1:0]  first_free;
  logic [1:0]  second_free;
  logic [1:0]  odd_way;
  logic [127:0] new_set;

  assign write_even  = res_flags[0];
  assign write_odd   = res_flags[1];
  assign insert_even = res_flags[2] && write_even;
  assign insert_odd  = res_flags[3] && write_odd;
  assign remove_even = write_even && !insert_even;
  assign remove_odd  = write_odd && !insert_odd;
  assign add_even    = insert_even && !(|res_match_even);
  assign add_odd     = insert_odd && !(|res_match_odd);

  for (genvar w = 0; w < 4; w++) begin : g_keep
    assign keep[w] = res_old[32*w + 31] && !(res_match_even[w] && remove_even) &&
                     !(res_match_odd[w] && remove_odd);
  end

  assign free = ~keep;

  always_comb begin
    first_free  = '0;
    second_free = '0;
    for (int w = 3; w >= 0; w--) begin
      if (free[w]) begin
        second_free = first_free;
        first_free  = 2'(w);
      end
    end
  end

  assign odd_way = add_even ? second_free : first_free;

  always_comb begin
    // New tags are written through constant way selects. Yosys turns a
    // variable select on the left into a negative shift, which Verilator gets
    // wrong in the netlist.
    for (int w = 0; w < 4; w++) begin
      new_set[32*w +: 32] = keep[w] ? res_old[32*w +: 32] : 32'h0;
      if (add_even && first_free == 2'(w)) begin
        new_set[32*w +: 32] = {1'b1, 4'h0, 1'b0, 1'b0, res_tag};
      end
      if (add_odd && odd_way == 2'(w)) begin
        new_set[32*w +: 32] = {1'b1, 4'h0, 1'b1, 1'b0, res_tag};
      end
    end
  end

  // ==========================================================================
  // SRAM port
  // ==========================================================================
  // An update writes one cycle after its result, in the cycle in which the
  // issue stage holds back every new lookup. The sweep uses the same write
  // registers.
  logic         write_enable;
  logic [7:0]   write_index;
  logic [127:0] write_set;
  logic         ram_ce;
  logic [7:0]   ram_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= !sweep_done || (res_valid && res_write && !res_full);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !sweep_done) begin
      write_index <= sweep_set;
      write_set   <= '0;
    end else begin
      write_index <= res_index;
      write_set   <= new_set;
    end
  end

  assign ram_ce   = write_enable || s1_valid;
  assign ram_addr = write_enable ? write_index : s1_pair[14:7];

  lcu_ctab_ram u_ctab_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (write_enable),
    .addr  (ram_addr),
    .wdata (write_set),
    .rdata (ram_rdata)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================
`ifndef SYNTHESIS
  // Registers hold the simulator's start values until the first reset, so the checks start after it.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) if (!rst_n) checks_on <= 1'b1;

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(write_enable && s1_valid));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(op_valid) || (sweep_done));
`endif

endmodule
