// Unit testbench of line_core: hand-built pulse cases, one per run, selected by +case=NAME.
`timescale 1ns/1ps
module tb_line;
  import sar_pkg::*;

  localparam int COND_LAT  = 4;       // samples from sample_time to the conditioned beat
  localparam int ROUTE_LAT = 2;       // samples from the gate beat to the routed beat

  int errors = 0;
  int checks = 0;

  // CLOCK AND SAMPLE GRID
  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5.5 clk = ~clk;

  logic [1:0]  sample_phase;
  logic [31:0] sample_time;
  logic        time_run = 1'b0;      // sample time held at zero until the buffers are clear

  always_ff @(posedge clk)
    if (rst) begin
      sample_phase <= 2'd0;
      sample_time  <= 32'd0;
    end else begin
      sample_phase <= (sample_phase == 2'd2) ? 2'd0 : sample_phase + 2'd1;
      if (sample_phase == 2'd2 && time_run) sample_time <= sample_time + 32'd1;
    end

  // DUT
  cond_beat_t   cond_in, cond_out;
  trig_t        trig;
  logic         trig_enable;
  page_cfg_t    page_cfg [PAGES];
  logic         sched_write = 1'b0, sched_page = 1'b0;
  logic [6:0]   sched_index = '0;
  logic [31:0]  sched_data = '0;
  logic         resume, commit, commit_page, cond_changed;
  logic [31:0]  resume_next_seq, resume_recorded;
  logic [7:0]   resume_reason;
  logic [2:0]   meas_start, meas_done, meas_slip;
  gate_beat_t   gate;
  routed_beat_t routed;
  drain_word_t  drain;
  logic         drain_valid, drain_ready;
  logic [5:0]   drain_trig_delay;
  logic [1:0]   page_in_use;
  logic         current_page;
  logic [5:0]   pulse_count;
  logic [7:0]   table_full_count, no_buffer_count, buffer_states;
  logic [31:0]  lines_sent, gaps_sent;

  line_core dut (.*);

  // BAD INPUTS, for the runs that must trip an assertion
  bit bad_beat_phase, bad_trig_phase, bad_trig_delay, bad_route_addr, bad_route_early, bad_route_skip, bad_route_active;

  // CONDITIONED STREAM
  logic [CHIPS-1:0] chip_down;        // driven by the cases, in conditioned sample time

  always_comb begin
    cond_in = '0;
    cond_in.valid   = !rst && sample_phase == (bad_beat_phase ? 2'd1 : 2'd0) && sample_time >= COND_LAT;
    cond_in.time_   = sample_time - COND_LAT;
    cond_in.chip_ok = ~chip_down;
  end

  // TRIGGERS
  int trig_queue[$];                  // sample times at which a trigger is sent
  int trig_stamp_offset = 0;          // stamped time less the sample time

  always_ff @(posedge clk) begin
    trig.valid <= 1'b0;
    if (!rst && sample_phase == (bad_trig_phase ? 2'd0 : 2'd2) && trig_queue.size() != 0
        && trig_queue[0] == int'(sample_time) + 1) begin
      trig.valid <= 1'b1;
      trig.time_ <= sample_time + 32'd1 + 32'(trig_stamp_offset);
      trig.delay <= 6'(sample_time * 7 + 32'd3) ^ 6'(bad_trig_delay);
      void'(trig_queue.pop_front());
    end
  end

  // WEIGHTING AND ADDER TREES
  // Element e contributes I = 4 << e, so a rounded payload word names its elements, and
  // Q = 4 * pos[23:15]. A case may force I instead.
  logic         force_z;
  int           forced_i [ELEMENTS];
  gate_beat_t   gate_line [$];
  int           gate_due  [$];
  int           cycle;

  always_ff @(posedge clk) cycle <= rst ? 0 : cycle + 1;

  always_ff @(posedge clk) begin
    routed.valid <= 1'b0;
    if (gate.valid) begin
      gate_line.push_back(gate);
      gate_due.push_back(cycle + 3 * ROUTE_LAT);
    end
    if (gate_due.size() != 0 && gate_due[0] == cycle) begin
      gate_beat_t g;
      routed_beat_t r;
      g = gate_line.pop_front();
      void'(gate_due.pop_front());
      r = '0;
      r.valid = 1'b1;
      r.time_ = g.time_;
      r.buffer_info = g.buffer;
      for (int e = 0; e < ELEMENTS; e++)
        if (g.elem[e].take) begin
          int c, b, zi, zq;
          c  = e / CHIP_ELEMS;
          b  = g.elem[e].buffer;
          zi = force_z ? forced_i[e] : (4 << e);
          zq = 4 * int'(g.elem[e].pos[23:15]);
          r.has[c][b] = 1'b1;
          r.sum[c][b].i = r.sum[c][b].i + 20'(zi);
          r.sum[c][b].q = r.sum[c][b].q + 20'(zq);
        end
      if (bad_route_addr)
        for (int b = 0; b < BUFFERS; b++) r.buffer_info[b].addr = '0;
      if (bad_route_active && g.time_ > 32'd400 && g.time_ % 32'd50 == 0)
        for (int b = 0; b < BUFFERS; b++) begin
          r.buffer_info[b].active   = 1'b1;
          r.buffer_info[b].in_range = 1'b1;
          r.buffer_info[b].addr     = ADDR_W'(g.time_);
        end
      if (!(bad_route_skip && r.time_ == 32'd520)) routed <= r;
    end
    if (bad_route_early && !rst && cycle == 20) begin
      routed.valid <= 1'b1;
      routed.buffer_info[0].active   <= 1'b1;
      routed.buffer_info[0].in_range <= 1'b1;
    end
  end

  // the weighting takes both beats together on sample phase 0
  always_ff @(posedge clk)
    if (!rst && (gate.valid || cond_out.valid))
      if (!(gate.valid && cond_out.valid && sample_phase == 2'd0 && gate.time_ == cond_out.time_)) begin
        $display("ERROR: gate and conditioned beats apart or off phase 0 at sample %0d", sample_time);
        errors++;
      end

  // weight positions seen on the gate, per element
  int pos_time [ELEMENTS][$];
  int pos_value[ELEMENTS][$];

  always_ff @(posedge clk)
    if (gate.valid)
      for (int e = 0; e < ELEMENTS; e++)
        if (gate.elem[e].take) begin
          pos_time[e].push_back(int'(gate.time_));
          pos_value[e].push_back(int'(gate.elem[e].pos));
        end

  // RECORD CAPTURE
  typedef logic [31:0] words_t[$];
  words_t records[$];
  words_t current;
  logic   stall_drain;
  logic   stall_random = 1'b0;

  // back-pressure on one cycle in four on average, from its own xorshift32
  logic [31:0] stall_state = 32'h2545_F491;

  always_ff @(posedge clk) begin
    stall_state <= stall_state ^ (stall_state << 13) ^ ((stall_state ^ (stall_state << 13)) >> 17);
    if (rst) drain_ready <= 1'b0;
    else     drain_ready <= !stall_drain && (stall_state[1:0] != 2'b00 || !stall_random);
  end

  // The TRIG_DELAY stamp of a trigger is drawn from its stamped time, so the
  // delay that comes with a line record's first word must match its word 2.
  logic [5:0] sop_delay;

  always_ff @(posedge clk)
    if (drain_valid && drain_ready) begin
      if (drain.sop) sop_delay <= drain_trig_delay;
      if (current.size() == 2 && current[0][31:24] == REC_LINE
          && sop_delay != 6'((drain.data - 32'd1 - 32'(trig_stamp_offset)) * 7 + 32'd3)) begin
        $display("ERROR: line %0d came with TRIG_DELAY stamp %0d", current[1], sop_delay);
        errors++;
      end
      if (drain.sop && current.size() != 0) begin
        $display("ERROR: record cut off after %0d words", current.size());
        errors++;
        current.delete();
      end
      if (!drain.sop && current.size() == 0) begin
        $display("ERROR: word %08h outside a record", drain.data);
        errors++;
      end
      current.push_back(drain.data);
      if (drain.eop) begin
        records.push_back(current);
        current.delete();
      end
    end

  // CHECKS
  bit  mutate = 1'b0;                 // corrupt the case's key expectation, to see it fail
  bit  mutation_armed = 1'b0;
  bit  mutated = 1'b0;

  // The case arms the mutation just before the check of the rule it is about.
  function automatic void arm_mutation();
    mutation_armed = 1'b1;
  endfunction

  function automatic logic [31:0] expect_value(logic [31:0] value);
    checks++;
    if (mutate && mutation_armed && !mutated) begin
      mutated = 1'b1;
      return value ^ 32'h1;
    end
    return value;
  endfunction

  function automatic void check_word(string what, logic [31:0] got, logic [31:0] want);
    logic [31:0] w;
    w = expect_value(want);
    if (got !== w) begin
      $display("ERROR: %s: got %08h, expected %08h", what, got, w);
      errors++;
    end
  endfunction

  function automatic void check_gap(int index, int first, int count, int reason);
    words_t r;
    if (index >= records.size()) begin
      $display("ERROR: record %0d missing (gap %0d+%0d)", index, first, count);
      errors++;
      return;
    end
    r = records[index];
    if (r.size() != 4) begin
      $display("ERROR: record %0d has %0d words, a gap record has 4", index, r.size());
      errors++;
      return;
    end
    check_word($sformatf("record %0d word 0", index), r[0], 32'h4701_0004);
    check_word($sformatf("record %0d first", index), r[1], 32'(first));
    check_word($sformatf("record %0d count", index), r[2], 32'(count));
    check_word($sformatf("record %0d reason", index), r[3], 32'(reason));
  endfunction

  // expected payload, I and Q of each address
  int exp_i [$];
  int exp_q [$];
  bit check_q;

  function automatic void payload_clear(int samples);
    exp_i.delete();
    exp_q.delete();
    for (int a = 0; a < samples; a++) begin
      exp_i.push_back(0);
      exp_q.push_back(0);
    end
    check_q = 1'b0;
  endfunction

  // elements' bits at addresses first .. last
  function automatic void payload_add(int first, int last, int element_bits);
    for (int a = first; a <= last; a++) exp_i[a] = exp_i[a] | element_bits;
  endfunction

  function automatic void check_line(int index, int seq, int time_, int flags, int page,
                                     int contributed, int samples, int dropped_before, int dropped_beyond,
                                     int saturated, int line_start, bit payload = 1'b1);
    words_t r;
    if (index >= records.size()) begin
      $display("ERROR: record %0d missing (line %0d)", index, seq);
      errors++;
      return;
    end
    r = records[index];
    if (r.size() != 8 + samples) begin
      $display("ERROR: record %0d has %0d words, expected %0d", index, r.size(), 8 + samples);
      errors++;
      return;
    end
    check_word($sformatf("record %0d word 0", index), r[0], 32'h4C01_0008);
    check_word($sformatf("record %0d seq", index), r[1], 32'(seq));
    check_word($sformatf("record %0d time", index), r[2], 32'(time_));
    check_word($sformatf("record %0d flags/page", index), r[3], 32'(flags) | 32'(page));
    check_word($sformatf("record %0d elements/length", index), r[4],
               (32'(contributed) << 16) | 32'(samples & 16'h3FFF));
    check_word($sformatf("record %0d dropped", index), r[5], (32'(dropped_before) << 16) | 32'(dropped_beyond));
    check_word($sformatf("record %0d saturated", index), r[6], 32'(saturated));
    check_word($sformatf("record %0d line start", index), r[7], 32'(line_start));
    if (payload)
      for (int a = 0; a < samples; a++) begin
        logic [15:0] i, q;
        i = r[8 + a][31:16];
        q = r[8 + a][15:0];
        if (i !== 16'(exp_i[a]) || (check_q && q !== 16'(exp_q[a]))) begin
          void'(expect_value(0));
          $display("ERROR: record %0d address %0d: got I %04h Q %04h, expected I %04h Q %04h",
                   index, a, i, q, 16'(exp_i[a]), 16'(exp_q[a]));
          errors++;
          break;
        end
      end
  endfunction

  function automatic void check_count(string what, int got, int want);
    int w;
    w = int'(expect_value(32'(want)));
    if (got != w) begin
      $display("ERROR: %s: got %0d, expected %0d", what, got, w);
      errors++;
    end
  endfunction

  // STIMULUS TASKS
  localparam int F_A = 1 << FLAG_CHIP_A, F_B = 1 << FLAG_CHIP_B, F_C = 1 << FLAG_CHIP_C;
  localparam int F_COND = 1 << FLAG_COND_CHANGE, F_SAT = 1 << FLAG_SATURATED;
  localparam int F_LATE = 1 << FLAG_LATE_OPEN, F_OVL = 1 << FLAG_OVERLAP;
  localparam int F_SKIP = 1 << FLAG_SKIPPED, F_EMPTY = 1 << FLAG_EMPTY;

  task automatic set_line(int g, int line_start, int samples, int span);
    page_cfg[g].line_start   = 20'(line_start);
    page_cfg[g].line_samples = 14'(samples);
    page_cfg[g].line_span    = 20'(span);
  endtask

  // The element schedule goes in as the shadow loader sends it, one page word a cycle.
  task automatic set_window(int g, int e, int open, int close, int start = 0, int step = 0);
    int value [4];
    page_cfg[g].elem_enable[e] = 1'b1;
    value = '{open, close, start, step};
    for (int w = 0; w < 4; w++) begin
      @(negedge clk);
      sched_write = 1'b1;
      sched_page  = g[0];
      sched_index = 7'(4 + 4 * e + w);
      sched_data  = 32'(value[w]);
    end
    @(negedge clk);
    sched_write = 1'b0;
  endtask

  task automatic wait_sample(int t);
    while (int'(sample_time) < t) @(posedge clk);
  endtask

  task automatic do_commit(int g);
    @(posedge clk);
    commit_page <= g[0];
    commit <= 1'b1;
    @(posedge clk);
    commit <= 1'b0;
  endtask

  task automatic do_resume(int next_seq, int recorded, int reason);
    @(posedge clk);
    resume_next_seq <= 32'(next_seq);
    resume_recorded <= 32'(recorded);
    resume_reason   <= 8'(reason);
    resume <= 1'b1;
    @(posedge clk);
    resume <= 1'b0;
  endtask

  task automatic measure(int chip, bit slip);
    @(posedge clk);
    meas_start[chip] <= 1'b1;
    @(posedge clk);
    meas_start[chip] <= 1'b0;
    repeat (30) @(posedge clk);
    meas_done[chip] <= 1'b1;
    meas_slip[chip] <= slip;
    @(posedge clk);
    meas_done[chip] <= 1'b0;
    meas_slip[chip] <= 1'b0;
  endtask

  task automatic wait_records(int n, int limit);
    int start;
    start = int'(sample_time);
    while (records.size() < n && int'(sample_time) < start + limit) @(posedge clk);
    if (records.size() < n) begin
      $display("ERROR: %0d records after %0d samples, expected %0d", records.size(), limit, n);
      errors++;
    end
  endtask

  `include "tb_line_cases.svh"

  // MAIN
  string name, dump_name;

  initial begin
    trig = '0;
    trig_enable = 1'b1;
    resume = 1'b0; commit = 1'b0; commit_page = 1'b0; cond_changed = 1'b0;
    resume_next_seq = '0; resume_recorded = '0; resume_reason = '0;
    meas_start = '0; meas_done = '0; meas_slip = '0;
    chip_down = '0;
    force_z = 1'b0;
    stall_drain = 1'b0;
    for (int e = 0; e < ELEMENTS; e++) forced_i[e] = 0;
    for (int g = 0; g < PAGES; g++) page_cfg[g] = '0;
    if ($test$plusargs("mutate")) mutate = 1'b1;
    if ($test$plusargs("stall")) stall_random = 1'b1;
    bad_beat_phase  = $test$plusargs("bad_beat_phase");
    bad_trig_phase  = $test$plusargs("bad_trig_phase");
    bad_trig_delay  = $test$plusargs("bad_trig_delay");
    bad_route_addr  = $test$plusargs("bad_route_addr");
    bad_route_early = $test$plusargs("bad_route_early");
    bad_route_skip  = $test$plusargs("bad_route_skip");
    bad_route_active = $test$plusargs("bad_route_active");
    if ($test$plusargs("bad_trig_age")) trig_stamp_offset = -(2**21) - 100;
    // every buffer called ready to drain by the sequencer's registered decision
    if ($test$plusargs("bad_drain")) force dut.record_seq.drain_ok = '1;
    if (!$value$plusargs("case=%s", name)) name = "basic";

    repeat (10) @(posedge clk);
    rst <= 1'b0;
    // Buffer clear after reset: 8,192 cycles in the specification. The sample
    // time starts once it is over, so the cases keep their sample numbers.
    repeat (8300) @(posedge clk);
    time_run <= 1'b1;
    repeat (700) @(posedge clk);

    run_case(name);

    if (mutate && !mutated) begin
      $display("ERROR: case %s never armed its mutation", name);
      errors++;
    end
    if (errors == 0 && checks == 0) begin
      $display("ERROR: case %s made no checks", name);
      errors++;
    end
    if (errors != 0 && !mutate)
      foreach (records[k])
        $display("record %0d: %08h %08h %08h %08h, %0d words", k, records[k][0], records[k][1],
                 records[k][2], records[k][3], records[k].size());
    if ($value$plusargs("dump=%s", dump_name)) begin
      int fd;
      fd = $fopen(dump_name, "w");
      foreach (records[k]) begin
        foreach (records[k][w]) $fwrite(fd, "%08h ", records[k][w]);
        $fwrite(fd, "\n");
      end
      $fclose(fd);
    end
    if (errors == 0) $display("PASS %s (%0d checks)", name, checks);
    else             $display("FAIL %s (%0d errors, %0d checks)", name, errors, checks);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL timeout");
    $finish;
  end

endmodule
