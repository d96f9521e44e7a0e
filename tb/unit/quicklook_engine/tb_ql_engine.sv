// Testbench of ql_engine against the bins of the quick-look model.
`timescale 1ns/1ps
module tb_ql_engine;

  localparam int DEPTH       = 2176;          // input buffer words
  localparam int POINTS      = 4096;
  localparam int MAX_ENTRIES = 64;
  localparam int MAX_WORDS   = 1 << 17;
  localparam int MAX_TABLES  = 8;
  localparam int IDLE_GAP    = 8;             // idle cycles before a write on an idle engine
  localparam int WATCHDOG    = 40000;         // cycles without a bin, a start or a write
  localparam int SHOWN       = 4;             // mismatches printed per line and check

  localparam int LINE = 0, RESET = 1;
  localparam int IDLE = 0, FOLLOW = 1;
  localparam int AFTER_WRITTEN = 0, AFTER_BIN = 1, WITH_LAST = 2, AFTER_LAST = 3;
  localparam int DATA = 0, EXPONENT = 1, ORDER = 2, BOUND = 3, HANDSHAKE = 4, SCHEDULE = 5;
  localparam int CHECKS = 6;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5.555 clk = ~clk;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // DUT
  logic               buf_we;
  logic [11:0]        buf_addr;
  logic signed [17:0] buf_re, buf_im;
  logic               start;
  logic [11:0]        length;
  logic [4:0]         in_bits;
  logic [5:0]         scale_shift;
  logic               buffer_free;
  logic [11:0]        spec_addr;
  logic signed [15:0] spec_re, spec_im;
  logic               out_valid;
  logic [11:0]        out_bin;
  logic signed [15:0] out_i, out_q;
  logic               out_last;
  logic [5:0]         exponent;
  logic               busy;

  ql_engine dut (.*);

  // SCHEDULE
  string  name [MAX_ENTRIES];
  int     kind [MAX_ENTRIES], line_length [MAX_ENTRIES], bits [MAX_ENTRIES], shift [MAX_ENTRIES];
  int     table_of [MAX_ENTRIES], mode [MAX_ENTRIES], delay [MAX_ENTRIES], pace [MAX_ENTRIES];
  int     start_event [MAX_ENTRIES], start_param [MAX_ENTRIES], expect_held [MAX_ENTRIES];
  int     predict_free [MAX_ENTRIES], expect_exponent [MAX_ENTRIES], bound [MAX_ENTRIES];
  int     input_offset [MAX_ENTRIES], expected_offset [MAX_ENTRIES], expect_count [MAX_ENTRIES];
  int     reset_cycles [MAX_ENTRIES];
  int     entries;

  logic [35:0] input_word [MAX_WORDS];
  logic [31:0] expected_word [MAX_WORDS];
  logic [31:0] table_word [MAX_TABLES * POINTS];
  logic [35:0] junk_word [DEPTH];

  // RESULTS
  int     errors [MAX_ENTRIES][CHECKS];
  bit     applies [MAX_ENTRIES][CHECKS];
  bit     started [MAX_ENTRIES], begun [MAX_ENTRIES], done [MAX_ENTRIES], cut [MAX_ENTRIES];
  longint begin_at [MAX_ENTRIES], count_from [MAX_ENTRIES], pass_cycles [MAX_ENTRIES];
  int     bins_seen [MAX_ENTRIES];
  bit     bound_flagged [MAX_ENTRIES], busy_flagged [MAX_ENTRIES];
  string  check_name [CHECKS] = '{"data", "exponent", "order", "bound", "handshake", "schedule"};

  function automatic void fail(int entry, int check, string text);
    if (entry < 0) begin
      $display("ERROR before the first line: %s", text);
      return;
    end
    if (errors[entry][check] < SHOWN)
      $display("ERROR %s (%s) at cycle %0d: %s", name[entry], check_name[check], cycle, text);
    errors[entry][check]++;
  endfunction

  // CHIRP STORE
  // Data of an address come two cycles after it, as from the registered EBR output. Only an
  // address given inside the model's product window, counted from the line's launch, is
  // answered from the table; any other read gets noise, so a product read outside the
  // window changes the bins.
  int          served = 0;
  int          product_from, product_cycles;
  longint      launch_at = -(longint'(1) << 40);
  logic [11:0] spec_addr_q;
  logic        spec_live;
  logic [31:0] spec_word;
  logic [63:0] noise;

  always @(posedge clk) begin
    spec_addr_q <= spec_addr;
    spec_live   <= cycle - launch_at >= longint'(product_from)
                   && cycle - launch_at < longint'(product_from + product_cycles);
    spec_word   <= spec_live ? table_word[served * POINTS + int'(spec_addr_q)] : noise[63:32];
  end
  assign spec_re = spec_word[31:16];
  assign spec_im = spec_word[15:0];

  // DRIVEN INPUTS
  // Outside their valid cycles the inputs carry noise, which the engine must ignore.
  logic        drv_we = 1'b0, drv_start = 1'b0, arm_last = 1'b0;
  logic [11:0] drv_addr;
  logic [35:0] drv_word;
  int          drv_entry = -1, armed_entry = -1;
  initial noise = 64'h9e37_79b9_7f4a_7c15;

  always @(negedge clk) noise <= noise ^ (noise << 13) ^ (noise >> 7) ^ (noise << 17);

  int start_entry;
  assign start_entry = drv_start ? drv_entry : armed_entry;
  assign start       = drv_start || (arm_last && out_last);
  assign buf_we      = drv_we;
  assign buf_addr    = drv_we ? drv_addr : noise[11:0];
  assign buf_re      = drv_we ? drv_word[35:18] : noise[29:12];
  assign buf_im      = drv_we ? drv_word[17:0] : noise[47:30];
  assign length      = start ? 12'(line_length[start_entry]) : noise[59:48];
  assign in_bits     = start ? 5'(bits[start_entry]) : noise[52:48];
  assign scale_shift = start ? 6'(shift[start_entry]) : noise[63:58];

  // MONITOR
  int     flight [$];               // started lines whose last bin has not been seen
  int     next_bin = 0;
  bit     held_pending = 1'b0;      // a started line waits for the engine
  bit     ahead_done = 1'b0;        // the line ahead of it has given its last bin
  int     held_entry = -1;
  int     last_started = -1;
  int     reset_entry = -1;         // reset entry checked until the next start
  bit     reset_watch = 1'b0;
  longint progress = 0;

  always @(posedge clk) begin
    if (rst) begin
      foreach (flight[k]) cut[flight[k]] = 1'b1;
      flight.delete();
      next_bin = 0;
      held_pending = 1'b0;
      reset_watch = reset_entry >= 0;
      progress = cycle;
    end else begin
      int ahead;
      int blame;
      ahead = flight.size();
      blame = reset_watch ? reset_entry : (ahead != 0 ? flight[0] : last_started);

      // AFTER A RESET
      if (reset_watch && !start) begin
        if (out_valid) fail(reset_entry, ORDER, $sformatf("bin %0d given after the reset", out_bin));
        if (busy) fail(reset_entry, HANDSHAKE, "busy high after the reset");
      end

      // BUFFER FREE
      if (held_pending && !ahead_done) begin
        if (predict_free[held_entry] == 0 && buffer_free)
          fail(held_entry, HANDSHAKE, "buffer_free high while the line waits");
        if (predict_free[held_entry] != 0 && !buffer_free)
          fail(held_entry, HANDSHAKE, "buffer_free low, expected high");
      end else if (held_pending) begin
        if (buffer_free) begin
          held_pending = 1'b0;
          begun[held_entry] = 1'b1;
          begin_at[held_entry] = cycle;
        end
      end else if (!buffer_free)
        fail(blame, HANDSHAKE, "buffer_free low with no line waiting");

      // BUSY
      if (out_valid && !busy) fail(blame, HANDSHAKE, "bin given while busy is low");
      if (ahead != 0 && begun[flight[0]] && cycle > begin_at[flight[0]] && !busy && !busy_flagged[flight[0]]) begin
        fail(flight[0], HANDSHAKE, "busy low before the last bin");
        busy_flagged[flight[0]] = 1'b1;
      end
      if (ahead == 0 && !reset_watch && !start && busy && last_started >= 0 && !busy_flagged[last_started]) begin
        fail(last_started, HANDSHAKE, "busy high after the last bin");
        busy_flagged[last_started] = 1'b1;
      end

      // BINS
      if (out_valid) begin
        progress = cycle;
        if (ahead == 0) begin
          if (!reset_watch) fail(blame, ORDER, $sformatf("bin %0d with no line in the engine", out_bin));
        end else begin
          int e;
          int k;
          logic [31:0] want;
          e = flight[0];
          if (!begun[e]) fail(e, HANDSHAKE, "bin of a line that has not begun");
          if (int'(out_bin) != next_bin)
            fail(e, ORDER, $sformatf("bin %0d given, %0d expected", out_bin, next_bin));
          if (out_last != (next_bin == expect_count[e] - 1))
            fail(e, ORDER, $sformatf("out_last %0d with bin %0d of %0d", out_last, out_bin, expect_count[e]));
          k = int'(out_bin);
          if (k < line_length[e]) begin
            want = expected_word[expected_offset[e] + k];
            if (out_i !== $signed(want[31:16]) || out_q !== $signed(want[15:0]))
              fail(e, DATA, $sformatf("bin %0d: expected I %0d Q %0d, got I %0d Q %0d", k,
                                      $signed(want[31:16]), $signed(want[15:0]), out_i, out_q));
          end else
            fail(e, DATA, $sformatf("bin %0d beyond L_d %0d", k, line_length[e]));
          if (int'(exponent) != expect_exponent[e])
            fail(e, EXPONENT, $sformatf("bin %0d: expected E %0d, got %0d", k, expect_exponent[e], exponent));
          bins_seen[e]++;
          next_bin++;
          if (out_last) begin
            done[e] = 1'b1;
            pass_cycles[e] = cycle - count_from[e];
            if (pass_cycles[e] != bound[e] && !bound_flagged[e])
              fail(e, BOUND, $sformatf("pass of %0d cycles, the model has %0d", pass_cycles[e], bound[e]));
            if (bins_seen[e] != expect_count[e])
              fail(e, ORDER, $sformatf("%0d bins given, %0d expected", bins_seen[e], expect_count[e]));
            void'(flight.pop_front());
            next_bin = 0;
            if (held_pending) begin
              ahead_done = 1'b1;
              count_from[held_entry] = cycle;
              launch_at = cycle;
            end
          end
        end
      end

      // BOUND WHILE RUNNING
      if (flight.size() != 0) begin
        int e;
        e = flight[0];
        if (!(held_pending && held_entry == e && !ahead_done) && !bound_flagged[e]
            && cycle - count_from[e] > longint'(bound[e])) begin
          fail(e, BOUND, $sformatf("no last bin %0d cycles after the line could begin", bound[e]));
          bound_flagged[e] = 1'b1;
        end
      end

      // START
      if (start) begin
        int e;
        bit held;
        e = start_entry;
        progress = cycle;
        reset_watch = 1'b0;
        held = ahead != 0;
        if (e < 0 || e >= entries || kind[e] != LINE || started[e])
          $fatal(1, "tb_ql_engine: start of entry %0d not in the schedule", e);
        if (held_pending || ahead > 1) fail(e, SCHEDULE, "start while another line waits");
        if (int'(held) != expect_held[e])
          fail(e, SCHEDULE, held ? "start found the engine busy, expected idle" : "start found the engine idle, expected busy");
        started[e] = 1'b1;
        last_started = e;
        flight.push_back(e);
        if (!held) begin
          begun[e] = 1'b1;
          begin_at[e] = cycle;
          count_from[e] = cycle;
          launch_at = cycle;
        end else begin
          held_pending = 1'b1;
          held_entry = e;
          ahead_done = flight.size() == 1;
          if (ahead_done) begin
            count_from[e] = cycle;
            launch_at = cycle;
          end
        end
      end
    end
  end

  // WATCHDOG
  always @(posedge clk)
    if (cycle - progress > WATCHDOG) begin
      $display("ERROR watchdog: nothing for %0d cycles", WATCHDOG);
      report();
    end

  // DRIVER
  task automatic at_cycle(longint target);
    do @(negedge clk); while (cycle < target);
  endtask

  task automatic write_word(int address, logic [35:0] value);
    drv_we   = 1'b1;
    drv_addr = 12'(address);
    drv_word = value;
    progress = cycle;
  endtask

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < IDLE_GAP) begin
      @(negedge clk);
      drv_we = 1'b0;
      if (flight.size() == 0 && !held_pending && !busy && buffer_free && !rst) quiet++;
      else quiet = 0;
    end
  endtask

  task automatic pulse_start(int e);
    drv_we    = 1'b0;
    drv_start = 1'b1;
    drv_entry = e;
    @(negedge clk);
    drv_start = 1'b0;
  endtask

  task automatic run_line(int e);
    if (mode[e] == IDLE) begin
      wait_idle();
      served = table_of[e];
      for (int a = line_length[e]; a < DEPTH; a++) begin
        write_word(a, junk_word[a]);
        @(negedge clk);
      end
      for (int a = 0; a < line_length[e]; a++) begin
        write_word(a, input_word[input_offset[e] + a]);
        @(negedge clk);
      end
      drv_we = 1'b0;
      @(negedge clk);
      pulse_start(e);
      return;
    end

    // follow the line ahead, at the decimator's pace from its begin
    while (!begun[e - 1] && !cut[e - 1]) @(negedge clk);
    for (int a = 0; a < line_length[e]; a++) begin
      at_cycle(begin_at[e - 1] + longint'(delay[e]) + longint'(pace[e]) * a);
      write_word(a, input_word[input_offset[e] + a]);
      @(negedge clk);
      drv_we = 1'b0;
    end
    case (start_event[e])
      AFTER_WRITTEN: begin
        repeat (16) @(negedge clk);
        pulse_start(e);
      end
      AFTER_BIN: begin
        do @(negedge clk); while (!(out_valid && int'(out_bin) == start_param[e]));
        @(negedge clk);
        pulse_start(e);
      end
      WITH_LAST: begin
        armed_entry = e;
        arm_last = 1'b1;
        do @(negedge clk); while (!started[e]);
        arm_last = 1'b0;
        armed_entry = -1;
      end
      AFTER_LAST: begin
        do @(negedge clk); while (!out_last);
        @(negedge clk);
        pulse_start(e);
      end
      default: $fatal(1, "tb_ql_engine: start event %0d of %s", start_event[e], name[e]);
    endcase
  endtask

  // A reset in cycles is timed from the begin of the last line that has begun.
  task automatic run_reset(int e);
    if (start_event[e] == AFTER_BIN)
      do @(negedge clk); while (!(out_valid && int'(out_bin) == start_param[e]));
    else begin
      int last;
      last = e - 1;
      while (last > 0 && !begun[last]) last--;
      at_cycle(begin_at[last] + longint'(delay[e]));
    end
    reset_entry = e;
    applies[e][ORDER] = 1'b1;
    applies[e][HANDSHAKE] = 1'b1;
    @(negedge clk);
    rst = 1'b1;
    repeat (reset_cycles[e]) @(negedge clk);
    rst = 1'b0;
  endtask

  // REPORT
  function automatic void report();
    int pass_count [CHECKS];
    int fail_count [CHECKS];
    int lines_failed;
    lines_failed = 0;
    for (int c = 0; c < CHECKS; c++) begin
      pass_count[c] = 0;
      fail_count[c] = 0;
    end
    for (int e = 0; e < entries; e++) begin
      string row;
      bit bad;
      if (kind[e] == LINE) begin
        applies[e][SCHEDULE] = 1'b1;
        applies[e][HANDSHAKE] = 1'b1;
        applies[e][ORDER] = 1'b1;
        if (!cut[e] && !done[e]) fail(e, ORDER, "last bin never given");
        if (done[e] || bins_seen[e] != 0) begin
          applies[e][DATA] = 1'b1;
          applies[e][EXPONENT] = 1'b1;
        end
        if (!cut[e]) applies[e][BOUND] = 1'b1;
        row = cut[e] ? $sformatf("cut by a reset after %0d bins", bins_seen[e])
                     : $sformatf("%0d bins, pass %0d cycles (bound %0d)", bins_seen[e], pass_cycles[e], bound[e]);
      end else
        row = $sformatf("reset of %0d cycles", reset_cycles[e]);
      bad = 1'b0;
      for (int c = 0; c < CHECKS; c++)
        if (applies[e][c]) begin
          if (errors[e][c] != 0) begin
            fail_count[c]++;
            bad = 1'b1;
            row = {row, " ", check_name[c], " FAIL"};
          end else
            pass_count[c]++;
        end
      if (bad) lines_failed++;
      $display("%s %-24s %s", bad ? "FAIL" : "pass", name[e], row);
    end
    for (int c = 0; c < CHECKS; c++)
      $display("%s: %0d passed, %0d failed", check_name[c], pass_count[c], fail_count[c]);
    $display("ql_engine: %0d passed, %0d failed", entries - lines_failed, lines_failed);
    if (lines_failed != 0) $fatal(1, "tb_ql_engine: failed");
    $finish;
  endfunction

  // MAIN
  initial begin
    string folder;
    int    file, fields;
    if (!$value$plusargs("vectors=%s", folder)) $fatal(1, "tb_ql_engine: +vectors= is required");
    $readmemh({folder, "/input.hex"}, input_word);
    $readmemh({folder, "/expected.hex"}, expected_word);
    $readmemh({folder, "/tables.hex"}, table_word);
    $readmemh({folder, "/junk.hex"}, junk_word);
    file = $fopen({folder, "/window.txt"}, "r");
    if (file == 0) $fatal(1, "tb_ql_engine: cannot open %s/window.txt", folder);
    if ($fscanf(file, "%d %d", product_from, product_cycles) != 2)
      $fatal(1, "tb_ql_engine: unparsed window.txt");
    $fclose(file);
    file = $fopen({folder, "/lines.txt"}, "r");
    if (file == 0) $fatal(1, "tb_ql_engine: cannot open %s/lines.txt", folder);
    entries = 0;
    forever begin
      string entry_name;
      fields = $fscanf(file, "%s %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d", entry_name,
                       kind[entries], line_length[entries], bits[entries], shift[entries], table_of[entries],
                       mode[entries], delay[entries], pace[entries], start_event[entries], start_param[entries],
                       expect_held[entries], predict_free[entries], expect_exponent[entries], bound[entries],
                       input_offset[entries], expected_offset[entries], expect_count[entries], reset_cycles[entries]);
      if (fields <= 0) break;
      if (fields != 19) $fatal(1, "tb_ql_engine: unparsed line %0d of lines.txt", entries + 1);
      name[entries] = entry_name;
      entries++;
    end
    if (!$feof(file)) $fatal(1, "tb_ql_engine: unparsed text after line %0d of lines.txt", entries);
    if (entries == 0) $fatal(1, "tb_ql_engine: empty schedule");

    repeat (8) @(negedge clk);
    rst = 1'b0;
    for (int e = 0; e < entries; e++)
      if (kind[e] == LINE) run_line(e);
      else run_reset(e);

    // last bins
    while (flight.size() != 0 || held_pending) @(negedge clk);
    repeat (IDLE_GAP) @(negedge clk);
    report();
  end

endmodule
