// Unit testbench of the register hub, configuration store, shadows and sequence keeper.
`timescale 1ps/1ps

module tb_control;
  import sar_pkg::*;

  localparam time ETH_HALF  = 4000;       // 125 MHz
  localparam time PROC_HALF = 5556;       // 90 MHz

  // CLOCKS AND RESETS
  logic eth_clk = 1'b0, proc_clk = 1'b0;
  logic eth_rst = 1'b1, proc_rst = 1'b1;
  bit   proc_clk_run = 1'b1;          // cleared to stall the processing side, clock stops low

  always #ETH_HALF  eth_clk  = !eth_clk;
  always #PROC_HALF proc_clk = proc_clk ? 1'b0 : proc_clk_run;

  // DUT PORTS
  rb_req_t eth_req = '0, aux_req = '0;
  rb_rsp_t eth_rsp, aux_rsp;
  rb_req_t fe_req, flash_req, ql_req;
  rb_rsp_t fe_rsp = '0, flash_rsp = '0, ql_rsp = '0;
  logic snap_rd_en;
  logic [3:0] snap_rd_elem;
  logic [8:0] snap_rd_addr;
  logic [31:0] snap_rd_data = '0;
  wt_write_t wt_write;
  logic proc_reset_hold, rec_reset_hold;
  logic [2:0] adc_reset_hold;
  logic [5:0] adc_latency, trig_delay;
  logic [7:0] align_anchor;
  logic anchor_auto;
  logic anchor_learned = 1'b0;
  logic [7:0] anchor_value = '0;
  logic snap_arm, snap_source;
  logic [19:0] snap_offset;
  logic snap_done = 1'b0;
  logic [47:0] mac_addr;
  logic [31:0] ip_addr;
  logic [15:0] udp_port;
  logic eth_locked = 1'b1, ref_present = 1'b1, proc_locked = 1'b1, rec_locked = 1'b1;
  logic rec_running = 1'b1, rec_idle = 1'b1;
  logic [2:0] frame_lock = 3'b101, chip_aligned = 3'b011;
  logic ref_lost_event = 1'b0;
  logic prf_trigger = 1'b0;
  logic [31:0] recorded_count = 32'd0;
  logic [31:0] frame_count [4] = '{default: 32'd0};
  logic proc_running;
  page_cfg_t page_cfg [PAGES];
  logic cond_write, sched_write, sched_page;
  logic [6:0] word_index;
  logic [31:0] word_data;
  logic commit, commit_page, cond_apply, trig_enable;
  logic resume;
  logic [31:0] resume_next_seq, resume_recorded;
  logic [7:0] resume_reason;
  logic [1:0] page_in_use;
  logic current_page;
  logic [31:0] sample_time = '0;
  logic [31:0] lines_sent = 32'h1000_0002, gaps_sent = 32'h1000_0003;
  logic [5:0] pulse_count = 6'd5;
  logic [7:0] buffer_states = 8'hE4;
  logic [31:0] chip_phase_reg [3] = '{32'h2000_0000, 32'h2100_0001, 32'h2200_0002};
  logic [7:0] frame_loss_count = 8'h11, table_full_count = 8'h22, no_buffer_count = 8'h33;

  control dut (.*);

  // FAULT INJECTION
  // +fault=NAME corrupts one observed value, so that every check group is
  // seen to fail once on a bad input.
  string fault = "";
  string current_test = "";
  initial void'($value$plusargs("fault=%s", fault));

  // ERRORS
  int errors = 0;
  int checks = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // PROCESSING-SIDE MODEL
  // Commits take effect on the next sample boundary, as the line core does.
  logic [1:0] phase = '0;
  logic commit_waiting = 1'b0, commit_next = 1'b0;
  logic proc_page = 1'b0;
  logic [1:0] in_use = '0;

  always @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      phase          <= '0;
      commit_waiting <= 1'b0;
      proc_page      <= 1'b0;
      sample_time    <= '0;
    end else begin
      phase       <= (phase == 2'd2) ? 2'd0 : phase + 1'b1;
      sample_time <= sample_time + 1'b1;
      if (commit) begin
        commit_waiting <= 1'b1;
        commit_next    <= commit_page;
      end
      if ((commit_waiting || commit) && phase == 2'd2) begin
        proc_page      <= commit ? commit_page : commit_next;
        commit_waiting <= 1'b0;
      end
    end

  assign current_page = proc_page;
  assign page_in_use  = in_use & {2{!proc_rst}};

  // ELEMENT SCHEDULES
  // The gate scheduler keeps page words 4 to 51 in LUT RAM, written from the
  // shadow loader's word stream, so the bench keeps the same copy and checks
  // it with the page registers.
  typedef struct packed {
    page_cfg_t                  line;
    elem_sched_t [ELEMENTS-1:0] elem;
  } page_view_t;

  elem_sched_t [ELEMENTS-1:0] sched_model [PAGES];

  always @(posedge proc_clk)
    if (sched_write) begin
      int e;
      e = (int'(word_index) - 4) / 4;
      case ((int'(word_index) - 4) % 4)
        0:       sched_model[sched_page][e].win_open  <= word_data[19:0];
        1:       sched_model[sched_page][e].win_close <= word_data[19:0];
        2:       sched_model[sched_page][e].wt_start  <= word_data[23:0];
        default: sched_model[sched_page][e].wt_step   <= word_data[23:0];
      endcase
    end

  function automatic page_view_t page_view(input int g);
    return '{line: page_cfg[g], elem: sched_model[g]};
  endfunction

  // LIVE CONDITIONING SET
  // The bench gathers the conditioning words into the set being written and
  // makes it live on cond_apply, as the conditioning bank does on the next
  // phase-0 cycle, and a processing reset makes the unity set live. It checks
  // what the bank relies on: each apply follows a write of all 96 words, the
  // words of taps k and k + 3 (one write path of the bank, three operands a
  // word) come at least three cycles apart, and no word comes in the eight
  // cycles after an apply, while the bank's taps 0 may still read the bank
  // the next set goes into.
  cond_coef_t cond_coef [ELEMENTS];
  cond_coef_t cond_next [ELEMENTS];
  logic [8*ELEMENTS-1:0] cond_written;
  logic       cond_changed = 1'b0;
  int         since_path [3] = '{99, 99, 99};
  int         since_apply = 99;

  function automatic cond_coef_t unity_coef();
    cond_coef_t coef;
    coef = '0;
    coef.bal_g = 16'h4000;
    coef.eq_re[0] = 16'h4000;
    return coef;
  endfunction

  always @(posedge proc_clk) begin
    cond_changed <= 1'b0;
    if (proc_rst) begin
      for (int e = 0; e < ELEMENTS; e++) cond_coef[e] <= unity_coef();
      cond_written <= '0;
      since_path = '{99, 99, 99};
      since_apply = 99;
    end else begin
      if (cond_write) begin
        if (word_index % 8 >= 2) begin
          check(since_path[(word_index % 8 - 2) % 3] >= 3 && fault != "word_spacing",
                "tap words of one write path less than three cycles apart");
          since_path[(word_index % 8 - 2) % 3] = 0;
        end
        check(since_apply >= 8 && fault != "stage_hold", "conditioning word within eight cycles of COND_APPLY");
        case (word_index % 8)
          0: begin
            cond_next[word_index / 8].dc_i <= word_data[29:16];
            cond_next[word_index / 8].dc_q <= word_data[13:0];
          end
          1: begin
            cond_next[word_index / 8].bal_g <= word_data[31:16];
            cond_next[word_index / 8].bal_p <= word_data[15:0];
          end
          default: begin
            cond_next[word_index / 8].eq_re[word_index % 8 - 2] <= word_data[31:16];
            cond_next[word_index / 8].eq_im[word_index % 8 - 2] <= word_data[15:0];
          end
        endcase
        cond_written[word_index] <= 1'b1;
      end
      if (cond_apply) begin
        check(&cond_written && fault != "whole_set", "COND_APPLY without a write of all 96 words");
        cond_coef    <= cond_next;
        cond_changed <= 1'b1;
        cond_written <= '0;
        since_apply = 0;
      end
      for (int b = 0; b < 3; b++) since_path[b]++;
      since_apply++;
    end
  end

  // PROCESSING-SIDE MONITORS
  cond_coef_t cond_last [ELEMENTS];
  int commit_pulses = 0, cond_pulses = 0, resume_pulses = 0;
  logic last_commit_page;
  time resume_time;
  logic [31:0] last_seq, last_recorded;
  logic [7:0] last_reason;

  always @(posedge proc_clk) begin
    #1;
    if (!proc_rst) begin
      if (!cond_changed)
        check(cond_coef == cond_last && fault != "cond_monitor", "cond_coef changed without cond_changed");
      if (commit) begin
        commit_pulses++;
        last_commit_page = commit_page;
      end
      if (cond_changed) cond_pulses++;
      if (resume) begin
        resume_pulses++;
        resume_time   = $time;
        last_seq      = resume_next_seq;
        last_recorded = resume_recorded;
        last_reason   = resume_reason;
      end
    end
    cond_last = cond_coef;
  end

  // When the old page becomes writable after a commit, a pulse stamped with
  // it just before the switch must already show as in use. The line core is
  // taken to raise page_in_use at most 8 proc_clk cycles after the switch.
  bit late_pulse_armed = 1'b0;
  logic late_page;

  always @(negedge dut.commit_pending)
    if (late_pulse_armed)
      check(dut.page_in_use_eth[late_page] && fault != "guard",
            "old page writable before its late page_in_use was seen");

  // A copy never reads a conditioning word on the cycle the hub writes one,
  // because the EBR read data is undefined on an address collision.
  always @(posedge eth_clk) begin
    bit reading, writing;
    reading = dut.u_copy.issued.valid && dut.u_copy.issued.kind == 3'd2;
    writing = dut.u_copy.port_we && !dut.u_copy.init_busy && !dut.u_copy.port_addr[7];
    if (!eth_rst && reading && (writing || fault == "collision"))
      check(1'b0, "conditioning write while a copy reads the set");
  end

  // UNIT SLAVES
  // The front end and the flash answer after a few cycles with a status that
  // depends on the address, and read data that names the address.
  int fe_writes = 0, flash_writes = 0, ql_writes = 0;
  int fe_accesses = 0, flash_accesses = 0, ql_accesses = 0;
  logic [23:0] fe_last_addr, flash_last_addr, ql_last_addr;
  logic [31:0] fe_last_wdata, flash_last_wdata, ql_last_wdata;

  function automatic logic [2:0] slave_status(input logic [23:0] addr);
    return (addr[7:2] == 6'h3F) ? RB_NOT_READY : (addr[7:2] == 6'h3E) ? RB_DECODE : RB_OK;
  endfunction

  initial forever begin
    @(posedge eth_clk);
    #1;
    fe_rsp.ack = 1'b0;
    if (fe_req.req) begin
      repeat (1 + (fe_req.addr[4:2] % 3)) @(posedge eth_clk);
      #1;
      fe_accesses++;
      fe_rsp = '{ack: 1'b1, status: slave_status(fe_req.addr),
                 rdata: (fe_req.we || slave_status(fe_req.addr) != RB_OK) ? 32'd0 : {8'hFE, fe_req.addr}};
      if (fe_req.we) begin
        fe_writes++;
        fe_last_addr  = fe_req.addr;
        fe_last_wdata = fe_req.wdata;
      end
      @(posedge eth_clk);
      #1;
      fe_rsp.ack = 1'b0;
      check(!fe_req.req, "front-end request held after its ack");
    end
  end

  initial forever begin
    @(posedge eth_clk);
    #1;
    flash_rsp.ack = 1'b0;
    if (flash_req.req) begin
      repeat (2) @(posedge eth_clk);
      #1;
      flash_accesses++;
      flash_rsp = '{ack: 1'b1, status: slave_status(flash_req.addr),
                    rdata: (flash_req.we || slave_status(flash_req.addr) != RB_OK) ? 32'd0 : {8'hF1, flash_req.addr}};
      if (flash_req.we) begin
        flash_writes++;
        flash_last_addr  = flash_req.addr;
        flash_last_wdata = flash_req.wdata;
      end
      @(posedge eth_clk);
      #1;
      flash_rsp.ack = 1'b0;
    end
  end

  initial forever begin
    @(posedge eth_clk);
    #1;
    ql_rsp.ack = 1'b0;
    if (ql_req.req) begin
      repeat (3) @(posedge eth_clk);
      #1;
      ql_accesses++;
      ql_rsp = '{ack: 1'b1, status: slave_status(ql_req.addr),
                 rdata: (ql_req.we || slave_status(ql_req.addr) != RB_OK) ? 32'd0 : {8'h51, ql_req.addr}};
      if (ql_req.we) begin
        ql_writes++;
        ql_last_addr  = ql_req.addr;
        ql_last_wdata = ql_req.wdata;
      end
      @(posedge eth_clk);
      #1;
      ql_rsp.ack = 1'b0;
      check(!ql_req.req, "quick-look request held after its ack");
    end
  end

  // Snapshot memory with the snapshot unit's six cycles of read latency
  logic [31:0] snap_word, snap_late [4];

  always @(posedge eth_clk) begin
    if (snap_rd_en) snap_word <= {7'h5A, snap_rd_elem, 12'd0, snap_rd_addr};
    snap_late    <= '{snap_word, snap_late[0], snap_late[1], snap_late[2]};
    snap_rd_data <= snap_late[3];
  end

  // Weight-table writes
  int wt_writes = 0;
  wt_write_t wt_last;

  always @(posedge eth_clk) begin
    #1;
    if (wt_write.we) begin
      wt_writes++;
      wt_last = wt_write;
    end
  end

  // BUS MASTERS
  // Each master holds its request until the ack and drops it on that edge.
  bit outstanding [2] = '{0, 0};
  time longest_access = 0;

  always @(posedge eth_clk) begin
    #1;
    if (eth_rsp.ack) check(outstanding[0] && fault != "ack_monitor", "ack to the Ethernet master without a request");
    if (aux_rsp.ack) check(outstanding[1] && fault != "ack_monitor", "ack to the auxiliary master without a request");
  end

  task automatic bus(input int master, input bit we, input logic [23:0] addr, input logic [31:0] wdata,
                     output logic [2:0] status, output logic [31:0] rdata, output bit aborted);
    rb_req_t request;
    rb_rsp_t response;
    time started;
    bit initialised;
    request = '{req: 1'b1, we: we, addr: addr, wdata: wdata};
    aborted = 1'b0;
    @(posedge eth_clk);
    #1;
    started = $time;
    initialised = dut.store_ready;
    if (master == 0) eth_req = request; else aux_req = request;
    outstanding[master] = 1'b1;
    for (int cycles = 0; ; cycles++) begin
      @(posedge eth_clk);
      #1;
      response = (master == 0) ? eth_rsp : aux_rsp;
      if (response.ack) break;
      if (eth_rst) begin
        aborted = 1'b1;
        break;
      end
      if (cycles == 5000) begin
        check(1'b0, $sformatf("no answer to an access of 0x%06h within 40 us", addr));
        aborted = 1'b1;
        break;
      end
    end
    if (master == 0) eth_req = '0; else aux_req = '0;

    // Register access completes within 64 samples (2.13 us)
    if (!aborted && initialised) begin
      if ($time - started > longest_access) longest_access = $time - started;
      check($time - started <= 2133ns && fault != "access_time",
            $sformatf("access to 0x%06h took %0t", addr, $time - started));
    end
    status = response.status;
    rdata  = response.rdata;
    if (fault == current_test) begin
      if (!we) rdata ^= 32'h1;
      status = (status == RB_OK) ? RB_BUSY : RB_OK;
    end
    #1;
    outstanding[master] = 1'b0;
  endtask

  task automatic write_reg(input logic [23:0] addr, input logic [31:0] data, input logic [2:0] expect_status,
                           input string what, input int master = 0);
    logic [2:0] status;
    logic [31:0] rdata;
    bit aborted;
    bus(master, 1'b1, addr, data, status, rdata, aborted);
    check(!aborted && status == expect_status,
          $sformatf("%s: write 0x%06h status %0d, expected %0d", what, addr, status, expect_status));
  endtask

  task automatic read_reg(input logic [23:0] addr, input logic [31:0] expect_data, input logic [2:0] expect_status,
                          input string what, input int master = 0);
    logic [2:0] status;
    logic [31:0] rdata;
    bit aborted;
    bus(master, 1'b0, addr, 32'd0, status, rdata, aborted);
    check(!aborted && status == expect_status && rdata == expect_data,
          $sformatf("%s: read 0x%06h gave %08h status %0d, expected %08h status %0d",
                    what, addr, rdata, status, expect_data, expect_status));
  endtask

  task automatic read_value(input logic [23:0] addr, output logic [31:0] data, output logic [2:0] status);
    bit aborted;
    bus(0, 1'b0, addr, 32'd0, status, data, aborted);
  endtask

  // STORE SCOREBOARD
  logic [31:0] cond_store [ELEMENTS][8];
  logic [31:0] page_store [PAGES][52];
  logic [31:0] cond_applied [ELEMENTS][8];

  function automatic logic [23:0] cond_addr(input int e, input int k);
    return 24'h001000 + 24'(64 * e + 4 * k);
  endfunction

  function automatic logic [31:0] cond_mask(input int k);
    return (k == 0) ? 32'h3FFF_3FFF : 32'hFFFF_FFFF;
  endfunction

  function automatic logic [23:0] page_addr(input int g, input int i);
    if (i < 4) return 24'h002000 + 24'(1024 * g + 4 * i);
    return 24'h002100 + 24'(1024 * g + 16 * ((i - 4) / 4) + 4 * ((i - 4) % 4));
  endfunction

  function automatic logic [31:0] page_mask(input int i);
    if (i == 1) return 32'h0000_3FFF;
    if (i == 3) return 32'h0000_0FFF;
    if (i >= 4 && ((i - 4) % 4) >= 2) return 32'h00FF_FFFF;
    return 32'h000F_FFFF;
  endfunction

  task automatic store_reset();
    for (int e = 0; e < ELEMENTS; e++)
      for (int k = 0; k < 8; k++) begin
        cond_store[e][k]   = (k == 1 || k == 2) ? 32'h4000_0000 : 32'd0;
        cond_applied[e][k] = cond_store[e][k];
      end
    for (int g = 0; g < PAGES; g++)
      for (int i = 0; i < 52; i++) page_store[g][i] = '0;
  endtask

  function automatic page_view_t expected_page(input int g);
    page_view_t cfg;
    cfg.line.line_start   = page_store[g][0][19:0];
    cfg.line.line_samples = page_store[g][1][13:0];
    cfg.line.line_span    = page_store[g][2][19:0];
    cfg.line.elem_enable  = page_store[g][3][11:0];
    for (int e = 0; e < ELEMENTS; e++) begin
      cfg.elem[e].win_open  = page_store[g][4 + 4*e][19:0];
      cfg.elem[e].win_close = page_store[g][5 + 4*e][19:0];
      cfg.elem[e].wt_start  = page_store[g][6 + 4*e][23:0];
      cfg.elem[e].wt_step   = page_store[g][7 + 4*e][23:0];
    end
    return cfg;
  endfunction

  function automatic cond_coef_t expected_cond(input int e);
    cond_coef_t coef;
    coef.dc_i  = cond_applied[e][0][29:16];
    coef.dc_q  = cond_applied[e][0][13:0];
    coef.bal_g = cond_applied[e][1][31:16];
    coef.bal_p = cond_applied[e][1][15:0];
    for (int k = 0; k < EQ_TAPS; k++) begin
      coef.eq_re[k] = cond_applied[e][2 + k][31:16];
      coef.eq_im[k] = cond_applied[e][2 + k][15:0];
    end
    return coef;
  endfunction

  task automatic check_shadows(input string what);
    page_view_t observed;
    for (int g = 0; g < PAGES; g++) begin
      observed = page_view(g);
      if (fault == {current_test, "_shadow"} && g == 1) observed.elem[3].wt_step ^= 24'h1;
      check(observed == expected_page(g), $sformatf("%s: page %0d shadow differs from the store", what, g));
    end
    for (int e = 0; e < ELEMENTS; e++)
      check(cond_coef[e] == expected_cond(e), $sformatf("%s: element %0d coefficients differ", what, e));
  endtask

  task automatic write_cond(input int e, input int k, input logic [31:0] data, input int master = 0);
    write_reg(cond_addr(e, k), data, RB_OK, "conditioning write", master);
    cond_store[e][k] = data & cond_mask(k);
  endtask

  task automatic write_page(input int g, input int i, input logic [31:0] data);
    write_reg(page_addr(g, i), data, RB_OK, "page write");
    page_store[g][i] = data & page_mask(i);
  endtask

  // COMMON TASKS
  task automatic eth_cycles(input int n);
    repeat (n) @(posedge eth_clk);
  endtask

  task automatic wait_status_bit(input int bit_index, input logic value, input int limit, input string what);
    logic [31:0] data;
    logic [2:0] status;
    int tries;
    tries = 0;
    do begin
      read_value(A_STATUS, data, status);
      tries++;
    end while (data[bit_index] !== value && tries < limit);
    check(data[bit_index] === value, $sformatf("%s: STATUS bit %0d did not reach %0d", what, bit_index, value));
  endtask

  task automatic wait_running(input string what);
    int cycles;
    cycles = 0;
    while (!proc_running && cycles < 20000) begin
      @(posedge eth_clk);
      cycles++;
    end
    check(proc_running, {what, ": processing domain never running"});
  endtask

  task automatic release_eth();
    @(posedge eth_clk);
    #1 eth_rst = 1'b0;
  endtask

  task automatic release_proc();
    @(posedge proc_clk);
    #1 proc_rst = 1'b0;
  endtask

  int trig_total = 0;

  task automatic trigger();
    prf_trigger = 1'b1;
    #40000;
    prf_trigger = 1'b0;
    trig_total++;
  endtask

  // TESTS
  `include "tb_control_tests.svh"

  initial begin
    store_reset();
    #100000;
    release_eth();
    #50000;
    release_proc();
    wait_running("power-up");

    test_decode();
    test_masters();
    test_units();
    test_store();
    test_page_rules();
    test_commit();
    test_cond_apply();
    test_apply_pause();
    test_reload();
    test_sequence();
    test_pstat_resets();
    test_copy_resets();
    test_first_cycle();

    $display("longest register access %0t", longest_access);
    $display("%0d checks, %0d errors", checks, errors);
    if (errors != 0) $fatal(1, "tb_control FAILED");
    $display("tb_control PASSED");
    $finish;
  end

  initial begin
    #200ms;
    $fatal(1, "tb_control timed out");
  end
endmodule
