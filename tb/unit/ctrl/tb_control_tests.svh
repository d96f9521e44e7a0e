// Test sequences of tb_control, included inside the module.

  function automatic logic [31:0] status_expected();
    return {11'd0, 1'b0, 1'b0, dut.cur_page, in_use, 1'b0, chip_aligned, 1'b0, frame_lock,
            2'd0, rec_running, proc_running, rec_locked, proc_locked, ref_present, eth_locked};
  endfunction

  // DECODE AND GLOBAL REGISTERS
  logic [23:0] holes [] = '{
    24'h00002C, 24'h00003C, 24'h000060, 24'h0000FC, 24'h000001, 24'h000006,
    24'h001020, 24'h00103C, 24'h001300, 24'h001FFC, 24'h002010, 24'h0020FC,
    24'h0021C0, 24'h002200, 24'h002410, 24'h0027FC, 24'h002800, 24'h003000,
    24'h00FFFC, 24'h01C000, 24'h020000, 24'h106000, 24'h0FFFFC, 24'h30C000,
    24'h30FFFC, 24'h310000, 24'h2FFFFE, 24'h300002, 24'hFFFFFC, 24'h00011C, 24'h000124, 24'h0001FC
  };

  task automatic test_decode();
    current_test = "decode";
    read_reg(A_ID, IMAGE_ID, RB_OK, "ID");
    read_reg(A_VERSION, IMAGE_VERSION, RB_OK, "VERSION");
    read_reg(A_STATUS, status_expected(), RB_OK, "STATUS");
    read_reg(A_CONTROL, 32'd0, RB_OK, "CONTROL reset");
    read_reg(A_COMMIT, 32'd0, RB_OK, "COMMIT reads zero");
    read_reg(A_TRIG_COUNT, 32'(trig_total), RB_OK, "TRIG_COUNT reset");
    recorded_count = 32'h0000_0123;
    read_reg(A_RECORDED_COUNT, 32'h0000_0123, RB_OK, "RECORDED_COUNT");
    recorded_count = 32'd0;
    read_reg(A_ALIGN_ANCHOR, 32'h8000_0040, RB_OK, "ALIGN_ANCHOR reset");
    read_reg(A_ADC_LATENCY, 32'd0, RB_OK, "ADC_LATENCY reset");
    read_reg(A_COND_APPLY, 32'd0, RB_OK, "COND_APPLY reads zero");
    read_reg(A_TRIG_DELAY, 32'd0, RB_OK, "TRIG_DELAY reset");
    read_reg(A_SNAP_CTRL, 32'd0, RB_OK, "SNAP_CTRL reset");
    read_reg(A_SNAP_OFFSET, 32'd0, RB_OK, "SNAP_OFFSET reset");
    read_reg(A_SNAP_STATUS, 32'd0, RB_OK, "SNAP_STATUS reset");
    read_reg(A_MAC_HI, 32'h0000_0200, RB_OK, "MAC_HI reset");
    read_reg(A_MAC_LO, 32'h5A52_0001, RB_OK, "MAC_LO reset");
    read_reg(A_IP_ADDR, 32'hC0A8_0164, RB_OK, "IP_ADDR reset");
    read_reg(A_UDP_PORT, 32'h0000_5A52, RB_OK, "UDP_PORT reset");
    check(mac_addr == 48'h0200_5A52_0001 && ip_addr == 32'hC0A8_0164 && udp_port == 16'h5A52,
          "station address outputs at reset");

    // Read-write fields and their masks
    write_reg(A_CONTROL, 32'hFFFF_FFFF, RB_OK, "CONTROL");
    read_reg(A_CONTROL, 32'h0000_011F, RB_OK, "CONTROL mask");
    check(proc_reset_hold && rec_reset_hold && adc_reset_hold == 3'b111, "CONTROL hold outputs");
    write_reg(A_CONTROL, 32'h0000_0100, RB_OK, "CONTROL");
    check(!proc_reset_hold && !rec_reset_hold && adc_reset_hold == 3'b000, "CONTROL holds cleared");
    repeat (4) @(posedge proc_clk);
    check(trig_enable, "trig_enable crossed into proc_clk");
    write_reg(A_ADC_LATENCY, 32'd19, RB_OK, "ADC_LATENCY");
    read_reg(A_ADC_LATENCY, 32'd19, RB_OK, "ADC_LATENCY 19");
    check(adc_latency == 6'd19, "adc_latency output");
    write_reg(A_ADC_LATENCY, 32'd20, RB_RANGE, "ADC_LATENCY 20");
    write_reg(A_ADC_LATENCY, 32'hFFFF_FFEA, RB_RANGE, "ADC_LATENCY 0xFFFFFFEA");
    write_reg(A_ADC_LATENCY, 32'h0000_0040, RB_RANGE, "ADC_LATENCY 0x40");
    read_reg(A_ADC_LATENCY, 32'd19, RB_OK, "ADC_LATENCY kept after RANGE");
    check(adc_latency == 6'd19, "adc_latency output kept after RANGE");
    write_reg(A_ADC_LATENCY, 32'd7, RB_OK, "ADC_LATENCY");
    read_reg(A_ADC_LATENCY, 32'd7, RB_OK, "ADC_LATENCY 7");
    write_reg(A_TRIG_DELAY, 32'hFFFF_FFF3, RB_OK, "TRIG_DELAY");
    read_reg(A_TRIG_DELAY, 32'h0000_0033, RB_OK, "TRIG_DELAY mask");
    check(trig_delay == 6'h33, "trig_delay output");
    write_reg(A_SNAP_OFFSET, 32'hFFF1_2345, RB_OK, "SNAP_OFFSET");
    read_reg(A_SNAP_OFFSET, 32'h0001_2345, RB_OK, "SNAP_OFFSET mask");
    check(snap_offset == 20'h12345, "snap_offset output");
    fork
      write_reg(A_SNAP_CTRL, 32'h0000_0003, RB_OK, "SNAP_CTRL");
      begin
        int seen;
        seen = 0;
        repeat (12) begin
          @(posedge eth_clk);
          #1 if (snap_arm) seen++;
        end
        check(seen == 1, $sformatf("snap_arm pulsed %0d times for one write", seen));
      end
    join
    read_reg(A_SNAP_CTRL, 32'h0000_0002, RB_OK, "SNAP_CTRL source only");
    check(snap_source, "snap_source output");
    snap_done = 1'b1;
    read_reg(A_SNAP_STATUS, 32'h0000_0001, RB_OK, "SNAP_STATUS done");
    snap_done = 1'b0;
    write_reg(A_MAC_HI, 32'hFFFF_1234, RB_OK, "MAC_HI");
    read_reg(A_MAC_HI, 32'h0000_1234, RB_OK, "MAC_HI mask");
    write_reg(A_MAC_LO, 32'h89AB_CDEF, RB_OK, "MAC_LO");
    check(mac_addr == 48'h1234_89AB_CDEF, "mac_addr output");
    write_reg(A_MAC_HI, 32'h0000_0200, RB_OK, "MAC_HI restore");
    write_reg(A_MAC_LO, 32'h5A52_0001, RB_OK, "MAC_LO restore");
    write_reg(A_IP_ADDR, 32'h0A00_0001, RB_OK, "IP_ADDR");
    read_reg(A_IP_ADDR, 32'h0A00_0001, RB_OK, "IP_ADDR");
    write_reg(A_UDP_PORT, 32'hABCD_1111, RB_OK, "UDP_PORT");
    read_reg(A_UDP_PORT, 32'h0000_1111, RB_OK, "UDP_PORT mask");
    check(ip_addr == 32'h0A00_0001 && udp_port == 16'h1111, "ip and port outputs");

    // Anchor: a learned value lands only while auto is set
    write_reg(A_ALIGN_ANCHOR, 32'h1234_56AB, RB_OK, "ALIGN_ANCHOR manual");
    read_reg(A_ALIGN_ANCHOR, 32'h0000_00AB, RB_OK, "ALIGN_ANCHOR manual");
    @(posedge eth_clk);
    #1 anchor_value = 8'h77;
    anchor_learned = 1'b1;
    @(posedge eth_clk);
    #1 anchor_learned = 1'b0;
    read_reg(A_ALIGN_ANCHOR, 32'h0000_00AB, RB_OK, "learned anchor ignored while manual");
    write_reg(A_ALIGN_ANCHOR, 32'h8000_0040, RB_OK, "ALIGN_ANCHOR auto");
    @(posedge eth_clk);
    #1 anchor_learned = 1'b1;
    @(posedge eth_clk);
    #1 anchor_learned = 1'b0;
    read_reg(A_ALIGN_ANCHOR, 32'h0000_0077, RB_OK, "learned anchor taken and auto cleared");
    check(!anchor_auto && align_anchor == 8'h77, "anchor outputs");

    // Read-only registers refuse writes
    write_reg(A_ID, 32'h0, RB_DECODE, "ID write");
    write_reg(A_VERSION, 32'h0, RB_DECODE, "VERSION write");
    write_reg(A_STATUS, 32'h0, RB_DECODE, "STATUS write");
    write_reg(A_TRIG_COUNT, 32'h55, RB_DECODE, "TRIG_COUNT write");
    write_reg(A_RECORDED_COUNT, 32'h55, RB_DECODE, "RECORDED_COUNT write");
    write_reg(A_SNAP_STATUS, 32'h1, RB_DECODE, "SNAP_STATUS write");
    read_reg(A_TRIG_COUNT, 32'(trig_total), RB_OK, "TRIG_COUNT after refused write");

    // Holes and other addresses without a register
    foreach (holes[i]) begin
      read_reg(holes[i], 32'd0, RB_DECODE, "unmapped read");
      write_reg(holes[i], 32'hFFFF_FFFF, RB_DECODE, "unmapped write");
    end

    // Access types of the unit windows
    read_reg(24'h010000, 32'd0, RB_DECODE, "weight table read");
    read_reg(24'h01BFFC, 32'd0, RB_DECODE, "weight table read");
    write_reg(24'h100000, 32'd1, RB_DECODE, "snapshot write");
    write_reg(24'h000100, 32'd1, RB_DECODE, "processing status write");
    write_reg(24'h000120, 32'd1, RB_DECODE, "processing status write");
  endtask

  // TWO MASTERS
  int streak [2] = '{0, 0};
  int max_streak = 0;

  always @(posedge eth_clk) begin
    #2;
    for (int m = 0; m < 2; m++)
      if ((m == 0 ? eth_rsp.ack : aux_rsp.ack) && outstanding[1 - m]) begin
        streak[m]++;
        if (streak[m] > max_streak) max_streak = streak[m];
        streak[1 - m] = 0;
      end
  end

  task automatic master_traffic(input int master, input int first_elem);
    for (int n = 0; n < 48; n++) begin
      int e, k;
      logic [31:0] data;
      e = first_elem + (n % 6);
      k = (n / 6) % 8;
      data = $urandom;
      write_cond(e, k, data, master);
      read_reg(cond_addr(e, k), cond_store[e][k], RB_OK, "master traffic read-back", master);
      read_reg(A_ID, IMAGE_ID, RB_OK, "master traffic ID", master);
    end
  endtask

  task automatic test_masters();
    current_test = "masters";
    max_streak = 0;
    streak = '{0, 0};
    fork
      master_traffic(0, 0);
      master_traffic(1, 6);
    join
    check(max_streak <= 1, $sformatf("round robin: %0d grants in a row while the other master waited", max_streak));
  endtask

  // UNIT WINDOWS
  task automatic test_units();
    current_test = "units";
    fe_writes = 0;
    fe_accesses = 0;
    flash_accesses = 0;
    write_reg(24'h000244, 32'hCAFE_0001, RB_OK, "front-end write");
    check(fe_writes == 1 && fe_last_addr == 24'h000244 && fe_last_wdata == 32'hCAFE_0001,
          "front-end write forwarded");
    read_reg(24'h000288, {8'hFE, 24'h000288}, RB_OK, "front-end read");
    read_reg(24'h0002FC, 32'd0, RB_NOT_READY, "front-end status relayed");
    read_reg(24'h0002F8, 32'd0, RB_DECODE, "front-end status relayed");
    read_reg(24'h000200, {8'hFE, 24'h000200}, RB_OK, "front-end read", 1);
    flash_writes = 0;
    write_reg(24'h200004, 32'h0012_3456, RB_OK, "flash write");
    check(flash_writes == 1 && flash_last_addr == 24'h200004 && flash_last_wdata == 32'h0012_3456,
          "flash write forwarded");
    read_reg(24'h2FFF00, {8'hF1, 24'h2FFF00}, RB_OK, "flash read");
    read_reg(24'h2000FC, 32'd0, RB_NOT_READY, "flash status relayed");
    read_reg(24'h100000 + 24'h800 * 5 + 24'd4 * 77, {7'h5A, 4'd5, 12'd0, 9'd77}, RB_OK, "snapshot read");
    read_reg(24'h100000 + 24'h800 * 11 + 24'd4 * 511, {7'h5A, 4'd11, 12'd0, 9'd511}, RB_OK, "snapshot read", 1);
    ql_writes = 0;
    ql_accesses = 0;
    write_reg(24'h300004, 32'h0000_0104, RB_OK, "quick-look write");
    check(ql_writes == 1 && ql_last_addr == 24'h300004 && ql_last_wdata == 32'h0000_0104,
          "quick-look write forwarded");
    read_reg(24'h300000, {8'h51, 24'h300000}, RB_OK, "quick-look read, first word");
    read_reg(24'h30BFF0, {8'h51, 24'h30BFF0}, RB_OK, "quick-look read, last bins");
    read_reg(24'h30BFFC, 32'd0, RB_NOT_READY, "quick-look status relayed");
    read_reg(24'h3000F8, 32'd0, RB_DECODE, "quick-look status relayed");
    eth_cycles(16);
    check(fe_accesses == 5 && flash_accesses == 3 && ql_accesses == 5,
          $sformatf("%0d front-end, %0d flash and %0d quick-look accesses for 5, 3 and 5 bus accesses",
                    fe_accesses, flash_accesses, ql_accesses));
  endtask

  // CONFIGURATION STORE
  task automatic test_store();
    current_test = "store";
    for (int e = 0; e < ELEMENTS; e++)
      for (int k = 0; k < 8; k++) write_cond(e, k, $urandom);
    for (int e = 0; e < ELEMENTS; e++)
      for (int k = 0; k < 8; k++) read_reg(cond_addr(e, k), cond_store[e][k], RB_OK, "conditioning read-back");
    for (int i = 0; i < 52; i++) write_page(1, i, $urandom);
    for (int i = 0; i < 52; i++) read_reg(page_addr(1, i), page_store[1][i], RB_OK, "page 1 read-back");
    for (int i = 0; i < 52; i++) read_reg(page_addr(0, i), page_store[0][i], RB_OK, "current page readable");
  endtask

  // PAGE RULES
  task automatic test_page_rules();
    logic [31:0] data;
    logic [2:0] status;
    current_test = "pages";
    check(dut.cur_page == 1'b0, "page 0 current after reset");

    write_reg(page_addr(0, 5), 32'h1234, RB_BUSY, "write to the current page");
    read_reg(page_addr(0, 5), page_store[0][5], RB_OK, "current page unchanged after BUSY");
    wt_writes = 0;
    write_reg(24'h010000 + 24'h800 * 6 + 24'd4 * 9, 32'h1111_2222, RB_BUSY, "weight write to the current page");
    check(wt_writes == 0, "no weight write after BUSY");
    write_reg(24'h010000 + 24'h800 * 7 + 24'd4 * 9, 32'h1111_2222, RB_OK, "weight write to the inactive page");
    check(wt_writes == 1 && wt_last.elem == 4'd3 && wt_last.page == 1'b1 && wt_last.addr == 9'd9 &&
          wt_last.data == 32'h1111_2222, "weight write port fields");

    // Inactive page in use
    in_use = 2'b10;
    eth_cycles(4);
    write_reg(page_addr(1, 7), 32'h7, RB_BUSY, "write to a page in use");
    write_reg(24'h010000 + 24'h800 * 23, 32'h7, RB_BUSY, "weight write to a page in use");
    write_reg(A_COMMIT, 32'h1, RB_BUSY, "commit while the inactive page is in use");
    read_reg(A_STATUS, status_expected(), RB_OK, "STATUS with page 1 in use");
    in_use = 2'b00;
    eth_cycles(4);

    // Commit pending
    write_reg(A_COMMIT, 32'h0, RB_OK, "COMMIT with bit 0 clear does nothing");
    check(!dut.commit_pending, "no commit from a zero write");
    write_reg(A_COMMIT, 32'h1, RB_OK, "commit");
    write_reg(A_COMMIT, 32'h1, RB_BUSY, "commit while one is pending");
    read_value(A_STATUS, data, status);
    check(data[19] == 1'b1 && data[20] == 1'b1, "STATUS commit pending and copy in progress");
    write_reg(page_addr(1, 2), 32'h9, RB_BUSY, "write to the inactive page while a commit is pending");
    write_reg(page_addr(0, 2), 32'h9, RB_BUSY, "write to the current page while a commit is pending");
    write_reg(24'h010000 + 24'h800 * 1, 32'h9, RB_BUSY, "weight write while a commit is pending");
    wait_status_bit(19, 1'b0, 200, "commit completes");
    read_value(A_STATUS, data, status);
    check(data[18] == 1'b1 && proc_page == 1'b1, "page 1 current after the commit");
    write_reg(page_addr(1, 2), 32'h9, RB_BUSY, "write to the new current page");
    write_page(0, 8, 32'h0000_1357);
    in_use = 2'b01;
    eth_cycles(4);
    write_reg(page_addr(0, 8), 32'h9, RB_BUSY, "write to the old page while in use");
    write_reg(A_COMMIT, 32'h1, RB_BUSY, "commit while the old page is in use");
    in_use = 2'b00;
    eth_cycles(4);
  endtask

  // COMMIT SEQUENCING
  task automatic commit_and_watch(input string what);
    logic target;
    int pulses;
    bit shadow_ok, old_ok;
    logic [31:0] data;
    logic [2:0] status;
    page_view_t old_page;
    target = !dut.cur_page;
    pulses = commit_pulses;
    old_page = page_view(!target);
    fork
      write_reg(A_COMMIT, 32'h1, RB_OK, what);
      begin
        wait (commit_pulses != pulses);
        shadow_ok = (page_view(target) == expected_page(target));
        old_ok = (page_view(!target) == old_page);
      end
    join
    wait (commit_pulses != pulses);
    check(shadow_ok, {what, ": shadow loaded before the commit pulse"});
    check(old_ok, {what, ": current page shadow untouched"});
    check(last_commit_page == target, {what, ": commit_page names the copied page"});
    do read_value(A_STATUS, data, status);
    while (data[19]);
    check(proc_page == target && data[18] == target, {what, ": new page current on both sides"});
  endtask

  task automatic test_commit();
    logic [31:0] data;
    logic [2:0] status;
    current_test = "commit";
    for (int i = 0; i < 52; i++) write_page(0, i, $urandom);
    commit_and_watch("commit to page 0");

    // A pulse stamped with the old page just before the switch: its
    // page_in_use bit rises a few processing cycles after current_page
    // changes, and the old page must refuse writes from then on.
    for (int i = 0; i < 52; i++) write_page(1, i, $urandom);
    late_page = 1'b0;
    late_pulse_armed = 1'b1;
    fork
      write_reg(A_COMMIT, 32'h1, RB_OK, "commit to page 1");
      begin
        wait (proc_page == 1'b1);
        repeat (8) @(posedge proc_clk);
        #1 in_use[0] = 1'b1;
      end
    join
    do read_value(A_STATUS, data, status);
    while (data[19]);
    write_reg(page_addr(0, 3), 32'h5, RB_BUSY, "old page with a late page_in_use");
    late_pulse_armed = 1'b0;
    in_use = 2'b00;
    eth_cycles(4);
    check_shadows("after commits");
  endtask

  // CONDITIONING APPLY
  task automatic test_cond_apply();
    int pulses;
    logic [31:0] held;
    current_test = "cond";
    for (int e = 0; e < ELEMENTS; e++)
      for (int k = 0; k < 8; k++) write_cond(e, k, $urandom);
    eth_cycles(20);
    check_shadows("coefficients written, not applied");

    pulses = cond_pulses;
    write_reg(A_COND_APPLY, 32'h1, RB_OK, "COND_APPLY");
    wait (cond_pulses == pulses + 1);
    cond_applied = cond_store;
    #1;
    check_shadows("after COND_APPLY");

    // A write issued right after COND_APPLY waits for the copy and is not in it
    pulses = cond_pulses;
    write_reg(A_COND_APPLY, 32'h1, RB_OK, "COND_APPLY");
    held = cond_store[4][3];
    write_cond(4, 3, ~held);
    wait (cond_pulses == pulses + 1);
    cond_applied = cond_store;
    cond_applied[4][3] = held;
    #1;
    check_shadows("write after COND_APPLY not applied");
    pulses = cond_pulses;
    write_reg(A_COND_APPLY, 32'h1, RB_OK, "COND_APPLY");
    wait (cond_pulses == pulses + 1);
    cond_applied = cond_store;
    #1;
    check_shadows("second COND_APPLY");

    // Longest wait of a conditioning write: behind a commit and an apply
    pulses = cond_pulses;
    write_reg(A_COMMIT, 32'h1, RB_OK, "commit ahead of an apply");
    write_reg(A_COND_APPLY, 32'h1, RB_OK, "COND_APPLY behind a commit");
    held = cond_store[9][5];
    write_cond(9, 5, ~held);
    wait (cond_pulses == pulses + 1);
    wait_status_bit(19, 1'b0, 200, "commit ahead of an apply");
    cond_applied = cond_store;
    cond_applied[9][5] = held;
    #1;
    check_shadows("write behind a commit and an apply");
    pulses = cond_pulses;
    write_reg(A_COND_APPLY, 32'h1, RB_OK, "COND_APPLY");
    wait (cond_pulses == pulses + 1);
    cond_applied = cond_store;
    #1;
    check_shadows("third COND_APPLY");
  endtask

  // CONDITIONING WORDS RIGHT BEHIND AN APPLY
  // The processing clock is stopped on the cycle the shadow loader takes the
  // apply word, and restarted once the next copy waits in the crossing, so
  // its first word is ready on the very next cycle.
  task automatic test_apply_pause();
    int pulses, cycles;
    logic [31:0] held;
    current_test = "pause";
    pulses = cond_pulses;
    held = cond_store[0][0];
    write_reg(A_COND_APPLY, 32'h1, RB_OK, "first COND_APPLY");
    fork
      begin
        do begin
          @(posedge proc_clk);
          #1;
        end while (!(dut.u_shadow.word_valid && dut.u_shadow.word[41:39] == 3'd3));
        proc_clk_run = 1'b0;
      end
      write_cond(0, 0, ~held);
    join
    write_reg(A_COND_APPLY, 32'h1, RB_OK, "second COND_APPLY");

    cycles = 0;
    while (dut.fifo_wr_level < 5'd4 && cycles < 400) begin
      @(posedge eth_clk);
      cycles++;
    end
    check(dut.fifo_wr_level >= 5'd4, "second copy queued behind the apply word");
    proc_clk_run = 1'b1;

    wait (cond_pulses == pulses + 1);
    cond_applied = cond_store;
    cond_applied[0][0] = held;
    #1;
    check_shadows("apply with the next copy queued behind it");
    wait (cond_pulses == pulses + 2);
    cond_applied = cond_store;
    #1;
    check_shadows("copy queued behind an apply");
  endtask

  // SHADOW RELOAD AFTER A PROCESSING RESET
  task automatic test_reload();
    int pulses;
    logic inactive;
    current_test = "reload";
    inactive = !dut.cur_page;
    for (int i = 0; i < 52; i++) write_page(inactive, i, $urandom);
    for (int e = 0; e < ELEMENTS; e++) write_cond(e, 2, $urandom);
    pulses = commit_pulses;
    proc_rst = 1'b1;
    eth_cycles(8);
    check(!proc_running, "not running in reset");
    read_reg(24'h000100, 32'd0, RB_NOT_READY, "processing status in reset");
    read_reg(A_STATUS, status_expected(), RB_OK, "STATUS in reset");
    release_proc();
    wait_running("reload");
    cond_applied = cond_store;
    check(commit_pulses == pulses + 1 && last_commit_page == dut.cur_page,
          $sformatf("reload sets the current page (%0d commit pulses, page %0d, current %0d)",
                    commit_pulses - pulses, last_commit_page, dut.cur_page));
    check(proc_page == dut.cur_page, "processing page follows the reload");
    check_shadows("after reload");

    // Conditioning writes issued all through a reload
    proc_rst = 1'b1;
    #200ns;
    release_proc();
    for (int n = 0; n < 40; n++) write_cond(n % ELEMENTS, n % 8, $urandom, 1);
    wait_running("conditioning writes through a reload");
    pulses = cond_pulses;
    write_reg(A_COND_APPLY, 32'h1, RB_OK, "COND_APPLY after the reload");
    wait (cond_pulses == pulses + 1);
    cond_applied = cond_store;
    #1;
    check_shadows("applied after writes through a reload");
  endtask

  // SEQUENCE KEEPER
  task automatic expect_token(input logic [31:0] recorded, input logic [7:0] reason, input string what);
    int pulses;
    time start;
    pulses = resume_pulses;
    start = $time;
    trigger();
    #3us;
    check(resume_pulses == pulses + 1, $sformatf("%s: %0d tokens", what, resume_pulses - pulses));
    if (resume_pulses == pulses + 1) begin
      check(resume_time - start >= 1us && resume_time - start <= 1500ns,
            $sformatf("%s: token %0t after the trigger", what, resume_time - start));
      check(last_seq == 32'(trig_total) && last_recorded == recorded && last_reason == reason,
            $sformatf("%s: token %0d %0d %0d, expected %0d %0d %0d", what, last_seq, last_recorded,
                      last_reason, trig_total, recorded, reason));
    end
    read_reg(A_TRIG_COUNT, 32'(trig_total), RB_OK, {what, ": TRIG_COUNT"});
  endtask

  task automatic expect_no_token(input string what);
    int pulses;
    pulses = resume_pulses;
    trigger();
    #3us;
    check(resume_pulses == pulses, {what, ": no token"});
    read_reg(A_TRIG_COUNT, 32'(trig_total), RB_OK, {what, ": TRIG_COUNT"});
  endtask

  // The recorder's busy spell runs in a block of its own, because one more fork
  // in the bench's initial block makes Verilator 5.046 emit C++ that does not compile.
  event recorder_busy_in_guard;

  always @(recorder_busy_in_guard) begin
    #500ns;
    rec_idle = 1'b0;
    #1us;
    rec_idle = 1'b1;
  end

  task automatic test_sequence();
    current_test = "sequence";
    check(resume_pulses == 0, "no token before the first trigger");
    recorded_count = 32'd0;
    expect_token(32'd0, GAP_PROC_RESET, "first trigger after power-up");
    #10us;
    expect_no_token("second trigger");

    // Reference loss, triggers counted while the domain is in reset
    #10us;
    ref_lost_event = 1'b1;
    @(posedge eth_clk);
    #1 ref_lost_event = 1'b0;
    proc_rst = 1'b1;
    recorded_count = 32'd1;
    trigger();
    #10us;
    trigger();
    #2us;
    release_proc();
    wait_running("after reference loss");
    #10us;
    expect_token(32'd1, GAP_REFERENCE_LOSS, "after reference loss");

    // Host reset and a busy recorder
    #10us;
    proc_rst = 1'b1;
    #1us;
    release_proc();
    rec_idle = 1'b0;
    wait_running("host reset");
    #10us;
    expect_no_token("recorder not idle");
    #10us;

    // The recorder turns idle after the edge: that trigger is not named
    fork
      expect_no_token("recorder idle only after the edge");
      begin
        #500ns;
        rec_idle = 1'b1;
      end
    join
    #10us;
    recorded_count = 32'(trig_total);
    expect_token(32'(trig_total), GAP_PROC_RESET, "after host reset");
    #10us;

    // The recorder turns busy inside the guard: the token waits for the next edge
    proc_rst = 1'b1;
    #1us;
    release_proc();
    wait_running("host reset, recorder busy in the guard");
    #10us;
    -> recorder_busy_in_guard;
    expect_no_token("recorder busy in the guard");
    #10us;
    expect_token(recorded_count, GAP_PROC_RESET, "after the recorder was busy in the guard");
    #10us;
  endtask

  // PROCESSING-STATUS READS
  function automatic logic [31:0] pstat_expected(input int index);
    case (index)
      1: return 32'h0000_E405;
      2: return lines_sent;
      3: return gaps_sent;
      4: return chip_phase_reg[0];
      5: return chip_phase_reg[1];
      6: return chip_phase_reg[2];
      8: return 32'h0033_2211;
      default: return 32'd0;
    endcase
  endfunction

  task automatic read_all_pstat(input string what);
    logic [31:0] data;
    logic [2:0] status;
    for (int i = 1; i <= 8; i++)
      if (i != 7) read_reg(24'h000100 + 24'(4 * i), pstat_expected(i), RB_OK, what);
    read_value(24'h000100, data, status);
    check(status == RB_OK && data != 0 && data <= sample_time, {what, ": SAMPLE_TIME"});
  endtask

  // Waits until processing-status reads answer again, at most 2 us.
  task automatic wait_pstat_ready(input int index, input string what);
    logic [31:0] data;
    logic [2:0] status;
    int tries;
    tries = 0;
    do begin
      read_value(24'h000100 + 24'(4 * index), data, status);
      tries++;
    end while (status == RB_NOT_READY && tries < 100);
    check(status == RB_OK && data == pstat_expected(index),
          $sformatf("%s: register %0d gave %08h status %0d", what, index, data, status));
  endtask

  task automatic test_pstat_resets();
    current_test = "pstat";
    read_all_pstat("processing status");

    // Processing reset at every offset into a read
    for (int offset = 0; offset < 240; offset += 1) begin
      logic [31:0] data;
      logic [2:0] status;
      bit aborted;
      int index;
      index = (offset % 2) ? 2 : 5;
      fork
        bus(0, 1'b0, 24'h000100 + 24'(4 * index), 32'd0, status, data, aborted);
        begin
          #(offset * 1000 + 8000);
          proc_rst = 1'b1;
          #30000;
          release_proc();
        end
      join
      check(!aborted && ((status == RB_OK && data == pstat_expected(index)) ||
                         (status == RB_NOT_READY && data == 0)),
            $sformatf("proc reset at %0d ns: cut read gave %08h status %0d", offset, data, status));
      wait (!proc_rst);
      // first cycle after the release
      read_reg(24'h000100 + 24'(4 * (7 - index)), 32'd0, RB_NOT_READY, "first cycle after proc reset");
      wait_pstat_ready(8 - index, $sformatf("proc reset at %0d ns", offset));
      read_reg(24'h000100 + 24'(4 * index), pstat_expected(index), RB_OK, "read after proc reset");
    end
    wait_running("after processing reset sweep");

    // Ethernet reset at every offset into a read
    for (int offset = 0; offset < 240; offset += 3) begin
      logic [31:0] data;
      logic [2:0] status;
      bit aborted;
      fork
        bus(1, 1'b0, 24'h000104, 32'd0, status, data, aborted);
        begin
          #(offset * 1000 + 8000);
          eth_rst = 1'b1;
          #30000;
          release_eth();
        end
      join
      check(aborted || (status == RB_OK && data == pstat_expected(1)),
            $sformatf("eth reset at %0d ns: cut read gave %08h status %0d", offset, data, status));
      wait (!eth_rst);
      read_reg(24'h000108, pstat_expected(2), RB_OK, "first cycle after eth reset", 0);
      read_reg(24'h000104, pstat_expected(1), RB_OK, "read after eth reset", 1);
    end
    store_reset();
    trig_total = 0;
    wait_running("after eth reset sweep");
    write_reg(A_CONTROL, 32'h0000_0100, RB_OK, "CONTROL");
    check_shadows("after eth reset sweep");
  endtask

  // RESETS DURING SHADOW COPIES
  typedef enum {OP_COMMIT, OP_COND, OP_RELOAD} copy_op_t;

  task automatic prepare_copy(input copy_op_t op);
    logic inactive;
    inactive = !dut.cur_page;
    for (int i = 0; i < 52; i += 3) write_page(inactive, i, $urandom);
    for (int e = 0; e < ELEMENTS; e += 2) write_cond(e, $urandom_range(7), $urandom);
  endtask

  task automatic start_copy(input copy_op_t op);
    case (op)
      OP_COMMIT: write_reg(A_COMMIT, 32'h1, RB_OK, "commit before a reset");
      OP_COND:   write_reg(A_COND_APPLY, 32'h1, RB_OK, "COND_APPLY before a reset");
      default: begin
        proc_rst = 1'b1;
        #20000;
        release_proc();
      end
    endcase
  endtask

  task automatic copy_reset_case(input copy_op_t op, input bit eth_side, input int offset_ns);
    logic old_page, expected_page_now;
    logic [31:0] data;
    logic [2:0] status;
    string what;
    what = $sformatf("%s reset %0d ns into %s", eth_side ? "eth" : "proc", offset_ns, op.name());
    prepare_copy(op);
    old_page = dut.cur_page;
    start_copy(op);
    #(offset_ns * 1000);
    if (eth_side) eth_rst = 1'b1; else proc_rst = 1'b1;
    #25000;
    if (eth_side) release_eth(); else release_proc();

    // first cycle after the release
    if (eth_side) begin
      read_reg(A_ID, IMAGE_ID, RB_OK, {what, ": first access"});
      read_reg(cond_addr(3, 1), 32'h4000_0000, RB_OK, {what, ": store back at reset values"});
      store_reset();
      trig_total = 0;
      expected_page_now = 1'b0;
    end else begin
      read_reg(24'h000110, 32'd0, RB_NOT_READY, {what, ": first access"});
      read_reg(cond_addr(5, 0), cond_store[5][0], RB_OK, {what, ": store kept"});
      cond_applied = cond_store;
      expected_page_now = (op == OP_COMMIT) ? !old_page : old_page;
    end
    wait_running(what);
    read_value(A_STATUS, data, status);
    check(data[18] == expected_page_now && proc_page == expected_page_now && !data[19],
          $sformatf("%s: current page %0d, processing %0d, expected %0d", what, data[18], proc_page,
                    expected_page_now));
    check_shadows(what);
    if (eth_side) write_reg(A_CONTROL, 32'h0000_0100, RB_OK, "CONTROL");
  endtask

  // A processing reset on every cycle around a COMMIT access. The commit is
  // accepted whatever the reset hits, and the page survives the reset.
  task automatic commit_access_reset_case(input int offset_ns);
    logic old_page;
    logic [31:0] data;
    logic [2:0] status;
    string what;
    what = $sformatf("proc reset %0d ns into the COMMIT access", offset_ns);
    prepare_copy(OP_COMMIT);
    old_page = dut.cur_page;
    fork
      write_reg(A_COMMIT, 32'h1, RB_OK, what);
      begin
        #(offset_ns * 1000);
        proc_rst = 1'b1;
        #25000;
        release_proc();
      end
    join
    cond_applied = cond_store;
    wait_running(what);
    wait_status_bit(19, 1'b0, 200, what);
    read_value(A_STATUS, data, status);
    check(data[18] == !old_page && proc_page == !old_page,
          $sformatf("%s: current page %0d, processing %0d, expected %0d", what, data[18], proc_page, !old_page));
    check_shadows(what);
  endtask

  task automatic test_copy_resets();
    current_test = "copy";
    for (int offset = 0; offset < 3000; offset += 61) copy_reset_case(OP_COMMIT, 1'b0, offset);
    for (int offset = 0; offset < 3000; offset += 67) copy_reset_case(OP_COND, 1'b0, offset);
    for (int offset = 0; offset < 9000; offset += 173) copy_reset_case(OP_RELOAD, 1'b0, offset);
    for (int offset = 0; offset < 3000; offset += 211) copy_reset_case(OP_COMMIT, 1'b1, offset);
    for (int offset = 0; offset < 3000; offset += 223) copy_reset_case(OP_COND, 1'b1, offset);
    for (int offset = 0; offset < 9000; offset += 701) copy_reset_case(OP_RELOAD, 1'b1, offset);
    for (int offset = 0; offset < 400; offset += 8) commit_access_reset_case(offset);
  endtask

  // ACCESSES ON THE FIRST CYCLE AFTER A RESET
  task automatic test_first_cycle();
    logic target;
    logic [31:0] held;
    current_test = "first";

    // Processing reset: status reads refused, store and commit accepted
    target = !dut.cur_page;
    held = cond_applied[7][4];
    proc_rst = 1'b1;
    #200ns;
    release_proc();
    read_reg(24'h000104, 32'd0, RB_NOT_READY, "processing status, first cycle after proc reset", 1);
    write_cond(7, 4, 32'h0BAD_F00D, 0);
    write_reg(A_COMMIT, 32'h1, RB_OK, "commit right after proc reset");
    wait_running("first cycle after proc reset");
    wait_status_bit(19, 1'b0, 200, "commit after proc reset");

    // The write lands before the reload starts or waits until it has
    // copied the conditioning set, so either value is live.
    cond_applied = cond_store;
    if (cond_coef[7] != expected_cond(7)) cond_applied[7][4] = held;
    check(dut.cur_page == target && proc_page == target, "commit during reload lands");
    check_shadows("first cycle after proc reset");
    read_all_pstat("after proc reset");

    // Ethernet reset: both masters queue on the first cycle, the store is
    // written before either access is served.
    eth_rst = 1'b1;
    #200ns;
    release_eth();
    store_reset();
    trig_total = 0;
    fork
      write_cond(2, 0, 32'h1234_5678, 0);
      read_reg(page_addr(1, 9), 32'd0, RB_OK, "page store reset value, first cycle after eth reset", 1);
    join
    read_reg(cond_addr(2, 0), 32'h1234_5678 & cond_mask(0), RB_OK, "write on the first cycle landed");
    read_reg(A_CONTROL, 32'd0, RB_OK, "CONTROL reset by eth reset");
    wait_running("first cycle after eth reset");

    // The reload takes the store as it stands, with or without the write
    cond_applied = cond_store;
    if (cond_coef[2] != expected_cond(2)) cond_applied[2][0] = 32'd0;
    check_shadows("first cycle after eth reset");
  endtask
