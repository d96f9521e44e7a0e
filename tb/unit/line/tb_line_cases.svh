// Hand-built cases of tb_line. Times are sample times. Element e contributes bit e of I.

  bit auto_measure = 1'b1;

  // clean phase measurements of every chip, every 100 samples
  initial begin
    @(negedge rst);
    forever begin
      repeat (300) @(posedge clk);
      if (auto_measure) begin
        meas_start <= '1;
        @(posedge clk);
        meas_start <= '0;
        repeat (10) @(posedge clk);
        if (auto_measure) begin
          meas_done <= '1;
          @(posedge clk);
          meas_done <= '0;
        end
      end
    end
  end

  task automatic start_image(int next_seq = 1, int recorded = 0, int reason = GAP_PROC_RESET);
    wait_sample(250);
    do_resume(next_seq, recorded, reason);
  endtask

  task automatic case_basic();
    set_line(0, 5, 32, 60);
    for (int e = 0; e < 4; e++) set_window(0, e, 10, 20);
    start_image();
    trig_queue = '{500};
    wait_records(2, 2000);
    check_gap(0, 0, 1, GAP_PROC_RESET);
    payload_clear(32);
    payload_add(5, 14, 'hF);
    arm_mutation();
    check_line(1, 1, 500, 0, 0, 'hF, 32, 0, 0, 0, 5);
    check_count("lines_sent", int'(lines_sent), 1);
    check_count("gaps_sent", int'(gaps_sent), 1);
    check_count("pulse_count", int'(pulse_count), 0);
  endtask

  // Windows are half-open: a window closing on the sample another opens gives that sample
  // to the opening one, for two elements and for one element on consecutive pulses.
  task automatic case_half_open();
    set_line(0, 0, 64, 80);
    set_window(0, 0, 10, 20);
    set_window(0, 1, 20, 30);
    set_window(0, 2, 10, 40);
    start_image();
    trig_queue = '{500, 530};
    wait_records(3, 3000);
    check_gap(0, 0, 1, GAP_PROC_RESET);
    payload_clear(64);
    payload_add(10, 19, 'b001);
    payload_add(20, 29, 'b010);
    payload_add(10, 39, 'b100);
    check_line(1, 1, 500, 0, 0, 'b111, 64, 0, 0, 0, 0);
    arm_mutation();
    check_line(2, 2, 530, 0, 0, 'b111, 64, 0, 0, 0, 0);
  endtask

  task automatic case_straddle();
    set_line(0, 10, 20, 80);
    set_window(0, 0, 0, 50);
    set_window(0, 1, 5, 12);
    start_image();
    trig_queue = '{500};
    wait_records(2, 3000);
    payload_clear(20);
    payload_add(0, 19, 'b01);
    payload_add(0, 1, 'b10);
    arm_mutation();
    check_line(1, 1, 500, 0, 0, 'b11, 20, 15, 20, 0, 10);
  endtask

  // Both pages open for one element: the older pulse takes the sample, the younger line is
  // flagged and its weight position keeps moving (Q shows pos[23:15]).
  task automatic case_overlap();
    set_line(0, 0, 64, 100);
    set_window(0, 0, 10, 60);
    set_line(1, 0, 64, 100);
    set_window(1, 0, 0, 50, 'h8000, 'h8000);
    start_image();
    trig_queue = '{500, 530};
    wait_sample(510);
    do_commit(1);
    wait_records(3, 3000);
    payload_clear(64);
    payload_add(10, 59, 1);
    check_line(1, 1, 500, 0, 0, 1, 64, 0, 0, 0, 0);
    payload_clear(64);
    payload_add(30, 49, 1);
    check_q = 1'b1;
    for (int a = 30; a < 50; a++) exp_q[a] = a + 1;
    arm_mutation();
    check_line(2, 2, 530, F_OVL, 1, 1, 64, 0, 0, 0, 0);
  endtask

  // A commit that moves a window earlier: the younger pulse of the new page opens before
  // the older one, and neither is skipped, because each page has its own pointer.
  task automatic case_commit_earlier();
    set_line(0, 0, 64, 100);
    set_window(0, 0, 50, 60);
    set_line(1, 0, 64, 100);
    set_window(1, 0, 10, 20);
    start_image();
    trig_queue = '{500, 520};
    wait_sample(510);
    do_commit(1);
    wait_records(3, 3000);
    payload_clear(64);
    payload_add(50, 59, 1);
    check_line(1, 1, 500, 0, 0, 1, 64, 0, 0, 0, 0);
    payload_clear(64);
    payload_add(10, 19, 1);
    arm_mutation();
    check_line(2, 2, 520, 0, 1, 1, 64, 0, 0, 0, 0);
    check_count("page_in_use", int'(page_in_use), 0);
  endtask

  task automatic case_late();
    set_line(0, 0, 64, 100);
    set_window(0, 0, 10, 40);
    start_image();
    trig_queue = '{500, 520};
    wait_records(3, 3000);
    payload_clear(64);
    payload_add(10, 39, 1);
    check_line(1, 1, 500, 0, 0, 1, 64, 0, 0, 0, 0);
    payload_clear(64);
    payload_add(20, 39, 1);
    arm_mutation();
    check_line(2, 2, 520, F_LATE, 0, 1, 64, 0, 0, 0, 0);
  endtask

  // Triggers stamped in the past: element 0's window has ended when the pulse arrives.
  task automatic case_skipped();
    set_line(0, 0, 64, 80);
    set_window(0, 0, 10, 20);
    set_window(0, 1, 50, 60);
    start_image();
    trig_stamp_offset = -40;
    trig_queue = '{500};
    wait_sample(600);
    trig_stamp_offset = -100;
    trig_queue = '{800};
    wait_records(3, 3000);
    payload_clear(64);
    payload_add(50, 59, 'b10);
    arm_mutation();
    check_line(1, 1, 460, F_SKIP, 0, 'b10, 64, 0, 0, 0, 0);
    payload_clear(64);
    check_line(2, 2, 700, F_SKIP | F_EMPTY, 0, 0, 64, 0, 0, 0, 0);
  endtask

  task automatic case_empty();
    set_line(0, 3, 16, 50);
    set_window(0, 0, 60, 70);              // beyond LINE_SPAN, so empty
    page_cfg[0].elem_enable = '0;
    set_window(0, 5, 10, 20);
    page_cfg[0].elem_enable[5] = 1'b0;     // disabled
    start_image();
    trig_queue = '{500};
    wait_records(2, 3000);
    payload_clear(16);
    arm_mutation();
    check_line(1, 1, 500, F_EMPTY, 0, 0, 16, 0, 0, 0, 3);
    check_count("lines_sent", int'(lines_sent), 1);
  endtask

  // Three lines accumulate, so the fourth is lost. Then four complete lines wait on a
  // stalled drain, so no buffer is free for the next.
  task automatic case_no_buffer();
    set_line(0, 0, 16, 200);
    set_window(0, 0, 10, 15);
    start_image();
    trig_queue = '{500, 520, 540, 560};
    wait_records(5, 4000);
    for (int k = 1; k <= 3; k++) begin
      payload_clear(16);
      payload_add(10, 14, 1);
      check_line(k, k, 480 + 20 * k, 0, 0, 1, 16, 0, 0, 0, 0);
    end
    arm_mutation();
    check_gap(4, 4, 1, GAP_NO_BUFFER);
    check_count("no_buffer_count", int'(no_buffer_count), 1);
    stall_drain = 1'b1;
    trig_queue = '{1500, 1800, 2100, 2400, 2700};
    wait_sample(3000);
    check_count("records while stalled", records.size(), 5);
    stall_drain = 1'b0;
    wait_records(10, 4000);
    for (int k = 5; k <= 8; k++) begin
      payload_clear(16);
      payload_add(10, 14, 1);
      check_line(k, k, 1500 + 300 * (k - 5), 0, 0, 1, 16, 0, 0, 0, 0);
    end
    check_gap(9, 9, 1, GAP_NO_BUFFER);
    check_count("no_buffer_count", int'(no_buffer_count), 2);
  endtask

  // 32 pulses wait on a stalled drain, two more are lost to the full table and two to a
  // cleared CONTROL bit 8, each run in one gap record.
  task automatic case_table_full();
    set_line(0, 0, 4, 10);
    start_image();
    wait_sample(300);
    stall_drain = 1'b1;
    for (int k = 0; k < 34; k++) trig_queue.push_back(500 + 20 * k);
    wait_sample(500 + 20 * 34);
    check_count("pulse_count", int'(pulse_count), 32);
    // A full table takes precedence over CONTROL bit 8: these two join the TABLE_FULL run.
    trig_enable = 1'b0;
    trig_queue = '{1300, 1320};
    wait_sample(1400);
    stall_drain = 1'b0;
    wait_sample(2850);
    check_count("pulse_count after the drain", int'(pulse_count), 0);
    // With room in the table, triggers with bit 8 clear are DISABLED. The sequencer has
    // taken everything before each, so each has a gap record of its own.
    trig_queue = '{2900, 2920};
    wait_sample(2950);
    trig_enable = 1'b1;
    trig_queue = '{3100};
    wait_records(37, 6000);
    check_gap(0, 0, 1, GAP_PROC_RESET);
    payload_clear(4);
    for (int k = 1; k <= 32; k++) check_line(k, k, 480 + 20 * k, F_EMPTY, 0, 0, 4, 0, 0, 0, 0);
    arm_mutation();
    check_gap(33, 33, 4, GAP_TABLE_FULL);
    check_gap(34, 37, 1, GAP_DISABLED);
    check_gap(35, 38, 1, GAP_DISABLED);
    check_line(36, 39, 3100, F_EMPTY, 0, 0, 4, 0, 0, 0, 0);
    check_count("table_full_count", int'(table_full_count), 4);
    check_count("gaps_sent", int'(gaps_sent), 7);
  endtask

  // Partial sums of +100,000, +60,000 and -50,000 give 110,000 with one saturation at the
  // write, and words that really saturate are counted.
  task automatic case_saturation();
    set_line(0, 0, 40, 60);
    set_window(0, 0, 10, 12);
    set_window(0, 4, 10, 12);
    set_window(0, 8, 10, 12);
    set_window(0, 1, 20, 22);
    set_window(0, 2, 20, 22);
    set_window(0, 9, 30, 31);
    set_window(0, 10, 30, 31);
    force_z = 1'b1;
    forced_i[0] = 100000;
    forced_i[4] = 60000;
    forced_i[8] = -50000;
    forced_i[1] = 100000;
    forced_i[2] = 100000;
    forced_i[9] = -100000;
    forced_i[10] = -100000;
    start_image();
    trig_queue = '{500};
    wait_records(2, 3000);
    payload_clear(40);
    exp_i[10] = 27500;
    exp_i[11] = 27500;
    exp_i[20] = 32767;
    exp_i[21] = 32767;
    exp_i[30] = -32768;
    arm_mutation();
    check_line(1, 1, 500, F_SAT, 0, 'h717, 40, 0, 0, 3, 0);
  endtask

  // A window open while its chip is out flags the line and takes nothing more until it
  // closes. A later window of the chip is clean.
  task automatic case_chip_fault();
    set_line(0, 0, 64, 80);
    set_window(0, 0, 10, 30);
    set_window(0, 4, 10, 30);
    start_image();
    trig_queue = '{500, 700};
    wait_sample(512);
    wait (int'(cond_in.time_) == 515);
    chip_down[0] = 1'b1;
    wait (int'(cond_in.time_) == 520);
    chip_down[0] = 1'b0;
    wait_records(3, 3000);
    payload_clear(64);
    payload_add(10, 14, 'h11);
    payload_add(15, 29, 'h10);
    arm_mutation();
    check_line(1, 1, 500, F_A, 0, 'h11, 64, 0, 0, 0, 0);
    payload_clear(64);
    payload_add(10, 29, 'h11);
    check_line(2, 2, 700, 0, 0, 'h11, 64, 0, 0, 0, 0);
  endtask

  // A line waits for a clean measurement of each chip that fed it, started after the feed.
  // A slip flags the lines the chip fed since the measurement began.
  task automatic case_slip();
    auto_measure = 1'b0;
    set_line(0, 0, 32, 40);
    set_window(0, 0, 10, 20);
    set_window(0, 4, 10, 20);
    start_image();
    trig_queue = '{500, 700};
    wait_sample(505);
    measure(0, 1'b0);                       // started before the feed, covers nothing
    wait_sample(530);
    measure(1, 1'b0);                       // clears chip B
    wait_sample(600);
    arm_mutation();
    check_count("records before the chip A measurement", records.size(), 1);
    measure(0, 1'b1);                       // slip
    chip_down[0] = 1'b1;                    // the front end takes the chip out
    wait_sample(620);
    chip_down[0] = 1'b0;
    wait_records(2, 500);
    payload_clear(32);
    payload_add(10, 19, 'h11);
    check_line(1, 1, 500, F_A, 0, 'h11, 32, 0, 0, 0, 0, 1'b0);
    wait_sample(760);
    check_count("records before the clean measurement", records.size(), 2);
    measure(0, 1'b0);
    measure(1, 1'b0);
    wait_records(3, 500);
    check_line(2, 2, 700, 0, 0, 'h11, 32, 0, 0, 0, 0);
  endtask

  // A chip that drops out before its clean measurement flags the lines still waiting for it
  // and releases them. Chip A was measured clean after the feed, so only chip B is flagged.
  task automatic case_dropout();
    auto_measure = 1'b0;
    set_line(0, 0, 32, 40);
    set_window(0, 0, 10, 20);
    set_window(0, 4, 10, 20);
    start_image();
    trig_queue = '{500, 700};
    wait_sample(550);
    measure(0, 1'b0);
    wait_sample(600);
    check_count("records before the dropout", records.size(), 1);
    chip_down[1] = 1'b1;
    wait_sample(610);
    chip_down[1] = 1'b0;
    wait_records(2, 500);
    payload_clear(32);
    payload_add(10, 19, 'h11);
    arm_mutation();
    check_line(1, 1, 500, F_B, 0, 'h11, 32, 0, 0, 0, 0, 1'b0);
    wait_sample(760);
    measure(0, 1'b0);
    measure(1, 1'b0);
    wait_records(3, 500);
    check_line(2, 2, 700, 0, 0, 'h11, 32, 0, 0, 0, 0);
  endtask

  task automatic case_cond_change();
    set_line(0, 0, 64, 60);
    set_window(0, 0, 10, 50);
    start_image();
    trig_queue = '{500, 600};
    wait_sample(530);
    @(posedge clk);
    cond_changed <= 1'b1;
    @(posedge clk);
    cond_changed <= 1'b0;
    wait_records(3, 3000);
    payload_clear(64);
    payload_add(10, 49, 1);
    arm_mutation();
    check_line(1, 1, 500, F_COND, 0, 1, 64, 0, 0, 0, 0);
    check_line(2, 2, 600, 0, 0, 1, 64, 0, 0, 0, 0);
  endtask

  // Triggers before the token are ignored, and so is the counted one that follows it.
  task automatic case_resume();
    set_line(0, 0, 16, 40);
    set_window(0, 0, 10, 20);
    trig_queue = '{300};
    wait_sample(400);
    do_resume(10, 7, GAP_REFERENCE_LOSS);
    trig_queue = '{403, 700};
    wait_records(2, 3000);
    arm_mutation();
    check_gap(0, 7, 3, GAP_REFERENCE_LOSS);
    payload_clear(16);
    payload_add(10, 15, 1);
    check_line(1, 10, 700, 0, 0, 1, 16, 0, 4, 0, 0);
    check_count("gaps_sent", int'(gaps_sent), 3);
  endtask

  task automatic case_resume_empty();
    set_line(0, 0, 16, 40);
    set_window(0, 0, 10, 20);
    start_image(5, 5, GAP_PROC_RESET);
    trig_queue = '{700};
    wait_records(1, 3000);
    payload_clear(16);
    payload_add(10, 15, 1);
    arm_mutation();
    check_line(0, 5, 700, 0, 0, 1, 16, 0, 4, 0, 0);
    check_count("gaps_sent", int'(gaps_sent), 0);
  endtask

  task automatic case_weight_pos();
    set_line(0, 0, 32, 40);
    set_window(0, 0, 10, 16, 'h7FFFFF, 'h400000);
    start_image();
    trig_queue = '{500};
    wait_records(2, 3000);
    check_count("open samples", pos_value[0].size(), 6);
    check_word("pos 0", 32'(pos_value[0][0]), 32'h7FFFFF);
    check_word("pos 1", 32'(pos_value[0][1]), 32'hBFFFFF);
    check_word("pos 2", 32'(pos_value[0][2]), 32'hFFFFFF);
    arm_mutation();
    check_word("pos 3", 32'(pos_value[0][3]), 32'hFFFFFF);
    check_word("pos 5", 32'(pos_value[0][5]), 32'hFFFFFF);
    check_count("first open time", pos_time[0][0], 510);
  endtask

  // xorshift32, since the stimulus must not depend on the simulator's own generator
  logic [31:0] rng = 32'h1234_5679;

  function automatic int random();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return int'(rng & 32'h7FFF_FFFF);
  endfunction

  // Random windows on both pages, random pulse intervals, commits whenever the other page is
  // free. Checks one record per trigger in order, and headers against the triggers.
  task automatic case_stress();
    int seed, pulses, t, seq, index, draw, other, samples [PAGES];
    int trig_time [$];
    int trig_page_of [$];
    bit page_now;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng = 32'(seed) * 32'h9E37_79B9 + 32'h1234_5679;
    pulses = 60;
    for (int g = 0; g < PAGES; g++) begin
      samples[g] = 64 + random() % 192;
      set_line(g, random() % 100, samples[g], 700);
      page_cfg[g].elem_enable = '0;
      for (int e = 0; e < ELEMENTS; e++)
        if (random() % 4 != 0) begin
          int open;
          open = random() % 400;
          set_window(g, e, open, open + 10 + random() % 190, random() % (1 << 24), random() % 4096);
        end
    end
    start_image();
    page_now = 1'b0;
    t = 600;
    for (int k = 0; k < pulses; k++) begin
      wait_sample(t - 5);
      draw = random() % 5;
      other = page_now ? 0 : 1;
      if (draw == 0 && page_in_use[other] == 1'b0) begin
        do_commit(other);
        page_now = other[0];
      end
      wait_sample(t - 2);
      trig_queue.push_back(t);
      trig_time.push_back(t);
      trig_page_of.push_back(page_now);
      t += 150 + random() % 450;
    end
    wait_records(1 + pulses, 40000);

    // every sequence number once, in order
    seq = 1;
    check_gap(0, 0, 1, GAP_PROC_RESET);
    for (index = 1; index < records.size(); index++) begin
      words_t r;
      r = records[index];
      if (r[0] == 32'h4701_0004) begin
        check_word($sformatf("record %0d first", index), r[1], 32'(seq));
        check_word($sformatf("record %0d reason", index), r[3], 32'(GAP_NO_BUFFER));
        seq += int'(r[2]);
      end else begin
        int g, enabled;
        logic [15:0] contributed, union_i;
        g = trig_page_of[seq - 1];
        check_word($sformatf("record %0d word 0", index), r[0], 32'h4C01_0008);
        check_word($sformatf("record %0d seq", index), r[1], 32'(seq));
        check_word($sformatf("record %0d time", index), r[2], 32'(trig_time[seq - 1]));
        check_word($sformatf("record %0d page", index), 32'(r[3][0]), 32'(g));
        check_count($sformatf("record %0d length", index), r.size(), 8 + samples[g]);
        contributed = 16'(r[4][27:16]);
        enabled = int'(page_cfg[g].elem_enable);
        check_word($sformatf("record %0d elements outside the page", index),
                   32'(contributed & ~16'(enabled)), 0);
        union_i = '0;
        for (int a = 0; a < samples[g] && 8 + a < r.size(); a++) union_i |= r[8 + a][31:16];
        check_word($sformatf("record %0d payload elements", index), 32'(union_i), 32'(contributed));
        if (r[3][FLAG_EMPTY])
          check_word($sformatf("record %0d empty line", index), 32'(contributed), 0);
        seq++;
      end
    end
    begin
      int lines, gaps, overlaps, commits;
      lines = 0; gaps = 0; overlaps = 0; commits = 0;
      foreach (records[k]) begin
        if (records[k][0] == 32'h4C01_0008) lines++;
        else gaps++;
        if (records[k][0] == 32'h4C01_0008 && records[k][3][FLAG_OVERLAP]) overlaps++;
      end
      foreach (trig_page_of[k]) if (k > 0 && trig_page_of[k] != trig_page_of[k - 1]) commits++;
      $display("stress seed %0d: %0d lines, %0d gap records, %0d overlaps, %0d page switches",
               seed, lines, gaps, overlaps, commits);
    end
    arm_mutation();
    check_count("sequence numbers recorded", seq - 1, pulses);
  endtask

  // A full line of LINE_MAX words crosses every bank of its buffer.
  task automatic case_full_line();
    set_line(0, 100, LINE_MAX, LINE_MAX + 200);
    set_window(0, 3, 90, LINE_MAX + 150);
    set_window(0, 7, 100 + LINE_MAX - 3, LINE_MAX + 200);
    start_image();
    trig_queue = '{500};
    wait_records(2, 3 * LINE_MAX);
    payload_clear(LINE_MAX);
    payload_add(0, LINE_MAX - 1, 'h08);
    payload_add(LINE_MAX - 3, LINE_MAX - 1, 'h80);
    arm_mutation();
    check_line(1, 1, 500, 0, 0, 'h88, LINE_MAX, 10, 150, 0, 100);
  endtask

  // Records from index on must name seq, seq + 1, ... each exactly once. Returns the number
  // after the last one named.
  function automatic int walk_records(int index, int seq);
    for (int k = index; k < records.size(); k++) begin
      words_t r;
      r = records[k];
      if (r[0] == 32'h4701_0004) begin
        check_word($sformatf("record %0d first", k), r[1], 32'(seq));
        seq += int'(r[2]);
      end else begin
        check_word($sformatf("record %0d word 0", k), r[0], 32'h4C01_0008);
        check_word($sformatf("record %0d seq", k), r[1], 32'(seq));
        seq++;
      end
    end
    return seq;
  endfunction

  // Once the table has drained, a trigger on page 1 with a short span is accepted again.
  task automatic trigger_after_drain(int index, int seq);
    int t;
    wait_sample(int'(sample_time) + 100);
    check_count("pulse_count after the span", int'(pulse_count), 0);
    check_count("page_in_use after the span", int'(page_in_use), 0);
    set_line(1, 0, 4, 40);
    do_commit(1);
    t = int'(sample_time) + 400;
    trig_queue = '{t};
    wait_records(index + 1, 2000);
    payload_clear(4);
    check_line(index, seq, t, F_EMPTY, 1, 0, 4, 0, 0, 0, 0);
  endtask

  // CONTROL bit 8 cleared for every second trigger while the table fills, then two triggers
  // on the full table, the first with bit 8 set and the second with it clear. A trigger that
  // finds the table full is lost as TABLE_FULL whatever bit 8 says, so sequence number 64,
  // which comes with bit 8 clear after the 32nd pulse, opens the TABLE_FULL run. No pulse
  // leaves before the last trigger, because LINE_SPAN is longer than the 66 triggers.
  task automatic case_order_queue();
    set_line(0, 0, 4, 22000);
    start_image();
    for (int k = 0; k < 66; k++) begin
      if (k == 64) check_count("pulse_count with the table full", int'(pulse_count), 32);
      trig_enable = !k[0];
      trig_queue = '{500 + 320 * k};
      wait_sample(500 + 320 * k + 10);
    end
    trig_enable = 1'b1;
    wait_records(65, 25000);
    check_gap(0, 0, 1, GAP_PROC_RESET);
    payload_clear(4);
    for (int s = 1; s <= 63; s++)
      if (s % 2 == 1) check_line(s, s, 500 + 320 * (s - 1), F_EMPTY, 0, 0, 4, 0, 0, 0, 0);
      else            check_gap(s, s, 1, GAP_DISABLED);
    arm_mutation();
    check_gap(64, 64, 3, GAP_TABLE_FULL);
    check_count("table_full_count", int'(table_full_count), 3);
    trigger_after_drain(65, 67);
    check_count("records", records.size(), 66);
    check_count("sequence numbers recorded", walk_records(1, 1) - 1, 67);
    check_count("lines_sent", int'(lines_sent), 33);
    // GAPS_SENT counts the sequence numbers named in gap records: 1 + 31 + 3
    check_count("gaps_sent", int'(gaps_sent), 35);
  endtask

  // The table stays full while 200 triggers come with CONTROL bit 8 set and clear in turn.
  // Every one of them is TABLE_FULL, and all come before the sequencer reaches the first,
  // so they share one gap record.
  task automatic case_order_queue_long();
    set_line(0, 0, 4, 80000);
    start_image();
    for (int k = 0; k < 32; k++) trig_queue.push_back(500 + 320 * k);
    // stop 20 samples before the first of the 200: the bench sends a trigger only when its
    // time is still ahead of sample_time
    wait_sample(500 + 320 * 32 - 20);
    for (int k = 0; k < 200; k++) begin
      trig_enable = k[0];
      trig_queue = '{10740 + 320 * k};
      wait_sample(10740 + 320 * k + 10);
    end
    trig_enable = 1'b1;
    check_count("pulse_count with the table full", int'(pulse_count), 32);
    wait_records(34, 25000);
    check_gap(0, 0, 1, GAP_PROC_RESET);
    payload_clear(4);
    for (int s = 1; s <= 32; s++) check_line(s, s, 500 + 320 * (s - 1), F_EMPTY, 0, 0, 4, 0, 0, 0, 0);
    arm_mutation();
    check_gap(33, 33, 200, GAP_TABLE_FULL);
    check_count("table_full_count", int'(table_full_count), 200);
    trigger_after_drain(34, 233);
    check_count("records", records.size(), 35);
    check_count("sequence numbers recorded", walk_records(1, 1) - 1, 233);
  endtask

  // Runs that break an assumption of the design on purpose; each must trip its assertion.
  // Triggers one sample apart leave no time to look up the pulse after next.
  task automatic case_bad_refill();
    set_line(0, 0, 16, 40);
    set_window(0, 0, 0, 2);
    start_image();
    trig_queue = '{500, 501, 502, 503, 504, 505};
    wait_sample(700);
    check_count("records", records.size(), 7);
  endtask

  // Two pulses stamped long past, one sample apart, each skipped before the first flag is written.
  task automatic case_bad_skip();
    set_line(0, 0, 16, 40);
    set_window(0, 0, 0, 2);
    start_image();
    trig_stamp_offset = -100;
    trig_queue = '{500, 501};
    wait_sample(700);
    check_count("records", records.size(), 3);
  endtask

  // CONTROL bit 8 toggled on every trigger while the table is full: more runs than the order
  // queue holds.
  // No legal trigger sequence fills the order queue (at most 99 of its 128 entries), so
  // this run forces the queue's write enable on for 140 cycles with the sequencer stalled.
  task automatic case_bad_order();
    set_line(0, 0, 4, 10);
    start_image();
    wait_sample(300);
    stall_drain = 1'b1;
    for (int k = 0; k < 32; k++) trig_queue.push_back(500 + 20 * k);
    wait_sample(500 + 20 * 32);
    force dut.gate_sched.order_we = 1'b1;
    repeat (140) @(posedge clk);
    release dut.gate_sched.order_we;
    check_count("records", records.size(), 0);
  endtask

  // The old rule, a loss reason following CONTROL bit 8 on a full table, forced on: a
  // TABLE_FULL trigger then closes a DISABLED run, which the new rule never does.
  task automatic case_bad_run();
    set_line(0, 0, 4, 10);
    start_image();
    wait_sample(300);
    stall_drain = 1'b1;
    for (int k = 0; k < 32; k++) trig_queue.push_back(500 + 20 * k);
    wait_sample(500 + 20 * 32);
    for (int k = 0; k < 4; k++) begin
      trig_enable = k[0];
      force dut.gate_sched.lose_disabled = !k[0];
      trig_queue = '{1300 + 20 * k};
      wait_sample(1300 + 20 * k + 10);
    end
    release dut.gate_sched.lose_disabled;
    check_count("records", records.size(), 0);
  endtask

  task automatic run_case(string name);
    case (name)
      "basic":          case_basic();
      "half_open":      case_half_open();
      "straddle":       case_straddle();
      "overlap":        case_overlap();
      "commit_earlier": case_commit_earlier();
      "late":           case_late();
      "skipped":        case_skipped();
      "empty":          case_empty();
      "no_buffer":      case_no_buffer();
      "table_full":     case_table_full();
      "saturation":     case_saturation();
      "chip_fault":     case_chip_fault();
      "slip":           case_slip();
      "dropout":        case_dropout();
      "cond_change":    case_cond_change();
      "resume":         case_resume();
      "resume_empty":   case_resume_empty();
      "weight_pos":     case_weight_pos();
      "stress":         case_stress();
      "full_line":      case_full_line();
      "order_queue":    case_order_queue();
      "order_queue_long": case_order_queue_long();
      "bad_refill":     case_bad_refill();
      "bad_skip":       case_bad_skip();
      "bad_order":      case_bad_order();
      "bad_run":        case_bad_run();
      default: begin
        $display("ERROR: unknown case %s", name);
        errors++;
      end
    endcase
  endtask
