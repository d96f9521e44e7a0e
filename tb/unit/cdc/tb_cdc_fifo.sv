// Unit testbench of cdc_fifo at the three sizes the design uses, on unrelated clocks.
`timescale 1ps/1ps

module clock_source (
  input  bit     start,
  input  longint period,
  input  longint phase,
  output logic   clk
);
  initial begin
    clk = 1'b0;
    wait (start);
    #(phase);
    forever begin
      clk = 1'b1;
      #(period / 2);
      clk = 1'b0;
      #(period - period / 2);
    end
  end
endmodule

// A count as the other side may see it: one more source register and three
// destination registers, held at zero while the destination is not ready.
module lagged_count (
  input  logic        src_clk,
  input  logic [95:0] src_count,      // epoch and count, registered by the source
  input  logic        dst_clk,
  input  logic        dst_ready,
  output logic [95:0] dst_count
);
  logic [95:0] published = '0;
  logic [95:0] seen [3] = '{default: '0};

  always @(posedge src_clk) published <= src_count;

  always @(posedge dst_clk)
    if (dst_ready) begin
      seen[0] <= published;
      seen[1] <= seen[0];
      seen[2] <= seen[1];
    end else begin
      seen <= '{default: '1};
    end

  assign dst_count = seen[2];
endmodule

module fifo_bench #(
  parameter int W = 10,
  parameter int DEPTH_LOG2 = 3,
  parameter bit WRITE_STAGE = 1'b0,
  parameter int INDEX = 0
);
  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int SERIAL_W = (W < 32) ? W : 32;
  localparam int MESSAGES = 3;            // printed failures per check

  typedef enum int {ACCEPTED, READ, FLUSHED, REFUSED_FULL, REFUSED_NOT_READY} fate_t;
  typedef enum int {TRAFFIC, FILL, DRAIN} mode_t;

  typedef struct {
    longint serial;
    logic [W-1:0] data;
    longint accepted_at;
  } entry_t;

  int failures = 0;
  bit done = 1'b0;
  string name;

  // RANDOM NUMBERS
  // One xorshift state per process, so a run does not depend on the order
  // in which processes wake in one time step.
  function automatic logic [63:0] step(logic [63:0] state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  function automatic int unsigned pick(logic [63:0] state, int unsigned low, int unsigned high);
    return low + int'(state[47:16] % 32'(high - low + 1));
  endfunction

  logic [63:0] rng_control, rng_write, rng_read;

  int tally[string];

  function automatic void fail(string check, string what);
    failures++;
    if (!tally.exists(check)) tally[check] = 0;
    tally[check]++;
    if (tally[check] <= MESSAGES) $display("FAIL %s %0t %s: %s", name, $time, check, what);
  endfunction

  // CLOCKS
  longint wr_period, rd_period, wr_phase, rd_phase;
  string clocks;
  bit clocks_drawn = 1'b0;
  logic wr_clk, rd_clk;

  clock_source u_wr_clock (.start(clocks_drawn), .period(wr_period), .phase(wr_phase), .clk(wr_clk));
  clock_source u_rd_clock (.start(clocks_drawn), .period(rd_period), .phase(rd_phase), .clk(rd_clk));

  function automatic bit on_edge(longint t);
    return (t >= wr_phase && (t - wr_phase) % wr_period == 0) ||
           (t >= rd_phase && (t - rd_phase) % rd_period == 0);
  endfunction

  // DUT
  logic wr_rst = 1'b1, rd_rst = 1'b1;
  logic wr_en = 1'b0, rd_en = 1'b0;
  logic [W-1:0] wr_data = '0, rd_data;
  logic wr_full, wr_ready, rd_empty, rd_ready;
  logic [DEPTH_LOG2:0] wr_level, rd_level;

`ifdef PLANTED
  int plant;
  initial if (!$value$plusargs("plant=%d", plant)) plant = 0;
  cdc_fifo_planted #(.W(W), .DEPTH_LOG2(DEPTH_LOG2), .WRITE_STAGE(WRITE_STAGE)) dut (.*);
`else
  cdc_fifo #(.W(W), .DEPTH_LOG2(DEPTH_LOG2), .WRITE_STAGE(WRITE_STAGE)) dut (.*);
`endif

  // SCOREBOARD
  // Counts restart at every reset assertion (a new epoch). The published
  // copies carry their epoch, and a copy from an older epoch counts as zero.
  int epoch = 0;
  longint accepted = 0, reads = 0;
  longint last_accept_time = -1, last_read_time = -1;
  entry_t expected[$];
  fate_t fate[longint];
  longint next_serial = 0;
  longint reset_time = 0, release_time = 0;

  mode_t mode = TRAFFIC;
  int unsigned wr_permille = 1000, rd_permille = 1000;

  // statistics
  longint refused_full = 0, refused_not_ready = 0, reads_on_empty = 0, full_edges = 0;
  int first_writes = 0, first_reads = 0, first_read_pops = 0, resets_wr = 0, resets_rd = 0, fills = 0;
  longint offer_min_ps = -1, offer_max_ps = 0;   // write to first offer of a word into an empty FIFO

  function automatic longint accepted_before_now();
    return accepted - ((last_accept_time == $time) ? 1 : 0);
  endfunction

  function automatic longint reads_before_now();
    return reads - ((last_read_time == $time) ? 1 : 0);
  endfunction

  function automatic void flush();
    foreach (expected[k]) fate[expected[k].serial] = FLUSHED;
    expected.delete();
    epoch++;
    accepted = 0;
    reads = 0;
  endfunction

  // Words carry their serial number in the low bits; a word read out of turn
  // is named by the serial nearest the expected one.
  function automatic logic [W-1:0] word_for(longint serial, logic [63:0] noise);
    logic [W-1:0] word;
    word = '0;
    for (int k = 0; k < W; k++) word[k] = noise[(k * 7) % 64];
    word[SERIAL_W-1:0] = serial[SERIAL_W-1:0];
    return word;
  endfunction

  function automatic string explain(logic [W-1:0] word, longint want);
    longint span, offset, serial;
    span = longint'(1) << SERIAL_W;
    offset = (longint'(word[SERIAL_W-1:0]) - want) % span;
    if (offset < 0) offset += span;
    if (offset >= span / 2) offset -= span;
    serial = want + offset;
    if (!fate.exists(serial)) return $sformatf("word %0d was never written", serial);
    case (fate[serial])
      READ:              return $sformatf("word %0d read twice", serial);
      FLUSHED:           return $sformatf("stale word %0d from before the reset", serial);
      REFUSED_FULL:      return $sformatf("word %0d written while full was stored", serial);
      REFUSED_NOT_READY: return $sformatf("word %0d written while not ready was stored", serial);
      default:           return (serial > want) ? $sformatf("%0d words lost before word %0d", serial - want, serial)
                                                : $sformatf("word %0d out of order", serial);
    endcase
  endfunction

  // Each side publishes its count through two registers of its own clock
  // and three of the other, which is the lag the checks allow: one cycle to
  // register the pointer, two synchronizer flops and one registered flag.
  logic [95:0] accepted_count = '0, reads_count = '0, accepted_seen, reads_seen;

  lagged_count u_accepted (.src_clk(wr_clk), .src_count(accepted_count), .dst_clk(rd_clk),
                           .dst_ready(rd_ready), .dst_count(accepted_seen));
  lagged_count u_reads (.src_clk(rd_clk), .src_count(reads_count), .dst_clk(wr_clk),
                        .dst_ready(wr_ready), .dst_count(reads_seen));

  function automatic longint current(logic [95:0] count);
    return (int'(count[95:64]) == epoch) ? longint'(count[63:0]) : 0;
  endfunction

  // WRITE SIDE
  bit wr_ready_last = 1'b0;

  always @(posedge wr_clk) begin
    longint unread_now, unread_lagged;
    bit accept;

    unread_now = accepted - reads_before_now();
    unread_lagged = accepted - current(reads_seen);

    if ((wr_rst || rd_rst) && wr_ready && $time > reset_time)
      fail("ready in reset", "wr_ready high while a reset is asserted");
    if (!wr_ready && !wr_rst && !rd_rst && $time > release_time + 4 * (wr_period + rd_period))
      fail("ready late", "wr_ready not back within four cycles of each clock after release");

    if (wr_ready) begin
      if (unread_now >= DEPTH && !wr_full)
        fail("full missing", $sformatf("wr_full low with %0d words unread", unread_now));
      if (wr_full && unread_lagged < DEPTH && wr_ready_last)
        fail("full late", $sformatf("wr_full high with %0d words unread after the lag", unread_lagged));
      if (longint'(wr_level) < unread_now || longint'(wr_level) > unread_lagged || wr_level > DEPTH)
        fail("wr_level", $sformatf("wr_level %0d outside %0d to %0d", wr_level, unread_now, unread_lagged));
    end
    full_edges += wr_full;

    if (wr_en) begin
      accept = wr_ready && !wr_full && !wr_rst;
      if (wr_ready && !wr_ready_last) begin
        first_writes++;
        if (!accept) fail("first-cycle write", "write refused in the first ready cycle");
      end
      if (accept) begin
        expected.push_back('{serial: next_serial, data: wr_data, accepted_at: $time});
        fate[next_serial] = ACCEPTED;
        accepted++;
        last_accept_time = $time;
      end else begin
        fate[next_serial] = wr_ready ? REFUSED_FULL : REFUSED_NOT_READY;
        if (wr_ready) refused_full++;
        else refused_not_ready++;
      end
      next_serial++;
    end
    wr_ready_last <= wr_ready;

    // next write, held high while not ready to try the first ready cycle
    rng_write = step(rng_write);
    case (mode)
      FILL:    wr_en <= 1'b1;
      DRAIN:   wr_en <= 1'b0;
      default: wr_en <= !wr_ready || pick(rng_write, 1, 1000) <= wr_permille;
    endcase
    rng_write = step(rng_write);
    wr_data <= word_for(next_serial, rng_write);

    accepted_count <= {32'(epoch), 64'(accepted)};
  end

  // READ SIDE
  bit rd_ready_last = 1'b0, rd_empty_last = 1'b1;
  longint rd_edge_time [2] = '{0, 0};   // the last two read edges

  always @(posedge rd_clk) begin
    longint available_now, available_lagged, wait_ps;

    available_now = accepted_before_now() - reads;
    available_lagged = current(accepted_seen) - reads;

    if ((wr_rst || rd_rst) && rd_ready && $time > reset_time)
      fail("ready in reset", "rd_ready high while a reset is asserted");
    if (!rd_ready && !wr_rst && !rd_rst && $time > release_time + 4 * (wr_period + rd_period))
      fail("ready late", "rd_ready not back within four cycles of each clock after release");
    if (!rd_ready && !rd_empty)
      fail("offer not ready", "word offered while rd_ready is low");

    if (rd_ready) begin
      if (!rd_empty && available_now <= 0)
        fail("offer unwritten", $sformatf("word offered with none unread (%s)", explain(rd_data, expected.size() ? expected[0].serial : next_serial)));
      if (rd_empty && available_lagged > 0)
        fail("empty late", $sformatf("rd_empty high with %0d words unread after the lag", available_lagged));
      if (longint'(rd_level) > available_now || longint'(rd_level) < available_lagged || rd_level > DEPTH)
        fail("rd_level", $sformatf("rd_level %0d outside %0d to %0d", rd_level, available_lagged, available_now));
    end

    if (rd_ready && !rd_empty && expected.size() != 0 && expected[0].accepted_at >= rd_edge_time[1])
      fail("offer early", $sformatf("word %0d offered before two read edges after its write", expected[0].serial));

    if (!rd_empty && rd_empty_last && expected.size() != 0) begin
      wait_ps = $time - expected[0].accepted_at;
      if (wait_ps > offer_max_ps) offer_max_ps = wait_ps;
      if (offer_min_ps < 0 || wait_ps < offer_min_ps) offer_min_ps = wait_ps;
    end

    if (rd_en && rd_ready && !rd_ready_last) begin
      first_reads++;
      first_read_pops += !rd_empty;
    end

    if (rd_en && rd_empty) reads_on_empty++;
    if (rd_en && !rd_empty) begin
      if (expected.size() == 0) begin
        fail("read unwritten", $sformatf("read with nothing written, %s", explain(rd_data, next_serial)));
      end else if (rd_data !== expected[0].data) begin
        fail("word order", $sformatf("read %h, expected word %0d, %s", rd_data, expected[0].serial,
                       explain(rd_data, expected[0].serial)));
        foreach (expected[k])
          if (expected[k].data === rd_data) begin
            for (int drop = 0; drop < k; drop++) void'(expected.pop_front());
            break;
          end
      end
      if (expected.size() != 0 && rd_data === expected[0].data) begin
        fate[expected[0].serial] = READ;
        void'(expected.pop_front());
        reads++;
        last_read_time = $time;
      end
    end
    rd_ready_last <= rd_ready;
    rd_empty_last <= rd_empty;
    rd_edge_time[1] = rd_edge_time[0];
    rd_edge_time[0] = $time;

    rng_read = step(rng_read);
    case (mode)
      FILL:    rd_en <= 1'b0;
      DRAIN:   rd_en <= 1'b1;
      default: rd_en <= !rd_ready || pick(rng_read, 1, 1000) <= rd_permille;
    endcase

    reads_count <= {32'(epoch), 64'(reads)};
  end

  // CONTROL
  task automatic traffic(int cycles);
    rng_control = step(rng_control);
    wr_permille = (rng_control[3:0] < 4) ? 1000 : pick(rng_control, 50, 950);
    rng_control = step(rng_control);
    rd_permille = (rng_control[3:0] < 4) ? 1000 : pick(rng_control, 50, 950);
    mode = TRAFFIC;
    repeat (cycles) @(posedge wr_clk);
  endtask

  task automatic settle();
    repeat (8) @(posedge wr_clk);
    repeat (8) @(posedge rd_clk);
    repeat (8) @(posedge wr_clk);
  endtask

  // Wait until full (write side) or empty (read side) has held for four
  // edges of that side's clock, then let both sides settle.
  task automatic hold_until(bit write_side);
    int waited, held;
    waited = 0;
    held = 0;
    while (held < 4 && waited < 40 * DEPTH) begin
      if (write_side) @(posedge wr_clk);
      else @(posedge rd_clk);
      held = (write_side ? wr_full && wr_ready : rd_empty && rd_ready) ? held + 1 : 0;
      waited++;
    end
    settle();
  endtask

  task automatic fill();
    mode = FILL;
    hold_until(1'b1);
    fills++;
    if (accepted - reads != DEPTH || !wr_full)
      fail("fill", $sformatf("fill with the reader stopped holds %0d words, wr_full %b", accepted - reads, wr_full));
  endtask

  task automatic drain();
    mode = DRAIN;
    hold_until(1'b0);
    if (accepted != reads || !rd_empty)
      fail("drain", $sformatf("drain leaves %0d words unread, rd_empty %b", accepted - reads, rd_empty));
  endtask

  // Assert between edges, hold for some cycles of the side's own clock and
  // release just after its edge, as the domain reset does.
  task automatic assert_reset(bit write_side);
    longint delay;
    if (write_side) @(posedge wr_clk);
    else @(posedge rd_clk);
    rng_control = step(rng_control);
    delay = longint'(pick(rng_control, 1, 1000)) * (write_side ? wr_period : rd_period) / 1001 + 1;
    #(delay);
    while (on_edge($time)) #1;
    if (write_side) begin
      wr_rst = 1'b1;
      resets_wr++;
    end else begin
      rd_rst = 1'b1;
      resets_rd++;
    end
    reset_time = $time;
    flush();
  endtask

  task automatic release_reset(bit write_side);
    rng_control = step(rng_control);
    if (write_side) begin
      repeat (pick(rng_control, 1, 6)) @(posedge wr_clk);
      wr_rst <= 1'b0;
    end else begin
      repeat (pick(rng_control, 1, 6)) @(posedge rd_clk);
      rd_rst <= 1'b0;
    end
    release_time = $time;
  endtask

  task automatic await_ready();
    int waited;
    waited = 0;
    while (!(wr_ready && rd_ready) && waited < 1000) begin
      @(posedge wr_clk);
      waited++;
    end
    if (!(wr_ready && rd_ready)) fail("ready late", "ready not back after a reset");
  endtask

  task automatic later(int cycles);
    rng_control = step(rng_control);
    repeat (pick(rng_control, 1, cycles / 2)) @(posedge wr_clk);
  endtask

  task automatic reset_side(bit write_side);
    assert_reset(write_side);
    mode = TRAFFIC;
    release_reset(write_side);
    await_ready();
  endtask

  // Periods in ps: nearly equal, a writer two to five times faster, a reader
  // two to five times faster, or any two in 3 to 25 ns.
  task automatic draw_clocks();
    longint base, spread;
    rng_control = step(rng_control);
    base = pick(rng_control, 4000, 20000);
    rng_control = step(rng_control);
    spread = pick(rng_control, 20, 1000);      // per 100,000
    rng_control = step(rng_control);
    case (clocks)
      "near": begin
        wr_period = base;
        rd_period = base + (rng_control[0] ? 1 : -1) * ((base * spread) / 100000 + 1);
      end
      "fast_writer": begin
        rd_period = base + 5000;
        wr_period = rd_period * 100 / pick(rng_control, 200, 500);
      end
      "fast_reader": begin
        wr_period = base + 5000;
        rd_period = wr_period * 100 / pick(rng_control, 200, 500);
      end
      default: begin
        wr_period = pick(rng_control, 3000, 25000);
        rng_control = step(rng_control);
        rd_period = pick(rng_control, 3000, 25000);
      end
    endcase
    rng_control = step(rng_control);
    wr_phase = pick(rng_control, 0, int'(wr_period) - 1);
    rng_control = step(rng_control);
    rd_phase = pick(rng_control, 0, int'(rd_period) - 1);
  endtask

  initial begin
    int seed, cycles, rounds;
    bit first;
    name = $sformatf("W%0d/D%0d", W, DEPTH);
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("clocks=%s", clocks)) clocks = "random";
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 400;
    if (!$value$plusargs("rounds=%d", rounds)) rounds = 4;
    rng_control = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 8) ^ 64'(INDEX);
    repeat (4) rng_control = step(rng_control);
    rng_write = step(rng_control ^ 64'h1234_5678);
    rng_read = step(rng_control ^ 64'h8765_4321);
    draw_clocks();
    $display("%s clocks %s: write %0d ps phase %0d, read %0d ps phase %0d", name, clocks,
             wr_period, wr_phase, rd_period, rd_phase);
    clocks_drawn = 1'b1;

    // start-up
    reset_time = 0;
    repeat (3) @(posedge rd_clk);
    release_reset(1'b1);
    release_reset(1'b0);
    await_ready();

    for (int round = 0; round < rounds; round++) begin
      traffic(cycles);
      fill();
      drain();

      // each side alone in mid-traffic
      traffic(cycles);
      fork traffic(cycles); begin later(cycles); reset_side(1'b1); end join
      fork traffic(cycles); begin later(cycles); reset_side(1'b0); end join

      // each side alone while full
      fill();
      reset_side(1'b1);
      fill();
      reset_side(1'b0);
      fill();
      drain();

      // both, overlapping, released in either order
      traffic(cycles / 4);
      rng_control = step(rng_control);
      first = rng_control[7];
      assert_reset(first);
      assert_reset(!first);
      rng_control = step(rng_control);
      first = rng_control[5];
      release_reset(first);
      release_reset(!first);
      await_ready();
    end

    traffic(cycles);
    drain();
    $display("%s %0d written, %0d refused full, %0d refused not ready, %0d reads on empty, %0d full cycles, %0d fills, %0d and %0d resets, first-cycle writes %0d, first-cycle reads %0d (%0d popped), first offer %.2f to %.2f read periods after the write",
             name, next_serial - refused_full - refused_not_ready, refused_full, refused_not_ready,
             reads_on_empty, full_edges, fills, resets_wr, resets_rd, first_writes, first_reads, first_read_pops,
             real'(offer_min_ps) / rd_period, real'(offer_max_ps) / rd_period);
    foreach (tally[check]) $display("TALLY %s %s: %0d", name, check, tally[check]);
    done = 1'b1;
  end
endmodule

module tb_cdc_fifo;
  fifo_bench #(.W(10),  .DEPTH_LOG2(3), .INDEX(0)) u_rgmii ();
  fifo_bench #(.W(42),  .DEPTH_LOG2(4), .INDEX(1)) u_copy ();
  fifo_bench #(.W(121), .DEPTH_LOG2(5), .WRITE_STAGE(1'b1), .INDEX(2)) u_sample ();

  initial begin
    int total;
    wait (u_rgmii.done && u_copy.done && u_sample.done);
    total = u_rgmii.failures + u_copy.failures + u_sample.failures;
    if (total != 0) $display("tb_cdc_fifo FAILED with %0d failed checks", total);
    else $display("tb_cdc_fifo PASSED");
    $finish;
  end
endmodule
