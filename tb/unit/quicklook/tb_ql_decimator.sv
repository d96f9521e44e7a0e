// Testbench of ql_decimator against the quick-look model's decimation, driven at the drain FIFO's write port.
`timescale 1ns/1ps
module tb_ql_decimator;
  import ql_pkg::*;

  localparam int MAX_LINES  = 256;
  localparam int MAX_WORDS  = 1 << 16;
  localparam int MAX_PULSES = 64;
  localparam int MAX_CASES  = 32;
  localparam int PULSE_LATE = 3;           // cycles from header word 0 to line_skipped or gap_seen
  localparam int DONE_LATE  = 48;           // cycles from the last payload word to a missing line_done
  localparam int SHOWN      = 6;             // failures printed per check

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5.555 clk = ~clk;

  // DUT
  logic        tap_valid = 1'b0, tap_sop = 1'b0, tap_eop = 1'b0;
  logic [31:0] tap_data = '0;
  logic [5:0]  tap_trig_delay = '0;
  logic        enable = 1'b0, buffer_free = 1'b0;
  logic        buf_we;
  logic [11:0] buf_addr;
  logic [17:0] buf_re, buf_im;
  logic        line_done, line_skipped, gap_seen, busy;
  ql_line_t    line_info;

  ql_decimator dut (
    .clk, .rst, .tap_valid, .tap_sop, .tap_eop, .tap_data, .tap_trig_delay, .enable, .buffer_free,
    .buf_we, .buf_addr, .buf_re, .buf_im, .line_done, .line_info, .line_skipped, .gap_seen, .busy);

  // EXPECTED
  int       lines, words;
  int       line_header [MAX_LINES], line_eop [MAX_LINES], line_cut [MAX_LINES], line_base [MAX_LINES];
  int       line_done_at [MAX_LINES];                  // the model's line_done
  ql_line_t line_want [MAX_LINES];
  string    line_case [MAX_LINES];
  int       want_re [MAX_WORDS], want_im [MAX_WORDS];
  bit       written [MAX_WORDS];

  int       pulses [2], pulse_header [2][MAX_PULSES];      // 0 line_skipped, 1 gap_seen
  string    pulse_case [2][MAX_PULSES];
  int       cases, case_start [MAX_CASES];
  string    case_name [MAX_CASES];

  task automatic load(input string name);
    int    file, count, header, eop, done, cut, re, im, start;
    string kind, label;
    logic [$bits(ql_line_t)-1:0] info;

    file = $fopen(name, "r");
    if (file == 0) $fatal(1, "tb_ql_decimator: cannot open %s", name);
    forever begin
      if ($fscanf(file, "%s", kind) != 1) $fatal(1, "tb_ql_decimator: %s ends without 'end'", name);
      if (kind == "end") break;
      case (kind)
        "case": begin
          if ($fscanf(file, "%d %s", start, label) != 2 || cases == MAX_CASES)
            $fatal(1, "tb_ql_decimator: bad case entry %0d", cases);
          case_start[cases] = start;
          case_name[cases]  = label;
          cases++;
        end
        "line": begin
          if ($fscanf(file, "%s %d %d %d %d %h", label, header, eop, done, cut, info) != 6 || lines == MAX_LINES)
            $fatal(1, "tb_ql_decimator: bad line entry %0d", lines);
          line_case[lines]   = label;
          line_header[lines] = header;
          line_eop[lines]    = eop;
          line_done_at[lines] = done;
          line_cut[lines]    = cut;
          line_want[lines]   = ql_line_t'(info);
          line_base[lines]   = words;
          count = int'(line_want[lines].length);
          if (words + count > MAX_WORDS) $fatal(1, "tb_ql_decimator: more than %0d outputs", MAX_WORDS);
          for (int j = 0; j < count; j++) begin
            if ($fscanf(file, "%d %d", re, im) != 2)
              $fatal(1, "tb_ql_decimator: line entry %0d has %0d of %0d outputs", lines, j, count);
            want_re[words + j] = re;
            want_im[words + j] = im;
          end
          words += count;
          lines++;
        end
        "skip", "gap": begin
          int kind_index = kind == "gap";
          if ($fscanf(file, "%s %d", label, header) != 2 || pulses[kind_index] == MAX_PULSES)
            $fatal(1, "tb_ql_decimator: bad %s entry", kind);
          pulse_case[kind_index][pulses[kind_index]]   = label;
          pulse_header[kind_index][pulses[kind_index]] = header;
          pulses[kind_index]++;
        end
        default: $fatal(1, "tb_ql_decimator: unparsed entry '%s' in %s", kind, name);
      endcase
    end
    $fclose(file);
  endtask

  // TALLIES
  // A failure is counted against its check and its case, so that the runner can tell a listed miss.
  int passed [string];
  int failed [string];
  int by_case [string];

  function automatic string case_at(int cycle);
    string name = "start";
    for (int c = 0; c < cases; c++) if (case_start[c] <= cycle) name = case_name[c];
    return name;
  endfunction

  function automatic void pass(string check);
    passed[check] = passed.exists(check) ? passed[check] + 1 : 1;
  endfunction

  function automatic void fail(string check, string label, int cycle, string detail);
    string key = {check, " ", label};
    failed[check]  = failed.exists(check) ? failed[check] + 1 : 1;
    by_case[key]   = by_case.exists(key) ? by_case[key] + 1 : 1;
    if (failed[check] <= SHOWN) $display("%s: %s, cycle %0d: %s", check, label, cycle, detail);
  endfunction

  function automatic void tally(string check, bit ok, string label, int cycle, string detail);
    if (ok) pass(check);
    else    fail(check, label, cycle, detail);
  endfunction

  // CHECKS
  // Cycle n names the outputs after clock edge n, which took stimulus row n.
  int next_line, next_pulse [2];
  int flush_least = 1 << 30, flush_most = -1;        // line_done after the last payload word
  int pulse_least = 1 << 30, pulse_most = -1;        // line_skipped and gap_seen after header word 0
  int quiet_from;                          // busy must be low from here while no taken line is open

  function automatic string info_diff(ql_line_t got, ql_line_t want);
    string text = "";
    if (got.seq != want.seq)                   text = {text, $sformatf(" seq %h/%h", got.seq, want.seq)};
    if (got.trig_time != want.trig_time)       text = {text, $sformatf(" trig_time %h/%h", got.trig_time, want.trig_time)};
    if (got.flags != want.flags)               text = {text, $sformatf(" flags %h/%h", got.flags, want.flags)};
    if (got.page != want.page)                 text = {text, $sformatf(" page %0d/%0d", got.page, want.page)};
    if (got.line_samples != want.line_samples) text = {text, $sformatf(" line_samples %0d/%0d", got.line_samples, want.line_samples)};
    if (got.line_start != want.line_start)     text = {text, $sformatf(" line_start %h/%h", got.line_start, want.line_start)};
    if (got.trig_delay != want.trig_delay)     text = {text, $sformatf(" trig_delay %0d/%0d", got.trig_delay, want.trig_delay)};
    if (got.length != want.length)             text = {text, $sformatf(" length %0d/%0d", got.length, want.length)};
    if (got.bits != want.bits)                 text = {text, $sformatf(" bits %0d/%0d", got.bits, want.bits)};
    return {"got/expected", text};
  endfunction

  function automatic void check_pulse(int kind, logic pulse, int cycle);
    string check = kind ? "gap" : "skip";
    int    next = next_pulse[kind];
    if (pulse !== 1'b0) begin
      if (next < pulses[kind] && pulse_header[kind][next] <= cycle && cycle <= pulse_header[kind][next] + PULSE_LATE) begin
        tally(check, pulse === 1'b1, pulse_case[kind][next], cycle, "pulse unknown");
        if (cycle - pulse_header[kind][next] < pulse_least) pulse_least = cycle - pulse_header[kind][next];
        if (cycle - pulse_header[kind][next] > pulse_most)  pulse_most  = cycle - pulse_header[kind][next];
        next++;
      end else
        fail(check, case_at(cycle), cycle, "pulse with no record header in the last 3 cycles");
    end
    if (next < pulses[kind] && cycle > pulse_header[kind][next] + PULSE_LATE) begin
      fail(check, pulse_case[kind][next], cycle, $sformatf("no pulse for the header at cycle %0d",
           pulse_header[kind][next]));
      next++;
    end
    next_pulse[kind] = next;
  endfunction

  function automatic void check_cycle(int cycle, bit in_reset);
    bit open;
    int index, count, missing;

    // reset drops the line in decimation
    if (in_reset) begin
      while (next_line < lines && line_header[next_line] < cycle) begin
        if (line_cut[next_line] == 0 || line_cut[next_line] > cycle)
          $fatal(1, "tb_ql_decimator: reset at cycle %0d inside line entry %0d", cycle, next_line);
        next_line++;
      end
      quiet_from = cycle + 1;
      return;
    end

    open = next_line < lines && line_header[next_line] <= cycle;

    // busy
    if (open)
      tally("busy", busy === 1'b1, line_case[next_line], cycle, "low while a taken line is in decimation");
    else if (cycle >= quiet_from)
      tally("busy", busy === 1'b0, case_at(cycle), cycle, "high with no taken line");

    // buffer writes
    if (buf_we !== 1'b0) begin
      if (!open)
        fail("cover", case_at(cycle), cycle, $sformatf("write of address %0d with no taken line", buf_addr));
      else if (buf_we !== 1'b1 || $isunknown(buf_addr) || int'(buf_addr) >= int'(line_want[next_line].length))
        fail("cover", line_case[next_line], cycle, $sformatf("write of address %0d, L_d %0d",
             buf_addr, line_want[next_line].length));
      else begin
        index = line_base[next_line] + int'(buf_addr);
        if (written[index])
          fail("cover", line_case[next_line], cycle, $sformatf("address %0d written twice", buf_addr));
        written[index] = 1'b1;
        tally("data", !$isunknown({buf_re, buf_im}) && int'($signed(buf_re)) == want_re[index]
              && int'($signed(buf_im)) == want_im[index], line_case[next_line], cycle,
              $sformatf("line entry %0d address %0d (%0d, %0d), expected (%0d, %0d)", next_line, buf_addr,
                        $signed(buf_re), $signed(buf_im), want_re[index], want_im[index]));
      end
    end

    // line_done and line_info
    if (line_done !== 1'b0) begin
      if (!open)
        fail("done", case_at(cycle), cycle, "line_done with no taken line");
      else if (line_eop[next_line] < 0)
        fail("done", line_case[next_line], cycle, "line_done for a line cut by reset");
      else begin
        count = int'(line_want[next_line].length);
        missing = 0;
        for (int j = 0; j < count; j++) missing += !written[line_base[next_line] + j];
        tally("cover", missing == 0, line_case[next_line], cycle,
              $sformatf("line entry %0d done with %0d of %0d addresses unwritten", next_line, missing, count));
        tally("done", line_done === 1'b1 && cycle == line_done_at[next_line], line_case[next_line], cycle,
              $sformatf("line entry %0d done %0d cycles after its last word, the model has %0d", next_line,
                        cycle - line_eop[next_line], line_done_at[next_line] - line_eop[next_line]));
        if (cycle - line_eop[next_line] < flush_least) flush_least = cycle - line_eop[next_line];
        if (cycle - line_eop[next_line] > flush_most)  flush_most  = cycle - line_eop[next_line];
        tally("info", line_info === line_want[next_line], line_case[next_line], cycle,
              $sformatf("line entry %0d %s", next_line, info_diff(line_info, line_want[next_line])));
        next_line++;
        quiet_from = cycle + 2;
      end
    end else if (open && line_eop[next_line] >= 0
                 && cycle > (line_done_at[next_line] > line_eop[next_line] + DONE_LATE ? line_done_at[next_line]
                                                                                       : line_eop[next_line] + DONE_LATE)) begin
      fail("done", line_case[next_line], cycle, $sformatf("no line_done for line entry %0d", next_line));
      next_line++;
      quiet_from = cycle + 2;
    end

    check_pulse(0, line_skipped, cycle);
    check_pulse(1, gap_seen, cycle);
  endfunction

  // STIMULUS
  // One row per cycle: rst, enable, buffer_free, tap_valid, tap_sop and tap_eop, the word, the delay.
  initial begin
    string       stim_name, expected_name;
    int          stim, cycle, total_pass, total_fail;
    logic [7:0]  control;
    logic [31:0] data;
    logic [7:0]  delay;
    bit          row_reset;
    string       checks [7] = '{"data", "cover", "info", "done", "skip", "gap", "busy"};

    if (!$value$plusargs("stim=%s", stim_name) || !$value$plusargs("expected=%s", expected_name))
      $fatal(1, "tb_ql_decimator: +stim= and +expected= are required");
    load(expected_name);
    stim = $fopen(stim_name, "r");
    if (stim == 0) $fatal(1, "tb_ql_decimator: cannot open %s", stim_name);

    cycle = -1;
    while ($fscanf(stim, "%h %h %h", control, data, delay) == 3) begin
      @(negedge clk);
      if (cycle >= 0) check_cycle(cycle, row_reset);
      {rst, enable, buffer_free, tap_valid, tap_sop, tap_eop} = control[5:0];
      tap_data       = data;
      tap_trig_delay = delay[5:0];
      row_reset      = control[5];
      cycle++;
    end
    if (!$feof(stim)) $fatal(1, "tb_ql_decimator: unparsed stimulus after row %0d", cycle);
    @(negedge clk);
    check_cycle(cycle, row_reset);

    // expected entries never reached
    for (; next_line < lines; next_line++)
      if (line_eop[next_line] >= 0) fail("done", line_case[next_line], cycle, "line never done");
    for (int kind = 0; kind < 2; kind++)
      for (; next_pulse[kind] < pulses[kind]; next_pulse[kind]++)
        fail(kind ? "gap" : "skip", pulse_case[kind][next_pulse[kind]], cycle, "no pulse by the end");

    // SUMMARY
    total_pass = 0;
    total_fail = 0;
    foreach (checks[c]) begin
      int good, bad;
      good = passed.exists(checks[c]) ? passed[checks[c]] : 0;
      bad  = failed.exists(checks[c]) ? failed[checks[c]] : 0;
      $display("%s: %0d passed, %0d failed", checks[c], good, bad);
      total_pass += good;
      total_fail += bad;
    end
    foreach (by_case[key]) $display("FAILED %s %0d", key, by_case[key]);
    $display("%0d cycles, %0d taken lines, %0d outputs", cycle + 1, lines, words);
    $display("line_done %0d to %0d cycles after the last payload word, pulses %0d to %0d cycles after the header",
             flush_least, flush_most, pulse_least, pulse_most);
    $display("ql_decimator: %0d passed, %0d failed", total_pass, total_fail);
    if (total_fail > 0) $fatal(1, "tb_ql_decimator: failed");
    $finish;
  end

endmodule
