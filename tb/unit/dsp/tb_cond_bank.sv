// Testbench of cond_bank against beats expected by the reference model.
`timescale 1ns/1ps
module tb_cond_bank;
  import sar_pkg::*;

  localparam int LATENCY = 18;    // cycles from raw beat to conditioned beat
  localparam int MAX_SAMPLES = 1 << 16;

  logic       clk = 1'b0;
  logic       rst = 1'b1;
  logic [1:0] sample_phase = 2'd2;
  raw_beat_t  raw = '0;
  logic       coef_we = 1'b0;
  logic [6:0] coef_index = '0;
  logic [31:0] coef_data = '0;
  logic       apply = 1'b0;
  logic       applied;
  cond_beat_t cond;

  // the top level gives every element and group its own copy of the reset
  logic [ELEMENTS-1:0]   rst_element;
  logic [ELEMENTS/3-1:0] rst_group;

  assign rst_element = {ELEMENTS{rst}};
  assign rst_group   = {(ELEMENTS/3){rst}};

  cond_bank dut (.*);

  always #5.555 clk = ~clk;

  // CHECK COUNTERS
  int y_pass, y_fail, meta_pass, meta_fail, timing_pass, timing_fail, count_pass, count_fail;
  int cycle;
  int sent_cycle [MAX_SAMPLES];
  bit stimulus_done;

  always @(posedge clk) cycle <= cycle + 1;

  // STIMULUS
  // Beat n is driven in the phase-0 cycle of sample n. The reset field gives
  // the phases of the sample in which rst is high. With the junk flag set,
  // cycles without a write carry random index and data on the write port.
  // A set that goes live on sample m is written word by word from four
  // samples after the last set change or reset, either in index order at up
  // to one word a cycle, as the copy engine sends it, or in random order
  // three or four cycles apart. It is applied in a random phase of sample
  // m - 1. Junk values 2 and 3 on a sample, and 4 to 6 on a sample that
  // takes a set, are stimulus faults for the unit's assertions. A take value
  // of 100 + 10 * gap + phase instead writes the set in index order at one
  // word a cycle and applies it on that phase of sample m - 1, gap cycles
  // after word 95.
  string stim_name, expected_name;
  int    stim_file, expected_file;

  typedef logic [ELEMENTS-1:0][251:0] coef_line_t;

  function automatic logic [31:0] coef_word(input cond_coef_t c, input int w);
    case (w)
      0:       return {2'b00, c.dc_i, 2'b00, c.dc_q};
      1:       return {c.bal_g, c.bal_p};
      default: return {c.eq_re[w-2], c.eq_im[w-2]};
    endcase
  endfunction

  initial begin
    int           sample, count, last_change;
    int           rst_flag, junk_flag, take_flag, fields;
    logic [371:0] raw_word;
    coef_line_t   coef_line;
    int           rst_q [$], junk_q [$], take_q [$];
    logic [371:0] raw_q [$];
    coef_line_t   coef_q [$];
    int           write_word [int];        // word index and data by cycle
    logic [31:0]  write_data [int];
    bit           apply_cycle [int];

    if (!$value$plusargs("stim=%s", stim_name) || !$value$plusargs("expected=%s", expected_name))
      $fatal(1, "tb_cond_bank: +stim= and +expected= are required");
    stim_file = $fopen(stim_name, "r");
    if (stim_file == 0) $fatal(1, "tb_cond_bank: cannot open %s", stim_name);
    expected_file = $fopen(expected_name, "r");
    if (expected_file == 0) $fatal(1, "tb_cond_bank: cannot open %s", expected_name);

    count = 0;
    forever begin
      fields = $fscanf(stim_file, "%d %d %d %h", rst_flag, junk_flag, take_flag, raw_word);
      if (fields != 4) break;
      for (int e = 0; e < ELEMENTS; e++)
        if ($fscanf(stim_file, "%h", coef_line[e]) != 1) $fatal(1, "tb_cond_bank: short line %0d", count);
      rst_q.push_back(rst_flag);
      junk_q.push_back(junk_flag);
      take_q.push_back(take_flag);
      raw_q.push_back(raw_word);
      coef_q.push_back(coef_line);
      count++;
    end
    if (!$feof(stim_file)) $fatal(1, "tb_cond_bank: unparsed stimulus after line %0d", count);
    $fclose(stim_file);

    // write and apply schedule, by cycle (cycle 3n + p is phase p of sample n)
    last_change = 0;
    for (int m = 0; m < count; m++) begin
      if (rst_q[m] != 0) last_change = m;
      if (take_q[m] >= 100) begin
        int cycle, apply_at;
        apply_at = 3 * (m - 1) + take_q[m] % 10;
        cycle = apply_at - (take_q[m] / 10) % 10 - (ELEMENTS*8 - 1);
        if (cycle < 3 * (last_change + 4)) $fatal(1, "tb_cond_bank: set of sample %0d written too early", m);
        for (int i = 0; i < ELEMENTS*8; i++) begin
          write_word[cycle + i] = i;
          write_data[cycle + i] = coef_word(cond_coef_t'(coef_q[m][i / 8]), i % 8);
        end
        apply_cycle[apply_at] = 1'b1;
        last_change = m;
      end else if (take_q[m] != 0) begin
        int order [ELEMENTS*8];
        int cycle, apply_at;
        bit in_order;
        in_order = $urandom_range(0, 1) == 1 || junk_q[m] == 6;
        for (int i = 0; i < ELEMENTS*8; i++) order[i] = i;
        if (!in_order) order.shuffle();
        cycle = 3 * (last_change + 4) + int'($urandom_range(0, 2));
        apply_at = 3 * (m - 1) + int'($urandom_range(0, 2));
        for (int i = 0; i < ELEMENTS*8; i++) begin
          if (junk_q[m] == 4 && i == ELEMENTS*8 - 1) break;
          write_word[cycle] = order[i];
          write_data[cycle] = coef_word(cond_coef_t'(coef_q[m][order[i] / 8]), order[i] % 8);
          if (in_order) cycle += ($urandom_range(0, 9) == 0) ? 2 : 1;
          else          cycle += ($urandom_range(0, 4) == 0) ? 4 : 3;
          // tap 0 of element 0 again right behind its tap 3, on the same write path
          if (junk_q[m] == 6 && order[i] == 5) begin
            write_word[cycle] = 2;
            write_data[cycle] = coef_word(cond_coef_t'(coef_q[m][0]), 2);
            cycle++;
          end
        end
        if (cycle > apply_at) $fatal(1, "tb_cond_bank: set of sample %0d written too late", m);
        apply_cycle[apply_at] = 1'b1;
        // tap 0 of element 0, which still reads the bank just left
        if (junk_q[m] == 5) begin
          write_word[3 * m + 2] = 2;
          write_data[3 * m + 2] = '0;
        end
        last_change = m;
      end
    end

    for (sample = 0; sample < count; sample++) begin
      for (int p = 0; p < 3; p++) begin
        int at;
        at = 3 * sample + p;
        @(negedge clk);
        sample_phase = 2'(p);
        rst = rst_q[sample][p];
        apply = apply_cycle.exists(at);
        coef_we = write_word.exists(at);
        if (coef_we) begin
          coef_index = 7'(write_word[at]);
          coef_data  = write_data[at];
        end else if (junk_q[sample] != 0) begin
          coef_index = 7'($urandom);
          coef_data  = $urandom;
        end
        if (p == 0) begin
          raw = raw_beat_t'(raw_q[sample]);
          sent_cycle[sample] = cycle;
        end else begin
          raw.valid = 1'b0;
          // flag values 2 and 3 are stimulus faults for the unit's assertions
          if (p == 1 && junk_q[sample] == 2) raw.valid = 1'b1;
          if (p == 1 && junk_q[sample] == 3) sample_phase = 2'd0;
          if (junk_q[sample] != 0) begin
            for (int e = 0; e < ELEMENTS; e++) raw.x[e] = raw_iq_t'(28'($urandom));
            raw.time_   = $urandom;
            raw.chip_ok = 3'($urandom);
          end
        end
      end
    end
    for (int k = 0; k < 3 * LATENCY; k++) begin
      @(negedge clk);
      sample_phase = 2'(k % 3);
      rst = 1'b0;
      apply = 1'b0;
      coef_we = 1'b0;
    end
    stimulus_done = 1'b1;
  end

  // MONITOR
  // With +candidates=N each expected line holds an apply number and N beats,
  // beat j for the set going live j samples after the first phase-0 cycle
  // behind the apply. The switch samples that every beat of one apply matches
  // are kept, and a beat that matches none of them fails.
  localparam int MAX_CANDIDATES = 8;

  int received;
  int candidates;
  int apply_number = -1;
  int misfits;                             // beats of this apply that fit no switch sample
  logic [MAX_CANDIDATES-1:0] alive;

  initial begin
    if (!$value$plusargs("candidates=%d", candidates)) candidates = 0;
    if (candidates > MAX_CANDIDATES) $fatal(1, "tb_cond_bank: at most %0d candidates", MAX_CANDIDATES);
  end

  function automatic bit same_y(cond_beat_t a, cond_beat_t b);
    for (int e = 0; e < ELEMENTS; e++)
      if (a.y[e] != b.y[e]) return 1'b0;
    return 1'b1;
  endfunction

  always @(negedge clk) if (expected_file != 0) begin
    int           index, fields, number;
    logic [419:0] word;
    logic [419:0] option [MAX_CANDIDATES];
    logic [MAX_CANDIDATES-1:0] fit;
    bit           y_done;
    cond_beat_t   want;

    if (cond.valid) begin
      y_done = 1'b0;
      if (candidates == 0)
        fields = $fscanf(expected_file, "%d %h", index, word);
      else begin
        fields = $fscanf(expected_file, "%d %d", index, number);
        for (int j = 0; j < candidates; j++)
          if ($fscanf(expected_file, "%h", option[j]) != 1) fields = 0;
        if (fields == 2) begin
          if (number != apply_number) begin
            if (apply_number > 0)
              $display("apply %0d: switch samples late that fit %b, %0d beats fit none", apply_number, alive, misfits);
            apply_number = number;
            misfits = 0;
            alive = '0;
            for (int j = 0; j < candidates; j++) alive[j] = 1'b1;
          end
          fit = '0;
          for (int j = 0; j < candidates; j++) fit[j] = alive[j] && same_y(cond, cond_beat_t'(option[j]));
          if (fit != '0) begin
            alive = fit;
            y_pass += 2 * ELEMENTS;
            y_done = 1'b1;
          end else begin
            misfits++;
            if (y_fail < 10) $display("y: sample %0d of apply %0d fits none of the switch samples left (%b)", index, number, alive);
          end
          word = option[0];
          for (int j = candidates - 1; j >= 0; j--) if (alive[j]) word = option[j];
        end
      end
      if (fields != 2) begin
        count_fail++;
        if (count_fail < 5) $display("count: conditioned beat at cycle %0d has no expected beat", cycle);
      end else begin
        want = cond_beat_t'(word);
        received++;

        if (cycle == sent_cycle[index] + LATENCY && sample_phase == 2'd0) timing_pass++;
        else begin
          timing_fail++;
          if (timing_fail < 5)
            $display("timing: beat of sample %0d at cycle %0d, sent at %0d", index, cycle, sent_cycle[index]);
        end

        if (cond.time_ == want.time_ && cond.chip_ok == want.chip_ok) meta_pass++;
        else begin
          meta_fail++;
          if (meta_fail < 5)
            $display("meta: sample %0d time %h chip_ok %b, expected %h %b",
                     index, cond.time_, cond.chip_ok, want.time_, want.chip_ok);
        end

        if (!y_done) for (int e = 0; e < ELEMENTS; e++) begin
          if (cond.y[e].i == want.y[e].i) y_pass++;
          else begin
            y_fail++;
            if (y_fail < 10) $display("y: sample %0d element %0d I %0d, expected %0d", index, e, cond.y[e].i, want.y[e].i);
          end
          if (cond.y[e].q == want.y[e].q) y_pass++;
          else begin
            y_fail++;
            if (y_fail < 10) $display("y: sample %0d element %0d Q %0d, expected %0d", index, e, cond.y[e].q, want.y[e].q);
          end
        end
      end
    end
  end

  // SUMMARY
  initial begin
    int   index;
    logic [419:0] word;

    wait (stimulus_done);
    if (apply_number > 0)
      $display("apply %0d: switch samples late that fit %b, %0d beats fit none", apply_number, alive, misfits);
    if ($fscanf(expected_file, "%d %h", index, word) == 2) begin
      count_fail++;
      $display("count: expected beat of sample %0d never came out (%0d received)", index, received);
    end else if (received > 0)
      count_pass++;
    else begin
      count_fail++;
      $display("count: no beat came out");
    end

    $display("y: %0d passed, %0d failed", y_pass, y_fail);
    $display("meta: %0d passed, %0d failed", meta_pass, meta_fail);
    $display("timing: %0d passed, %0d failed", timing_pass, timing_fail);
    $display("count: %0d passed, %0d failed", count_pass, count_fail);
    $display("cond_bank: %0d passed, %0d failed",
             y_pass + meta_pass + timing_pass + count_pass, y_fail + meta_fail + timing_fail + count_fail);
    if (y_fail + meta_fail + timing_fail + count_fail > 0) $fatal(1, "tb_cond_bank: failed");
    $finish;
  end

endmodule
