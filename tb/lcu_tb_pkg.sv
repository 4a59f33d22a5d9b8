// ============================================================================
// lcu_tb_pkg.sv
// Testbench state, link models and pair encoder
// ============================================================================

`timescale 1ns/1ps

package lcu_tb_pkg;

  // ==========================================================================
  // Run state
  // ==========================================================================
  longint      cycle = 0;
  int unsigned random_state = 32'h2545_F491;

  // Markers and enable the core uses, as the bench expects them
  logic [31:0] even_marker = 32'h5A5AC3C3;
  logic [31:0] odd_marker  = 32'hA5A53C3C;
  bit          comp_enable = 1'b1;

  class Report;
    static function automatic string choose(bit condition, string when_true, string when_false);
      if (condition) return when_true;
      return when_false;
    endfunction

    static function automatic void fail(string message);
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
      $fatal(1, "testbench check failed");
    endfunction
  endclass

  function automatic void fail(string message);
    Report::fail(message);
  endfunction

  // Text choice without the padding a ternary of literals gets
  function automatic string choose(bit condition, string when_true, string when_false);
    return Report::choose(condition, when_true, when_false);
  endfunction

  // ==========================================================================
  // Random numbers and pair data
  // ==========================================================================
  typedef struct packed {
    logic [7:0]   code;
    logic [511:0] odd_slot;
    logic [511:0] even_slot;
  } encoded_t;

  typedef enum int {
    KIND_ZERO,
    KIND_REPEAT,
    KIND_B8D1,
    KIND_B4D1,
    KIND_B8D2,
    KIND_PLAIN
  } pair_kind_t;

  // Data functions sit in a class so that their wide loops are not inlined at every call
  class Data;
    // Random numbers
    static function automatic void seed(int unsigned value);
      random_state = value ^ 32'h9E37_79B9;
      if (random_state == 0) random_state = 32'h2545_F491;
    endfunction

    static function automatic int unsigned rnd();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    static function automatic int unsigned rnd_range(int unsigned low, int unsigned high);
      return low + rnd() % (high - low + 1);
    endfunction

    // Random line whose tail matches neither marker
    static function automatic logic [511:0] rnd_line();
      logic [511:0] line;
      for (int i = 0; i < 16; i++) line[32*i +: 32] = rnd();
      while (line[511:480] == even_marker || line[511:480] == odd_marker) line[511:480] = rnd();
      return line;
    endfunction

    // Pair encoder
    static function automatic bit fits_signed(logic [63:0] value, int bits);
      logic [63:0] upper;
      upper = $unsigned($signed(value) >>> (bits - 1));
      return upper == 64'd0 || upper == '1;
    endfunction

    static function automatic encoded_t encode_pair(logic [1023:0] pair, logic [31:0] even_mark,
                                                    logic [31:0] odd_mark, bit enable);
      encoded_t    result;
      logic [63:0] dword [16];
      logic [31:0] word  [32];
      logic [63:0] delta;
      logic [31:0] delta32;
      bit          is_zero;
      bit          is_repeat;
      bit          fit_b8d1;
      bit          fit_b4d1;
      bit          fit_b8d2;

      for (int i = 0; i < 16; i++) dword[i] = pair[64*i +: 64];
      for (int i = 0; i < 32; i++) word[i] = pair[32*i +: 32];
      is_zero   = pair == '0;
      is_repeat = 1'b1;
      fit_b8d1  = 1'b1;
      fit_b8d2  = 1'b1;
      fit_b4d1  = 1'b1;
      for (int i = 0; i < 16; i++) begin
        delta = dword[i] - dword[0];
        if (dword[i] != dword[0]) is_repeat = 1'b0;
        if (!fits_signed(delta, 8)) fit_b8d1 = 1'b0;
        if (!fits_signed(delta, 16)) fit_b8d2 = 1'b0;
      end
      for (int i = 0; i < 32; i++) begin
        delta32 = word[i] - word[0];
        if (!fits_signed({{32{delta32[31]}}, delta32}, 8)) fit_b4d1 = 1'b0;
      end

      result = '0;
      if (!enable || !(is_zero || is_repeat || fit_b8d1 || fit_b4d1 || fit_b8d2)) begin
        result.even_slot = pair[511:0];
        result.odd_slot  = pair[1023:512];
        return result;
      end

      if (is_zero) begin
        result.code = 8'h01;
      end else if (is_repeat) begin
        result.code = 8'h02;
        result.even_slot[8 +: 64] = dword[0];
      end else if (fit_b8d1) begin
        result.code = 8'h03;
        result.even_slot[8 +: 64] = dword[0];
        for (int i = 0; i < 16; i++) begin
          delta = dword[i] - dword[0];
          result.even_slot[72 + 8*i +: 8] = delta[7:0];
        end
      end else if (fit_b4d1) begin
        result.code = 8'h04;
        result.even_slot[8 +: 32] = word[0];
        for (int i = 0; i < 32; i++) begin
          delta32 = word[i] - word[0];
          result.even_slot[40 + 8*i +: 8] = delta32[7:0];
        end
      end else begin
        result.code = 8'h05;
        result.even_slot[8 +: 64] = dword[0];
        for (int i = 0; i < 16; i++) begin
          delta = dword[i] - dword[0];
          result.even_slot[72 + 16*i +: 16] = delta[15:0];
        end
      end
      result.even_slot[7:0]     = result.code;
      result.even_slot[511:480] = even_mark;
      result.odd_slot[511:480]  = odd_mark;
      return result;
    endfunction

    // Pair data of a given kind
    static function automatic logic [1023:0] make_pair(pair_kind_t kind);
      logic [1023:0] pair;
      logic [63:0]   base;
      logic [31:0]   base32;
      logic [63:0]   offset;
      case (kind)
        KIND_ZERO: pair = '0;
        KIND_REPEAT: begin
          base = {rnd(), rnd()};
          for (int i = 0; i < 16; i++) pair[64*i +: 64] = base;
        end
        KIND_B8D1: begin
          base = {rnd(), rnd()};
          for (int i = 0; i < 16; i++) begin
            offset = 64'(signed'(8'(rnd())));
            pair[64*i +: 64] = (i == 0) ? base : base + offset;
          end
          pair[64*15 +: 64] = base + 64'd1;
        end
        KIND_B4D1: begin
          base32 = rnd();
          for (int i = 0; i < 32; i++) begin
            offset = 64'(signed'(8'(rnd())));
            pair[32*i +: 32] = (i == 0) ? base32 : base32 + offset[31:0];
          end
          pair[32*1 +: 32] = base32 + 32'd1;
        end
        KIND_B8D2: begin
          base = {rnd(), rnd()};
          for (int i = 0; i < 16; i++) begin
            offset = 64'(signed'(16'(rnd())));
            pair[64*i +: 64] = (i == 0) ? base : base + offset;
          end
          pair[64*15 +: 64] = base + 64'd1000;
        end
        default: begin
          pair[511:0]    = rnd_line();
          pair[1023:512] = rnd_line();
        end
      endcase
      return pair;
    endfunction

    static function automatic logic [1023:0] make_compressible();
      return make_pair(pair_kind_t'(rnd_range(0, 4)));
    endfunction
  endclass

  function automatic void seed(int unsigned value);
    Data::seed(value);
  endfunction

  function automatic int unsigned rnd();
    return Data::rnd();
  endfunction

  function automatic int unsigned rnd_range(int unsigned low, int unsigned high);
    return Data::rnd_range(low, high);
  endfunction

  function automatic logic [511:0] rnd_line();
    return Data::rnd_line();
  endfunction

  function automatic encoded_t encode_pair(logic [1023:0] pair, logic [31:0] even_mark,
                                           logic [31:0] odd_mark, bit enable);
    return Data::encode_pair(pair, even_mark, odd_mark, enable);
  endfunction

  function automatic logic [1023:0] make_pair(pair_kind_t kind);
    return Data::make_pair(kind);
  endfunction

  function automatic logic [1023:0] make_compressible();
    return Data::make_compressible();
  endfunction

  // ==========================================================================
  // Scheduler link model state
  // ==========================================================================
  typedef struct {
    bit          write;
    logic [39:6] addr;
    logic [4:0]  tag;
  } command_t;

  typedef struct {
    logic [4:0]   tag;
    logic [39:6]  addr;
    logic [511:0] data;
    longint       due;
  } return_t;

  typedef struct {
    bit           cmd_credit;
    bit           wr_credit;
    bit           rd_valid;
    logic [127:0] rd_data;
    logic [4:0]   rd_tag;
    bit           rd_last;
  } link_drive_t;

  class SchedLink;
    int     link;

    // Settings, applied by the tests
    int     cmd_room        = 16;
    int     wr_room         = 32;
    int     latency_min     = 6;
    int     latency_max     = 6;
    int     announce_delay  = 16;
    int     execute_pct     = 100;
    bit     hold_cmd_credit;
    bit     hold_wr_credit;
    bit     hold_return;

    // Slot memory, kept over core reset
    logic [511:0] mem [logic [39:6]];
    longint       last_write_edge [logic [39:6]];
    int           write_cmds [logic [39:6]];
    int           read_cmds [logic [39:6]];
    logic [4:0]   last_read_tag [logic [39:6]];
    longint       last_read_edge [logic [39:6]];
    longint       last_return_edge [logic [39:6]];
    int           returned_lines [logic [39:6]];

    // Link state
    command_t     cmd_queue [$];
    logic [128:0] beat_queue [$];
    return_t      returns [$];
    int           pair_reads [logic [39:7]];
    logic [39:7]  pair_release [$];
    bit           tag_busy [32];
    int           tags_in_flight;
    int           cmd_avail;
    int           wr_avail;
    int           rd_avail;
    int           cmd_pending;
    int           wr_pending;
    bit           in_reset;
    bit           started;
    longint       release_edge;
    int           write_cmd_total;
    int           beat_total;
    longint       beat_edge [int];
    int           pair_start [$];
    bit           prev_cmd_valid;
    command_t     prev_cmd;
    int           prev_cmd_first_beat;
    int           send_beat;
    return_t      sending;

    // Statistics
    bit           measure;
    longint       stat_cmd_read;
    longint       stat_cmd_write;
    longint       stat_wr_beats;
    longint       stat_rd_beats;
    longint       last_beat_edge;
    logic [4:0]   last_beat_tag;
    logic [39:6]  last_beat_addr;
    int           max_tags_in_flight;

    function new(int index);
      link               = index;
      started            = 1'b0;
      cmd_room           = 16;
      wr_room            = 32;
      latency_min        = 6;
      latency_max        = 6;
      announce_delay     = 16;
      execute_pct        = 100;
      hold_cmd_credit    = 1'b0;
      hold_wr_credit     = 1'b0;
      hold_return        = 1'b0;
      measure            = 1'b0;
      last_beat_edge     = 0;
      last_beat_tag      = '0;
      last_beat_addr     = '0;
      max_tags_in_flight = 0;
      release_edge       = 0;
      prev_cmd_first_beat = 0;
      prev_cmd.write     = 1'b0;
      prev_cmd.addr      = '0;
      prev_cmd.tag       = '0;
      enter_reset();
      clear_stats();
    endfunction

    function automatic string name();
      return $sformatf("sch%0d", link);
    endfunction

    // Associative reads are guarded with exists, never with a conditional operator: a read
    // of a missing key can insert the array's default, which is random in gate simulation
    function automatic logic [511:0] peek(logic [39:6] addr);
      if (mem.exists(addr)) return mem[addr];
      return '0;
    endfunction

    function automatic int writes_to(logic [39:6] addr);
      if (write_cmds.exists(addr)) return write_cmds[addr];
      return 0;
    endfunction

    function automatic int reads_to(logic [39:6] addr);
      if (read_cmds.exists(addr)) return read_cmds[addr];
      return 0;
    endfunction

    function automatic int returns_of(logic [39:6] addr);
      if (returned_lines.exists(addr)) return returned_lines[addr];
      return 0;
    endfunction

    function automatic longint write_edge(logic [39:6] addr);
      if (last_write_edge.exists(addr)) return last_write_edge[addr];
      return -1;
    endfunction

    function automatic longint read_edge(logic [39:6] addr);
      if (last_read_edge.exists(addr)) return last_read_edge[addr];
      return -1;
    endfunction

    function automatic longint return_edge(logic [39:6] addr);
      if (last_return_edge.exists(addr)) return last_return_edge[addr];
      return -1;
    endfunction

    function automatic int reads_of_pair(logic [39:7] pair);
      if (pair_reads.exists(pair)) return pair_reads[pair];
      return 0;
    endfunction

    function automatic bit idle();
      return cmd_queue.size() == 0 && beat_queue.size() == 0 && returns.size() == 0
             && send_beat < 0;
    endfunction

    function automatic void clear_stats();
      stat_cmd_read  = 0;
      stat_cmd_write = 0;
      stat_wr_beats  = 0;
      stat_rd_beats  = 0;
    endfunction

    function automatic void enter_reset();
      cmd_queue.delete();
      beat_queue.delete();
      returns.delete();
      pair_reads.delete();
      pair_release.delete();
      pair_start.delete();
      beat_edge.delete();
      foreach (tag_busy[i]) tag_busy[i] = 1'b0;
      tags_in_flight      = 0;
      cmd_avail           = 0;
      wr_avail            = 0;
      rd_avail            = 0;
      cmd_pending         = 0;
      wr_pending          = 0;
      write_cmd_total     = 0;
      beat_total          = 0;
      prev_cmd_valid      = 1'b0;
      send_beat           = -1;
      in_reset            = 1'b1;
    endfunction

    // One clock edge: sampled inputs in, next outputs back
    function automatic link_drive_t step(bit rst_n, bit cmd_valid, bit cmd_write,
                                         logic [39:6] cmd_addr, logic [4:0] cmd_tag,
                                         bit wr_valid, logic [127:0] wr_data, bit wr_last,
                                         bit rd_credit);
      link_drive_t drive;
      command_t    command;
      command_t    head;
      return_t     ret;
      logic [511:0] line;
      int          first_beat;
      int          pick;
      int          due_count;

      drive = '{default: '0};

      // Reset: the scheduler is in the core reset domain, and nothing is judged before the
      // first reset has acted
      if (!rst_n) begin
        if (!in_reset) begin
          enter_reset();
        end else if (started && rd_credit) begin
          fail($sformatf("%s: read-data credit pulsed during core reset", name()));
        end
        return drive;
      end
      if (in_reset) begin
        in_reset     = 1'b0;
        started      = 1'b1;
        release_edge = cycle;
        cmd_pending  = cmd_room;
        wr_pending   = wr_room;
      end

      // Read-data credits from the partition
      if (rd_credit) begin
        if (cycle - release_edge < 256)
          fail($sformatf("%s: read-data credit %0d cycles after reset, before the table sweep ended",
                         name(), cycle - release_edge));
        rd_avail++;
      end

      // Command in
      if (cmd_valid) begin
        if (cmd_avail == 0) fail($sformatf("%s: command sent without a command credit", name()));
        cmd_avail--;
        command.write = cmd_write;
        command.addr  = cmd_addr;
        command.tag   = cmd_tag;
        cmd_queue.push_back(command);
        if (cmd_write) begin
          // A pair write must wait until no read of its pair is in flight
          if (reads_of_pair(cmd_addr[39:7]) > 0)
            fail($sformatf("%s: write of slot %h while a read of its pair is in flight", name(),
                           {cmd_addr, 6'b0}));
          first_beat = 4 * write_cmd_total;
          write_cmd_total++;
          write_cmds[cmd_addr] = writes_to(cmd_addr) + 1;
          last_write_edge[cmd_addr] = cycle;
          if (measure) stat_cmd_write++;
          // Even then odd slot of one pair in consecutive cycles: its 8 beats must be contiguous
          if (cmd_addr[6] && prev_cmd_valid && prev_cmd.write
              && prev_cmd.addr == {cmd_addr[39:7], 1'b0})
            pair_start.push_back(prev_cmd_first_beat);
          prev_cmd_first_beat = first_beat;
        end else begin
          if (tag_busy[cmd_tag]) fail($sformatf("%s: read tag %0d reused while in flight", name(), cmd_tag));
          tag_busy[cmd_tag] = 1'b1;
          tags_in_flight++;
          if (tags_in_flight > max_tags_in_flight) max_tags_in_flight = tags_in_flight;
          pair_reads[cmd_addr[39:7]] = reads_of_pair(cmd_addr[39:7]) + 1;
          read_cmds[cmd_addr] = reads_to(cmd_addr) + 1;
          last_read_tag[cmd_addr] = cmd_tag;
          last_read_edge[cmd_addr] = cycle;
          if (measure) stat_cmd_read++;
        end
      end
      prev_cmd_valid = cmd_valid;
      prev_cmd       = command;

      // Reads whose last beat the partition registered at the previous edge
      while (pair_release.size() > 0) begin
        logic [39:7] pair;
        pair = pair_release.pop_front();
        pair_reads[pair] = reads_of_pair(pair) - 1;
      end

      // Write data in
      if (wr_valid) begin
        if (wr_avail == 0) fail($sformatf("%s: write beat sent without a write-data credit", name()));
        wr_avail--;
        beat_edge[beat_total] = cycle;
        beat_total++;
        if (beat_total > 4 * write_cmd_total)
          fail($sformatf("%s: write beat ahead of its command", name()));
        if (wr_last != (beat_total % 4 == 0))
          fail($sformatf("%s: wr_last wrong on write beat %0d", name(), (beat_total - 1) % 4));
        beat_queue.push_back({wr_last, wr_data});
        if (measure) stat_wr_beats++;
        if (pair_start.size() > 0 && beat_total == pair_start[0] + 8) begin
          if (beat_edge[pair_start[0] + 7] - beat_edge[pair_start[0]] != 7)
            fail($sformatf("%s: the 8 beats of a pair write did not enter back to back", name()));
          for (int b = pair_start[0]; b < pair_start[0] + 8; b++) beat_edge.delete(b);
          void'(pair_start.pop_front());
        end else if (pair_start.size() == 0 && beat_total > 8) begin
          beat_edge.delete(beat_total - 9);
        end
      end

      // Execute one command in order
      if (cmd_queue.size() > 0 && rnd() % 100 < execute_pct) begin
        head = cmd_queue[0];
        if (head.write && beat_queue.size() >= 4) begin
          for (int b = 0; b < 4; b++) line[128*b +: 128] = beat_queue[b][127:0];
          repeat (4) void'(beat_queue.pop_front());
          mem[head.addr] = line;
          void'(cmd_queue.pop_front());
          cmd_pending++;
          wr_pending += 4;
        end else if (!head.write) begin
          ret.tag  = head.tag;
          ret.addr = head.addr;
          ret.data = peek(head.addr);
          ret.due  = cycle + rnd_range(latency_min, latency_max);
          returns.push_back(ret);
          void'(cmd_queue.pop_front());
          cmd_pending++;
        end
      end

      // Read data out, one line at a time, in random order between due lines
      if (send_beat < 0 && !hold_return && rd_avail >= 4) begin
        due_count = 0;
        foreach (returns[i]) if (returns[i].due <= cycle) due_count++;
        if (due_count > 0) begin
          pick = rnd() % due_count;
          foreach (returns[i]) begin
            if (returns[i].due <= cycle) begin
              if (pick == 0) begin
                sending   = returns[i];
                send_beat = 0;
                returns.delete(i);
                break;
              end
              pick--;
            end
          end
        end
      end
      if (send_beat >= 0) begin
        drive.rd_valid = 1'b1;
        drive.rd_data  = sending.data[128*send_beat +: 128];
        drive.rd_tag   = sending.tag;
        drive.rd_last  = send_beat == 3;
        rd_avail--;
        if (measure) stat_rd_beats++;
        if (send_beat == 3) begin
          // Registered by the partition at the next edge
          last_beat_edge = cycle + 1;
          last_beat_tag  = sending.tag;
          last_beat_addr = sending.addr;
          last_return_edge[sending.addr] = cycle + 1;
          returned_lines[sending.addr] = returns_of(sending.addr) + 1;
          tag_busy[sending.tag] = 1'b0;
          tags_in_flight--;
          pair_release.push_back(sending.addr[39:7]);
          send_beat = -1;
        end else begin
          send_beat++;
        end
      end

      // Credits back to the partition, one pulse a cycle each
      if (cycle - release_edge >= announce_delay) begin
        if (!hold_cmd_credit && cmd_pending > 0) begin
          drive.cmd_credit = 1'b1;
          cmd_pending--;
          cmd_avail++;
        end
        if (!hold_wr_credit && wr_pending > 0) begin
          drive.wr_credit = 1'b1;
          wr_pending--;
          wr_avail++;
        end
      end
      return drive;
    endfunction
  endclass

  SchedLink links [6];

  // ==========================================================================
  // Fabric requester state
  // ==========================================================================
  typedef enum int {
    ERROR_NO,
    ERROR_YES,
    ERROR_ANY
  } error_rule_t;

  typedef struct {
    bit           write;
    logic [1:0]   chan;
    logic [39:6]  addr;
    logic [511:0] data;
    error_rule_t  error_rule;
    bit           data_unknown;
    longint       release_at;
    longint       serial;
  } request_t;

  typedef struct {
    bit           outstanding;
    bit           lost;
    logic [1:0]   chan;
    logic [39:6]  addr;
    logic [511:0] data;
    error_rule_t  error_rule;
    bit           data_unknown;
    longint       serial;
    longint       present_edge;
    longint       accept_edge;
    longint       first_valid_edge;
    longint       answer_edge;
    bit           partner_seen;
  } record_t;

  function automatic record_t blank_record();
    record_t entry;
    entry.outstanding      = 1'b0;
    entry.lost             = 1'b0;
    entry.chan             = '0;
    entry.addr             = '0;
    entry.data             = '0;
    entry.error_rule       = ERROR_NO;
    entry.data_unknown     = 1'b0;
    entry.serial           = 0;
    entry.present_edge     = 0;
    entry.accept_edge      = 0;
    entry.first_valid_edge = 0;
    entry.answer_edge      = 0;
    entry.partner_seen     = 1'b0;
    return entry;
  endfunction

  // One accepted write of a line. complete_edge stays -1 until its completion is taken.
  typedef struct {
    longint       serial;
    logic [511:0] data;
    longint       accept_edge;
    longint       complete_edge;
    bit           failed;
  } version_t;

  // Versions a read may have returned, 1 for the first write since reset
  typedef struct {
    longint accept_edge;
    int     low;
    int     high;
  } read_seen_t;

  // Writes of one line in the order the port took them, since the last core reset
  class LineHistory;
    version_t   versions [$];
    read_seen_t reads [$];
    bit         any_failed;

    function new();
      any_failed = 1'b0;
    endfunction

    function automatic int outstanding_writes();
      int count;
      count = 0;
      foreach (versions[i]) if (versions[i].complete_edge < 0) count++;
      return count;
    endfunction

    // Version of the last write completed without error by the edge, 0 for none
    function automatic int floor_at(longint by_edge);
      for (int i = versions.size() - 1; i >= 0; i--)
        if (versions[i].complete_edge >= 0 && versions[i].complete_edge <= by_edge
            && !versions[i].failed)
          return i + 1;
      return 0;
    endfunction

    function automatic int find(longint serial);
      for (int i = versions.size() - 1; i >= 0; i--)
        if (versions[i].serial == serial) return i;
      return -1;
    endfunction

    // The line's value once its writes complete: the last write not known to have failed
    function automatic bit latest(output logic [511:0] data);
      data = '0;
      for (int i = versions.size() - 1; i >= 0; i--)
        if (!versions[i].failed) begin
          data = versions[i].data;
          return 1'b1;
        end
      return 1'b0;
    endfunction
  endclass

  // Write or read request channel of one port
  class RequestChannel;
    bit         write;
    request_t   pending [$];
    record_t    record [256];
    request_t   current;
    bit         current_valid;
    logic [7:0] current_id;
    logic [7:0] next_id;
    int         outstanding;

    function new(bit is_write);
      write         = is_write;
      current_valid = 1'b0;
      current_id    = '0;
      next_id       = '0;
      outstanding   = 0;
      for (int i = 0; i < 256; i++) record[i] = blank_record();
    endfunction
  endclass

  class FabricPort;
    int            port;

    // Settings
    int            gap_pct;
    int            rsp_ready_pct;
    int            cpl_ready_pct;
    int            max_outstanding;
    int            partner_quarantine;

    // Read data holds
    bit            rsp_held;
    int            rsp_hold_length;
    int            rsp_hold_period;

    LineHistory    lines [logic [35:0]];
    RequestChannel writes;
    RequestChannel reads;
    bit            in_reset;
    bit            started;
    longint        release_edge;
    longint        next_serial;

    // Results by request serial
    bit            done [longint];
    longint        accept_edge_of [longint];
    longint        present_edge_of [longint];
    longint        valid_edge_of [longint];
    logic [511:0]  answer_of [longint];
    longint        answer_edge_of [longint];
    longint        partner_edge_of [longint];

    longint        completed_writes;
    longint        partners_taken;
    longint        partners_dropped;
    longint        same_cycle_takes;
    longint        same_cycle_same_line;
    int            reads_accepted [3];
    int            writes_accepted [3];

    // Statistics per partition of the port, while measure is set
    bit            measure;
    longint        data_beats_in [3];
    longint        data_beats_out [3];
    longint        reads_taken [3];
    longint        completions [3];
    longint        partner_lines [3];

    function new(int index);
      port               = index;
      gap_pct            = 0;
      rsp_ready_pct      = 100;
      cpl_ready_pct      = 100;
      max_outstanding    = 112;
      partner_quarantine = 128;
      rsp_held           = 1'b0;
      rsp_hold_length    = 0;
      rsp_hold_period    = 1;
      writes             = new(1'b1);
      reads              = new(1'b0);
      in_reset           = 1'b1;
      started            = 1'b0;
      release_edge       = 0;
      next_serial        = 1;
      completed_writes   = 0;
      partners_taken     = 0;
      partners_dropped   = 0;
      same_cycle_takes   = 0;
      same_cycle_same_line = 0;
      measure            = 1'b0;
      for (int c = 0; c < 3; c++) begin
        reads_accepted[c]  = 0;
        writes_accepted[c] = 0;
      end
      clear_stats();
    endfunction

    function automatic string name();
      return $sformatf("fab%0d", port);
    endfunction

    function automatic bit rsp_holding();
      return rsp_held || (rsp_hold_length > 0 && cycle % rsp_hold_period < rsp_hold_length);
    endfunction

    static function automatic logic [35:0] key(logic [1:0] chan, logic [39:6] addr);
      return {chan, addr};
    endfunction

    function automatic LineHistory history_of(logic [35:0] line_key);
      if (!lines.exists(line_key)) lines[line_key] = new();
      return lines[line_key];
    endfunction

    function automatic logic [511:0] value(logic [1:0] chan, logic [39:6] addr);
      logic [511:0] data;
      LineHistory   history;
      data = '0;
      if (lines.exists(key(chan, addr))) begin
        history = lines[key(chan, addr)];
        void'(history.latest(data));
      end
      return data;
    endfunction

    function automatic int writes_outstanding(logic [35:0] line_key);
      LineHistory history;
      if (!lines.exists(line_key)) return 0;
      history = lines[line_key];
      return history.outstanding_writes();
    endfunction

    function automatic longint push(request_t request);
      request.serial = next_serial;
      next_serial++;
      if (request.write) writes.pending.push_back(request);
      else reads.pending.push_back(request);
      return request.serial;
    endfunction

    function automatic bit is_done(longint serial);
      return done.exists(serial);
    endfunction

    function automatic bit idle();
      return writes.pending.size() == 0 && !writes.current_valid && writes.outstanding == 0
             && reads.pending.size() == 0 && !reads.current_valid && reads.outstanding == 0;
    endfunction

    function automatic void clear_stats();
      for (int c = 0; c < 3; c++) begin
        data_beats_in[c]  = 0;
        data_beats_out[c] = 0;
        reads_taken[c]    = 0;
        completions[c]    = 0;
        partner_lines[c]  = 0;
      end
    endfunction

    // Core reset: requests in flight are lost and memory is invalid
    function automatic void enter_channel_reset(RequestChannel channel);
      channel.pending.delete();
      channel.current_valid = 1'b0;
      for (int i = 0; i < 256; i++) begin
        if (channel.record[i].outstanding) begin
          channel.record[i].outstanding = 1'b0;
          channel.record[i].lost        = 1'b1;
        end
        channel.record[i].answer_edge = 0;
      end
      channel.outstanding = 0;
    endfunction

    function automatic void enter_reset();
      enter_channel_reset(writes);
      enter_channel_reset(reads);
      lines.delete();
      for (int c = 0; c < 3; c++) begin
        reads_accepted[c]  = 0;
        writes_accepted[c] = 0;
      end
      in_reset = 1'b1;
    endfunction

    // Next request of a channel onto its pins
    function automatic void load(RequestChannel channel);
      record_t entry;
      int      tries;
      channel.current_valid = 1'b0;
      if (channel.pending.size() == 0 || channel.outstanding >= max_outstanding) return;
      if (gap_pct > 0 && rnd() % 100 < gap_pct) return;
      if (channel.pending[0].release_at > cycle + 1) return;
      tries = 0;
      // A read id stays unused for a while after its read is answered, because the read's
      // partner line carries the same id and may follow
      while (channel.record[channel.next_id].outstanding
             || (!channel.write && channel.record[channel.next_id].answer_edge != 0
                 && !channel.record[channel.next_id].partner_seen
                 && cycle - channel.record[channel.next_id].answer_edge < partner_quarantine)) begin
        channel.next_id++;
        tries++;
        if (tries > 256) return;
      end
      channel.current    = channel.pending.pop_front();
      channel.current_id = channel.next_id;
      channel.next_id++;
      entry              = blank_record();
      entry.outstanding  = 1'b1;
      entry.chan         = channel.current.chan;
      entry.addr         = channel.current.addr;
      entry.data         = channel.current.data;
      entry.error_rule   = channel.current.chan == 2'd3 ? ERROR_YES : channel.current.error_rule;
      entry.data_unknown = channel.current.data_unknown;
      entry.serial       = channel.current.serial;
      entry.present_edge = cycle;
      present_edge_of[entry.serial] = cycle;
      channel.record[channel.current_id] = entry;
      channel.outstanding++;
      channel.current_valid = 1'b1;
    endfunction

    function automatic void accept_write(logic [7:0] id);
      record_t    entry;
      version_t   version;
      LineHistory history;
      entry = writes.record[id];
      entry.accept_edge = cycle;
      writes.record[id] = entry;
      accept_edge_of[entry.serial] = cycle;
      if (entry.chan == 2'd3) return;
      version.serial        = entry.serial;
      version.data          = entry.data;
      version.accept_edge   = cycle;
      version.complete_edge = -1;
      version.failed        = 1'b0;
      history = history_of(key(entry.chan, entry.addr));
      history.versions.push_back(version);
      writes_accepted[entry.chan]++;
      if (measure) data_beats_in[entry.chan] += 4;
    endfunction

    function automatic void accept_read(logic [7:0] id);
      record_t entry;
      entry = reads.record[id];
      entry.accept_edge = cycle;
      reads.record[id] = entry;
      accept_edge_of[entry.serial] = cycle;
      if (entry.chan == 2'd3) return;
      reads_accepted[entry.chan]++;
      if (measure) reads_taken[entry.chan]++;
    endfunction

    function automatic string describe(record_t entry);
      return $sformatf("line %h, chan %0d, presented at %0d, accepted at %0d", {entry.addr, 6'b0},
                       entry.chan, entry.present_edge, entry.accept_edge);
    endfunction

    // Read data: any write outstanding while the read was, or the last write completed
    // before it was presented; a partner line is dropped while a write of its line is
    // outstanding, and otherwise holds the line's value
    function automatic void read_data(logic [7:0] id, bit partner, bit error, logic [511:0] data);
      record_t      entry;
      logic [35:0]  line_key;
      LineHistory   history;
      logic [511:0] expected;
      version_t     version;
      read_seen_t   seen;
      bit           undefined;
      int           floor;
      int           low;
      int           high;
      string        wanted;

      entry = reads.record[id];

      // Partner line of the read last answered under this id
      if (partner) begin
        if (entry.outstanding && entry.answer_edge == 0)
          fail($sformatf("%s: partner line id %0d before the line of its read (%s)", name(), id, describe(entry)));
        if (entry.answer_edge == 0 || entry.partner_seen)
          fail($sformatf("%s: partner line id %0d with no read answered under that id before it", name(), id));
        if (error) fail($sformatf("%s: partner line id %0d with the error flag", name(), id));
        if (entry.chan == 2'd3) fail($sformatf("%s: partner line id %0d after a chan 3 read", name(), id));
        reads.record[id].partner_seen = 1'b1;
        partner_edge_of[entry.serial] = cycle;
        line_key = key(entry.chan, {entry.addr[39:7], ~entry.addr[6]});
        if (measure) begin
          data_beats_out[entry.chan] += 4;
          partner_lines[entry.chan]++;
        end
        // Interface 4.4: a partner line taken after the completion of a write to its line
        // holds that write's data or later data, also while a later write of the line is
        // outstanding and the line is dropped. A completion taken at this edge counts after
        // the partner line, and a write that completed with the error flag never lands.
        if (lines.exists(line_key)) begin
          history = lines[line_key];
          floor   = history.floor_at(cycle);
          if (floor > 0) begin
            low = -1;
            for (int i = floor; i <= history.versions.size(); i++)
              if (!history.versions[i - 1].failed && data === history.versions[i - 1].data) low = i;
            if (low < 0) begin
              wanted = "";
              for (int i = floor; i <= history.versions.size(); i++) begin
                version = history.versions[i - 1];
                if (version.failed) continue;
                wanted = {wanted, $sformatf("\n  want %h (write serial %0d, %s)", version.data, version.serial,
                                            choose(version.complete_edge < 0, "outstanding",
                                                   $sformatf("completion taken at %0d", version.complete_edge)))};
              end
              fail($sformatf("%s: partner line of id %0d (line %h, chan %0d) taken after the completion of write serial %0d of its line at %0d holds older data (interface 4.4)\n  got  %h%s",
                             name(), id, {line_key[33:0], 6'b0}, entry.chan, history.versions[floor - 1].serial,
                             history.versions[floor - 1].complete_edge, data, wanted));
            end
          end
        end
        if (writes_outstanding(line_key) > 0) begin
          partners_dropped++;
          return;
        end
        partners_taken++;
        history = history_of(line_key);
        if (history.latest(expected) && data !== expected)
          fail($sformatf("%s: partner line of id %0d (line %h, chan %0d) taken with no write of it outstanding has wrong data\n  got  %h\n  want %h",
                         name(), id, {line_key[33:0], 6'b0}, entry.chan, data, expected));
        return;
      end

      if (entry.lost) fail($sformatf("%s: read data id %0d for a read lost in core reset", name(), id));
      if (!entry.outstanding) fail($sformatf("%s: read data id %0d with no read outstanding", name(), id));
      line_key = key(entry.chan, entry.addr);

      // Before any write completed since reset the line is undefined, error flag included
      floor = 0;
      if (entry.chan != 2'd3 && lines.exists(line_key)) begin
        history = lines[line_key];
        floor   = history.floor_at(entry.present_edge);
      end
      undefined = entry.chan != 2'd3 && floor == 0;
      if (entry.error_rule == ERROR_NO && error && !undefined)
        fail($sformatf("%s: read id %0d (%s) answered with error", name(), id, describe(entry)));
      if (entry.error_rule == ERROR_YES && !error)
        fail($sformatf("%s: read id %0d (%s) should have had the error flag", name(), id, describe(entry)));
      if (error && data != '0 && (!undefined || entry.error_rule == ERROR_YES))
        fail($sformatf("%s: read id %0d (%s) answered with error and non-zero data", name(), id, describe(entry)));

      if (!error && entry.chan != 2'd3 && !entry.data_unknown && lines.exists(line_key)) begin
        history = lines[line_key];
        low     = -1;
        high    = -1;
        wanted  = "";
        for (int i = floor; i <= history.versions.size(); i++) begin
          if (i == 0) continue;
          version = history.versions[i - 1];
          if (version.failed && version.complete_edge <= entry.present_edge) continue;
          if (data === version.data) begin
            if (low < 0) low = i;
            high = i;
          end
          wanted = {wanted, $sformatf("\n  want %h (write serial %0d)", version.data, version.serial)};
        end
        if (low < 0 && floor > 0)
          fail($sformatf("%s: read id %0d (%s) returned data of no allowed write%s\n  got  %h",
                         name(), id, describe(entry), wanted, data));

        // Reads of one line are served in order, so a later read never returns an older write
        if (low > 0 && !history.any_failed) begin
          foreach (history.reads[i]) begin
            if (history.reads[i].accept_edge < entry.accept_edge && high < history.reads[i].low)
              fail($sformatf("%s: read id %0d (%s) returned write %0d, older than write %0d returned to a read accepted before it",
                             name(), id, describe(entry), high, history.reads[i].low));
            if (history.reads[i].accept_edge > entry.accept_edge && history.reads[i].high < low)
              fail($sformatf("%s: read id %0d (%s) returned write %0d, newer than write %0d returned to a read accepted after it",
                             name(), id, describe(entry), low, history.reads[i].high));
          end
          seen.accept_edge = entry.accept_edge;
          seen.low         = low;
          seen.high        = high;
          history.reads.push_back(seen);
          if (history.reads.size() > 16) void'(history.reads.pop_front());
        end
      end

      if (measure && entry.chan != 2'd3) data_beats_out[entry.chan] += 4;
      reads.record[id].outstanding  = 1'b0;
      reads.record[id].answer_edge  = cycle;
      reads.outstanding--;
      done[entry.serial]          = 1'b1;
      answer_edge_of[entry.serial] = cycle;
      valid_edge_of[entry.serial] = entry.first_valid_edge;
      answer_of[entry.serial]     = data;
    endfunction

    function automatic void complete(logic [7:0] id, bit error);
      record_t     entry;
      logic [35:0] line_key;
      LineHistory  history;
      int          index;

      entry = writes.record[id];
      if (entry.lost) fail($sformatf("%s: completion id %0d for a write lost in core reset", name(), id));
      if (!entry.outstanding) fail($sformatf("%s: completion id %0d with no write outstanding", name(), id));
      if (entry.error_rule == ERROR_NO && error)
        fail($sformatf("%s: write id %0d (%s) completed with error", name(), id, describe(entry)));
      if (entry.error_rule == ERROR_YES && !error)
        fail($sformatf("%s: write id %0d (%s) should have completed with the error flag", name(), id, describe(entry)));

      if (entry.chan != 2'd3) begin
        line_key = key(entry.chan, entry.addr);
        history  = history_of(line_key);
        index    = history.find(entry.serial);
        if (index < 0) fail($sformatf("%s: write id %0d (%s) missing from its line's history", name(), id, describe(entry)));

        // Completion order within a line
        for (int i = 0; i < index; i++)
          if (history.versions[i].complete_edge < 0)
            fail($sformatf("%s: write id %0d (%s) completed before write serial %0d of the same line, accepted at %0d",
                           name(), id, describe(entry), history.versions[i].serial, history.versions[i].accept_edge));

        // A completion follows a slot command of its line into the link. A write replaced
        // in staging completes with the write that replaced it, so a command of the line
        // has entered after its acceptance too. A failed pair write sends no command at all.
        if (!error && links[3*port + entry.chan].write_edge(entry.addr) < entry.accept_edge)
          fail($sformatf("%s: write id %0d (%s) completed before a command of its line entered the link",
                         name(), id, describe(entry)));
        if (error && index == history.versions.size() - 1
            && links[3*port + entry.chan].write_edge(entry.addr) >= entry.accept_edge)
          fail($sformatf("%s: write id %0d (%s) failed but its slot was written", name(), id, describe(entry)));
        history.versions[index].complete_edge = cycle;
        history.versions[index].failed        = error;
        if (error) history.any_failed = 1'b1;
        completed_writes++;
        if (measure) completions[entry.chan]++;
      end
      writes.record[id].outstanding = 1'b0;
      writes.record[id].answer_edge = cycle;
      writes.outstanding--;
      done[entry.serial] = 1'b1;
      answer_edge_of[entry.serial] = cycle;
    endfunction
  endclass

  // ==========================================================================
  // Shared model instances
  // ==========================================================================
  FabricPort ports [2];

  function automatic void build();
    for (int k = 0; k < 6; k++) links[k] = new(k);
    for (int p = 0; p < 2; p++) ports[p] = new(p);
  endfunction

endpackage
