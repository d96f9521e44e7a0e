// Snapshot start, content, re-arm and read port.
`timescale 1ps/1ps
module tb_snapshot;
  import sar_pkg::*;

  localparam int COND_LATENCY = 7;   // samples from the raw beat to the conditioned beat

  logic proc_clk = 0, eth_clk = 0;
  logic proc_rst = 1, eth_rst = 1;

  always #5556 proc_clk = ~proc_clk;
  always #4000 eth_clk = ~eth_clk;

  raw_beat_t   raw;
  cond_beat_t  cond;
  trig_t       trig;
  logic        arm, source, done_eth, rd_en;
  logic [19:0] offset;
  logic [3:0]  rd_elem;
  logic [8:0]  rd_addr;
  logic [31:0] rd_data;

  snapshot dut (.*);

  int errors = 0;
  int checks = 0;
  int bad_at = -1;   // +bad=N corrupts the expected word of check N

  // SAMPLE STREAMS
  // Values are a function of sample time and element, so any word can be
  // predicted from the time it was taken at.
  function automatic logic [13:0] raw_i(input logic [31:0] t, input int e);
    return 14'(t * 3 + e * 977);
  endfunction
  function automatic logic [13:0] raw_q(input logic [31:0] t, input int e);
    return 14'(~(t * 5) + e * 131);
  endfunction
  function automatic logic [15:0] cond_i(input logic [31:0] t, input int e);
    return 16'(t * 7 + e * 4099);
  endfunction
  function automatic logic [15:0] cond_q(input logic [31:0] t, input int e);
    return 16'(t ^ (e << 12));
  endfunction

  logic [1:0]  sample_phase = 0;
  logic [31:0] sample_time = 32'd1000;
  logic        trig_request = 0;
  logic [31:0] trig_shift = 0;

  always @(posedge proc_clk) begin
    raw.valid  <= 1'b0;
    cond.valid <= 1'b0;
    trig.valid <= 1'b0;
    sample_phase <= (sample_phase == 2) ? 0 : sample_phase + 1;
    if (sample_phase == 0) begin
      raw.valid   <= 1'b1;
      raw.time_   <= sample_time;
      raw.chip_ok <= '1;
      cond.valid   <= 1'b1;
      cond.time_   <= sample_time - COND_LATENCY;
      cond.chip_ok <= '1;
      for (int e = 0; e < ELEMENTS; e++) begin
        raw.x[e].i  <= raw_i(sample_time, e);
        raw.x[e].q  <= raw_q(sample_time, e);
        cond.y[e].i <= cond_i(sample_time - COND_LATENCY, e);
        cond.y[e].q <= cond_q(sample_time - COND_LATENCY, e);
      end
      if (trig_request) begin
        trig.valid   <= 1'b1;
        trig.time_   <= sample_time + trig_shift;
        trig_request <= 0;
      end
      sample_time <= sample_time + 1;
    end
  end

  // HOST SIDE
  task automatic do_arm(input bit src, input int off);
    @(negedge eth_clk);
    source = src;
    offset = 20'(off);
    arm    = 1'b1;
    @(negedge eth_clk);
    arm = 1'b0;
  endtask

  // Returns the sample time of the trigger cycle's beat
  task automatic trigger(input int shift, output logic [31:0] beat_time);
    @(negedge proc_clk);
    trig_shift   = 32'(shift);
    trig_request = 1;
    wait (trig.valid);
    beat_time = raw.time_;
    @(negedge proc_clk);
  endtask

  task automatic read_word(input int e, input int a, output logic [31:0] value);
    @(negedge eth_clk);
    rd_en   = 1'b1;
    rd_elem = 4'(e);
    rd_addr = 9'(a);
    @(negedge eth_clk);
    rd_en   = 1'b0;
    rd_elem = 4'(15 - e);      // the output must hold after the read
    rd_addr = 9'(511 - a);
    repeat (5) @(negedge eth_clk);   // the data leaves six cycles after the request
    value = rd_data;
  endtask

  task automatic check_snapshot(input string name, input bit src, input logic [31:0] first);
    logic [31:0] got, want;
    int bad = 0;
    for (int e = 0; e < ELEMENTS; e++)
      for (int a = 0; a < SNAP_DEPTH; a += (e == 5 ? 1 : 37)) begin
        read_word(e, a, got);
        want = src ? {cond_i(first + a, e), cond_q(first + a, e)}
                   : {2'b00, raw_i(first + a, e), 2'b00, raw_q(first + a, e)};
        if (checks == bad_at) want = ~want;
        checks++;
        if (got !== want) begin
          if (bad < 4) $display("FAIL %s: element %0d word %0d is %h, expected %h", name, e, a, got, want);
          bad++;
        end
      end
    if (bad != 0) errors++;
  endtask

  task automatic wait_done(input string name);
    int guard = 0;
    while (!done_eth && guard < 20000) begin
      @(posedge eth_clk);
      guard++;
    end
    checks++;
    if (!done_eth) begin
      $display("FAIL %s: done never set", name);
      errors++;
    end
  endtask

  initial begin
    logic [31:0] t, got;
    int guard;

    arm = 0; source = 0; offset = 0; rd_en = 0; rd_elem = 0; rd_addr = 0;
    void'($value$plusargs("bad=%d", bad_at));
    repeat (4) @(posedge eth_clk);
    eth_rst = 0;
    repeat (4) @(posedge proc_clk);
    proc_rst = 0;
    repeat (20) @(posedge proc_clk);

    // Raw source, offset 100
    do_arm(0, 100);
    repeat (30) @(posedge proc_clk);
    checks++;
    if (done_eth) begin
      $display("FAIL done set before any trigger");
      errors++;
    end
    trigger(0, t);
    wait_done("raw");
    check_snapshot("raw", 0, t + 100);

    // Conditioned source, offset 0: the conditioned beat of the trigger sample arrives later
    do_arm(1, 0);
    checks++;
    @(posedge eth_clk);
    if (done_eth) begin
      $display("FAIL done still set after a new arm");
      errors++;
    end
    repeat (30) @(posedge proc_clk);
    trigger(0, t);
    wait_done("cond");
    check_snapshot("cond", 1, t);

    // Re-arm while running: the first capture never reports done
    do_arm(0, 50);
    repeat (30) @(posedge proc_clk);
    trigger(0, t);
    repeat (600) @(posedge proc_clk);
    do_arm(0, 20);
    repeat (1700) @(posedge proc_clk);
    checks++;
    if (done_eth) begin
      $display("FAIL done set by the snapshot that was re-armed");
      errors++;
    end
    trigger(0, t);
    wait_done("re-arm");
    check_snapshot("re-arm", 0, t + 20);

    // Trigger delay that places the start in the past: the capture starts on the next beat
    do_arm(0, 0);
    repeat (30) @(posedge proc_clk);
    trigger(-5, t);
    wait_done("negative delay");
    check_snapshot("negative delay", 0, t);

    // Trigger delay forward
    do_arm(0, 3);
    repeat (30) @(posedge proc_clk);
    trigger(9, t);
    wait_done("positive delay");
    check_snapshot("positive delay", 0, t + 12);

    // Element numbers past the last read zero
    read_word(12, 0, got);
    checks++;
    if (got !== 32'h0) begin
      $display("FAIL element 12 reads %h", got);
      errors++;
    end

    // Arm while the processing domain is in reset is held until it returns
    proc_rst = 1;
    do_arm(1, 4);
    repeat (40) @(posedge proc_clk);
    proc_rst = 0;
    repeat (40) @(posedge proc_clk);
    trigger(0, t);
    wait_done("arm across reset");
    check_snapshot("arm across reset", 1, t + 4);

    $display("snapshot: %0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) $fatal(1, "snapshot failed");
    $finish;
  end

  initial begin
    #(64'd2_000_000_000);
    $fatal(1, "time-out");
  end
endmodule
