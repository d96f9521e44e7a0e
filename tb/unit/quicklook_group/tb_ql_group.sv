// Testbench of ql_group against the groups, datagram headers and counters of the quick-look model.
`timescale 1ns/1ps
module tb_ql_group;
  import ql_pkg::*;

  localparam int MAX_EVENTS  = 8192;
  localparam int MAX_LINES   = 512;
  localparam int MAX_GROUPS  = 256;
  localparam int MAX_CASES   = 64;
  localparam int MAX_BINS    = 1 << 20;
  localparam int MAX_VALUES  = 1 << 18;
  localparam int FIRST_BIN   = 16500;         // cycles from a line's begin to its first bin
  localparam int START_LAG   = 4;             // engine_start at most this many cycles after line_done
  localparam int ACT_LAG     = 2;             // a close acts this many cycles after its event
  localparam int IDLE_LAG    = 8;             // quiet cycles after which idle must be high
  localparam int DROP_WAIT   = 48;            // a group ready while owned is dropped within bins + 48
  localparam int SYNC_LAG    = 3;             // handback through the unit's two-flop synchronizer
  localparam int SHOWN       = 4;             // mismatches printed per case and check

  localparam int HEADER = 0, TAKE = 1, SKIP = 2, GAP = 3, DONE = 4, SET = 5, RESET = 6, COUNT = 7, END = 8,
                 SETUP = 9;
  localparam int SENT = 0, DROPPED = 1, CUT = 2;
  localparam int DATA = 0, HEAD = 1, GROUPS = 2, START = 3, FREE = 4, COUNTERS = 5, BOUND = 6, IDLE = 7,
                 OWNER = 8;
  localparam int CHECKS = 9;

  // CLOCKS AND RESET
  logic clk = 1'b0;
  logic eth_clk = 1'b0;
  logic rst = 1'b1;
  always #5.5555 clk = ~clk;                  // 90 MHz
  always #4.0 eth_clk = ~eth_clk;             // 125 MHz

  longint cycle = 0;                          // proc_clk cycle whose values the posedge samples
  always @(posedge clk) cycle <= cycle + 1;

  // DUT
  logic               enable = 1'b0;
  logic [7:0]         looks = 8'd1;
  logic [1:0]         bins_log2 = '0;
  logic [5:0]         scale_shift = 6'd32, out_shift = 6'd14;
  logic               settings_changed = 1'b0;
  logic               line_taken = 1'b0, line_skipped = 1'b0, gap_seen = 1'b0;
  logic               setup_valid = 1'b0;
  ql_setup_t          line_setup;
  logic               line_done = 1'b0;
  ql_line_t           line_info;
  logic               dec_busy = 1'b0;
  logic               buffer_free;
  logic               engine_start;
  logic [11:0]        engine_length;
  logic [4:0]         engine_bits;
  logic [5:0]         engine_shift;
  logic               engine_free = 1'b1, engine_busy = 1'b0;
  logic               out_valid = 1'b0;
  logic [11:0]        out_bin;
  logic signed [15:0] out_i, out_q;
  logic               out_last = 1'b0;
  ql_header_t         header;
  logic               handover;
  logic               handback = 1'b0;
  logic [11:0]        read_addr = '0;
  logic [15:0]        read_data;
  logic [31:0]        lines_taken, lines_skipped, groups_dropped;
  logic               idle;

  ql_group dut (.*);

  // SCHEDULE
  longint ev_cycle [MAX_EVENTS];
  int     ev_kind [MAX_EVENTS];
  longint ev_arg [MAX_EVENTS][6];
  int     events;

  longint ln_seq [MAX_LINES], ln_trig_time [MAX_LINES], ln_line_start [MAX_LINES], ln_done [MAX_LINES];
  int     ln_flags [MAX_LINES], ln_page [MAX_LINES], ln_samples [MAX_LINES], ln_trig_delay [MAX_LINES];
  int     ln_length [MAX_LINES], ln_bits [MAX_LINES], ln_shift [MAX_LINES], ln_offset [MAX_LINES];
  int     ln_stalls [MAX_LINES], ln_case [MAX_LINES];
  int     lines;

  int     gr_fate [MAX_GROUPS], gr_values [MAX_GROUPS], gr_close [MAX_GROUPS], gr_last [MAX_GROUPS];
  int     gr_bins [MAX_GROUPS], gr_extra [MAX_GROUPS], gr_case [MAX_GROUPS];
  longint gr_field [MAX_GROUPS][15];          // header fields in the order of groups.txt
  real    gr_hold [MAX_GROUPS];
  int     groups;

  string  case_name [MAX_CASES];
  longint case_first [MAX_CASES], case_last [MAX_CASES];
  int     cases;

  logic [31:0] bin_word [MAX_BINS];
  logic [15:0] value_word [MAX_VALUES];

  // RESULTS
  int     errors [MAX_CASES][CHECKS];
  int     compares [MAX_CASES][CHECKS];
  string  check_name [CHECKS] = '{"data", "header", "groups", "start", "free", "counters", "bound", "idle",
                                  "owner"};

  function automatic void fail(int where, int check, string text);
    if (errors[where][check] < SHOWN)
      $display("ERROR %s (%s) at cycle %0d: %s", case_name[where], check_name[check], cycle, text);
    errors[where][check]++;
  endfunction

  function automatic void compared(int where, int check);
    compares[where][check]++;
  endfunction

  int now_case = 0;
  always @(posedge clk)
    while (now_case + 1 < cases && cycle >= case_first[now_case + 1]) now_case++;

  // DECIMATOR SIDE
  // Rows of events.txt take effect in their cycle, as registered outputs of the decimator and
  // the register crossing would. Outside line_done the line information carries noise.
  logic [63:0] noise = 64'h9e37_79b9_7f4a_7c15;
  always @(posedge clk) noise <= noise ^ (noise << 13) ^ (noise >> 7) ^ (noise << 17);

  int     next_event = 0;
  int     in_decimation = 0;                  // taken lines whose line_done has not come
  longint rst_until = 16;
  int     done_line = -1;
  bit     ended = 1'b0;
  longint end_cycle = 0;
  bit     expect_free = 1'b0, free_row = 1'b0;
  int     count_row = -1;

  always @(posedge clk) begin
    logic take, skip, gap;
    int   l, s;
    take = 1'b0; skip = 1'b0; gap = 1'b0; l = -1; s = -1;
    free_row <= 1'b0;
    settings_changed <= 1'b0;
    count_row <= -1;
    while (next_event < events && ev_cycle[next_event] == cycle + 1) begin
      int e;
      e = next_event++;
      case (ev_kind[e])
        HEADER: begin free_row <= 1'b1; expect_free <= ev_arg[e][0] != 0; end
        TAKE:   take = 1'b1;
        SKIP:   skip = 1'b1;
        GAP:    gap = 1'b1;
        DONE:   l = int'(ev_arg[e][0]);
        SETUP:  s = e;
        SET: begin
          enable      <= ev_arg[e][0] != 0;
          looks       <= 8'(ev_arg[e][1]);
          bins_log2   <= 2'(ev_arg[e][2]);
          scale_shift <= 6'(ev_arg[e][3]);
          out_shift   <= 6'(ev_arg[e][4]);
          settings_changed <= ev_arg[e][5] != 0;
        end
        RESET:  rst_until = cycle + 1 + ev_arg[e][0];
        COUNT:  count_row <= e;
        END:    begin ended = 1'b1; end_cycle = cycle + 1; end
        default: $fatal(1, "tb_ql_group: event kind %0d", ev_kind[e]);
      endcase
    end
    rst          <= cycle + 1 < rst_until;
    line_taken   <= take;
    line_skipped <= skip;
    gap_seen     <= gap;
    line_done    <= l >= 0;
    setup_valid  <= s >= 0;
    if (s >= 0) begin
      line_setup.page         <= 1'(ev_arg[s][0]);
      line_setup.line_samples <= 14'(ev_arg[s][1]);
      line_setup.line_start   <= 32'(ev_arg[s][2]);
      line_setup.trig_delay   <= 6'(ev_arg[s][3]);
    end else
      line_setup <= ql_setup_t'(noise);
    done_line    <= l;
    if (cycle + 1 < rst_until) in_decimation = 0;
    else in_decimation += int'(take) - int'(l >= 0);
    dec_busy <= in_decimation != 0 || l >= 0;
    if (l >= 0) begin
      line_info.seq          <= 32'(ln_seq[l]);
      line_info.trig_time    <= 32'(ln_trig_time[l]);
      line_info.flags        <= 16'(ln_flags[l]);
      line_info.page         <= 1'(ln_page[l]);
      line_info.line_samples <= 14'(ln_samples[l]);
      line_info.line_start   <= 32'(ln_line_start[l]);
      line_info.trig_delay   <= 6'(ln_trig_delay[l]);
      line_info.length       <= 12'(ln_length[l]);
      line_info.bits         <= 5'(ln_bits[l]);
    end else
      line_info <= ql_line_t'({noise, noise, noise});
  end

  // ENGINE SIDE
  // The stand-in begins a started line at once when idle and holds one start otherwise, like
  // ql_engine, and gives the model's bins FIRST_BIN cycles after the begin, with one-cycle gaps
  // on the lines that have stalls.
  int     waiting [$];                        // lines past line_done whose start has not come
  longint waiting_since [$];
  int     running = -1, held = -1;
  longint bin_at = 0;
  int     next_bin = 0, gap_every = 0, gap_count = 0;
  longint last_bin_cycle [MAX_LINES];
  bit     start_flagged [MAX_LINES];

  function automatic void begin_line(int l);
    running = l;
    bin_at = cycle + FIRST_BIN;
    next_bin = 0;
    gap_count = 0;
    gap_every = ln_stalls[l] != 0 ? ln_length[l] / ln_stalls[l] : 0;
  endfunction

  bit engine_active = 1'b0;

  always @(posedge clk) begin
    logic give, busy_next;
    logic [31:0] word;
    give = 1'b0;
    if (rst) begin
      waiting.delete();
      waiting_since.delete();
      running = -1;
      held = -1;
    end else begin
      // START
      if (done_line >= 0 && line_done) begin
        waiting.push_back(done_line);
        waiting_since.push_back(cycle);
      end
      if (engine_start) begin
        if (waiting.size() == 0)
          fail(now_case, START, "engine_start with no line past line_done");
        else begin
          int l;
          l = waiting.pop_front();
          void'(waiting_since.pop_front());
          compared(ln_case[l], START);
          if (int'(engine_length) != ln_length[l] || int'(engine_bits) != ln_bits[l] ||
              int'(engine_shift) != ln_shift[l])
            fail(ln_case[l], START, $sformatf("line %0d: length %0d bits %0d shift %0d, expected %0d %0d %0d",
                 ln_seq[l], engine_length, engine_bits, engine_shift, ln_length[l], ln_bits[l], ln_shift[l]));
          if (held >= 0) fail(ln_case[l], START, $sformatf("line %0d started while a line is held", ln_seq[l]));
          else if (running >= 0) held = l;
          else begin_line(l);
        end
      end
      if (waiting.size() != 0 && cycle - waiting_since[0] >= START_LAG && !start_flagged[waiting[0]]) begin
        start_flagged[waiting[0]] = 1'b1;
        fail(ln_case[waiting[0]], START, $sformatf("no engine_start %0d cycles after line_done of line %0d",
                                                   START_LAG, ln_seq[waiting[0]]));
      end

      // BINS
      if (running >= 0 && cycle + 1 >= bin_at) begin
        if (gap_every != 0 && next_bin != 0 && next_bin % gap_every == 0 && gap_count < next_bin / gap_every)
          gap_count++;
        else begin
          give = 1'b1;
          word = bin_word[ln_offset[running] + next_bin];
        end
      end
    end
    busy_next = running >= 0 || held >= 0;
    out_valid <= give;
    out_bin   <= give ? 12'(next_bin) : noise[11:0];
    out_i     <= give ? word[31:16] : noise[27:12];
    out_q     <= give ? word[15:0] : noise[43:28];
    out_last  <= give && next_bin == ln_length[running] - 1;
    if (give) begin
      if (next_bin == ln_length[running] - 1) begin
        last_bin_cycle[running] = cycle + 1;
        running = -1;
        if (held >= 0) begin
          int l;
          l = held;
          held = -1;
          begin_line(l);
          bin_at++;
        end
      end else
        next_bin++;
    end
    engine_free   <= rst || held < 0;
    engine_busy   <= !rst && busy_next;
    engine_active <= !rst && (busy_next || waiting.size() != 0);
  end

  // HEADER ROWS AND COUNTERS
  always @(posedge clk) begin
    if (free_row && !rst) begin
      compared(now_case, FREE);
      if (buffer_free != expect_free)
        fail(now_case, FREE, $sformatf("buffer_free %0d at a line header, the model %s the line", buffer_free,
                                       expect_free ? "takes" : "skips"));
    end
    if (count_row >= 0) begin
      compared(now_case, COUNTERS);
      if (longint'(lines_taken) != ev_arg[count_row][0] || longint'(lines_skipped) != ev_arg[count_row][1] ||
          longint'(groups_dropped) != ev_arg[count_row][2])
        fail(now_case, COUNTERS, $sformatf("taken %0d skipped %0d dropped %0d, expected %0d %0d %0d", lines_taken,
             lines_skipped, groups_dropped, ev_arg[count_row][0], ev_arg[count_row][1], ev_arg[count_row][2]));
    end
  end

  // IDLE
  // The flag must be low while the enable has been high for four cycles, a line is in
  // decimation, waits for or is in the engine, or a closed group waits to be sent, and high
  // after IDLE_LAG quiet cycles. A group the model drops may keep the flag low until its
  // decision, output bins + 48 cycles after it is ready.
  logic [3:0] enable_history = '0, rst_history = '1;
  int         quiet = 0;

  function automatic bit group_pending(bit strict);
    for (int g = 0; g < groups; g++) begin
      longint opened;
      if (gr_fate[g] == CUT || gr_last[g] < 0) continue;
      opened = gr_close[g] != 0 ? longint'(gr_close[g]) : ln_done[gr_last[g]];
      if (cycle < opened) continue;
      if (gr_fate[g] == SENT && !flipped[g]) return 1'b1;
      if (gr_fate[g] == DROPPED) begin
        if (!summed(g)) return 1'b1;
        if (!strict && cycle <= ready_cycle(g) + gr_bins[g] + DROP_WAIT + IDLE_LAG) return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void check_idle();
    bit must_low, calm;
    if (rst || rst_history != 0) begin
      quiet = 0;
      return;
    end
    must_low = (&enable_history && enable) || dec_busy || engine_active || engine_start;
    calm = !enable && enable_history == 0 && !dec_busy && !engine_active && !engine_start;
    if (!must_low && !enable && enable_history == 0) begin
      must_low = group_pending(1'b1);
      calm = calm && !group_pending(1'b0);
    end
    compared(now_case, IDLE);
    if (idle && must_low) fail(now_case, IDLE, "idle high with work in hand");
    quiet = calm ? quiet + 1 : 0;
    if (!idle && quiet > IDLE_LAG) begin
      fail(now_case, IDLE, $sformatf("idle low after %0d quiet cycles", IDLE_LAG));
      quiet = 0;
    end
  endfunction

  always @(posedge clk) begin
    enable_history <= {enable_history[2:0], enable};
    rst_history    <= {rst_history[2:0], rst};
  end

  // HAND-OVER IN PROC_CLK
  // Every flip of handover must be the next group the model sends, must come while the sender
  // does not own the buffer, and must come within output bins + 24 cycles of the latest of the
  // group's last out_last, the cycle its close acts and the return of the buffer.
  logic   handover_seen = 1'b0;
  logic   handback_seen = 1'b0;
  longint returned = 0;                       // cycle the unit can first see the last handback flip
  int     proc_next = 0;                      // next group the model sends, in groups.txt order
  longint flip_cycle [MAX_GROUPS];
  bit     flipped [MAX_GROUPS];
  bit     late_flagged [MAX_GROUPS];

  function automatic int next_sent(int from);
    int g;
    g = from;
    while (g < groups && gr_fate[g] != SENT) g++;
    return g;
  endfunction

  function automatic longint ready_cycle(int g);
    longint ready;
    ready = gr_close[g] != 0 ? longint'(gr_close[g] + ACT_LAG) : 0;
    if (gr_last[g] >= 0 && last_bin_cycle[gr_last[g]] > ready) ready = last_bin_cycle[gr_last[g]];
    return ready;
  endfunction

  function automatic bit summed(int g);
    return gr_last[g] >= 0 && last_bin_cycle[gr_last[g]] != 0 && last_bin_cycle[gr_last[g]] <= cycle;
  endfunction

  function automatic longint due(int g);
    longint from;
    from = ready_cycle(g);
    if (returned > from) from = returned;
    return from + gr_bins[g] + gr_extra[g];
  endfunction

  always @(posedge clk) begin
    int g;
    g = next_sent(proc_next);
    if (handback !== handback_seen) returned = cycle + SYNC_LAG;
    handback_seen <= handback;
    if (handover !== handover_seen) begin
      if (handback !== handover_seen)
        fail(now_case, OWNER, "handover flipped while the sender owns the buffer");
      if (g >= groups)
        fail(now_case, GROUPS, $sformatf("hand-over of line %0d, none expected", header.seq));
      else begin
        int match;
        match = g;
        while (match < groups && !(gr_fate[match] == SENT && longint'(header.seq) == gr_field[match][0])) match++;
        if (match >= groups)
          fail(gr_case[g], GROUPS, $sformatf("hand-over of line %0d, expected line %0d", header.seq, gr_field[g][0]));
        else begin
          for (int k = g; k < match; k++)
            if (gr_fate[k] == SENT) fail(gr_case[k], GROUPS, $sformatf("group of line %0d not handed over", gr_field[k][0]));
          flipped[match] = 1'b1;
          flip_cycle[match] = cycle;
          if (summed(match))
            $display("handover line %0d: %0d cycles after ready, %0d bins", gr_field[match][0],
                     cycle - (returned > ready_cycle(match) ? returned : ready_cycle(match)), gr_bins[match]);
          compared(gr_case[match], BOUND);
          if (!summed(match))
            fail(gr_case[match], BOUND, $sformatf("group of line %0d handed over before its last bin", gr_field[match][0]));
          else if (cycle > due(match))
            fail(gr_case[match], BOUND, $sformatf("group of line %0d handed over %0d cycles late, %0d bins",
                 gr_field[match][0], cycle - due(match), gr_bins[match]));
          else if (cycle < last_bin_cycle[gr_last[match]] + gr_bins[match])
            fail(gr_case[match], BOUND, $sformatf("group of line %0d handed over %0d cycles after its last bin, %0d bins",
                 gr_field[match][0], cycle - last_bin_cycle[gr_last[match]], gr_bins[match]));
          proc_next = match + 1;
        end
      end
      handover_seen <= handover;
    end else if (g < groups && summed(g) && !late_flagged[g] && handback === handover_seen &&
                 cycle > due(g) + DROP_WAIT) begin
      // the model sends this group, so a hand-over this late is a drop or a stall
      late_flagged[g] = 1'b1;
      fail(gr_case[g], BOUND, $sformatf("no hand-over of line %0d %0d cycles after it was ready", gr_field[g][0],
                                        cycle - ready_cycle(g)));
    end
    check_idle();
  end

  // SENDER IN ETH_CLK
  // It reads the header and every output bin when it sees a flip, keeps the buffer for the
  // model's frame time, reads both again and then returns the buffer.
  logic [1:0]  handover_sync = '0;
  logic        acknowledged = 1'b0;           // handover value of the last group taken
  logic [11:0] addr_1 = '0, addr_2 = '0, addr_3 = '0;
  logic        reading = 1'b0, valid_1 = 1'b0, valid_2 = 1'b0, valid_3 = 1'b0;
  int          eth_next = 0;
  int          sending = -1;                  // groups.txt index of the group the sender owns
  int          pass = 0;                      // 1 first read, 2 second read
  int          read_next = 0, reads_back = 0;
  realtime     hold_until;
  ql_header_t  first_header;
  logic [15:0] first_read [4096];

  function automatic void compare_header(int g, ql_header_t h);
    longint got [15];
    got = '{h.seq, h.trig_time, h.flags, h.reason, h.page, h.lines, h.skipped, h.line_start, h.line_samples,
            h.trig_delay, h.bin_count, h.looks, h.bins_log2, h.shift, h.out_shift};
    compared(gr_case[g], HEAD);
    for (int f = 0; f < 15; f++)
      if (got[f] != gr_field[g][f])
        fail(gr_case[g], HEAD, $sformatf("group of line %0d, field %0d is %0d, expected %0d", gr_field[g][0], f,
                                         got[f], gr_field[g][f]));
  endfunction

  always @(posedge eth_clk) begin
    logic next_read;
    next_read = 1'b0;
    handover_sync <= {handover_sync[0], handover};

    // READ DATA, three cycles after its address
    if (valid_3 && sending >= 0 && sending < groups) begin
      int g;
      g = sending;
      if (pass == 1) begin
        first_read[addr_3] = read_data;
        compared(gr_case[g], DATA);
        if (read_data !== value_word[gr_values[g] + int'(addr_3)])
          fail(gr_case[g], DATA, $sformatf("group of line %0d bin %0d: %0d, expected %0d", gr_field[g][0], addr_3,
                                           read_data, value_word[gr_values[g] + int'(addr_3)]));
      end else if (read_data !== first_read[addr_3])
        fail(gr_case[g], OWNER, $sformatf("group of line %0d bin %0d changed from %0d to %0d while owned",
                                          gr_field[g][0], addr_3, first_read[addr_3], read_data));
      reads_back++;
    end
    valid_3 <= valid_2;
    addr_3  <= addr_2;
    valid_2 <= valid_1;
    addr_2  <= addr_1;
    valid_1 <= reading;
    addr_1  <= read_addr;

    if (sending < 0 && handover_sync[1] != acknowledged) begin
      // a new group, whose header is held from the flip
      int g;
      acknowledged = handover_sync[1];
      g = next_sent(eth_next);
      while (g < groups && longint'(header.seq) != gr_field[g][0]) g = next_sent(g + 1);
      if (g >= groups) begin
        sending = groups;
        hold_until = $realtime + 1000.0;
      end else begin
        sending = g;
        eth_next = g + 1;
        first_header = header;
        compare_header(g, header);
        compared(gr_case[g], OWNER);
        hold_until = $realtime + gr_hold[g];
        pass = 1;
        read_next = 0;
        reads_back = 0;
      end
    end else if (sending >= 0 && sending < groups) begin
      int g;
      g = sending;
      if (read_next < gr_bins[g] && (pass == 1 || $realtime >= hold_until - 8.0 * (gr_bins[g] + 8)))
        next_read = 1'b1;
      else if (read_next >= gr_bins[g] && reads_back >= gr_bins[g]) begin
        if (pass == 1) begin
          pass = 2;
          read_next = 0;
          reads_back = 0;
        end else if ($realtime >= hold_until) begin
          if (header !== first_header)
            fail(gr_case[g], OWNER, $sformatf("header of line %0d changed while owned", gr_field[g][0]));
          handback <= acknowledged;
          sending = -1;
        end
      end
    end else if (sending == groups && $realtime >= hold_until) begin
      handback <= acknowledged;
      sending = -1;
    end
    reading <= next_read;
    if (next_read) read_addr <= 12'(read_next++);
  end

  // REPORT
  task automatic report();
    int pass_count [CHECKS];
    int fail_count [CHECKS];
    int cases_failed;
    cases_failed = 0;
    for (int g = 0; g < groups; g++)
      if (gr_fate[g] == SENT && !flipped[g] && !late_flagged[g])
        fail(gr_case[g], GROUPS, $sformatf("group of line %0d never handed over", gr_field[g][0]));
    for (int l = 0; l < lines; l++)
      if (ln_done[l] < end_cycle && last_bin_cycle[l] == 0 && !start_flagged[l] && !cut_line(l))
        fail(ln_case[l], START, $sformatf("line %0d never given by the engine", ln_seq[l]));
    for (int c = 0; c < CHECKS; c++) begin
      pass_count[c] = 0;
      fail_count[c] = 0;
    end
    for (int k = 0; k < cases; k++) begin
      string row;
      bit bad;
      compared(k, GROUPS);
      bad = 1'b0;
      row = "";
      for (int c = 0; c < CHECKS; c++)
        if (compares[k][c] != 0 || errors[k][c] != 0) begin
          if (errors[k][c] != 0) begin
            fail_count[c]++;
            bad = 1'b1;
            row = {row, " ", check_name[c]};
            $display("FAILED %s %s %0d", check_name[c], case_name[k], errors[k][c]);
          end else
            pass_count[c]++;
        end
      if (bad) cases_failed++;
      $display("%s %-20s%s", bad ? "FAIL" : "pass", case_name[k], bad ? {" failing:", row} : "");
    end
    for (int c = 0; c < CHECKS; c++)
      $display("%s: %0d passed, %0d failed", check_name[c], pass_count[c], fail_count[c]);
    $display("ql_group: %0d passed, %0d failed", cases - cases_failed, cases_failed);
    if (cases_failed != 0) $fatal(1, "tb_ql_group: failed");
  endtask

  // Lines whose bins a reset cut off are not owed.
  longint reset_cycles [$];
  always @(posedge clk) if (rst && !rst_history[0]) reset_cycles.push_back(cycle);

  function automatic bit cut_line(int l);
    foreach (reset_cycles[r])
      if (reset_cycles[r] >= ln_done[l] && reset_cycles[r] <= ln_done[l] + 2 * (FIRST_BIN + 2176) + 64)
        return 1'b1;
    return 1'b0;
  endfunction

  // FILES
  initial begin
    string folder;
    int    file, fields;
    if (!$value$plusargs("vectors=%s", folder)) $fatal(1, "tb_ql_group: +vectors= is required");
    $readmemh({folder, "/bins.hex"}, bin_word);
    $readmemh({folder, "/values.hex"}, value_word);

    file = $fopen({folder, "/cases.txt"}, "r");
    if (file == 0) $fatal(1, "tb_ql_group: cannot open cases.txt");
    cases = 0;
    forever begin
      string name;
      fields = $fscanf(file, "%s %d %d", name, case_first[cases], case_last[cases]);
      if (fields <= 0) break;
      if (fields != 3) $fatal(1, "tb_ql_group: unparsed line %0d of cases.txt", cases + 1);
      case_name[cases++] = name;
    end
    $fclose(file);

    file = $fopen({folder, "/events.txt"}, "r");
    if (file == 0) $fatal(1, "tb_ql_group: cannot open events.txt");
    events = 0;
    forever begin
      fields = $fscanf(file, "%d %d %d %d %d %d %d %d", ev_cycle[events], ev_kind[events], ev_arg[events][0],
                       ev_arg[events][1], ev_arg[events][2], ev_arg[events][3], ev_arg[events][4],
                       ev_arg[events][5]);
      if (fields <= 0) break;
      if (fields != 8) $fatal(1, "tb_ql_group: unparsed line %0d of events.txt", events + 1);
      events++;
    end
    $fclose(file);

    file = $fopen({folder, "/lines.txt"}, "r");
    if (file == 0) $fatal(1, "tb_ql_group: cannot open lines.txt");
    lines = 0;
    forever begin
      fields = $fscanf(file, "%d %d %d %d %d %d %d %d %d %d %d %d %d %d", ln_seq[lines], ln_trig_time[lines],
                       ln_flags[lines], ln_page[lines], ln_samples[lines], ln_line_start[lines],
                       ln_trig_delay[lines], ln_length[lines], ln_bits[lines], ln_shift[lines], ln_offset[lines],
                       ln_stalls[lines], ln_case[lines], ln_done[lines]);
      if (fields <= 0) break;
      if (fields != 14) $fatal(1, "tb_ql_group: unparsed line %0d of lines.txt", lines + 1);
      lines++;
    end
    $fclose(file);

    file = $fopen({folder, "/groups.txt"}, "r");
    if (file == 0) $fatal(1, "tb_ql_group: cannot open groups.txt");
    groups = 0;
    forever begin
      longint hold;
      fields = $fscanf(file, "%d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d",
                       gr_fate[groups], gr_field[groups][0], gr_field[groups][1], gr_field[groups][2],
                       gr_field[groups][3], gr_field[groups][4], gr_field[groups][5], gr_field[groups][6],
                       gr_field[groups][7], gr_field[groups][8], gr_field[groups][9], gr_field[groups][10],
                       gr_field[groups][11], gr_field[groups][12], gr_field[groups][13], gr_field[groups][14],
                       gr_values[groups], hold, gr_close[groups], gr_last[groups], gr_bins[groups],
                       gr_extra[groups], gr_case[groups]);
      if (fields <= 0) break;
      if (fields != 23) $fatal(1, "tb_ql_group: unparsed line %0d of groups.txt", groups + 1);
      gr_hold[groups] = real'(hold);
      groups++;
    end
    $fclose(file);
    if (events == 0 || lines == 0 || groups == 0 || cases == 0) $fatal(1, "tb_ql_group: empty schedule");

    wait (ended);
    while (sending >= 0) @(posedge eth_clk);
    repeat (64) @(posedge clk);
    report();
    $finish;
  end

endmodule
