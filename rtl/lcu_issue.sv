// ============================================================================
// lcu_issue.sv
// Command ordering, collision table access and write streaming
// ============================================================================

module lcu_issue (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          enable,

  input  logic [31:0]   cfg_even_marker,
  input  logic [31:0]   cfg_odd_marker,

  input  logic [5:0]    cmd_avail,
  input  logic [5:0]    wr_avail,
  output logic [1:0]    cmd_take,
  output logic [3:0]    wr_take,
  output logic [1:0]    cmd_refund,
  output logic [3:0]    wr_refund,

  input  logic [3:0]    cpl_room,
  output logic [1:0]    cpl_reserve,
  output logic          cpl_a_valid,
  output logic [7:0]    cpl_a_id,
  output logic          cpl_a_error,
  output logic          cpl_b_valid,
  output logic [7:0]    cpl_b_id,
  output logic          cpl_b_error,

  input  logic          track_free,
  input  logic [4:0]    track_index,
  output logic          track_alloc,
  output logic          track_merge,
  output logic [39:6]   track_line,
  output logic [7:0]    track_id,
  output logic          track_fill,
  output logic [4:0]    track_fill_index,
  output logic          track_hit_even,
  output logic          track_hit_odd,
  input  logic          replay_any,
  input  logic [4:0]    replay_index,
  input  logic [39:7]   replay_pair,
  output logic          replay_issue,
  output logic [39:7]   busy_key,
  input  logic          busy,

  input  logic          read_request,
  input  logic [39:6]   read_line,
  input  logic [7:0]    read_id,
  output logic          read_accept,

  input  logic          ready_valid,
  input  logic          ready_stable,
  input  logic          ready_is_pair,
  input  logic [39:6]   ready_line,
  input  logic [4:0]    ready_slot_even,
  input  logic [4:0]    ready_slot_odd,
  input  logic [7:0]    ready_id_even,
  input  logic [7:0]    ready_id_odd,
  input  logic          ready_own_even,
  input  logic          ready_own_odd,
  input  logic          ready_mark_even,
  input  logic          ready_mark_odd,
  input  logic          ready_rep_even,
  input  logic          ready_rep_odd,
  input  logic [7:0]    ready_rid_even,
  input  logic [7:0]    ready_rid_odd,
  output logic          ready_take,

  input  logic          merge_valid,
  input  logic [4:0]    merge_slot,
  input  logic [39:7]   merge_pair,
  output logic          merge_take,

  input  logic [3:0]    compq_valid,
  input  logic [3:0][39:7] compq_pair,
  output logic          compq_pop,
  output logic [2:0]    pipe_valid,
  output logic [2:0][39:7] pipe_pair,

  output logic          pool_read,
  output logic [4:0]    pool_read_slot,
  output logic          pool_read_word,
  input  logic [255:0]  pool_rdata,
  output logic          free_a,
  output logic [4:0]    free_a_slot,
  output logic          free_b,
  output logic [4:0]    free_b_slot,
  output logic          free_c,
  output logic [4:0]    free_c_slot,

  input  logic          comp_valid,
  input  logic          comp_compressed,
  input  logic [511:0]  comp_even,
  input  logic [511:0]  comp_odd,
  input  logic [68:0]   comp_tag,
  output logic          comp_ready,

  output logic          table_valid,
  output logic          table_write,
  output logic [39:7]   table_pair,
  output logic          table_wr_even,
  output logic          table_wr_odd,
  output logic          table_ins_even,
  output logic          table_ins_odd,
  input  logic          table_res_valid,
  input  logic          table_res_hit_even,
  input  logic          table_res_hit_odd,
  input  logic          table_res_full,

  output logic          cmd_valid,
  output logic          cmd_write,
  output logic [39:6]   cmd_addr,
  output logic [4:0]    cmd_tag,
  output logic          wr_valid,
  output logic [127:0]  wr_data,
  output logic          wr_last,

  output logic          stat_compressed,
  output logic          stat_merge,
  output logic          stat_replay,
  output logic          stat_ctab_full,
  output logic [39:7]   stat_full_pair
);

  localparam logic [2:0] K_READ   = 3'd0;
  localparam logic [2:0] K_MERGE  = 3'd1;
  localparam logic [2:0] K_REPLAY = 3'd2;
  localparam logic [2:0] K_COMP   = 3'd3;
  localparam logic [2:0] K_POOL   = 3'd4;

  typedef struct packed {
    logic        valid;
    logic [2:0]  kind;
    logic [39:7] pair;
    logic        parity;
    logic        two;
    logic [4:0]  tag;
    logic        compressed;
    logic [7:0]  id_even;
    logic [7:0]  id_odd;
    logic        own_even;
    logic        own_odd;
    logic [7:0]  rid_even;
    logic [7:0]  rid_odd;
    logic        rep_even;
    logic        rep_odd;
    logic [4:0]  slot_a;
    logic [4:0]  slot_b;
  } op_t;

  op_t sel;
  op_t s1;
  op_t s2;
  op_t s3;

  function automatic logic writes_table(input logic valid, input logic [2:0] kind);
    return valid && (kind == K_COMP || kind == K_POOL);
  endfunction

  logic s1_update;
  logic s2_update;
  logic s3_update;

  assign s1_update = writes_table(s1.valid, s1.kind);
  assign s2_update = writes_table(s2.valid, s2.kind);
  assign s3_update = writes_table(s3.valid, s3.kind);

  // ==========================================================================
  // Hazards
  // ==========================================================================
  // A lookup must not read a set that an update ahead of it is about to
  // write, and no lookup can share the SRAM cycle of an update.
  logic       table_busy;
  logic       second_slot;
  logic [4:0] stream_busy;
  logic       stream_ok;

  assign table_busy  = table_res_valid && s3_update && !table_res_full;
  assign second_slot = s1.valid && s1.two;
  assign stream_ok   = stream_busy <= 5'd3;

  logic [7:0] s1_set;
  logic [7:0] s2_set;

  assign s1_set = s1.pair[14:7];
  assign s2_set = s2.pair[14:7];

  function automatic logic hazard(input logic [7:0] set);
    return (s1_update && s1_set == set) || (s2_update && s2_set == set);
  endfunction

  function automatic logic queued(input logic [39:7] pair,
                                  input logic [3:0] cq_valid,
                                  input logic [3:0][39:7] cq_pair);
    logic hit;
    hit = 1'b0;
    for (int k = 0; k < 4; k++) begin
      hit = hit || (cq_valid[k] && cq_pair[k] == pair);
    end
    return hit;
  endfunction

  // ==========================================================================
  // Compressor result
  // ==========================================================================
  // The result is taken into the hold registers in its first valid cycle. The
  // even slot is streamed from the hold, so the hold is free again after beat
  // 3 of its write, or after a full-set failure.
  logic         held_valid;
  logic         held_picked;
  logic         held_open;
  logic         held_release;
  logic         held_compressed;
  logic [511:0] held_even;
  logic [511:0] held_odd;
  logic [68:0]  held_tag;
  logic         stream_active;
  logic         stream_pool;
  logic [2:0]   stream_beat;

  assign comp_ready   = comp_valid && held_open;
  assign held_release = (s3.valid && s3.kind == K_COMP && table_res_full) ||
                        (stream_active && !stream_pool && stream_beat == 3'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_open  <= 1'b0;
    end else begin
      held_valid <= comp_ready || (held_valid && !held_release);
      held_open  <= !comp_ready && !(held_valid && !held_release);
    end
  end

  always_ff @(posedge clk) begin
    if (comp_ready) begin
      held_compressed <= comp_compressed;
      held_even       <= comp_even;
      held_odd        <= comp_odd;
      held_tag        <= comp_tag;
    end
  end

  // ==========================================================================
  // Candidates
  // ==========================================================================
  logic [39:7] comp_pair;
  logic        comp_mark_even;
  logic        comp_mark_odd;
  logic        open;
  logic        can_replay;
  logic        can_comp;
  logic        can_pool;
  logic        can_merge;
  logic        can_read;
  logic        pick_replay;
  logic        pick_comp;
  logic        pick_pool;
  logic        pick_merge;
  logic        pick_read;
  logic [1:0]  pool_cmds;
  logic [3:0]  pool_beats;

  assign comp_pair      = held_tag[68:36];
  assign comp_mark_even = held_even[511:480] == cfg_even_marker;
  assign comp_mark_odd  = held_odd[511:480] == cfg_odd_marker;

  // Tracker check
  // The tracker answers for one key a cycle, taking turns between the write
  // candidates. A pair found clear stays clear only while staging holds its
  // reads, which is while a unit of it is READY or in the compressor queue
  // and ends a few cycles after that unit is taken. A kept answer therefore
  // belongs to one unit. The READY answer is recorded only while the copy
  // is stable and its unit was not taken in the cycle before, because the
  // copy still shows a unit for a cycle after its pick or read-out. It is
  // dropped when the unit is taken, when the copy shows another pair and at
  // a compressor pop. The compressor's answers are dropped at every pop and
  // replaced at each hand over, so none outlives its pair's hold.
  logic        busy_turn;
  logic        busy_for_ready;
  logic [39:7] asked_key;
  logic        asked_held;
  logic [39:7] comp_key;
  logic        ask_held;
  logic        pop_last;
  logic        held_clear;
  logic        tag_clear;
  logic [39:7] tag_clear_key;
  logic        tag_clear_ok;
  logic        comp_answer;
  logic        ready_clear;
  logic [39:7] ready_clear_key;
  logic        ready_take_last;
  logic [3:0]  compq_valid_last;
  logic        ready_loaded;
  logic        ready_answer;
  logic        ready_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_turn        <= 1'b0;
      busy_for_ready   <= 1'b0;
      pop_last         <= 1'b0;
      ready_take_last  <= 1'b0;
      compq_valid_last <= '0;
    end else begin
      busy_turn        <= !busy_turn;
      busy_for_ready   <= busy_turn;
      pop_last         <= compq_pop;
      ready_take_last  <= ready_take;
      compq_valid_last <= compq_valid;
    end
  end

  assign ask_held = held_valid && !held_picked && !held_clear;
  assign comp_key = ask_held ? comp_pair : comp_tag[68:36];
  assign busy_key = busy_turn ? ready_line[39:7] : comp_key;

  always_ff @(posedge clk) begin
    asked_key  <= busy_key;
    asked_held <= ask_held;
  end

  assign comp_answer  = !busy_for_ready && !busy && !pop_last && !compq_pop;
  assign tag_clear_ok = tag_clear && tag_clear_key == comp_tag[68:36];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_clear  <= 1'b0;
      tag_clear   <= 1'b0;
      ready_clear <= 1'b0;
    end else begin
      if (comp_ready) begin
        held_clear <= tag_clear_ok;
      end else if (comp_answer && asked_held && held_valid && asked_key == comp_pair) begin
        held_clear <= 1'b1;
      end
      if (comp_ready || compq_pop) begin
        tag_clear <= 1'b0;
      end else if (comp_answer && !asked_held && queued(asked_key, compq_valid, compq_pair)) begin
        tag_clear <= 1'b1;
      end
      if (ready_take || compq_pop || ready_loaded) begin
        ready_clear <= 1'b0;
      end else if (ready_answer) begin
        ready_clear <= 1'b1;
      end else if (ready_clear_key != ready_line[39:7]) begin
        ready_clear <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (comp_answer && !asked_held) begin
      tag_clear_key <= asked_key;
    end
    if (ready_answer) begin
      ready_clear_key <= ready_line[39:7];
    end
  end

  // The head unit was read out into the compressor in the cycle before when
  // its pair entered the queue in this cycle.
  always_comb begin
    ready_loaded = 1'b0;
    for (int k = 0; k < 4; k++) begin
      ready_loaded = ready_loaded || (compq_valid[k] && !compq_valid_last[k] &&
                                      compq_pair[k] == ready_line[39:7]);
    end
  end

  assign ready_answer = busy_for_ready && !busy && ready_stable && !ready_take_last && !ready_loaded;
  assign ready_ok     = ready_answer ||
                        (ready_clear && ready_clear_key == ready_line[39:7]);

  assign pool_cmds      = ready_is_pair ? 2'd2 : 2'd1;
  assign pool_beats     = ready_is_pair ? 4'd8 : 4'd4;

  assign open = enable && !second_slot;

  // Completion room for four writes (two replaced), from the room of the
  // cycle before less the reservation made in it.
  logic       room_ok;
  logic [6:4] room_ge;
  logic [1:0] reserve_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_ge      <= '0;
      reserve_last <= '0;
    end else begin
      room_ge[4]   <= cpl_room >= 4'd4;
      room_ge[5]   <= cpl_room >= 4'd5;
      room_ge[6]   <= cpl_room >= 4'd6;
      reserve_last <= cpl_reserve;
    end
  end

  always_comb begin
    case (reserve_last)
      2'd0:    room_ok = room_ge[4];
      2'd1:    room_ok = room_ge[5];
      default: room_ok = room_ge[6];
    endcase
  end

  assign can_replay = open && replay_any && cmd_avail != 6'd0;

  assign can_comp = open && held_valid && !held_picked && held_clear &&
                    cmd_avail >= 6'd2 && wr_avail >= 6'd8 && stream_ok && room_ok &&
                    !table_busy && !hazard(comp_pair[14:7]);

  assign can_pool = open && ready_valid && ready_stable && ready_ok &&
                    !queued(ready_line[39:7], compq_valid, compq_pair) &&
                    cmd_avail >= 6'(pool_cmds) && wr_avail >= 6'(pool_beats) && stream_ok &&
                    room_ok && !table_busy && !hazard(ready_line[14:7]);

  // A write short of command credits keeps single-credit reads from taking
  // the credits it waits for, so it is not starved at the smallest room.
  logic write_waits;

  assign write_waits = open && ((held_valid && !held_picked && held_clear && cmd_avail < 6'd2) ||
                                (ready_valid && ready_stable && ready_ok && cmd_avail < 6'(pool_cmds)));

  assign can_merge = open && merge_valid && track_free && cmd_avail != 6'd0 && !write_waits &&
                     !queued(merge_pair, compq_valid, compq_pair) &&
                     !(s1_update && s1.pair == merge_pair) &&
                     !(s2_update && s2.pair == merge_pair) &&
                     !(s3_update && s3.pair == merge_pair) &&
                     !table_busy && !hazard(merge_pair[14:7]);

  assign can_read = open && read_request && track_free && cmd_avail != 6'd0 && !write_waits &&
                    !table_busy && !hazard(read_line[14:7]);

  assign pick_replay = can_replay;
  assign pick_comp   = !pick_replay && can_comp;
  assign pick_pool   = !pick_replay && !can_comp && can_pool;
  assign pick_merge  = !pick_replay && !can_comp && !can_pool && can_merge;
  assign pick_read   = !pick_replay && !can_comp && !can_pool && !can_merge && can_read;

  always_comb begin
    sel            = '0;
    sel.valid      = pick_replay || pick_comp || pick_pool || pick_merge || pick_read;
    sel.tag        = track_index;
    if (pick_replay) begin
      sel.kind = K_REPLAY;
      sel.pair = replay_pair;
      sel.tag  = replay_index;
    end else if (pick_comp) begin
      sel.kind       = K_COMP;
      sel.pair       = comp_pair;
      sel.two        = 1'b1;
      sel.compressed = held_compressed;
      sel.id_even    = held_tag[35:28];
      sel.own_even   = held_tag[27];
      sel.rid_even   = held_tag[26:19];
      sel.rep_even   = held_tag[18];
      sel.id_odd     = held_tag[17:10];
      sel.own_odd    = held_tag[9];
      sel.rid_odd    = held_tag[8:1];
      sel.rep_odd    = held_tag[0];
    end else if (pick_pool) begin
      sel.kind     = K_POOL;
      sel.pair     = ready_line[39:7];
      sel.parity   = ready_line[6];
      sel.two      = ready_is_pair;
      // a lone odd line completes through the even fields
      if (ready_is_pair || !ready_line[6]) begin
        sel.id_even  = ready_id_even;
        sel.own_even = ready_own_even;
        sel.rid_even = ready_rid_even;
        sel.rep_even = ready_rep_even;
        sel.id_odd   = ready_id_odd;
        sel.own_odd  = ready_own_odd;
        sel.rid_odd  = ready_rid_odd;
        sel.rep_odd  = ready_rep_odd;
      end else begin
        sel.id_even  = ready_id_odd;
        sel.own_even = ready_own_odd;
        sel.rid_even = ready_rid_odd;
        sel.rep_even = ready_rep_odd;
      end
      sel.slot_a   = (ready_is_pair || !ready_line[6]) ? ready_slot_even : ready_slot_odd;
      sel.slot_b   = ready_slot_odd;
    end else if (pick_merge) begin
      sel.kind = K_MERGE;
      sel.pair = merge_pair;
    end else begin
      sel.kind   = K_READ;
      sel.pair   = read_line[39:7];
      sel.parity = read_line[6];
    end
  end

  // credits, completions and tracker at selection
  assign cmd_take    = !sel.valid ? 2'd0 : (pick_comp ? 2'd2 : (pick_pool ? pool_cmds : 2'd1));
  assign wr_take     = pick_comp ? 4'd8 : (pick_pool ? pool_beats : 4'd0);
  // even side at selection, odd side one cycle later, when nothing is picked
  logic [1:0] comp_reserve;
  logic [1:0] pool_reserve;
  logic [1:0] odd_reserve;

  assign comp_reserve = 2'(held_tag[27]) + 2'(held_tag[18]);
  assign pool_reserve = (ready_is_pair || !ready_line[6]) ? 2'(ready_own_even) + 2'(ready_rep_even) :
                                                            2'(ready_own_odd) + 2'(ready_rep_odd);
  assign odd_reserve  = (s1_update && s1.two) ? 2'(s1.own_odd) + 2'(s1.rep_odd) : 2'd0;

  always_comb begin
    if (pick_comp) begin
      cpl_reserve = comp_reserve;
    end else if (pick_pool) begin
      cpl_reserve = pool_reserve;
    end else begin
      cpl_reserve = odd_reserve;
    end
  end

  assign track_alloc = pick_read || pick_merge;
  assign track_merge = pick_merge;
  assign track_line  = pick_merge ? {merge_pair, 1'b0} : read_line;
  assign track_id    = pick_merge ? {3'd0, merge_slot} : read_id;

  assign replay_issue = pick_replay;
  assign read_accept  = pick_read;
  assign merge_take   = pick_merge;
  assign ready_take   = pick_pool;

  // collision table request
  assign table_valid = pick_read || pick_merge || pick_comp || pick_pool;
  assign table_write = pick_comp || pick_pool;
  assign table_pair  = sel.pair;

  always_comb begin
    table_wr_even  = 1'b0;
    table_wr_odd   = 1'b0;
    table_ins_even = 1'b0;
    table_ins_odd  = 1'b0;
    if (pick_comp) begin
      table_wr_even  = 1'b1;
      table_wr_odd   = 1'b1;
      table_ins_even = !held_compressed && comp_mark_even;
      table_ins_odd  = !held_compressed && comp_mark_odd;
    end else if (pick_pool) begin
      table_wr_even  = ready_is_pair || !ready_line[6];
      table_wr_odd   = ready_is_pair || ready_line[6];
      table_ins_even = ready_mark_even;
      table_ins_odd  = ready_mark_odd;
    end
  end

  // ==========================================================================
  // Pipeline
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1           <= '0;
      s2           <= '0;
      s3           <= '0;
      held_picked  <= 1'b0;
    end else begin
      s1 <= sel;
      s2 <= s1;
      s3 <= s2;
      if (pick_comp) begin
        held_picked <= 1'b1;
      end else if (comp_ready) begin
        held_picked <= 1'b0;
      end
    end
  end

  assign pipe_valid   = {s3_update, s2_update, s1_update};
  assign pipe_pair[0] = s1.pair;
  assign pipe_pair[1] = s2.pair;
  assign pipe_pair[2] = s3.pair;

  // ==========================================================================
  // Emission
  // ==========================================================================
  logic        full;
  logic        issue_write;
  logic        second_valid;
  logic [39:6] second_addr;

  assign full        = s3_update && table_res_full;
  assign issue_write = s3_update && !table_res_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= issue_write && s3.two;
    end
  end

  always_ff @(posedge clk) begin
    second_addr <= {s3.pair, 1'b1};
  end

  always_comb begin
    cmd_valid = 1'b0;
    cmd_write = 1'b0;
    cmd_addr  = {s3.pair, s3.parity};
    cmd_tag   = s3.tag;
    if (second_valid) begin
      cmd_valid = 1'b1;
      cmd_write = 1'b1;
      cmd_addr  = second_addr;
      cmd_tag   = '0;
    end else if (s3.valid) begin
      case (s3.kind)
        K_READ: begin
          cmd_valid = 1'b1;
        end
        K_MERGE, K_REPLAY: begin
          cmd_valid = 1'b1;
          cmd_addr  = {s3.pair, 1'b0};
        end
        default: begin
          cmd_valid = !full;
          cmd_write = 1'b1;
          cmd_addr  = {s3.pair, s3.two ? 1'b0 : s3.parity};
          cmd_tag   = '0;
        end
      endcase
    end
  end

  assign track_fill       = s3.valid && (s3.kind == K_READ || s3.kind == K_MERGE);
  assign track_fill_index = s3.tag;
  assign track_hit_even   = table_res_hit_even;
  assign track_hit_odd    = table_res_hit_odd;

  // Completions go out with the even command, and for the odd side of a
  // pair in the next cycle. A replaced write goes ahead of its replacement.
  logic       cpl2_valid;
  logic       cpl2_error;
  logic       cpl2_rep;
  logic [7:0] cpl2_rid;
  logic       cpl2_own;
  logic [7:0] cpl2_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl2_valid <= 1'b0;
    end else begin
      cpl2_valid <= s3_update && s3.two;
    end
  end

  always_ff @(posedge clk) begin
    cpl2_error <= full;
    cpl2_rep   <= s3.rep_odd;
    cpl2_rid   <= s3.rid_odd;
    cpl2_own   <= s3.own_odd;
    cpl2_id    <= s3.id_odd;
  end

  assign cpl_a_valid = cpl2_valid ? cpl2_rep : s3_update && s3.rep_even;
  assign cpl_a_id    = cpl2_valid ? cpl2_rid : s3.rid_even;
  assign cpl_a_error = cpl2_valid ? cpl2_error : full;
  assign cpl_b_valid = cpl2_valid ? cpl2_own : s3_update && s3.own_even;
  assign cpl_b_id    = cpl2_valid ? cpl2_id : s3.id_even;
  assign cpl_b_error = cpl2_valid ? cpl2_error : full;

  assign cmd_refund = full ? (s3.two ? 2'd2 : 2'd1) : 2'd0;
  assign wr_refund  = full ? (s3.two ? 4'd8 : 4'd4) : 4'd0;

  assign compq_pop = s3.valid && s3.kind == K_COMP;

  assign free_a      = full && s3.kind == K_POOL;
  assign free_a_slot = s3.slot_a;
  assign free_b      = full && s3.kind == K_POOL && s3.two;
  assign free_b_slot = s3.slot_b;

  assign stat_compressed = issue_write && s3.kind == K_COMP && s3.compressed;
  assign stat_merge      = s3.valid && s3.kind == K_MERGE;
  assign stat_replay     = s3.valid && s3.kind == K_REPLAY;
  assign stat_ctab_full  = full;
  assign stat_full_pair  = s3.pair;

  // ==========================================================================
  // Write data streaming
  // ==========================================================================
  // A write is taken only when its beats can follow the previous write's
  // beats without a gap, so the streamer never waits once it starts.
  logic          stream_two;
  logic [4:0]    stream_slot_a;
  logic [4:0]    stream_slot_b;
  logic [127:0]  stream_high;
  logic [511:0]  stream_odd;
  logic [1023:0] stream_comp;
  logic          stream_end;
  logic [1:0]    next_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_busy <= '0;
    end else if (pick_comp || pick_pool) begin
      stream_busy <= 5'd2 + ((pick_comp || ready_is_pair) ? 5'd8 : 5'd4);
    end else if (stream_busy != 5'd0) begin
      stream_busy <= stream_busy - 5'd1;
    end
  end

  assign stream_end = stream_active && stream_beat == (stream_two ? 3'd7 : 3'd3);
  assign next_word  = 2'(stream_beat + 3'd1 >> 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_active <= 1'b0;
      stream_beat   <= '0;
    end else if (issue_write) begin
      stream_active <= 1'b1;
      stream_beat   <= 3'd1;
    end else if (stream_end) begin
      stream_active <= 1'b0;
    end else if (stream_active) begin
      stream_beat <= stream_beat + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_write) begin
      stream_pool   <= s3.kind == K_POOL;
      stream_two    <= s3.two;
      stream_slot_a <= s3.slot_a;
      stream_slot_b <= s3.slot_b;
    end
    if (issue_write && s3.kind == K_COMP) begin
      stream_odd <= held_odd;
    end
    if ((issue_write && s3.kind == K_POOL) || (stream_active && stream_pool && !stream_beat[0])) begin
      stream_high <= pool_rdata[255:128];
    end
  end

  // pool reads: word 0 of the first slot at stage 3 minus one, the rest on
  // odd beats one cycle ahead of the beat that needs them
  always_comb begin
    pool_read      = 1'b0;
    pool_read_slot = s2.slot_a;
    pool_read_word = 1'b0;
    free_c         = 1'b0;
    free_c_slot    = stream_slot_a;
    if (stream_active && stream_pool && stream_beat[0] && !stream_end) begin
      pool_read      = 1'b1;
      pool_read_slot = next_word[1] ? stream_slot_b : stream_slot_a;
      pool_read_word = next_word[0];
      free_c         = next_word[0];
      free_c_slot    = pool_read_slot;
    end else if (s2.valid && s2.kind == K_POOL) begin
      pool_read = 1'b1;
    end
  end

  assign stream_comp = {stream_odd, held_even};

  always_comb begin
    wr_valid = 1'b0;
    wr_data  = held_even[127:0];
    wr_last  = 1'b0;
    if (issue_write) begin
      wr_valid = 1'b1;
      wr_data  = (s3.kind == K_COMP) ? held_even[127:0] : pool_rdata[127:0];
    end else if (stream_active) begin
      wr_valid = 1'b1;
      wr_last  = stream_beat == 3'd3 || stream_beat == 3'd7;
      if (!stream_pool) begin
        wr_data = stream_comp[128*stream_beat +: 128];
      end else if (stream_beat[0]) begin
        wr_data = stream_high;
      end else begin
        wr_data = pool_rdata[127:0];
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
`ifndef SYNTHESIS
  // Registers hold the simulator's start values until the first reset, so the checks start after it.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) if (!rst_n) checks_on <= 1'b1;

  // The two slot commands of a pair leave in consecutive cycles.
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !second_valid || (cmd_valid && cmd_write && cmd_addr[6]));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(second_valid) || (!s3.valid));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(cpl2_valid) || (!s3.valid));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(issue_write) || (!stream_active));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(s2.valid && s2.kind == K_POOL && stream_active && stream_pool && stream_beat[0] && !stream_end));
`endif

endmodule
