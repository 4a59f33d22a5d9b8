// ============================================================================
// lcu_stage.sv
// Write staging pool, pair matching and merge bookkeeping
// ============================================================================

module lcu_stage (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [31:0]  cfg_even_marker,
  input  logic [31:0]  cfg_odd_marker,
  input  logic [9:0]   cfg_window,

  input  logic         write_head_valid,
  input  logic [39:6]  write_head_addr,
  input  logic [7:0]   write_head_id,
  output logic         write_head_pop,
  input  logic         read_head_valid,
  input  logic [39:6]  read_head_addr,
  input  logic [7:0]   read_head_id,
  output logic         read_head_pop,
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  output logic         beat_pop,
  output logic         stat_read,
  output logic         stat_write,

  output logic         read_request,
  output logic [39:6]  read_line,
  output logic [7:0]   read_id,
  input  logic         read_accept,

  output logic         fwd_request,
  input  logic         fwd_grant,
  output logic         fwd_valid,
  output logic [127:0] fwd_data,
  output logic [7:0]   fwd_id,
  output logic         fwd_last,

  input  logic         load_ready,
  output logic         load_a_valid,
  output logic [2:0]   load_a_beat,
  output logic [127:0] load_a_data,
  output logic         load_b_valid,
  output logic [1:0]   load_b_word,
  output logic [255:0] load_b_data,
  output logic         load_done,
  output logic [68:0]  load_tag,

  output logic [3:0]   compq_valid,
  output logic [3:0][39:7] compq_pair,
  input  logic         compq_pop,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   pipe_valid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0][39:7] pipe_pair,

  output logic         ready_valid,
  output logic         ready_stable,
  output logic         ready_is_pair,
  output logic [39:6]  ready_line,
  output logic [4:0]   ready_slot_even,
  output logic [4:0]   ready_slot_odd,
  output logic [7:0]   ready_id_even,
  output logic [7:0]   ready_id_odd,
  output logic         ready_own_even,
  output logic         ready_own_odd,
  output logic         ready_mark_even,
  output logic         ready_mark_odd,
  output logic         ready_rep_even,
  output logic         ready_rep_odd,
  output logic [7:0]   ready_rid_even,
  output logic [7:0]   ready_rid_odd,
  input  logic         ready_take,

  output logic         merge_valid,
  output logic [4:0]   merge_slot,
  output logic [39:7]  merge_pair,
  input  logic         merge_take,

  input  logic         pool_read,
  input  logic [4:0]   pool_read_slot,
  input  logic         pool_read_word,
  output logic [255:0] pool_rdata,
  input  logic         free_a,
  input  logic [4:0]   free_a_slot,
  input  logic         free_b,
  input  logic [4:0]   free_b_slot,
  input  logic         free_c,
  input  logic [4:0]   free_c_slot,

  input  logic         tail_begin,
  input  logic [4:0]   tail_slot,
  input  logic [39:7]  tail_pair,
  output logic         tail_slot_parity,
  output logic         tail_slot_mate,
  input  logic         tail_write,
  input  logic         tail_write_word,
  input  logic [255:0] tail_write_data,
  output logic         tail_write_grant,
  input  logic         tail_end,

  input  logic [39:6]  partner_key,
  output logic         partner_fresh,
  output logic         partner_held
);

  // ==========================================================================
  // Slot state
  // ==========================================================================
  // One-hot, so the class vectors below need no decoding. Bits 8 and 9 copy
  // the present and matchable classes, so the head match starts from flops.
  localparam int B_FREE    = 0;
  localparam int B_WAIT    = 1;
  localparam int B_READY   = 2;
  localparam int B_MRET    = 4;
  localparam int B_MATE    = 5;
  localparam int B_PRESENT = 8;
  localparam int B_MATCH   = 9;

  localparam logic [9:0] ST_FREE  = 10'b00_0000_0001;
  localparam logic [9:0] ST_WAIT  = 10'b11_0000_0010;
  localparam logic [9:0] ST_READY = 10'b11_0000_0100;
  localparam logic [9:0] ST_MERGE = 10'b11_0000_1000;
  localparam logic [9:0] ST_MRET  = 10'b01_0001_0000;
  localparam logic [9:0] ST_MATE  = 10'b11_0010_0000;
  localparam logic [9:0] ST_ISSUE = 10'b00_0100_0000;
  localparam logic [9:0] ST_LOAD  = 10'b00_1000_0000;

  localparam logic [1:0] KIND_LONE  = 2'd0;
  localparam logic [1:0] KIND_PAIR  = 2'd1;
  localparam logic [1:0] KIND_MERGE = 2'd2;

  logic [9:0]  state [32];
  logic [31:0] pend_valid;
  logic [9:0]  pend_state [32];
  logic [9:0]  state_now [32];
  logic [39:6] addr [32];
  logic [7:0]  id [32];
  logic [1:0]  kind [32];
  logic [4:0]  mate [32];
  logic [4:0]  next [32];
  logic [10:0] deadline [32];
  logic [31:0] own;
  logic [31:0] mark;
  logic [31:0] mate_valid;
  logic [31:0] lock;
  logic [31:0] expired;
  logic [31:0] changed;
  logic [31:0] rep_valid;
  logic [7:0]  rep_id [32];
  logic        head_alloc;
  logic        compq_push;

  logic [31:0] free_vec;
  logic [31:0] wait_vec;
  logic [31:0] ready_vec;
  logic [31:0] matchable_vec;
  logic [31:0] present_vec;
  logic [31:0] mret_vec;
  logic [31:0] mate_vec;

  // The head and issue decisions of a cycle write the pending copy, which
  // stands for the slot state for one cycle and is then folded into it. The
  // late decisions so reach one flop per slot instead of the state mux.
  for (genvar s = 0; s < 32; s++) begin : g_class
    assign state_now[s]     = pend_valid[s] ? pend_state[s] : state[s];
    assign free_vec[s]      = state_now[s][B_FREE];
    assign wait_vec[s]      = state_now[s][B_WAIT];
    assign ready_vec[s]     = state_now[s][B_READY];
    assign mret_vec[s]      = state_now[s][B_MRET];
    assign mate_vec[s]      = state_now[s][B_MATE];
    assign matchable_vec[s] = state_now[s][B_MATCH];
    assign present_vec[s]   = state_now[s][B_PRESENT];
  end

  // ==========================================================================
  // Time base and free slots
  // ==========================================================================
  logic [10:0] now;
  logic [5:0]  free_total;
  logic [5:0]  free_total_last;
  logic [5:0]  reserved_last;
  logic [6:0]  headroom;
  logic [4:1]  room_ge;
  logic [5:0]  reserved;
  logic [5:0]  reserved_base;
  logic [1:0]  alloc_count;
  logic        head_alloc_last;
  logic        head_alloc_last2;
  logic        merge_take_last;
  logic        merge_take_last2;
  logic        alloc_recent;
  logic        reserve_recent;
  logic        slots_ok;
  logic        reserve_ok;

  // free slot count as an adder tree
  logic [2:0] free_quad [8];
  logic [4:0] free_half [2];

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      free_quad[q] = 3'(free_vec[4*q]) + 3'(free_vec[4*q+1]) + 3'(free_vec[4*q+2]) + 3'(free_vec[4*q+3]);
    end
    for (int h = 0; h < 2; h++) begin
      free_half[h] = (5'(free_quad[4*h]) + 5'(free_quad[4*h+1])) + (5'(free_quad[4*h+2]) + 5'(free_quad[4*h+3]));
    end
    free_total = 6'(free_half[0]) + 6'(free_half[1]);
  end

  assign headroom = 7'(free_total_last) - 7'(reserved_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now              <= '0;
      free_total_last  <= '0;
      reserved_last    <= '0;
      room_ge          <= '0;
      head_alloc_last  <= 1'b0;
      head_alloc_last2 <= 1'b0;
      merge_take_last  <= 1'b0;
      merge_take_last2 <= 1'b0;
    end else begin
      now              <= now + 11'd1;
      free_total_last  <= free_total;
      reserved_last    <= reserved;
      room_ge[1]       <= !headroom[6] && headroom[5:0] >= 6'd1;
      room_ge[2]       <= !headroom[6] && headroom[5:0] >= 6'd2;
      room_ge[3]       <= !headroom[6] && headroom[5:0] >= 6'd3;
      room_ge[4]       <= !headroom[6] && headroom[5:0] >= 6'd4;
      head_alloc_last  <= head_alloc;
      head_alloc_last2 <= head_alloc_last;
      merge_take_last  <= merge_take;
      merge_take_last2 <= merge_take_last;
    end
  end

  // The flags are two cycles old, so they are corrected for the allocations
  // and merge reservations of both cycles. Neither can happen in two cycles
  // in a row. Frees and releases of those cycles are not counted.
  assign alloc_recent   = head_alloc_last || head_alloc_last2;
  assign reserve_recent = merge_take_last || merge_take_last2;

  always_comb begin
    case ({alloc_recent, reserve_recent})
      2'b00:   slots_ok = room_ge[2];
      2'b11:   slots_ok = room_ge[4];
      default: slots_ok = room_ge[3];
    endcase
    case ({alloc_recent, reserve_recent})
      2'b00:   reserve_ok = room_ge[1];
      2'b11:   reserve_ok = room_ge[3];
      default: reserve_ok = room_ge[2];
    endcase
  end

  // Lowest (or highest) set bit as a balanced tree of 2:1 selections
  function automatic logic [4:0] first_set(input logic [31:0] vec, input logic highest);
    logic       any [32];
    logic [4:0] index [32];
    for (int i = 0; i < 32; i++) begin
      any[i]   = vec[i];
      index[i] = 5'(i);
    end
    for (int level = 1; level <= 5; level++) begin
      for (int i = 0; i < (32 >> level); i++) begin
        if (highest) begin
          index[i] = any[2*i+1] ? index[2*i+1] : index[2*i];
        end else begin
          index[i] = any[2*i] ? index[2*i] : index[2*i+1];
        end
        any[i] = any[2*i] || any[2*i+1];
      end
    end
    return index[0];
  endfunction

  // ==========================================================================
  // Head address match
  // ==========================================================================
  logic [31:0] head_parity_match;
  logic [31:0] head_pair_match;
  logic        head_seen;
  logic        head_popped;
  logic        alloc_seen;
  logic [31:0] read_parity_match;
  logic [31:0] read_pair_match;
  logic        read_seen;
  logic        read_popped;
  logic        heads_same_pair;

  logic [31:0] pair_compare;
  logic [31:0] read_compare;

  for (genvar s = 0; s < 32; s++) begin : g_pair_compare
    assign pair_compare[s] = addr[s][39:7] == write_head_addr[39:7];
    assign read_compare[s] = addr[s][39:7] == read_head_addr[39:7];
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 32; s++) begin
      head_pair_match[s]   <= pair_compare[s];
      head_parity_match[s] <= addr[s][6] == write_head_addr[6];
      read_pair_match[s]   <= read_compare[s];
      read_parity_match[s] <= addr[s][6] == read_head_addr[6];
    end
    heads_same_pair <= write_head_addr[39:7] == read_head_addr[39:7];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_seen   <= 1'b0;
      head_popped <= 1'b0;
      read_seen   <= 1'b0;
      read_popped <= 1'b0;
      alloc_seen  <= 1'b0;
    end else begin
      head_seen   <= write_head_valid;
      head_popped <= write_head_pop;
      read_seen   <= read_head_valid;
      read_popped <= read_head_pop;
      alloc_seen  <= alloc_count != 2'd0;
    end
  end

  // Free slot candidates come from the state of the cycle before, so both
  // allocators wait for a cycle without allocation.
  logic [4:0] low_slot;
  logic [4:0] high_slot;
  logic [4:0] low_free;
  logic [4:0] high_free;

  always_comb begin
    low_free  = first_set(free_vec, 1'b0);
    high_free = first_set(free_vec, 1'b1);
  end

  logic [31:0] new_vec;
  logic [31:0] high_vec;

  always_ff @(posedge clk) begin
    low_slot  <= low_free;
    high_slot <= high_free;
    for (int s = 0; s < 32; s++) begin
      new_vec[s]  <= low_free == 5'(s) && free_vec[s];
      high_vec[s] <= high_free == 5'(s);
    end
  end

  // Read hold of the cycle before. A write entering the queue or the
  // pipeline in that cycle holds every read for one cycle.
  logic hold_seen;
  logic compq_push_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_seen       <= 1'b0;
      compq_push_last <= 1'b0;
    end else begin
      hold_seen       <= pair_pending(read_head_addr[39:7], compq_valid, compq_pair, {1'b0, pipe_valid[1:0]}, pipe_pair);
      compq_push_last <= compq_push;
    end
  end

  // ==========================================================================
  // Compressor queue
  // ==========================================================================
  logic [1:0]  compq_wr;
  logic [1:0]  compq_rd;
  logic [39:7] compq_push_pair;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compq_wr    <= '0;
      compq_rd    <= '0;
      compq_valid <= '0;
    end else begin
      if (compq_push) begin
        compq_wr              <= compq_wr + 2'd1;
        compq_valid[compq_wr] <= 1'b1;
      end
      if (compq_pop) begin
        compq_rd              <= compq_rd + 2'd1;
        compq_valid[compq_rd] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (compq_push) begin
      compq_pair[compq_wr] <= compq_push_pair;
    end
  end

  function automatic logic pair_pending(input logic [39:7] pair,
                                        input logic [3:0] cq_valid,
                                        input logic [3:0][39:7] cq_pair,
                                        input logic [2:0] p_valid,
                                        input logic [2:0][39:7] p_pair);
    logic hit;
    hit = 1'b0;
    for (int k = 0; k < 4; k++) begin
      hit = hit || (cq_valid[k] && cq_pair[k] == pair);
    end
    for (int k = 0; k < 3; k++) begin
      hit = hit || (p_valid[k] && p_pair[k] == pair);
    end
    return hit;
  endfunction

  // ==========================================================================
  // Head decision
  // ==========================================================================
  localparam logic [2:0] H_IDLE   = 3'd0;
  localparam logic [2:0] H_STORE  = 3'd1;
  localparam logic [2:0] H_STREAM = 3'd2;
  localparam logic [2:0] H_FWDREQ = 3'd3;
  localparam logic [2:0] H_FWD    = 3'd4;

  logic [2:0]  head_state;
  logic        fresh;
  logic [31:0] line_vec;
  logic [31:0] pair_vec;
  logic [31:0] unit_vec;
  logic        line_hit;
  logic [4:0]  line_slot;
  logic        unit_hit;
  logic        unit_wait;
  logic [4:0]  unit_slot;
  logic        rep_stall;
  logic        pair_locked;
  logic        pair_busy;
  logic        begin_pending;
  logic        head_idle;
  logic        head_eval;
  logic        write_acts;
  logic        write_yields;
  logic        touch_write;
  logic        touch_any;
  logic        loader_busy;
  logic        tail_append;

  logic        read_fresh;
  logic [31:0] read_line_vec;
  logic [31:0] read_pair_vec;
  logic        read_line_hit;
  logic [4:0]  read_line_slot;
  logic        read_busy;
  logic        read_hold;
  logic        read_held;
  logic        read_waiting;
  logic        touch_read;
  logic        forward_want;
  logic        forward_turn;
  logic        fwd_block;

  logic        act_replace;
  logic        act_lone;
  logic        act_stream;
  logic        act_plain;
  logic        act_join;
  logic        act_forward;
  logic        act_write;
  logic [4:0]  new_slot;

  // A line and its unit are each staged at most once, so the match vectors
  // are one-hot.
  assign fresh       = write_head_valid && head_seen && !head_popped && !alloc_seen;
  assign head_idle   = head_state == H_IDLE && fresh;
  assign line_vec    = head_pair_match & head_parity_match & matchable_vec;
  assign pair_vec    = head_pair_match & present_vec;
  assign unit_vec    = pair_vec & ~mate_vec;
  assign line_hit    = |line_vec;
  assign unit_hit    = |unit_vec;
  // a waiting slot is present and never a mate
  assign unit_wait   = |(head_pair_match & wait_vec);
  assign rep_stall   = |(line_vec & rep_valid);
  assign pair_locked = |(pair_vec & (lock | mret_vec));
  assign pair_busy   = pair_locked || begin_pending;
  assign new_slot    = low_slot;

  // The read head has its own match registers and the same guard against a
  // slot allocated in the cycle before.
  assign read_fresh    = read_head_valid && read_seen && !read_popped && !alloc_seen;
  assign read_line_vec = read_pair_match & read_parity_match & matchable_vec;
  assign read_pair_vec = read_pair_match & present_vec;
  assign read_line_hit = |read_line_vec;
  assign read_busy     = |(read_pair_vec & (lock | mret_vec)) || begin_pending;

  always_comb begin
    line_slot      = '0;
    unit_slot      = '0;
    read_line_slot = '0;
    for (int s = 0; s < 32; s++) begin
      line_slot      = line_slot | (line_vec[s] ? 5'(s) : 5'd0);
      unit_slot      = unit_slot | (unit_vec[s] ? 5'(s) : 5'd0);
      read_line_slot = read_line_slot | (read_line_vec[s] ? 5'(s) : 5'd0);
    end
  end

  assign read_hold = |(read_pair_vec & ready_vec) || hold_seen || compq_push_last || pipe_valid[0];
  assign read_held = read_fresh && !read_line_hit && read_hold;

  // A held read waits only for the writes of its pair that are already in
  // the compressor or ready to issue, so a write head of that pair waits for
  // the read instead of joining them (R7-2). The hold is taken from a
  // register, because the yield also releases the pair's READY unit for issue
  // through touch_write, and that path is already long.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_waiting <= 1'b0;
    end else begin
      read_waiting <= read_held;
    end
  end

  assign write_yields = read_waiting && heads_same_pair && !read_popped;

  // A write to a line that still holds a replaced write waits for its issue.
  assign head_eval = head_idle && slots_ok && !rep_stall && !write_yields;

  // Forwards share the job machine and the pool port with writes, and take
  // turns with them when both are waiting. A forward of a line whose unit has
  // waited its turn against forwards is held (fwd_block, below).
  assign forward_want = head_state == H_IDLE && read_fresh && read_line_hit && !read_busy && !fwd_block;
  assign write_acts   = head_eval && !pair_busy && !(forward_turn && forward_want);
  assign act_forward  = forward_want && (forward_turn || !(head_eval && !pair_busy));

  // Units of a head pair are kept from issue while that head may act on
  // them. The tail and compressor conditions are left out to keep it short,
  // and a locked pair needs no check because its unit is locked as well. A
  // read head whose forward is held cannot act on its line.
  assign touch_write = head_idle && slots_ok && !rep_stall && !write_yields;
  assign touch_read  = head_state == H_IDLE && read_fresh && read_line_hit && !fwd_block;
  assign touch_any   = touch_write || touch_read;

  always_comb begin
    act_replace = 1'b0;
    act_lone    = 1'b0;
    act_stream  = 1'b0;
    act_plain   = 1'b0;
    act_join    = 1'b0;
    if (write_acts) begin
      if (line_hit) begin
        act_replace = 1'b1;
      end else if (unit_wait) begin
        if (!loader_busy && load_ready) begin
          act_stream = 1'b1;
        end else if (!tail_append) begin
          act_plain = 1'b1;
        end
      end else if (unit_hit) begin
        act_join = 1'b1;
      end else begin
        act_lone = 1'b1;
      end
    end
  end

  // Plain reads go to the tracker while a write job runs.
  assign read_request = read_fresh && !read_line_hit && !read_busy && !read_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_turn <= 1'b0;
    end else if (act_write) begin
      forward_turn <= 1'b1;
    end else if (act_forward) begin
      forward_turn <= 1'b0;
    end
  end

  assign act_write      = act_replace || act_lone || act_stream || act_plain || act_join;
  assign write_head_pop = act_write;
  assign read_head_pop  = act_forward || (read_request && read_accept);
  assign stat_write     = act_write;
  assign stat_read      = read_head_pop;
  assign read_line      = read_head_addr;
  assign read_id        = read_head_id;


  // ==========================================================================
  // Head jobs
  // ==========================================================================
  logic [4:0]   job_slot;
  logic [4:0]   job_other;
  logic         job_parity;
  logic [2:0]   job_beats;
  logic [1:0]   job_reads;
  logic         job_pending;
  logic         job_pending_word;
  logic         job_high_valid;
  logic [127:0] job_hold;
  logic [7:0]   job_id;
  logic         job_pool_req;
  logic         job_pool_we;
  logic [5:0]   job_pool_addr;
  logic [255:0] job_pool_wdata;
  logic         job_pool_grant;
  logic         store_pop;
  logic         store_done;
  logic         store_mark;
  logic         stream_pop;
  logic         stream_done;
  logic         fwd_done;
  logic [31:0]  job_marker;

  assign job_marker = job_parity ? cfg_odd_marker : cfg_even_marker;

  always_comb begin
    job_pool_req   = 1'b0;
    job_pool_we    = 1'b0;
    job_pool_addr  = {job_slot, job_beats[1]};
    job_pool_wdata = {beat_data, job_hold};
    case (head_state)
      H_STORE: begin
        job_pool_req = beat_valid && job_beats[0];
        job_pool_we  = 1'b1;
      end
      H_STREAM: begin
        job_pool_req  = job_reads != 2'd2;
        job_pool_addr = {job_other, job_reads[0]};
      end
      H_FWD: begin
        job_pool_req  = job_reads != 2'd2 && !job_pending;
        job_pool_addr = {job_slot, job_reads[0]};
      end
      default: begin
      end
    endcase
  end

  // Beat 0 of a write leaves the FIFO in the decision cycle, so a write takes
  // four cycles and the link keeps one beat a cycle.
  logic first_pop;
  logic first_store;
  logic first_stream;

  assign first_store  = beat_valid && (act_replace || act_lone || act_plain || act_join);
  assign first_stream = beat_valid && act_stream;
  assign first_pop    = first_store || first_stream;

  assign store_pop  = head_state == H_STORE && beat_valid && (!job_beats[0] || job_pool_grant);
  assign store_done = store_pop && job_beats == 3'd3;
  assign store_mark = store_done && beat_data[127:96] == job_marker;

  // stream: new line beats to load port A, staged partner words to port B
  logic stream_b_now;
  logic stream_a_now;

  assign stream_pop   = head_state == H_STREAM && beat_valid && job_beats != 3'd4;
  assign stream_a_now = stream_pop || first_stream;
  assign stream_b_now = head_state == H_STREAM && job_pending;
  // A first beat is taken in H_IDLE only, so the end of a stream is found
  // from stream_pop, which keeps the head decision off the slot frees.
  assign stream_done  = head_state == H_STREAM && job_beats + 3'(stream_pop) == 3'd4 &&
                        job_reads == 2'd2 && (stream_pop || stream_b_now);

  assign fwd_done = head_state == H_FWD && job_high_valid && job_reads == 2'd2 && !job_pending;

  assign beat_pop = store_pop || stream_pop || first_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_state     <= H_IDLE;
      job_beats      <= '0;
      job_reads      <= '0;
      job_pending    <= 1'b0;
      job_high_valid <= 1'b0;
    end else begin
      case (head_state)
        H_IDLE: begin
          job_beats      <= 3'(first_pop);
          job_reads      <= '0;
          job_pending    <= 1'b0;
          job_high_valid <= 1'b0;
          if (act_replace || act_lone || act_plain || act_join) begin
            head_state <= H_STORE;
          end else if (act_stream) begin
            head_state <= H_STREAM;
          end else if (act_forward) begin
            head_state <= H_FWDREQ;
          end
        end
        H_STORE: begin
          if (store_pop) begin
            job_beats <= job_beats + 3'd1;
          end
          if (store_done) begin
            head_state <= H_IDLE;
          end
        end
        H_STREAM: begin
          if (stream_a_now) begin
            job_beats <= job_beats + 3'd1;
          end
          job_pending <= job_pool_grant;
          if (job_pool_grant) begin
            job_reads        <= job_reads + 2'd1;
            job_pending_word <= job_reads[0];
          end
          if (stream_done) begin
            head_state <= H_IDLE;
          end
        end
        H_FWDREQ: begin
          if (fwd_grant) begin
            head_state <= H_FWD;
          end
        end
        H_FWD: begin
          job_pending <= job_pool_grant;
          if (job_pool_grant) begin
            job_reads <= job_reads + 2'd1;
          end
          if (job_pending) begin
            job_high_valid <= 1'b1;
          end else if (job_high_valid) begin
            job_high_valid <= 1'b0;
          end
          if (fwd_done) begin
            head_state <= H_IDLE;
          end
        end
        default: begin
          head_state <= H_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (head_state == H_IDLE) begin
      job_id <= act_forward ? read_head_id : write_head_id;
      if (act_replace) begin
        job_slot   <= line_slot;
        job_parity <= write_head_addr[6];
      end else if (act_forward) begin
        job_slot <= read_line_slot;
      end else if (act_stream) begin
        job_other  <= unit_slot;
        job_parity <= write_head_addr[6];
      end else begin
        job_slot   <= new_slot;
        job_parity <= write_head_addr[6];
      end
    end
    if (first_store || (store_pop && !job_beats[0])) begin
      job_hold <= beat_data;
    end
    if (head_state == H_FWD && job_pending) begin
      job_hold <= pool_rdata[255:128];
    end
  end

  // forward beats
  assign fwd_request = head_state == H_FWDREQ;
  assign fwd_valid   = head_state == H_FWD && (job_pending || job_high_valid);
  assign fwd_data    = job_pending ? pool_rdata[127:0] : job_hold;
  assign fwd_id      = job_id;
  assign fwd_last    = fwd_done;

  // ==========================================================================
  // Loader of merged pairs
  // ==========================================================================
  logic       loader_take;
  logic       loader_run;
  logic [4:0] loader_even;
  logic [4:0] loader_odd;
  logic [2:0] loader_reads;
  logic       loader_pending;
  logic [1:0] loader_word;
  logic       loader_req;
  logic       loader_grant;
  logic       loader_done;

  assign loader_req  = loader_run && loader_reads != 3'd4;
  assign loader_done = loader_run && loader_pending && loader_word == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loader_run     <= 1'b0;
      loader_reads   <= '0;
      loader_pending <= 1'b0;
      loader_busy    <= 1'b0;
    end else begin
      loader_pending <= loader_grant;
      if (loader_grant) begin
        loader_reads <= loader_reads + 3'd1;
        loader_word  <= loader_reads[1:0];
      end
      if (loader_take) begin
        loader_run   <= 1'b1;
        loader_reads <= '0;
      end else if (loader_done) begin
        loader_run <= 1'b0;
      end
      if (loader_take || act_stream) begin
        loader_busy <= 1'b1;
      end else if (loader_done || stream_done) begin
        loader_busy <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Compressor load port
  // ==========================================================================
  logic [68:0] stream_tag;
  logic [68:0] ready_tag;
  logic [17:0] unit_side;
  logic [17:0] head_side;

  assign unit_side = {id[unit_slot], own[unit_slot], rep_id[unit_slot], rep_valid[unit_slot]};
  assign head_side = {write_head_id, 1'b1, 8'd0, 1'b0};

  always_comb begin
    if (write_head_addr[6]) begin
      stream_tag = {write_head_addr[39:7], unit_side, head_side};
    end else begin
      stream_tag = {write_head_addr[39:7], head_side, unit_side};
    end
  end

  logic [68:0] job_tag;

  always_ff @(posedge clk) begin
    if (act_stream) begin
      job_tag <= stream_tag;
    end else if (loader_take) begin
      job_tag <= ready_tag;
    end
  end

  assign load_a_valid = stream_a_now;
  assign load_a_beat  = head_state == H_IDLE ? {write_head_addr[6], 2'd0} : {job_parity, job_beats[1:0]};
  assign load_a_data  = beat_data;
  assign load_b_valid = stream_b_now || (loader_run && loader_pending);
  assign load_b_word  = loader_run ? loader_word : {!job_parity, job_pending_word};
  assign load_b_data  = pool_rdata;
  assign load_done    = stream_done || loader_done;
  assign load_tag     = job_tag;

  assign compq_push      = act_stream || loader_take;
  assign compq_push_pair = act_stream ? write_head_addr[39:7] : ready_line[39:7];

  // ==========================================================================
  // Pool SRAM
  // ==========================================================================
  logic        tail_alloc;
  logic        tail_skip;
  logic [4:0]  tail_new_slot;
  logic        tail_have_slot;
  logic [4:0]  tail_slot_held;
  logic        pool_ce;
  logic        pool_we;
  logic [5:0]  pool_addr;
  logic [255:0] pool_wdata;

  always_comb begin
    tail_write_grant = 1'b0;
    loader_grant     = 1'b0;
    job_pool_grant   = 1'b0;
    pool_ce          = 1'b1;
    pool_we          = 1'b0;
    pool_addr        = {pool_read_slot, pool_read_word};
    pool_wdata       = {beat_data, job_hold};
    if (pool_read) begin
      pool_addr = {pool_read_slot, pool_read_word};
    end else if (tail_write && (tail_write_word || !alloc_seen)) begin
      tail_write_grant = 1'b1;
      pool_we          = !tail_skip;
      pool_addr        = {tail_write_word ? tail_slot_held : tail_new_slot, tail_write_word};
      pool_wdata       = tail_write_data;
    end else if (loader_req) begin
      loader_grant = 1'b1;
      pool_addr    = {loader_reads[1] ? loader_odd : loader_even, loader_reads[0]};
    end else if (job_pool_req) begin
      job_pool_grant = 1'b1;
      pool_we        = job_pool_we;
      pool_addr      = job_pool_addr;
      pool_wdata     = job_pool_wdata;
    end else begin
      pool_ce = 1'b0;
    end
  end

  lcu_pool_ram u_pool_ram (
    .clk   (clk),
    .ce    (pool_ce),
    .we    (pool_we),
    .addr  (pool_addr),
    .wdata (pool_wdata),
    .rdata (pool_rdata)
  );

  // ==========================================================================
  // Merge return
  // ==========================================================================
  // The first partner word allocates a reserved slot; the slot stays locked
  // until the merged unit joins READY.
  assign tail_new_slot = high_slot;

  // The begin of a merge return is applied a cycle late from registers. A
  // line of the pair joining in the cycle of the begin is still seen at the
  // partner write, which is then dropped as for a newer staged line.
  logic [4:0] begin_slot;
  logic       begin_parity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      begin_pending <= 1'b0;
    end else begin
      begin_pending <= tail_begin;
    end
  end

  always_ff @(posedge clk) begin
    if (tail_begin) begin
      begin_slot <= tail_slot;
    end
  end

  assign begin_parity = addr[begin_slot][6];
  assign tail_skip    = mate_valid[begin_slot] && !tail_have_slot;

  assign tail_alloc       = tail_write_grant && !tail_write_word && !tail_skip;
  assign tail_slot_parity = addr[tail_slot][6];
  assign tail_slot_mate   = mate_valid[tail_slot];
  assign tail_append      = tail_end;

  logic tail_mark;

  assign tail_mark = begin_parity ? tail_write_data[255:224] == cfg_even_marker :
                                    tail_write_data[255:224] == cfg_odd_marker;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_have_slot <= 1'b0;
    end else if (tail_alloc) begin
      tail_have_slot <= 1'b1;
    end else if (tail_end) begin
      tail_have_slot <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (tail_alloc) begin
      tail_slot_held <= tail_new_slot;
    end
  end

  // ==========================================================================
  // READY list
  // ==========================================================================
  logic       ready_nonempty;
  logic [4:0] ready_head;
  logic [4:0] ready_tail;
  logic       append;
  logic [4:0] append_slot;
  logic       list_pop;

  assign append      = tail_end || act_plain;
  assign append_slot = tail_end ? begin_slot : unit_slot;
  assign list_pop    = ready_take || loader_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_nonempty <= 1'b0;
      ready_head     <= '0;
      ready_tail     <= '0;
    end else begin
      if (list_pop && append) begin
        if (ready_head == ready_tail) begin
          ready_head <= append_slot;
        end else begin
          ready_head <= next[ready_head];
        end
        ready_tail <= append_slot;
      end else if (list_pop) begin
        if (ready_head == ready_tail) begin
          ready_nonempty <= 1'b0;
        end else begin
          ready_head <= next[ready_head];
        end
      end else if (append) begin
        if (!ready_nonempty) begin
          ready_head <= append_slot;
        end
        ready_nonempty <= 1'b1;
        ready_tail     <= append_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (append && ready_nonempty && !(list_pop && ready_head == ready_tail)) begin
      next[ready_tail] <= append_slot;
    end
  end

  // ==========================================================================
  // READY head and merge candidate
  // ==========================================================================
  // Both are registered from the slot state; a copy is used only while no
  // slot it depends on changed in the cycle before.
  logic        info_valid;
  logic [4:0]  info_slot;
  logic [1:0]  info_kind;
  logic        info_mate_valid;
  logic [4:0]  info_mate;
  logic [39:6] info_line;
  logic [7:0]  info_id_p;
  logic [7:0]  info_id_m;
  logic        info_own_p;
  logic        info_own_m;
  logic        info_mark_p;
  logic        info_mark_m;
  logic        info_rep_p;
  logic        info_rep_m;
  logic [7:0]  info_rid_p;
  logic [7:0]  info_rid_m;
  logic        info_fresh;
  logic        info_fresh_last;
  logic        info_free;
  logic        info_lock_p;
  logic        info_lock_m;
  logic [31:0] info_vec;
  logic [31:0] info_mate_vec;
  logic        info_head_match;
  logic        info_read_match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info_valid      <= 1'b0;
      info_fresh_last <= 1'b0;
    end else begin
      info_valid      <= ready_nonempty;
      info_fresh_last <= info_fresh;
    end
  end

  always_ff @(posedge clk) begin
    info_slot       <= ready_head;
    info_kind       <= kind[ready_head];
    info_mate_valid <= mate_valid[ready_head];
    info_mate       <= mate[ready_head];
    info_line       <= addr[ready_head];
    info_id_p       <= id[ready_head];
    info_own_p      <= own[ready_head];
    info_mark_p     <= mark[ready_head];
    info_id_m       <= id[mate[ready_head]];
    info_own_m      <= own[mate[ready_head]];
    info_mark_m     <= mark[mate[ready_head]];
    info_rep_p      <= rep_valid[ready_head];
    info_rid_p      <= rep_id[ready_head];
    info_rep_m      <= rep_valid[mate[ready_head]];
    info_rid_m      <= rep_id[mate[ready_head]];
    info_lock_p     <= lock[ready_head];
    info_lock_m     <= lock[mate[ready_head]];
    info_head_match <= pair_compare[ready_head];
    info_read_match <= read_compare[ready_head];
    for (int s = 0; s < 32; s++) begin
      info_vec[s]      <= ready_head == 5'(s);
      info_mate_vec[s] <= mate[ready_head] == 5'(s);
    end
  end

  assign info_fresh = info_valid && ready_nonempty && info_slot == ready_head &&
                      !(|(changed & info_vec)) && !(info_mate_valid && |(changed & info_mate_vec));
  // Every lock change of a READY unit also marks it changed, so the copies
  // are exact while the candidate is fresh.
  assign info_free  = !info_lock_p && !(info_mate_valid && info_lock_m) &&
                      !(touch_write && info_head_match) && !(touch_read && info_read_match);

  assign ready_valid     = info_fresh && info_free && info_kind != KIND_MERGE;
  assign ready_stable    = info_fresh_last;
  assign ready_is_pair   = info_kind != KIND_LONE;
  assign ready_line      = info_line;
  assign ready_slot_even = info_line[6] ? info_mate : info_slot;
  assign ready_slot_odd  = info_line[6] ? info_slot : info_mate;
  assign ready_id_even   = info_line[6] ? info_id_m : info_id_p;
  assign ready_id_odd    = info_line[6] ? info_id_p : info_id_m;
  assign ready_own_even  = ready_is_pair || !info_line[6] ? (info_line[6] ? info_own_m : info_own_p) : 1'b0;
  assign ready_own_odd   = ready_is_pair || info_line[6] ? (info_line[6] ? info_own_p : info_own_m) : 1'b0;
  assign ready_mark_even = info_line[6] ? info_mark_m : info_mark_p;
  assign ready_mark_odd  = info_line[6] ? info_mark_p : info_mark_m;

  assign ready_rep_even  = ready_is_pair || !info_line[6] ? (info_line[6] ? info_rep_m : info_rep_p) : 1'b0;
  assign ready_rep_odd   = ready_is_pair || info_line[6] ? (info_line[6] ? info_rep_p : info_rep_m) : 1'b0;
  assign ready_rid_even  = info_line[6] ? info_rid_m : info_rid_p;
  assign ready_rid_odd   = info_line[6] ? info_rid_p : info_rid_m;

  assign ready_tag = {info_line[39:7],
                      ready_id_even, ready_own_even, ready_rid_even, ready_rep_even,
                      ready_id_odd, ready_own_odd, ready_rid_odd, ready_rep_odd};

  assign loader_take = info_fresh && info_free && info_kind == KIND_MERGE &&
                       !loader_busy && load_ready && !act_stream;

  always_ff @(posedge clk) begin
    if (loader_take) begin
      loader_even <= ready_slot_even;
      loader_odd  <= ready_slot_odd;
    end
  end

  // merge candidate: lowest timed-out waiting slot
  logic [31:0] timed_out;
  logic        candidate_any;
  logic [4:0]  candidate_slot;
  logic        cand_valid;
  logic [4:0]  cand_slot;
  logic [31:0] cand_vec;
  logic        cand_head_match;
  logic [39:7] cand_pair;

  assign timed_out = wait_vec & expired & ~lock;

  assign candidate_any  = |timed_out;
  assign candidate_slot = first_set(timed_out, 1'b0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
    end else begin
      cand_valid <= candidate_any;
    end
  end

  always_ff @(posedge clk) begin
    cand_slot       <= candidate_slot;
    // either head, which blocks a merge a little more often than needed
    cand_head_match <= pair_compare[candidate_slot] || read_compare[candidate_slot];
    for (int s = 0; s < 32; s++) begin
      cand_vec[s] <= candidate_slot == 5'(s);
    end
    cand_pair       <= addr[candidate_slot][39:7];
  end

  // An unchanged candidate is still timed out, whether or not it is the
  // lowest. Takes keep a cycle apart for the reservation count.
  assign merge_valid = cand_valid && !(|(changed & cand_vec)) && !(touch_any && cand_head_match) &&
                       reserve_ok && !merge_take_last;
  assign merge_slot  = cand_slot;
  assign merge_pair  = cand_pair;

  // ==========================================================================
  // Turns of waiting units against forwards
  // ==========================================================================
  // Each read of a staged line starts a forward that locks the slot and then
  // marks it changed, so reads every few cycles could keep the READY head and
  // a timed-out waiting line from ever being free and unchanged, and their
  // write from ever entering the link. Each of them counts the cycles in which
  // a forward runs while one of its slots is locked, and after TURN_WAIT such
  // cycles new forwards of its lines are held until it is taken.
  localparam int TURN_WAIT = 16;

  logic        fwd_job;
  logic        ready_contend;
  logic [3:0]  ready_age;
  logic        ready_hold;
  logic [31:0] stale_vec;
  logic        stale_contend;
  logic [3:0]  stale_age;
  logic        stale_hold;
  logic [31:0] stale_hold_vec;

  assign fwd_job       = head_state == H_FWDREQ || head_state == H_FWD;
  assign ready_contend = fwd_job && info_valid && (info_lock_p || (info_mate_valid && info_lock_m));
  assign stale_vec     = wait_vec & expired;
  assign stale_contend = fwd_job && |(stale_vec & lock);

  // The READY head's count starts again when the head is taken, so a hold
  // always belongs to the head of the cycles before, whose pair the
  // registered read head match (info_read_match) compares.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_age  <= '0;
      ready_hold <= 1'b0;
    end else if (!ready_nonempty || list_pop) begin
      ready_age  <= '0;
      ready_hold <= 1'b0;
    end else if (ready_contend && !ready_hold) begin
      ready_age  <= ready_age + 4'd1;
      ready_hold <= ready_age == 4'(TURN_WAIT - 1);
    end
  end

  // Timed-out waiting lines are held together, until none is left.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale_age  <= '0;
      stale_hold <= 1'b0;
    end else if (!(|stale_vec)) begin
      stale_age  <= '0;
      stale_hold <= 1'b0;
    end else if (stale_contend && !stale_hold) begin
      stale_age  <= stale_age + 4'd1;
      stale_hold <= stale_age == 4'(TURN_WAIT - 1);
    end
  end

  always_ff @(posedge clk) begin
    stale_hold_vec <= stale_vec;
  end

  assign fwd_block = (ready_hold && info_read_match) ||
                     (stale_hold && |(read_line_vec & stale_hold_vec));

  // ==========================================================================
  // Partner check
  // ==========================================================================
  logic [31:0] partner_match;

  for (genvar s = 0; s < 32; s++) begin : g_partner
    assign partner_match[s] = addr[s] == partner_key;
  end

  // The held flag is registered ahead of its OR over the slots, so the key
  // compare and the OR fall in separate cycles at the same latency. It reads
  // as set in the cycle after a reset, as a flop reset to one would. It is
  // fresh while the key is unchanged and no write was taken or slot
  // allocated in the cycle it was made.
  logic [31:0] held_slot;
  logic        held_queued;
  logic        held_reset;
  logic [39:6] partner_key_last;
  logic        write_seen;

  always_ff @(posedge clk) begin
    held_slot   <= partner_match & present_vec & own;
    held_queued <= pair_pending(partner_key[39:7], compq_valid, compq_pair, 3'b000, pipe_pair);
    held_reset  <= !rst_n;
  end

  assign partner_held = held_reset || |held_slot || held_queued;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_seen <= 1'b1;
    end else begin
      write_seen <= act_write;
    end
  end

  always_ff @(posedge clk) begin
    partner_key_last <= partner_key;
  end

  assign partner_fresh = partner_key_last == partner_key && !write_seen && !alloc_seen;

  // ==========================================================================
  // Slot updates
  // ==========================================================================
  logic [4:0] head_new;

  assign head_alloc  = act_lone || act_plain || act_join;
  assign head_new    = new_slot;
  assign alloc_count = 2'(head_alloc) + 2'(tail_alloc);

  assign reserved_base = reserved - 6'(tail_alloc) - 6'(tail_end && !tail_have_slot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 32; s++) begin
        state[s] <= ST_FREE;
      end
      pend_valid <= '0;
      lock       <= '0;
      own        <= '0;
      mate_valid <= '0;
      rep_valid  <= '0;
      expired    <= '0;
      changed    <= '0;
      reserved   <= '0;
    end else begin
      changed    <= '0;
      pend_valid <= '0;

      // fold of the decisions of the cycle before
      for (int s = 0; s < 32; s++) begin
        if (pend_valid[s]) begin
          state[s] <= pend_state[s];
        end
      end

      for (int s = 0; s < 32; s++) begin
        if (now == deadline[s]) begin
          expired[s] <= 1'b1;
        end
      end

      // head job ends
      if (store_done || fwd_done) begin
        lock[job_slot]    <= 1'b0;
        changed[job_slot] <= 1'b1;
      end
      if (store_done) begin
        mark[job_slot] <= store_mark;
      end
      if (stream_done) begin
        state[job_other]   <= ST_FREE;
        changed[job_other] <= 1'b1;
      end

      // issue and loader frees
      if (free_a) begin
        state[free_a_slot]   <= ST_FREE;
        changed[free_a_slot] <= 1'b1;
      end
      if (free_b) begin
        state[free_b_slot]   <= ST_FREE;
        changed[free_b_slot] <= 1'b1;
      end
      if (free_c) begin
        state[free_c_slot]   <= ST_FREE;
        changed[free_c_slot] <= 1'b1;
      end
      if (loader_done) begin
        state[loader_even]   <= ST_FREE;
        state[loader_odd]    <= ST_FREE;
        changed[loader_even] <= 1'b1;
        changed[loader_odd]  <= 1'b1;
      end

      // merge return
      if (begin_pending) begin
        state[begin_slot]   <= ST_MRET;
        changed[begin_slot] <= 1'b1;
        if (mate_valid[begin_slot]) begin
          lock[mate[begin_slot]] <= 1'b1;
        end
      end
      for (int s = 0; s < 32; s++) begin
        if (tail_alloc && high_vec[s]) begin
          rep_valid[s]  <= 1'b0;
          state[s]      <= ST_MATE;
          own[s]        <= 1'b0;
          lock[s]       <= 1'b1;
          mate_valid[s] <= 1'b0;
          changed[s]    <= 1'b1;
        end
      end
      if (tail_write_grant && tail_write_word && !tail_skip) begin
        mark[tail_slot_held] <= tail_mark;
      end
      // A mate still being stored stays locked until its store ends. A store
      // that ends in this cycle is released here, since a return beginning
      // in the same cycle sets the lock again above.
      if (tail_end) begin
        state[begin_slot]   <= ST_READY;
        changed[begin_slot] <= 1'b1;
        if (tail_have_slot) begin
          mate_valid[begin_slot]  <= 1'b1;
          lock[tail_slot_held]    <= 1'b0;
          changed[tail_slot_held] <= 1'b1;
        end else if (mate_valid[begin_slot]) begin
          changed[mate[begin_slot]] <= 1'b1;
          if (!(head_state == H_STORE && job_slot == mate[begin_slot] && !store_done)) begin
            lock[mate[begin_slot]] <= 1'b0;
          end
        end
      end

      // The late decisions come last and go to the pending copy. None of
      // them acts on a slot updated above.
      for (int s = 0; s < 32; s++) begin
        if (merge_take && cand_vec[s]) begin
          pend_valid[s] <= 1'b1;
          pend_state[s] <= ST_MERGE;
          changed[s]    <= 1'b1;
        end
        if ((ready_take || loader_take) && (info_vec[s] || (info_mate_valid && info_mate_vec[s]))) begin
          pend_valid[s] <= 1'b1;
          pend_state[s] <= ready_take ? ST_ISSUE : ST_LOAD;
          changed[s]    <= 1'b1;
        end
      end

      for (int s = 0; s < 32; s++) begin
        if ((line_vec[s] && act_replace) || (read_line_vec[s] && act_forward)) begin
          lock[s]    <= 1'b1;
          changed[s] <= 1'b1;
        end
        if (line_vec[s] && act_replace) begin
          own[s] <= 1'b1;
          if (own[s]) begin
            rep_valid[s] <= 1'b1;
          end
        end
        if (new_vec[s] && head_alloc) begin
          pend_valid[s] <= 1'b1;
          pend_state[s] <= act_lone ? ST_WAIT : ST_MATE;
          own[s]        <= 1'b1;
          lock[s]       <= 1'b1;
          mate_valid[s] <= 1'b0;
          rep_valid[s]  <= 1'b0;
          expired[s]    <= cfg_window == 10'd0;
          changed[s]    <= 1'b1;
        end
        if (unit_vec[s] && (act_plain || act_join)) begin
          mate_valid[s] <= 1'b1;
          changed[s]    <= 1'b1;
        end
        if (unit_vec[s] && act_plain) begin
          pend_valid[s] <= 1'b1;
          pend_state[s] <= ST_READY;
        end
        if (unit_vec[s] && act_stream) begin
          pend_valid[s] <= 1'b1;
          pend_state[s] <= ST_LOAD;
          changed[s]    <= 1'b1;
        end
      end

      reserved <= merge_take ? reserved_base + 6'd1 : reserved_base;
    end
  end

  always_ff @(posedge clk) begin
    if (head_alloc) begin
      addr[head_new]     <= write_head_addr;
      id[head_new]       <= write_head_id;
      deadline[head_new] <= now + 11'(cfg_window);
    end
    for (int s = 0; s < 32; s++) begin
      if (line_vec[s] && act_replace) begin
        id[s]     <= write_head_id;
        rep_id[s] <= id[s];
      end
    end
    for (int s = 0; s < 32; s++) begin
      if (unit_vec[s] && (act_plain || (act_join && ready_vec[s]))) begin
        kind[s] <= KIND_PAIR;
      end
      if (unit_vec[s] && (act_plain || act_join)) begin
        mate[s] <= head_new;
      end
    end
    for (int s = 0; s < 32; s++) begin
      if (tail_alloc && high_vec[s]) begin
        addr[s] <= {tail_pair, !begin_parity};
        id[s]   <= '0;
      end
    end
    if (tail_end) begin
      kind[begin_slot] <= (tail_have_slot || mate_valid[begin_slot]) ? KIND_MERGE : KIND_LONE;
      if (tail_have_slot) begin
        mate[begin_slot] <= tail_slot_held;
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

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(head_alloc) || (free_vec[head_new] && new_vec[head_new]));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(tail_alloc) || (free_vec[tail_new_slot] && !(head_alloc && head_new == tail_new_slot)));
  // The match registers lag an allocation by one cycle, so the check skips
  // that cycle as the head does.
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) alloc_seen || ($onehot0(line_vec) && $onehot0(unit_vec) && $onehot0(read_line_vec)));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(tail_alloc) || (reserved != 6'd0));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(compq_push) || (!compq_valid[compq_wr]));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(ready_take && loader_take));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(act_plain && tail_end));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(act_forward && act_write));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) 7'(free_total) + 7'd1 >= 7'(reserved));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(head_alloc && head_alloc_last) && !(merge_take && merge_take_last));
`endif

endmodule
