// ============================================================================
// lcu_rtrack.sv
// Read tracker with 32 tagged entries
// ============================================================================

module lcu_rtrack (
  input  logic        clk,
  input  logic        rst_n,

  output logic        free_any,
  output logic [4:0]  free_index,
  input  logic        alloc,
  input  logic        alloc_merge,
  input  logic [39:6] alloc_line,
  input  logic [7:0]  alloc_id,
  input  logic [39:6] read_line,
  input  logic [7:0]  read_id,
  input  logic [39:7] merge_pair,
  input  logic [4:0]  merge_slot,

  input  logic        fill,
  input  logic [4:0]  fill_index,
  input  logic        fill_hit_even,
  input  logic        fill_hit_odd,

  output logic        replay_any,
  output logic [4:0]  replay_index,
  output logic [39:7] replay_pair,
  input  logic        replay_issue,

  input  logic [4:0]  look_tag,
  output logic        look_merge,
  output logic [39:6] look_line,
  output logic [7:0]  look_id,
  output logic        look_hit_even,
  output logic        look_hit_odd,
  output logic        look_replayed,
  output logic        look_answered,

  input  logic [4:0]  act_tag,
  input  logic        set_replay,
  input  logic        release_entry,
  input  logic        answer,
  input  logic [4:0]  answer_index,
  output logic [7:0]  answer_id,

  input  logic [39:6] partner_key,
  output logic        partner_hit,
  output logic [4:0]  partner_index,
  output logic        partner_settled,

  input  logic [39:7] busy_key,
  output logic        busy
);

  // ==========================================================================
  // Allocation
  // ==========================================================================
  // An allocation is registered and written into its entry one cycle later.
  // The line is rebuilt from the two registered candidates, and their address
  // compares are made in the cycle of the allocation, so the late select from
  // the issue stage only meets flops.
  logic         new_valid;
  logic         new_merge;
  logic [4:0]   new_index;
  logic [39:6]  cand_line;
  logic [7:0]   cand_id;
  logic [39:7]  cand_pair;
  logic [4:0]   cand_slot;
  logic         cand_line_busy;
  logic         cand_pair_busy;
  logic         cand_line_partner;
  logic [39:6]  new_line;
  logic [7:0]   new_id;
  logic         new_busy;
  logic         new_partner;
  logic [31:0]  new_onehot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      new_valid <= 1'b0;
    end else begin
      new_valid <= alloc;
    end
  end

  always_ff @(posedge clk) begin
    new_merge         <= alloc_merge;
    new_index         <= free_index;
    cand_line         <= read_line;
    cand_id           <= read_id;
    cand_pair         <= merge_pair;
    cand_slot         <= merge_slot;
    cand_line_busy    <= read_line[39:7] == busy_key;
    cand_pair_busy    <= merge_pair == busy_key;
    cand_line_partner <= read_line == partner_key;
  end

  assign new_line    = new_merge ? {cand_pair, 1'b0} : cand_line;
  assign new_id      = new_merge ? {3'd0, cand_slot} : cand_id;
  assign new_busy    = new_merge ? cand_pair_busy : cand_line_busy;
  assign new_partner = !new_merge && cand_line_partner;

  // The free entry is registered in one-hot form, because it marks the new
  // entry as taken ahead of the free search. The late allocation only gates it.
  logic [31:0] free_onehot;

  always_ff @(posedge clk) begin
    for (int e = 0; e < 32; e++) begin
      free_onehot[e] <= free_index == 5'(e);
    end
  end

  assign new_onehot = free_onehot & {32{new_valid}};

  // ==========================================================================
  // Entries
  // ==========================================================================
  logic [31:0] valid;
  logic [31:0] merge;
  logic [31:0] hit_even;
  logic [31:0] hit_odd;
  logic [31:0] pending;
  logic [31:0] replayed;
  logic [31:0] answered;
  logic [39:6] line [32];
  logic [7:0]  id [32];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid    <= '0;
      pending  <= '0;
      replayed <= '0;
      answered <= '0;
    end else begin
      for (int e = 0; e < 32; e++) begin
        answered[e] <= (answered[e] && !new_onehot[e]) || (answer && answer_index == 5'(e));
        if (new_onehot[e]) begin
          valid[e]    <= 1'b1;
          pending[e]  <= 1'b0;
          replayed[e] <= 1'b0;
        end else begin
          if (release_entry && act_tag == 5'(e)) begin
            valid[e] <= 1'b0;
          end
          if (set_replay && act_tag == 5'(e)) begin
            pending[e] <= 1'b1;
          end
          if (replay_issue && replay_index == 5'(e)) begin
            pending[e]  <= 1'b0;
            replayed[e] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 32; e++) begin
      if (new_onehot[e]) begin
        merge[e] <= new_merge;
        line[e]  <= new_line;
        id[e]    <= new_id;
      end
      if (fill && fill_index == 5'(e)) begin
        hit_even[e] <= fill_hit_even;
        hit_odd[e]  <= fill_hit_odd;
      end
    end
  end

  // ==========================================================================
  // Free and replay selection
  // ==========================================================================
  // Lowest set bit by a tree of pairs, so the depth is five multiplexers.
  function automatic logic [5:0] lowest(input logic [31:0] vector);
    logic        any [6][32];
    logic [4:0]  index [6][32];
    for (int e = 0; e < 32; e++) begin
      any[0][e]   = vector[e];
      index[0][e] = 5'(e);
    end
    for (int l = 1; l < 6; l++) begin
      for (int j = 0; j < 32; j++) begin
        any[l][j]   = 1'b0;
        index[l][j] = '0;
        if (j < (32 >> l)) begin
          any[l][j]   = any[l - 1][2*j] || any[l - 1][2*j + 1];
          index[l][j] = any[l - 1][2*j] ? index[l - 1][2*j] : index[l - 1][2*j + 1];
        end
      end
    end
    return {any[5][0], index[5][0]};
  endfunction

  logic [31:0] taken;
  logic [5:0]  free_pick;

  assign taken      = valid | new_onehot;
  assign free_pick  = lowest(~taken);
  assign free_index = free_pick[4:0];

  // The issue stage waits for free_any, so it is reduced from flops in
  // parallel with the search and only selected by the late new_valid.
  assign free_any = new_valid ? |(~valid & ~free_onehot) : |(~valid);

  // The replay choice is registered. It is one cycle old, so it is withheld
  // in the cycle after a replay issue, when it may still name that entry.
  logic        replay_seen;
  logic [4:0]  replay_seen_index;
  logic [39:7] replay_seen_pair;
  logic        replay_taken;
  logic        pending_any;
  logic [4:0]  pending_index;

  assign {pending_any, pending_index} = lowest(pending);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_seen  <= 1'b0;
      replay_taken <= 1'b0;
    end else begin
      replay_seen  <= pending_any;
      replay_taken <= replay_issue;
    end
  end

  always_ff @(posedge clk) begin
    replay_seen_index <= pending_index;
    replay_seen_pair  <= line[pending_index][39:7];
  end

  assign replay_any   = replay_seen && !replay_taken;
  assign replay_index = replay_seen_index;
  assign replay_pair  = replay_seen_pair;

  // ==========================================================================
  // Lookup by tag
  // ==========================================================================
  assign look_merge    = merge[look_tag];
  assign look_line     = line[look_tag];
  assign look_id       = id[look_tag];
  assign look_hit_even = hit_even[look_tag];
  assign look_hit_odd  = hit_odd[look_tag];
  assign look_replayed = replayed[look_tag];
  assign look_answered = answered[look_tag];

  // ==========================================================================
  // Address match
  // ==========================================================================
  // Matches are registered against the keys of the previous cycle. The entry
  // being written compares its new line instead of the old one, and an entry
  // allocated in the previous cycle is added from its candidate compare.
  logic [31:0] partner_match;
  logic [31:0] busy_match;

  always_ff @(posedge clk) begin
    for (int e = 0; e < 32; e++) begin
      if (new_onehot[e]) begin
        partner_match[e] <= new_line == partner_key;
        busy_match[e]    <= new_line[39:7] == busy_key;
      end else begin
        partner_match[e] <= line[e] == partner_key;
        busy_match[e]    <= line[e][39:7] == busy_key;
      end
    end
  end

  assign busy = |(busy_match & valid) || (new_valid && new_busy);

  // ==========================================================================
  // Partner selection
  // ==========================================================================
  // The lowest candidate is chosen one cycle ahead, with the entry allocated
  // in the previous cycle joined in. This is exact while the key is held and
  // no entry is answered or released, as in the steering's wait for the
  // partner decision. An entry allocated in this cycle for the partner line
  // is not in it yet, so the choice is not settled.
  logic [31:0] partner_candidates;
  logic        base_hit;
  logic [4:0]  base_index;
  logic [7:0]  base_id;
  logic        new_first;
  logic        hit_ahead;
  logic [4:0]  index_ahead;
  logic [7:0]  id_ahead;

  assign partner_candidates = partner_match & valid & ~merge & ~answered;

  // lowest candidate and its id, by a tree of pairs
  always_comb begin
    logic        any [6][32];
    logic [4:0]  index [6][32];
    logic [7:0]  name [6][32];
    for (int e = 0; e < 32; e++) begin
      any[0][e]   = partner_candidates[e];
      index[0][e] = 5'(e);
      name[0][e]  = id[e];
    end
    for (int l = 1; l < 6; l++) begin
      for (int j = 0; j < 32; j++) begin
        any[l][j]   = 1'b0;
        index[l][j] = '0;
        name[l][j]  = '0;
        if (j < (32 >> l)) begin
          any[l][j]   = any[l - 1][2*j] || any[l - 1][2*j + 1];
          index[l][j] = any[l - 1][2*j] ? index[l - 1][2*j] : index[l - 1][2*j + 1];
          name[l][j]  = any[l - 1][2*j] ? name[l - 1][2*j] : name[l - 1][2*j + 1];
        end
      end
    end
    base_hit   = any[5][0];
    base_index = index[5][0];
    base_id    = name[5][0];
  end

  // The new entry is first when no candidate lies below it. This is formed
  // beside the candidate tree instead of after it.
  logic [31:0] below_new;

  for (genvar e = 0; e < 31; e++) begin : g_below_new
    assign below_new[e] = 5'(e) < new_index;
  end

  assign below_new[31] = 1'b0;

  assign new_first = new_valid && new_partner && !(|(partner_candidates & below_new));

  always_ff @(posedge clk) begin
    hit_ahead   <= base_hit || (new_valid && new_partner);
    index_ahead <= new_first ? new_index : base_index;
    id_ahead    <= new_first ? new_id : base_id;
  end

  assign partner_settled = !(new_valid && new_partner);
  assign partner_hit     = hit_ahead;
  assign partner_index   = index_ahead;
  assign answer_id       = id_ahead;

  // ==========================================================================
  // Checks
  // ==========================================================================
  logic [39:6] alloc_line_seen;
  logic [7:0]  alloc_id_seen;

  always_ff @(posedge clk) begin
    alloc_line_seen <= alloc_line;
    alloc_id_seen   <= alloc_id;
  end

`ifndef SYNTHESIS
  // Registers hold the simulator's start values until the first reset, so the checks start after it.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) if (!rst_n) checks_on <= 1'b1;

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(new_valid) || (new_line == alloc_line_seen && new_id == alloc_id_seen));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(answer) || (answer_index == partner_index));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) new_onehot == (new_valid ? 32'(1) << new_index : 32'(0)));
`endif

endmodule
