// Pulse table, per-element window pointers and line buffer bookkeeping.
module gate_sched import sar_pkg::*; import gate_pkg::*; (
  input  logic        clk, rst,
  input  logic [1:0]  sample_phase,
  input  logic [31:0] sample_time,
  input  cond_beat_t  cond_in,
  input  trig_t       trig,
  input  logic        trig_enable,
  input  page_cfg_t   page_cfg [PAGES],
  input  logic        sched_write,         // element schedule word, index 4 to 51 of page sched_page
  input  logic        sched_page,
  input  logic [6:0]  sched_index,
  input  logic [31:0] sched_data,
  input  logic        resume,
  input  logic [31:0] resume_next_seq,
  input  logic        commit,
  input  logic        commit_page,
  input  logic        cond_changed,
  input  logic [2:0]  meas_start, meas_done, meas_slip,
  output cond_beat_t  cond_out,
  output gate_beat_t  gate,
  output line_event_t line_event,
  input  line_ack_t   line_ack,
  input  logic [BUFFERS-1:0] buffer_cleared,
  output logic [1:0]  page_in_use,
  output logic        current_page,
  output logic [5:0]  pulse_count,
  output logic [7:0]  table_full_count, no_buffer_count,
  output logic [7:0]  buffer_states
);

  localparam int EL_W    = 22;     // signed elapsed time, LINE_SPAN plus lag
  localparam int ORDER_W = 7;      // order queue of 128 entries
  localparam int GUARD   = 150;    // samples after resume in which a trigger is the counted one
  localparam int SETTLE  = 3;      // samples from COMPLETE until the line's flags are final

  localparam logic [1:0] BUF_FREE     = 2'd0;
  localparam logic [1:0] BUF_ACCUM    = 2'd1;
  localparam logic [1:0] BUF_COMPLETE = 2'd2;
  localparam logic [1:0] BUF_DRAIN    = 2'd3;

  localparam logic [1:0] NXT_NONE  = 2'd0;
  localparam logic [1:0] NXT_VALID = 2'd1;
  localparam logic [1:0] NXT_PEND  = 2'd2;

  typedef logic signed [EL_W-1:0] el_t;

  // STAGE STROBES
  // Stage k is the k-th cycle after the beat arrived. Beats come every third cycle,
  // so a register loaded in stage k holds until stage k+3.
  logic [11:0] stage;
  wire st0 = cond_in.valid;
  wire st1 = stage[0], st3 = stage[2];
  wire st6 = stage[5], st7 = stage[6], st8 = stage[7], st9 = stage[8], st10 = stage[9];
  wire st11 = stage[10], st12 = stage[11];

  always_ff @(posedge clk)
    if (rst) stage <= '0;
    else     stage <= {stage[10:0], st0};

  // BEAT PIPELINE
  // The meta fields of a beat move through registers; its samples, which the
  // scheduler only delays, wait in a four-entry LUT RAM ring: beat n is
  // written in its stage 0 to entry n mod 4 and read in its stage 9, when beat
  // n+3 is being written to another entry.
  typedef struct packed {
    logic              valid;
    logic [TIME_W-1:0] time_;
    logic [CHIPS-1:0]  chip_ok;
  } beat_meta_t;

  beat_meta_t beat_a, beat_b, beat_c;
  cond_beat_t beat_d;
  logic [EL_W-1:0]   time_done;                  // last sample whose allocation is written

  iq16_t [ELEMENTS-1:0] sample_ring [4];
  logic [1:0]           ring_wr, ring_rd;

  always_ff @(posedge clk) begin
    if (st0) beat_a <= '{valid: cond_in.valid, time_: cond_in.time_, chip_ok: cond_in.chip_ok};
    if (st3) beat_b <= beat_a;
    if (st6) beat_c <= beat_b;
    if (st9) begin
      beat_d.valid   <= beat_c.valid;
      beat_d.time_   <= beat_c.time_;
      beat_d.chip_ok <= beat_c.chip_ok;
      beat_d.y       <= sample_ring[ring_rd];
    end
    if (st8) time_done <= beat_c.time_[EL_W-1:0];
  end

  always_ff @(posedge clk) begin
    if (st0) sample_ring[ring_wr] <= cond_in.y;
    if (rst) begin
      ring_wr <= 2'd0;
      ring_rd <= 2'd0;
    end else begin
      if (st0) ring_wr <= ring_wr + 2'd1;
      if (st9) ring_rd <= ring_rd + 2'd1;
    end
  end

  wire [EL_W-1:0] time_a = beat_a.time_[EL_W-1:0];

  always_comb begin
    cond_out = beat_d;
    cond_out.valid = st12;
  end

  // LINE PARAMETERS
  logic [PAGES-1:0][EL_W-1:0] cfg_span;
  logic [PAGES-1:0][EL_W-1:0] cfg_lstart;
  logic [PAGES-1:0][ADDR_W:0] cfg_samples;

  always_ff @(posedge clk)
    for (int g = 0; g < PAGES; g++) begin
      cfg_span[g]   <= EL_W'(page_cfg[g].line_span);
      cfg_lstart[g] <= EL_W'(page_cfg[g].line_start);
      if (page_cfg[g].line_samples == '0)
        cfg_samples[g] <= (ADDR_W+1)'(1);
      else if ((ADDR_W+1)'(page_cfg[g].line_samples) > (ADDR_W+1)'(LINE_MAX))
        cfg_samples[g] <= (ADDR_W+1)'(LINE_MAX);
      else
        cfg_samples[g] <= (ADDR_W+1)'(page_cfg[g].line_samples);
    end

  // COMMIT
  always_ff @(posedge clk)
    if (rst)         current_page <= 1'b0;
    else if (commit) current_page <= commit_page;

  // TRIGGER NUMBERING
  // The resume token follows the counted trigger edge by the token's crossing, while this
  // side sees that trigger only after the stamping delay, so it may arrive after the token.
  // A trigger inside the guard is therefore taken to be the counted one and ignored.
  logic        resumed;
  logic [7:0]  guard;
  logic [31:0] seq_next;

  // A trigger is registered with the page current on its cycle, stage 0 of a beat, and
  // enters the table in stage 1. Whether it is numbered and accepted is decided on the
  // way in, from the guard and the count that stage 1 will see. A full table takes
  // precedence over CONTROL bit 8, so the loss reason can only turn from TABLE_FULL to
  // DISABLED between two accepted pulses, which bounds the order queue.
  logic [TIME_W-1:0] trig_time;
  logic [5:0]        trig_delay;
  logic              trig_page, numbered, accept, lose_disabled;
  logic [5:0]        count_next;

  always_ff @(posedge clk) begin : trigger_in
    logic counted;
    counted       = !rst && trig.valid && resumed && (guard == '0 || (st0 && guard == 8'd1));
    trig_time     <= trig.time_;
    trig_delay    <= trig.delay;
    trig_page     <= current_page;
    numbered      <= counted;
    accept        <= counted && trig_enable && count_next != 6'(PULSES);
    lose_disabled <= count_next != 6'(PULSES);
  end

  always_ff @(posedge clk)
    if (rst) begin
      resumed  <= 1'b0;
      guard    <= '0;
      seq_next <= '0;
    end else if (resume && !resumed) begin
      resumed  <= 1'b1;
      guard    <= 8'(GUARD);
      seq_next <= resume_next_seq;
    end else begin
      if (st0 && guard != '0) guard <= guard - 8'd1;
      if (numbered) seq_next <= seq_next + 32'd1;
    end

  // PULSE TABLE
  logic [SLOT_W-1:0] head, tail;
  logic [5:0]        count;
  logic [PAGES-1:0][5:0] page_count, page_count_next;
  logic [PULSES-1:0] slot_page, opened, lost, recorded, skipped, next_v;
  logic [PULSES-1:0][SLOT_W-1:0] next_slot;
  logic [PULSES-1:0][1:0]        buf_of;
  logic [PAGES-1:0]               last_v;
  logic [PAGES-1:0][SLOT_W-1:0]   last_slot;
  logic [63:0]       slot_mem  [PULSES];               // time and sequence number
  logic [5:0]        delay_mem [PULSES];               // TRIG_DELAY, for the quick-look tap only

  wire lose = numbered && !accept;

  // The release of the head pulse is decided a cycle ahead, together with its page and
  // whether it is its page's newest pulse, and never in the cycle after a release, when
  // head has moved. Nothing else clears recorded[head] or changes slot_page[head] while
  // the table is neither empty nor full.
  logic                   release_, release_page;
  logic [PAGES-1:0]       release_last;

  logic              engine_skip_write;
  logic [SLOT_W-1:0] engine_skip_slot;

  logic [1:0] alloc_v;
  logic [1:0] alloc_ok;
  logic [1:0][SLOT_W-1:0] alloc_slot;
  logic [1:0][1:0] alloc_buf;

  assign count_next = rst ? '0 : count + 6'(accept) - 6'(release_);

  always_comb
    for (int g = 0; g < PAGES; g++)
      page_count_next[g] = page_count[g] + 6'(accept && trig_page == g[0])
                                         - 6'(release_ && release_page == g[0]);

  always_ff @(posedge clk)
    if (accept) slot_mem[tail] <= {trig_time, seq_next};

  always_ff @(posedge clk)
    if (accept) delay_mem[tail] <= trig_delay;

  always_ff @(posedge clk) begin
    release_page <= slot_page[head];
    for (int g = 0; g < PAGES; g++)
      release_last[g] <= last_slot[g] == head && !(accept && trig_page == g[0]);
    if (rst) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      page_count <= '0;
      page_in_use <= '0;
      last_v <= '0;
      recorded <= '0;
      release_ <= 1'b0;
    end else begin
      release_ <= !release_ && count != '0 && recorded[head];
      if (release_) head <= head + 1'b1;
      if (accept) begin
        tail <= tail + 1'b1;
        recorded[tail] <= 1'b0;
      end
      // page_in_use crosses to eth_clk, so it leaves a flop, loaded with the count it follows
      for (int g = 0; g < PAGES; g++) begin
        page_count[g]  <= page_count_next[g];
        page_in_use[g] <= page_count_next[g] != '0;
        if (release_ && release_page == g[0] && release_last[g]) last_v[g] <= 1'b0;
        if (accept && trig_page == g[0]) begin
          last_v[g]    <= 1'b1;
          last_slot[g] <= tail;
        end
      end
      count <= count_next;
      if (line_ack.recorded) recorded[line_ack.recorded_slot] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      slot_page[tail] <= trig_page;
      next_v[tail]    <= 1'b0;
      skipped[tail]   <= 1'b0;
      opened[tail]    <= 1'b0;
      lost[tail]      <= 1'b0;
      if (last_v[trig_page]) begin
        next_v[last_slot[trig_page]]    <= 1'b1;
        next_slot[last_slot[trig_page]] <= tail;
      end
    end
    for (int k = 0; k < 2; k++)
      if (alloc_v[k]) begin
        opened[alloc_slot[k]] <= 1'b1;
        lost[alloc_slot[k]]   <= !alloc_ok[k];
        buf_of[alloc_slot[k]] <= alloc_buf[k];
      end
    if (engine_skip_write) skipped[engine_skip_slot] <= 1'b1;
  end

  assign pulse_count = count;

  // ORDER QUEUE
  // One entry per accepted pulse and per closed run of lost triggers. The open run stays
  // in registers until a trigger with another outcome closes it, or until the sequencer
  // has taken everything before it. Later losses then start a new run, so a run of
  // disabled triggers is recorded without waiting for the next accepted one.
  // A pulse leaves the table only after its entry is taken, and between two accepted
  // pulses the losses close at most a TABLE_FULL run and a DISABLED run, so the queue
  // holds at most 32 pulses, 2 x 33 runs and one flushed run, 99 entries.
  // LUT RAM, because an EBR read would add its 4.3 ns clock-to-output to the sequencer's path
  (* ram_style = "distributed" *) logic [70:0] order_mem [2**ORDER_W];
  logic [ORDER_W:0]   order_wr, order_rd, order_fetch;    // top bit is the wrap bit
  logic               run_v, run_disabled;
  logic [31:0]        run_first, run_count;
  logic               pulse_push;
  logic [SLOT_W-1:0]  pulse_push_slot;
  logic               order_we;
  logic [70:0]        order_wdata;
  logic               order_we_r;
  logic               run_flush;

  assign run_flush = run_v && !pulse_push && !numbered && !lose && !order_we_r && order_rd == order_wr;

  always_comb begin
    order_we    = 1'b0;
    order_wdata = {1'b0, 1'b0, pulse_push_slot, 32'd0, 32'd0};
    if (pulse_push) begin
      order_we = 1'b1;
    end else if ((numbered && run_v && (accept || run_disabled != lose_disabled)) || run_flush) begin
      order_we    = 1'b1;
      order_wdata = {1'b1, run_disabled, SLOT_W'(0), run_first, run_count};
    end
  end

  // the write is registered on its way into the RAM
  logic [70:0] order_wdata_r;

  always_ff @(posedge clk) begin
    order_we_r    <= !rst && order_we;
    order_wdata_r <= order_wdata;
    if (order_we_r) order_mem[order_wr[ORDER_W-1:0]] <= order_wdata_r;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      order_wr   <= '0;
      order_rd   <= '0;
      run_v      <= 1'b0;
      pulse_push <= 1'b0;
      table_full_count <= '0;
    end else begin
      if (order_we_r) order_wr <= order_wr + 1'b1;
      if (line_ack.pop && line_event.order.valid) order_rd <= order_rd + 1'b1;
      pulse_push      <= accept;
      pulse_push_slot <= tail;
      if (accept || run_flush) run_v <= 1'b0;
      if (lose) begin
        if (run_v && run_disabled == lose_disabled)
          run_count <= run_count + 32'd1;
        else begin
          run_v        <= 1'b1;
          run_disabled <= lose_disabled;
          run_first    <= seq_next;
          run_count    <= 32'd1;
        end
        if (!lose_disabled && table_full_count != '1) table_full_count <= table_full_count + 8'd1;
      end
    end
  end

  // HEAD AND SPARE
  // The RAM is read ahead from its own fetch pointer into a head and a spare register,
  // so a pop only selects between registers and the RAM read and its bank multiplexer
  // stay off the path from the sequencer. A fetch waits while both are full. A write
  // to the entry being fetched goes around the RAM. The registers are named kept_,
  // because Yosys otherwise moves them to the LUT RAM's read address and the RAM read
  // comes back in front of the sequencer (9.7 ns of routing into the record header on
  // slot seed 4 of a934717).
  logic        head_v, spare_v, fetch;
  logic [70:0] kept_order_head, kept_order_spare, fetch_data;

  assign fetch      = (order_fetch != order_wr || order_we_r) && !(head_v && spare_v);
  assign fetch_data = (order_fetch == order_wr) ? order_wdata_r : order_mem[order_fetch[ORDER_W-1:0]];

  always_ff @(posedge clk)
    if (rst) begin
      order_fetch <= '0;
      head_v      <= 1'b0;
      spare_v     <= 1'b0;
    end else begin
      if (fetch) order_fetch <= order_fetch + 1'b1;
      if (!head_v || line_ack.pop) begin
        head_v  <= spare_v || fetch;
        spare_v <= 1'b0;
      end else if (fetch) begin
        spare_v <= 1'b1;
      end
    end

  always_ff @(posedge clk)
    if (!head_v || line_ack.pop)
      kept_order_head <= spare_v ? kept_order_spare : fetch_data;
    else if (fetch)
      kept_order_spare <= fetch_data;

  always_comb begin
    line_event.order.valid    = head_v;
    line_event.order.is_run   = kept_order_head[70];
    line_event.order.disabled = kept_order_head[69];
    line_event.order.slot     = kept_order_head[68:64];
    line_event.order.first    = kept_order_head[63:32];
    line_event.order.count    = kept_order_head[31:0];
  end

  // WINDOW POINTERS
  // One pointer per element and page, held in eight lanes of three. Lane (g, j) serves page
  // g for elements j, j+4 and j+8 in turn, so the elements of chip k share cycle k. The state
  // of a pointer circulates in a ring of three registers: stage A tests the window bounds,
  // stage B decides the move and the writes from outside, stage C applies them. A pointer
  // caches the time of the pulse it names and of the next pulse of its page, so the next
  // pulse is tested on the sample the pointer advances.
  localparam int PTR_LANES = PAGES * CHIP_ELEMS;

  typedef struct packed {
    logic              cur_v;
    logic [SLOT_W-1:0] cur_slot;
    logic [EL_W-1:0]   cur_time;
    logic              cur_lo;          // line already opened
    logic [1:0]        nxt_st;
    logic [SLOT_W-1:0] nxt_slot;
    logic [EL_W-1:0]   nxt_time;
    logic              nxt_lo;
    logic              nxt_last;        // next pulse is the newest of its page
    logic              won;             // window of the named pulse has opened
    logic              fault;           // chip was out while it was open
    logic [23:0]       pos;
    logic              skp_v;           // SKIPPED waiting to be written
    logic [SLOT_W-1:0] skp_slot;
  } pointer_t;

  logic [2:0]        eng_lane;
  logic              e1_v, e1_skp, e2_v, e2_skp, e2_nv, e3_nv, e3_lo;
  logic [2:0]        e1_lane, e2_lane;
  logic [SLOT_W-1:0] e1_cur, e1_skps, e2_cur, e2_skps, e2_ns, e3_ns;
  logic [EL_W-1:0]   e3_time;
  logic [1:0]        alloc_hold;
  logic [1:0]        held_v;
  logic [1:0][SLOT_W-1:0] held_slot;

  // allocations of this cycle and of the two before
  function automatic logic alloc_hit(input logic [SLOT_W-1:0] slot);
    logic hit;
    hit = 1'b0;
    for (int k = 0; k < 2; k++) begin
      hit |= alloc_v[k] && alloc_slot[k] == slot;
      hit |= alloc_hold != '0 && held_v[k] && held_slot[k] == slot;
    end
    return hit;
  endfunction

  // LOCAL SAMPLE PHASE
  // The scheduler runs from its own copy of the sample phase, formed a cycle
  // ahead, because the timebase's register cannot reach every lane across the
  // die in one cycle. The copy differs only on the cycle the timebase locks,
  // before any beat.
  logic [1:0] phase, dup_phase_gate;

  always_ff @(posedge clk) dup_phase_gate <= (sample_phase == 2'd2) ? 2'd0 : sample_phase + 2'd1;

  assign phase = dup_phase_gate;

  pointer_t [PTR_LANES-1:0][2:0] ring;      // index 0 enters stage A, 1 stage B, 2 stage C
  pointer_t [PTR_LANES-1:0]      c_next;

  // element phase of stage A; stage C serves the element phase of the sample phase
  logic [1:0] phase_a;
  logic       c_active;

  assign phase_a = (phase == 2'd0) ? 2'd2 : phase - 2'd1;

  // stage C of a beat: phase 0 in stage 3, phase 1 in stage 4, phase 2 in stage 5
  always_ff @(posedge clk)
    if (rst) c_active <= 1'b0;
    else     c_active <= (phase == 2'd2 && stage[1]) || (phase == 2'd0 && stage[2])
                         || (phase == 2'd1 && stage[3]);

  // ELEMENT SCHEDULES
  // WIN_OPEN, WIN_CLOSE, WT_START and WT_STEP sit in LUT RAM beside the lane
  // that reads them: lane (g, j) holds elements j, j + 4 and j + 8 of page g
  // at addresses 0 to 2. A word is written a cycle after the shadow loader
  // gives it. Each lane reads the element of its stage A, which is also the
  // element stage P takes a cycle later, so the bounds pass a register first.
  logic [PAGES-1:0]                    sched_we;
  logic [PAGES-1:0][5:0]               sched_slot;      // 4 * element + word
  logic [PAGES-1:0][31:0]              dup_sched_data;  // one copy per page
  logic [PTR_LANES-1:0][1:0]           sched_addr;      // element of stage A, one copy per lane
  logic [PTR_LANES-1:0][23:0]          a_start, a_step;
  logic [PTR_LANES-1:0][ELAPSED_W-1:0] w_open, w_close;
  logic [PTR_LANES-1:0]                w_first;         // WIN_CLOSE ends the window, not LINE_SPAN

  always_ff @(posedge clk)
    for (int g = 0; g < PAGES; g++) begin
      sched_we[g]       <= sched_write && sched_page == g[0];
      sched_slot[g]     <= 6'(sched_index - 7'd4);
      dup_sched_data[g] <= sched_data;
    end

  for (genvar l = 0; l < PTR_LANES; l++) begin : g_lane
    localparam int G = l / CHIP_ELEMS;

    (* ram_style = "distributed" *) logic [ELAPSED_W-1:0] open_mem [4];
    (* ram_style = "distributed" *) logic [ELAPSED_W-1:0] close_mem [4];
    (* ram_style = "distributed" *) logic [23:0]          start_mem [4];
    (* ram_style = "distributed" *) logic [23:0]          step_mem [4];
    logic                 hit;
    logic [ELAPSED_W-1:0] close;

    initial
      for (int a = 0; a < 4; a++) begin
        open_mem[a]  = '0;
        close_mem[a] = '0;
        start_mem[a] = '0;
        step_mem[a]  = '0;
      end

    assign hit = sched_we[G] && sched_slot[G][3:2] == 2'(l % CHIP_ELEMS);

    always_ff @(posedge clk)
      if (hit)
        case (sched_slot[G][1:0])
          2'd0:    open_mem[sched_slot[G][5:4]]  <= dup_sched_data[G][ELAPSED_W-1:0];
          2'd1:    close_mem[sched_slot[G][5:4]] <= dup_sched_data[G][ELAPSED_W-1:0];
          2'd2:    start_mem[sched_slot[G][5:4]] <= dup_sched_data[G][23:0];
          default: step_mem[sched_slot[G][5:4]]  <= dup_sched_data[G][23:0];
        endcase

    assign close      = close_mem[sched_addr[l]];
    assign a_start[l] = start_mem[sched_addr[l]];
    assign a_step[l]  = step_mem[sched_addr[l]];

    // the element of stage A follows the sample phase by one cycle
    always_ff @(posedge clk) begin
      sched_addr[l] <= phase;
      w_open[l]     <= open_mem[sched_addr[l]];
      w_close[l]    <= close;
      w_first[l]    <= close < page_cfg[G].line_span;
    end
  end

  // WINDOW BOUNDS
  // A window test is the sign of by - T, where by = t - bound is formed for each lane in
  // stage P, the cycle before stage A, from bounds picked in the cycle before that.
  // The elapsed time t - T of a named pulse lies in [-2**20, 2**21) (checked below) and
  // every bound in [0, 2**20), so t - bound - T never leaves the signed EL_W range.

  // stage P serves the element phase of the sample phase, so its bounds are picked a cycle ahead
  logic [1:0]                          phase_next;
  logic [PTR_LANES-1:0][ELAPSED_W-1:0] p_open, p_end;
  logic [PTR_LANES-1:0]                p_enable, p_full;
  logic [PTR_LANES-1:0][EL_W-1:0]      open_by, end_by;
  wire  [EL_W-1:0]                     time_p = (phase == 2'd0) ? cond_in.time_[EL_W-1:0] : time_a;

  assign phase_next = (phase == 2'd2) ? 2'd0 : phase + 2'd1;

  always_ff @(posedge clk)
    for (int l = 0; l < PTR_LANES; l++) begin : bounds
      logic       g;
      logic [3:0] e;
      g = 1'(l / CHIP_ELEMS);
      e = 4'(CHIP_ELEMS * phase_next + l % CHIP_ELEMS);
      p_open[l]   <= w_open[l];
      p_end[l]    <= w_first[l] ? w_close[l] : page_cfg[g].line_span;
      p_enable[l] <= page_cfg[g].elem_enable[e];
      open_by[l]  <= time_p - EL_W'(p_open[l]);
      end_by[l]   <= time_p - EL_W'(p_end[l]);
      p_full[l]   <= p_enable[l] && p_open[l] < p_end[l];
    end

  function automatic logic reached(input logic [EL_W-1:0] by, input logic [EL_W-1:0] pulse_time);
    logic [EL_W-1:0] diff;
    diff = by - pulse_time;
    return !diff[EL_W-1];
  endfunction

  // stage A: window tests, weight step and pulse ages
  logic [PTR_LANES-1:0]              a_enable;
  logic [PTR_LANES-1:0]              leave, in_cur, in_nxt, exact_cur, exact_nxt;
  logic [PTR_LANES-1:0]              win_full, chip_ok;
  logic [PTR_LANES-1:0][23:0]        wt_start, pos_step;   // start, and position plus step
  logic [PTR_LANES-1:0][24:0]        pos_sum;

  always_comb
    for (int l = 0; l < PTR_LANES; l++) pos_sum[l] = {1'b0, ring[l][0].pos} + {1'b0, a_step[l]};
  logic [CHIP_ELEMS-1:0][3:0]        older_a;      // page 1 older, for each choice of cur or next

  // The ages are taken against head a cycle late. A release moves head by one at most every
  // other cycle, and its slot is named again only after a new pulse fills it and is
  // inserted three cycles later, so every named slot still lies within 31 after age_head.
  logic [SLOT_W-1:0]                 age_head;

  always_comb
    for (int l = 0; l < PTR_LANES; l++)
      a_enable[l] = page_cfg[l / CHIP_ELEMS].elem_enable[CHIP_ELEMS * phase_a + l % CHIP_ELEMS];

  always_ff @(posedge clk) begin
    for (int l = 0; l < PTR_LANES; l++) begin
      leave[l]     <= !ring[l][0].cur_v || reached(end_by[l], ring[l][0].cur_time);
      in_cur[l]    <= a_enable[l] && ring[l][0].cur_v && reached(open_by[l], ring[l][0].cur_time)
                      && !reached(end_by[l], ring[l][0].cur_time);
      in_nxt[l]    <= a_enable[l] && reached(open_by[l], ring[l][0].nxt_time)
                      && !reached(end_by[l], ring[l][0].nxt_time);
      exact_cur[l] <= open_by[l] == ring[l][0].cur_time;
      exact_nxt[l] <= open_by[l] == ring[l][0].nxt_time;
      win_full[l]  <= p_full[l];
      wt_start[l]  <= a_start[l];
      pos_step[l]  <= pos_sum[l][24] ? '1 : pos_sum[l][23:0];
      chip_ok[l]   <= beat_a.chip_ok[phase_a];
    end
    age_head <= head;
    // index bit 1 picks page 0's next pulse, bit 0 page 1's
    for (int j = 0; j < CHIP_ELEMS; j++)
      for (int k = 0; k < 4; k++) begin : age
        logic [SLOT_W-1:0] slot0, slot1;
        slot0 = k[1] ? ring[j][0].nxt_slot : ring[j][0].cur_slot;
        slot1 = k[0] ? ring[CHIP_ELEMS + j][0].nxt_slot : ring[CHIP_ELEMS + j][0].cur_slot;
        older_a[j][k] <= SLOT_W'(slot1 - age_head) < SLOT_W'(slot0 - age_head);
      end
  end

  // NEW PULSES
  logic [3:0]        ins_delay;                  // new pulse applied in the three cycles after one
  logic              ins_page, ins_last_v;
  logic [SLOT_W-1:0] ins_slot, ins_last_slot;
  logic [EL_W-1:0]   ins_time;
  logic              cap_page, cap_last_v;
  logic [SLOT_W-1:0] cap_slot, cap_last_slot;
  logic [EL_W-1:0]   cap_time;
  wire               ins_active = |ins_delay[3:1];
  logic [PAGES-1:0]  ins_soon;                   // a new pulse of the page reaches stage C next cycle
  logic              ins_last_v_soon;
  logic [SLOT_W-1:0] ins_last_slot_soon;

  // The pulse is applied to each pointer as it passes stage C in cycles 3 to 5 after the
  // trigger, after that stage's test, so every element first tests it on the next beat.
  always_ff @(posedge clk) begin
    if (rst) ins_delay <= '0;
    else     ins_delay <= {ins_delay[2:0], accept};
    if (accept) begin
      cap_page      <= trig_page;
      cap_slot      <= tail;
      cap_time      <= trig_time[EL_W-1:0];
      cap_last_v    <= last_v[trig_page];
      cap_last_slot <= last_slot[trig_page];
    end
    if (ins_delay[0]) begin
      ins_page      <= cap_page;
      ins_slot      <= cap_slot;
      ins_time      <= cap_time;
      ins_last_v    <= cap_last_v;
      ins_last_slot <= cap_last_slot;
    end
  end

  always_comb begin
    for (int g = 0; g < PAGES; g++)
      ins_soon[g] = !rst && ins_delay[2:0] != '0 && (ins_delay[0] ? cap_page : ins_page) == g[0];
    ins_last_v_soon    = ins_delay[0] ? cap_last_v : ins_last_v;
    ins_last_slot_soon = ins_delay[0] ? cap_last_slot : ins_last_slot;
  end

  // stage B: window decisions
  // The pointer does not change between stages B and C, so the decisions and the new
  // weight position are registered here and stage C only applies them.
  logic [PTR_LANES-1:0]              t_adv, t_gone, t_stall, t_open, t_late, t_fault, t_skip, t_won;
  logic [PTR_LANES-1:0]              t_request;            // open on a line without a buffer decision
  logic [PTR_LANES-1:0]              t_chip;               // open while the chip is out
  logic [PTR_LANES-1:0][SLOT_W-1:0]  t_slot;
  logic [PTR_LANES-1:0][EL_W-1:0]    t_time;
  logic [PTR_LANES-1:0][23:0]        t_pos;
  logic [CHIP_ELEMS-1:0]             t_older;              // page 1 holds the older pulse
  logic [PTR_LANES-1:0]              t_take, t_unlast;     // new pulse as next, next no longer newest
  logic [PTR_LANES-1:0]              t_refill, t_unskip;   // refill engine writes back
  logic [PTR_LANES-1:0]              dup_b_active;         // one copy per lane

  // stage B of a beat: phase 0 in stage 2, phase 1 in stage 3, phase 2 in stage 4
  always_ff @(posedge clk)
    for (int l = 0; l < PTR_LANES; l++)
      dup_b_active[l] <= !rst && ((phase == 2'd1 && stage[0]) || (phase == 2'd2 && stage[1])
                                  || (phase == 2'd0 && stage[2]));

  always_ff @(posedge clk)
    for (int l = 0; l < PTR_LANES; l++) begin : decide
      logic ended, adv, gone, skip, open_stay, open_adv, first_stay;
      logic last_cur, last_nxt, take;
      logic [SLOT_W-1:0] skip_slot;
      ended      = dup_b_active[l] && leave[l];
      adv        = ended && ring[l][1].nxt_st == NXT_VALID;
      open_stay  = dup_b_active[l] && in_cur[l];
      open_adv   = dup_b_active[l] && in_nxt[l];
      first_stay = open_stay && !ring[l][1].won;
      gone       = ended && ring[l][1].cur_v && ring[l][1].nxt_st == NXT_NONE;
      skip       = ring[l][1].cur_v && ended && ring[l][1].nxt_st != NXT_PEND && win_full[l] && !ring[l][1].won;
      t_adv[l]   <= adv;
      t_gone[l]  <= gone;
      t_stall[l] <= ended && ring[l][1].nxt_st == NXT_PEND;
      t_open[l]  <= adv ? open_adv : open_stay;
      t_won[l]   <= adv ? open_adv : (open_stay || ring[l][1].won);
      t_late[l]  <= adv ? open_adv && !exact_nxt[l] : first_stay && !exact_cur[l];
      t_fault[l] <= adv ? open_adv && !chip_ok[l] : ring[l][1].fault || (open_stay && !chip_ok[l]);
      t_chip[l]  <= (adv ? open_adv : open_stay) && !chip_ok[l];
      t_skip[l]  <= skip;
      t_slot[l]  <= adv ? ring[l][1].nxt_slot : ring[l][1].cur_slot;
      t_request[l] <= adv ? open_adv && !ring[l][1].nxt_lo : open_stay && !ring[l][1].cur_lo;
      t_time[l]  <= adv ? ring[l][1].nxt_time : ring[l][1].cur_time;
      if (adv)             t_pos[l] <= open_adv ? wt_start[l] : ring[l][1].pos;
      else if (first_stay) t_pos[l] <= wt_start[l];
      else if (open_stay)  t_pos[l] <= pos_step[l];
      else                 t_pos[l] <= ring[l][1].pos;

      // writes from outside, decided here on the state before the move
      last_cur   = ins_last_v_soon && ring[l][1].cur_slot == ins_last_slot_soon;
      last_nxt   = ins_last_v_soon && ring[l][1].nxt_slot == ins_last_slot_soon;
      if (adv)        take = last_nxt;
      else if (gone)  take = 1'b1;
      else            take = (!ring[l][1].cur_v && ring[l][1].nxt_st == NXT_NONE) || (ring[l][1].cur_v && last_cur);
      t_take[l]   <= ins_soon[l / CHIP_ELEMS] && take;
      t_unlast[l] <= ins_soon[l / CHIP_ELEMS] && !adv && ring[l][1].nxt_st == NXT_VALID && last_nxt;
      t_refill[l] <= !rst && e2_v && e2_lane == 3'(l) && ring[l][1].cur_v && ring[l][1].nxt_st == NXT_PEND
                     && ring[l][1].cur_slot == e2_cur;
      skip_slot   = skip ? ring[l][1].cur_slot : ring[l][1].skp_slot;
      t_unskip[l] <= !rst && e2_skp && e2_lane == 3'(l) && (skip || ring[l][1].skp_v) && skip_slot == e2_skps;
    end

  // the page ages travel with stage B and are picked in stage C from the advances
  logic [CHIP_ELEMS-1:0][3:0] older_b;

  always_ff @(posedge clk) older_b <= older_a;

  always_comb
    for (int j = 0; j < CHIP_ELEMS; j++)
      t_older[j] = older_b[j][{t_adv[j], t_adv[CHIP_ELEMS + j]}];

  // stage C: pointer moves
  pointer_t [PTR_LANES-1:0] t_next;

  always_comb
    for (int l = 0; l < PTR_LANES; l++) begin : move
      pointer_t p;
      p = ring[l][2];
      t_next[l] = p;
      if (t_adv[l]) begin
        t_next[l].cur_v    = 1'b1;
        t_next[l].cur_slot = p.nxt_slot;
        t_next[l].cur_time = p.nxt_time;
        t_next[l].cur_lo   = p.nxt_lo;
        t_next[l].nxt_st   = p.nxt_last ? NXT_NONE : NXT_PEND;
      end
      if (t_gone[l]) t_next[l].cur_v = 1'b0;
      t_next[l].won   = t_won[l];
      t_next[l].fault = t_fault[l];
      t_next[l].pos   = t_pos[l];
      if (t_skip[l]) begin
        t_next[l].skp_v    = 1'b1;
        t_next[l].skp_slot = p.cur_slot;
      end
    end

  // events per element and page
  // Stage C results shift through three registers per lane, so after phase 2 position 2-k
  // holds element 4k+j of lane j.
  typedef struct packed {
    logic              cand;            // open and not cut off by a chip fault
    logic              req;             // open on a line without a buffer decision
    logic              late;
    logic              ovl;
    logic              chip;
    logic              page;            // page of the pulse that gets the sample (page 0 lanes)
    logic [SLOT_W-1:0] slot;
    logic [23:0]       pos;
  } event_t;

  event_t [PTR_LANES-1:0][2:0] ev_shift;

  always_ff @(posedge clk)
    if (c_active)
      for (int l = 0; l < PTR_LANES; l++) begin
        logic both;
        both = t_open[l % CHIP_ELEMS] && t_open[CHIP_ELEMS + l % CHIP_ELEMS];
        ev_shift[l][2:1]    <= ev_shift[l][1:0];
        ev_shift[l][0].cand <= t_open[l] && !t_fault[l];
        ev_shift[l][0].req  <= t_request[l];
        ev_shift[l][0].late <= t_late[l];
        ev_shift[l][0].chip <= t_chip[l];
        ev_shift[l][0].ovl  <= both && (l < CHIP_ELEMS) == t_older[l % CHIP_ELEMS];
        ev_shift[l][0].page <= both ? t_older[l % CHIP_ELEMS] : t_open[CHIP_ELEMS + l % CHIP_ELEMS];
        ev_shift[l][0].slot <= t_slot[l];
        ev_shift[l][0].pos  <= t_pos[l];
      end

  logic [PAGES-1:0][ELEMENTS-1:0]              ev_cand, ev_req, ev_late, ev_ovl, ev_chip;
  logic [PAGES-1:0][ELEMENTS-1:0][SLOT_W-1:0]  ev_slot;
  logic [PAGES-1:0][ELEMENTS-1:0][23:0]        ev_pos;
  logic [ELEMENTS-1:0]                         ev_page;

  always_comb
    for (int l = 0; l < PTR_LANES; l++)
      for (int k = 0; k < 3; k++) begin
        ev_cand[l / CHIP_ELEMS][CHIP_ELEMS * k + l % CHIP_ELEMS] = ev_shift[l][2 - k].cand;
        ev_req [l / CHIP_ELEMS][CHIP_ELEMS * k + l % CHIP_ELEMS] = ev_shift[l][2 - k].req;
        ev_late[l / CHIP_ELEMS][CHIP_ELEMS * k + l % CHIP_ELEMS] = ev_shift[l][2 - k].late;
        ev_ovl [l / CHIP_ELEMS][CHIP_ELEMS * k + l % CHIP_ELEMS] = ev_shift[l][2 - k].ovl;
        ev_chip[l / CHIP_ELEMS][CHIP_ELEMS * k + l % CHIP_ELEMS] = ev_shift[l][2 - k].chip;
        ev_slot[l / CHIP_ELEMS][CHIP_ELEMS * k + l % CHIP_ELEMS] = ev_shift[l][2 - k].slot;
        ev_pos [l / CHIP_ELEMS][CHIP_ELEMS * k + l % CHIP_ELEMS] = ev_shift[l][2 - k].pos;
        if (l < CHIP_ELEMS) ev_page[CHIP_ELEMS * k + l] = ev_shift[l][2 - k].page;
      end

  // stage C: the move, then new pulses, refills and allocations
  always_comb
    for (int l = 0; l < PTR_LANES; l++) begin : apply
      pointer_t p;
      logic cur_hit, nxt_hit;
      p       = t_next[l];
      cur_hit = alloc_hit(ring[l][2].cur_slot);
      nxt_hit = alloc_hit(ring[l][2].nxt_slot);
      if (t_refill[l]) begin
        p.nxt_st   = e3_nv ? NXT_VALID : NXT_NONE;
        p.nxt_slot = e3_ns;
        p.nxt_time = e3_time;
        p.nxt_lo   = e3_lo || alloc_hit(e3_ns);
        p.nxt_last = 1'b0;
      end
      if (t_unskip[l]) p.skp_v = 1'b0;
      if (t_adv[l] ? nxt_hit : cur_hit) p.cur_lo = 1'b1;
      if (nxt_hit && !t_refill[l]) p.nxt_lo = 1'b1;
      // a pointer without a pulse takes the new one as its next and advances on its test
      if (t_take[l]) begin
        p.nxt_st   = NXT_VALID;
        p.nxt_slot = ins_slot;
        p.nxt_time = ins_time;
        p.nxt_lo   = 1'b0;
        p.nxt_last = 1'b1;
      end else if (t_unlast[l])
        p.nxt_last = 1'b0;
      c_next[l] = p;
    end

  always_ff @(posedge clk)
    if (rst) ring <= '0;
    else
      for (int l = 0; l < PTR_LANES; l++) begin
        ring[l][0] <= c_next[l];
        ring[l][1] <= ring[l][0];
        ring[l][2] <= ring[l][1];
      end

  // NEXT-PULSE REFILL
  // After an advance the pointer needs the pulse after its new one. One lane a cycle is
  // read at stage C and written back three cycles later, when the same pointer is there
  // again, so all 24 pointers are served in 8 samples, inside the minimum pulse interval.
  // SKIPPED goes into the table on the same visit.
  always_ff @(posedge clk)
    if (rst) alloc_hold <= '0;
    else if (st8) begin
      alloc_hold <= 2'd2;
      held_v     <= alloc_v;
      held_slot  <= alloc_slot;
    end else if (alloc_hold != '0) alloc_hold <= alloc_hold - 2'd1;

  always_comb begin
    engine_skip_write = e1_skp;
    engine_skip_slot  = e1_skps;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      eng_lane <= '0;
      e1_v <= 1'b0; e1_skp <= 1'b0;
      e2_v <= 1'b0; e2_skp <= 1'b0;
    end else begin
      eng_lane <= eng_lane + 3'd1;
      e1_lane <= eng_lane;
      e1_v    <= ring[eng_lane][2].cur_v && ring[eng_lane][2].nxt_st == NXT_PEND;
      e1_cur  <= ring[eng_lane][2].cur_slot;
      e1_skp  <= ring[eng_lane][2].skp_v;
      e1_skps <= ring[eng_lane][2].skp_slot;

      e2_lane <= e1_lane;
      e2_v    <= e1_v;
      e2_skp  <= e1_skp;
      e2_skps <= e1_skps;
      e2_cur  <= e1_cur;
      e2_nv   <= next_v[e1_cur];
      e2_ns   <= next_slot[e1_cur];

      e3_nv   <= e2_nv;
      e3_ns   <= e2_ns;
      e3_time <= slot_mem[e2_ns][32 +: EL_W];
      e3_lo   <= opened[e2_ns] || alloc_hit(e2_ns);
    end
  end

  // LINE BUFFERS
  // Each buffer counts the elapsed time of its line from the sample that opened it, so
  // buf_el holds the elapsed time of the sample in stages 9 to 11.
  logic [BUFFERS-1:0][1:0]        buf_state;
  logic [BUFFERS-1:0]             buf_accum;       // buf_state is BUF_ACCUM
  logic [BUFFERS-1:0][SLOT_W-1:0] buf_slot;
  logic [BUFFERS-1:0][EL_W-1:0]   buf_lstart, buf_last;   // LINE_START and LINE_SPAN - 1 of the line's page
  logic [BUFFERS-1:0][ADDR_W:0]   buf_samples;
  logic [BUFFERS-1:0][EL_W-1:0]   buf_el;
  logic [BUFFERS-1:0][1:0]        buf_settle;
  logic [PAGES-1:0][EL_W-1:0]     span_less1;
  logic [BUFFERS-1:0]             buf_free;
  logic [BUFFERS-1:0]             completing;      // line reaches LINE_SPAN, stage 7

  always_comb
    for (int b = 0; b < BUFFERS; b++) buf_free[b] = buf_state[b] == BUF_FREE;

  always_ff @(posedge clk)
    for (int g = 0; g < PAGES; g++) span_less1[g] <= cfg_span[g] - 1'b1;

  // allocation request per page
  logic [PAGES-1:0]              sel_v;
  logic [PAGES-1:0][SLOT_W-1:0]  sel_slot;
  logic [PAGES-1:0][EL_W-1:0]    sel_el;
  logic [PAGES-1:0]              sel_opened;
  logic                          sel_swap;                 // page 1 holds the older line

  // The first request of each page is gathered phase by phase in stage C, element order
  // being phase order, and taken over in stage 6.
  logic [PAGES-1:0]              acc_v;
  logic [PAGES-1:0][SLOT_W-1:0]  acc_slot;
  logic [PAGES-1:0][EL_W-1:0]    acc_time;

  always_ff @(posedge clk)
    if (c_active)
      for (int g = 0; g < PAGES; g++) begin : first_request
        logic              found;
        logic [SLOT_W-1:0] slot;
        logic [EL_W-1:0]   pulse_time;
        found      = 1'b0;
        slot       = '0;
        pulse_time = '0;
        for (int j = CHIP_ELEMS - 1; j >= 0; j--)
          if (t_request[g * CHIP_ELEMS + j]) begin
            found      = 1'b1;
            slot       = t_slot[g * CHIP_ELEMS + j];
            pulse_time = t_time[g * CHIP_ELEMS + j];
          end
        if (phase == 2'd0 || !acc_v[g]) begin
          acc_v[g]    <= found;
          acc_slot[g] <= slot;
          acc_time[g] <= pulse_time;
        end
      end

  // beat_b holds the beat in stage 6. Between stages 6 and 7 opened[] takes no write for
  // a slot that a pointer names, and head moves past no such slot, so the ages hold.
  always_ff @(posedge clk)
    if (st6) begin
      for (int g = 0; g < PAGES; g++) begin
        sel_v[g]      <= acc_v[g];
        sel_slot[g]   <= acc_slot[g];
        sel_el[g]     <= beat_b.time_[EL_W-1:0] - acc_time[g];
        sel_opened[g] <= opened[acc_slot[g]];
      end
      sel_swap <= acc_v[0] && acc_v[1] && SLOT_W'(acc_slot[1] - head) < SLOT_W'(acc_slot[0] - head);
    end

  // ALLOCATION
  // Stage 7 takes the older line first, and the free buffers and the room for accumulating
  // lines after that stage's completions. A buffer freed in stage 8 waits for the next
  // sample, which is safe because only an allocation takes a buffer. The decision is
  // registered in stage 7 and the alloc_ registers hold it in stage 8 only.
  // A request may be stale by a sample or two, because pointers learn of an allocation as
  // they pass stage C, so a line that is already open is dropped here.
  logic [1:0][EL_W-1:0] cand_el;
  logic [1:0]           cand_page;

  always_ff @(posedge clk)
    if (rst || !st7) begin
      alloc_v  <= '0;
      alloc_ok <= '0;
    end else begin : allocate
      logic [1:0] want;
      logic [2:0] accumulating, free_count;
      logic [1:0] first, second;
      logic       room_one, room_two, first_ok;
      accumulating = '0;
      free_count   = '0;
      first        = '0;
      second       = '0;
      for (int b = 0; b < BUFFERS; b++) begin
        accumulating += 3'(buf_accum[b] && !completing[b]);
        free_count   += 3'(buf_free[b]);
      end
      for (int b = BUFFERS - 1; b >= 0; b--)
        if (buf_free[b]) begin
          second = first;
          first  = 2'(b);
        end
      for (int k = 0; k < 2; k++) begin
        logic g;
        g = sel_swap ? !k[0] : k[0];
        want[k]       = g ? sel_v[1] && !sel_opened[1] : sel_v[0] && !sel_opened[0];
        cand_page[k]  <= g;
        cand_el[k]    <= g ? sel_el[1] : sel_el[0];
        alloc_slot[k] <= g ? sel_slot[1] : sel_slot[0];
      end
      room_one     = free_count >= 3'd1 && accumulating < 3'(MAX_ACCUM);
      room_two     = free_count >= 3'd2 && accumulating < 3'(MAX_ACCUM - 1);
      first_ok     = want[0] && room_one;
      alloc_v      <= want;
      alloc_ok[0]  <= first_ok;
      alloc_ok[1]  <= want[1] && (first_ok ? room_two : room_one);
      alloc_buf[0] <= first;
      alloc_buf[1] <= first_ok ? second : first;
    end

  logic [BUFFERS-1:0] alloc_new;          // buffer allocated in the cycle before

  always_ff @(posedge clk) begin
    for (int b = 0; b < BUFFERS; b++)
      alloc_new[b] <= !rst && ((alloc_ok[0] && alloc_buf[0] == 2'(b)) || (alloc_ok[1] && alloc_buf[1] == 2'(b)));
  end

  logic [1:0] lost_now;
  assign lost_now = 2'(alloc_v[0] && !alloc_ok[0]) + 2'(alloc_v[1] && !alloc_ok[1]);

  always_ff @(posedge clk)
    if (rst) no_buffer_count <= '0;
    else if (9'(no_buffer_count) + 9'(lost_now) > 9'hFF) no_buffer_count <= '1;
    else no_buffer_count <= no_buffer_count + 8'(lost_now);

  // buf_el holds the previous sample's elapsed time in stages 6 and 7
  logic [BUFFERS-1:0] span_reached;

  always_ff @(posedge clk)
    if (st6)
      for (int b = 0; b < BUFFERS; b++)
        span_reached[b] <= $signed(buf_el[b]) >= $signed(buf_last[b]);

  always_comb
    for (int b = 0; b < BUFFERS; b++)
      completing[b] = st7 && buf_state[b] == BUF_ACCUM && span_reached[b];

  // buffer state
  always_ff @(posedge clk)
    if (rst) begin
      for (int b = 0; b < BUFFERS; b++) begin
        buf_state[b]  <= BUF_DRAIN;            // cleared once before first use
        buf_accum[b]  <= 1'b0;
        buf_settle[b] <= '0;
      end
    end else
      for (int b = 0; b < BUFFERS; b++) begin : buffer
        logic [1:0] state;
        state = buf_state[b];
        if (completing[b]) begin
          state         = BUF_COMPLETE;
          buf_settle[b] <= 2'(SETTLE);
        end
        if (st7 && buf_state[b] == BUF_COMPLETE && buf_settle[b] != '0)
          buf_settle[b] <= buf_settle[b] - 2'd1;
        if (st8) buf_el[b] <= buf_el[b] + 1'b1;
        for (int k = 0; k < 2; k++)
          if (alloc_ok[k] && alloc_buf[k] == 2'(b)) begin
            state          = BUF_ACCUM;
            buf_slot[b]    <= alloc_slot[k];
            buf_lstart[b]  <= cfg_lstart[cand_page[k]];
            buf_last[b]    <= span_less1[cand_page[k]];
            buf_samples[b] <= cfg_samples[cand_page[k]];
            buf_el[b]      <= cand_el[k];
          end
        if (line_ack.drain_start && line_ack.drain_buffer == 2'(b) && buf_state[b] == BUF_COMPLETE)
          state = BUF_DRAIN;
        if (buffer_cleared[b] && buf_state[b] == BUF_DRAIN)
          state = BUF_FREE;
        buf_state[b] <= state;
        buf_accum[b] <= state == BUF_ACCUM;
      end

  always_comb
    for (int b = 0; b < BUFFERS; b++) buffer_states[2*b +: 2] = buf_state[b];

  // events kept for stages 7 to 9, since stage C overwrites them from stage 6 on
  logic [ELEMENTS-1:0]                         x_cand, x_page;
  logic [ELEMENTS-1:0][SLOT_W-1:0]             x_slot;
  logic [ELEMENTS-1:0][23:0]                   x_pos;
  logic [PAGES-1:0][ELEMENTS-1:0]              x_late, x_ovl, x_chip;
  logic [PAGES-1:0][ELEMENTS-1:0][SLOT_W-1:0]  x_pslot;

  always_ff @(posedge clk)
    if (st6) begin
      for (int e = 0; e < ELEMENTS; e++) begin
        x_cand[e] <= ev_page[e] ? ev_cand[1][e] : ev_cand[0][e];
        x_page[e] <= ev_page[e];
        x_slot[e] <= ev_page[e] ? ev_slot[1][e] : ev_slot[0][e];
        x_pos[e]  <= ev_page[e] ? ev_pos[1][e] : ev_pos[0][e];
      end
      x_late  <= ev_late;
      x_ovl   <= ev_ovl;
      x_chip  <= ev_chip;
      x_pslot <= ev_slot;
    end

  // CONDITIONING CHANGE
  // The pulse carries the sample time at which new coefficients act. Lines accumulating
  // when the stream reaches that time are flagged, and any between two quick changes too.
  logic              change_v;
  logic [TIME_W-1:0] change_first, change_last;
  logic              change_hit, change_done;

  always_comb begin
    change_hit  = st9 && change_v && $signed(beat_c.time_ - change_first) >= 0;
    change_done = change_hit && $signed(beat_c.time_ - change_last) >= 0;
  end

  always_ff @(posedge clk)
    if (rst) change_v <= 1'b0;
    else if (cond_changed) begin
      if (!change_v || change_done) change_first <= sample_time;
      change_last <= sample_time;
      change_v    <= 1'b1;
    end else if (change_done) change_v <= 1'b0;

  // LINE MATCH, stage 9
  logic [BUFFERS-1:0]             m5_active;
  logic [BUFFERS-1:0][EL_W-1:0]   m5_addr;
  logic [ELEMENTS-1:0][1:0]       m5_buf;
  logic [ELEMENTS-1:0]            m5_page;
  logic [ELEMENTS-1:0][23:0]      m5_pos;
  logic [BUFFERS-1:0]             m5_late, m5_ovl, m5_cond;
  logic [BUFFERS-1:0][CHIPS-1:0]  m5_chip;
  logic [PAGES-1:0][ELEMENTS-1:0][BUFFERS-1:0] m5_match;
  logic [BUFFERS-1:0][ELEMENTS-1:0]            m5_on;     // candidate elements per buffer
  logic [PAGES-1:0][ELEMENTS-1:0] m5_x_late, m5_x_ovl, m5_x_chip;

  always_ff @(posedge clk)
    if (st9) begin
      for (int b = 0; b < BUFFERS; b++) begin
        m5_active[b] <= buf_accum[b];
        m5_addr[b]   <= buf_el[b] - buf_lstart[b];
        m5_cond[b]   <= change_hit && buf_accum[b];
      end
      for (int e = 0; e < ELEMENTS; e++) begin : match
        logic [BUFFERS-1:0] hit;
        logic [1:0]         buffer;
        buffer = '0;
        for (int b = 0; b < BUFFERS; b++) begin
          hit[b] = buf_accum[b] && buf_slot[b] == x_slot[e];
          if (hit[b]) buffer = 2'(b);
          m5_on[b][e] <= x_cand[e] && hit[b];
        end
        m5_buf[e]  <= buffer;
        m5_page[e] <= x_page[e];
        m5_pos[e]  <= x_pos[e];
      end
      for (int g = 0; g < PAGES; g++)
        for (int e = 0; e < ELEMENTS; e++)
          for (int b = 0; b < BUFFERS; b++)
            m5_match[g][e][b] <= buf_accum[b] && buf_slot[b] == x_pslot[g][e];
      m5_x_late <= x_late;
      m5_x_ovl  <= x_ovl;
      m5_x_chip <= x_chip;
    end

  // line flags, stage 10
  always_ff @(posedge clk)
    if (st10)
      for (int b = 0; b < BUFFERS; b++) begin : flags
        logic late, ovl;
        logic [CHIPS-1:0] chip;
        late = 1'b0;
        ovl  = 1'b0;
        chip = '0;
        for (int g = 0; g < PAGES; g++)
          for (int e = 0; e < ELEMENTS; e++)
            if (m5_match[g][e][b]) begin
              late |= m5_x_late[g][e];
              ovl  |= m5_x_ovl[g][e];
              chip[e / CHIP_ELEMS] |= m5_x_chip[g][e];
            end
        m5_late[b] <= late;
        m5_ovl[b]  <= ovl;
        m5_chip[b] <= chip;
      end

  // TAKE, stage 11, out on sample phase 0
  logic [BUFFERS-1:0] m6_in_range, m6_before, m6_beyond;
  logic [BUFFERS-1:0][3:0] m6_count;
  logic [ELEMENTS-1:0] m6_take;

  // address range, stage 10
  always_ff @(posedge clk)
    if (st10)
      for (int b = 0; b < BUFFERS; b++) begin : range_test
        m6_before[b]   <= m5_addr[b][EL_W-1];
        m6_beyond[b]   <= !m5_addr[b][EL_W-1] && m5_addr[b] >= EL_W'(buf_samples[b]);
        m6_in_range[b] <= m5_active[b] && !m5_addr[b][EL_W-1] && m5_addr[b] < EL_W'(buf_samples[b]);
        m6_count[b]    <= 4'($countones(m5_on[b]));
      end

  always_comb
    for (int e = 0; e < ELEMENTS; e++) begin
      m6_take[e] = 1'b0;
      for (int b = 0; b < BUFFERS; b++) m6_take[e] |= m5_on[b][e] && m6_in_range[b];
    end

  always_ff @(posedge clk)
    if (rst) gate.valid <= 1'b0;
    else     gate.valid <= st11;

  always_ff @(posedge clk)
    if (st11) begin
      gate.time_ <= beat_d.time_;
      for (int e = 0; e < ELEMENTS; e++) begin
        gate.elem[e].take   <= m6_take[e];
        gate.elem[e].buffer <= m5_buf[e];
        gate.elem[e].page   <= m5_page[e];
        gate.elem[e].pos    <= m5_pos[e];
      end
      for (int b = 0; b < BUFFERS; b++) begin
        gate.buffer[b].active   <= m5_active[b];
        gate.buffer[b].in_range <= m6_in_range[b];
        gate.buffer[b].addr     <= m5_addr[b][ADDR_W-1:0];
      end
    end

  // LINE STATISTICS, stage 12
  logic [BUFFERS-1:0][3:0] s7_before;
  logic [BUFFERS-1:0][3:0] s7_beyond;
  logic [BUFFERS-1:0][ELEMENTS-1:0] s7_take;
  logic [BUFFERS-1:0]  s7_late, s7_ovl, s7_cond;
  logic [BUFFERS-1:0][CHIPS-1:0] s7_chip;

  always_ff @(posedge clk)
    if (rst) begin
      s7_take <= '0;
      s7_before <= '0;
      s7_beyond <= '0;
      s7_late <= '0; s7_ovl <= '0; s7_cond <= '0; s7_chip <= '0;
    end else if (st11) begin
      for (int b = 0; b < BUFFERS; b++) begin
        s7_before[b] <= m6_before[b] ? m6_count[b] : 4'd0;
        s7_beyond[b] <= m6_beyond[b] ? m6_count[b] : 4'd0;
        s7_take[b]   <= m6_in_range[b] ? m5_on[b] : '0;
      end
      s7_late <= m5_late;
      s7_ovl  <= m5_ovl;
      s7_cond <= m5_cond;
      s7_chip <= m5_chip;
    end else begin
      s7_take <= '0;
      s7_before <= '0;
      s7_beyond <= '0;
      s7_late <= '0; s7_ovl <= '0; s7_cond <= '0; s7_chip <= '0;
    end

  // per-line records and chip release
  logic [BUFFERS-1:0][CHIPS-1:0] l_chip;
  logic [BUFFERS-1:0] l_cond;
  logic [BUFFERS-1:0] l_late;
  logic [BUFFERS-1:0] l_ovl;
  logic [BUFFERS-1:0][ELEMENTS-1:0] l_contrib;
  logic [BUFFERS-1:0][15:0] l_before;
  logic [BUFFERS-1:0][15:0] l_beyond;
  logic [BUFFERS-1:0][CHIPS-1:0] l_wait_old;        // fed before the running measurement started
  logic [BUFFERS-1:0][CHIPS-1:0] l_wait_new;        // fed after it started
  logic [2:0]          m_start, m_done, m_slip;
  logic [CHIPS-1:0]    chip_out;

  always_ff @(posedge clk) begin
    m_start  <= rst ? '0 : meas_start;
    m_done   <= rst ? '0 : meas_done;
    m_slip   <= rst ? '0 : meas_slip;
    chip_out <= (st1 && !rst) ? ~beat_a.chip_ok : '0;
  end

  function automatic logic [15:0] sat_add16(input logic [15:0] a, input logic [3:0] b);
    logic [16:0] s;
    s = {1'b0, a} + 17'(b);
    return s[16] ? 16'hFFFF : s[15:0];
  endfunction

  always_ff @(posedge clk)
    for (int b = 0; b < BUFFERS; b++) begin
      if (rst) begin
        l_chip[b]     <= '0;
        l_cond[b]     <= 1'b0;
        l_late[b]     <= 1'b0;
        l_ovl[b]      <= 1'b0;
        l_contrib[b]  <= '0;
        l_before[b]   <= '0;
        l_beyond[b]   <= '0;
        l_wait_old[b] <= '0;
        l_wait_new[b] <= '0;
      end else if (alloc_new[b]) begin
        l_chip[b]    <= '0;
        l_cond[b]    <= 1'b0;
        l_late[b]    <= 1'b0;
        l_ovl[b]     <= 1'b0;
        l_contrib[b] <= '0;
        l_before[b]  <= '0;
        l_beyond[b]  <= '0;
        l_wait_old[b] <= '0;
        l_wait_new[b] <= '0;
      end else begin
        l_cond[b]    <= l_cond[b] | s7_cond[b];
        l_late[b]    <= l_late[b] | s7_late[b];
        l_ovl[b]     <= l_ovl[b] | s7_ovl[b];
        l_contrib[b] <= l_contrib[b] | s7_take[b];
        l_before[b]  <= sat_add16(l_before[b], s7_before[b]);
        l_beyond[b]  <= sat_add16(l_beyond[b], s7_beyond[b]);
        for (int c = 0; c < CHIPS; c++) begin : chip_state
          logic fed, wait_old, wait_new, slip_hit, drop_hit;
          fed      = |s7_take[b][c*CHIP_ELEMS +: CHIP_ELEMS];
          wait_old = l_wait_old[b][c];
          wait_new = l_wait_new[b][c];
          slip_hit = m_done[c] && m_slip[c] && (wait_old || wait_new || fed);
          // a clean result covers the feeds from before its own start
          if (m_done[c] && !m_slip[c]) wait_old = 1'b0;
          if (m_start[c]) begin
            wait_old = wait_old | wait_new;
            wait_new = 1'b0;
          end
          if (fed) wait_new = 1'b1;
          // A chip that drops out is realigned, so no later measurement can vouch for what
          // it fed before. The line is flagged for that chip and waits no longer for it.
          drop_hit = chip_out[c] && (wait_old || wait_new);
          if (chip_out[c]) begin
            wait_old = 1'b0;
            wait_new = 1'b0;
          end
          l_wait_old[b][c] <= wait_old;
          l_wait_new[b][c] <= wait_new;
          l_chip[b][c]     <= l_chip[b][c] | s7_chip[b][c] | slip_hit | drop_hit;
        end
      end
    end

  always_comb
    for (int b = 0; b < BUFFERS; b++) begin
      line_event.buffer[b].drainable      = buf_state[b] == BUF_COMPLETE && buf_settle[b] == '0
                                            && l_wait_old[b] == '0 && l_wait_new[b] == '0;
      line_event.buffer[b].chip           = l_chip[b];
      line_event.buffer[b].cond_change    = l_cond[b];
      line_event.buffer[b].late_open      = l_late[b];
      line_event.buffer[b].overlap        = l_ovl[b];
      line_event.buffer[b].contributed    = l_contrib[b];
      line_event.buffer[b].dropped_before = l_before[b];
      line_event.buffer[b].dropped_beyond = l_beyond[b];
    end

  // PULSE QUERY
  // Four register stages: the slot, the table and one partial answer per lane, the elapsed
  // time and the span, the result.
  logic [SLOT_W-1:0]        q_slot;
  logic [63:0]              q_mem;
  logic [5:0]               q_delay;
  logic                     q_page, q_pending, q_left;
  logic [PTR_LANES-1:0]     q_named;
  logic [PTR_LANES-1:0][SLOT_W-1:0] dup_query_slot;     // one copy per lane
  el_t                      q_el, q_span;

  // An element has left a pulse once no pointer names it, holds it as its next pulse, is
  // about to receive it, or still has to write its SKIPPED flag.
  always_ff @(posedge clk) begin
    q_slot    <= line_ack.query_slot;
    q_mem     <= slot_mem[q_slot];
    q_delay   <= delay_mem[q_slot];
    q_page    <= slot_page[q_slot];
    q_pending <= (accept && tail == q_slot) || (ins_delay[0] && cap_slot == q_slot)
                 || (ins_active && ins_slot == q_slot);
    for (int l = 0; l < PTR_LANES; l++) begin : named
      logic hit;
      hit = 1'b0;
      for (int k = 0; k < 3; k++)
        hit |= (ring[l][k].cur_v && ring[l][k].cur_slot == dup_query_slot[l])
               || (ring[l][k].nxt_st == NXT_VALID && ring[l][k].nxt_slot == dup_query_slot[l])
               || (ring[l][k].skp_v && ring[l][k].skp_slot == dup_query_slot[l]);
      dup_query_slot[l] <= line_ack.query_slot;
      q_named[l]        <= hit;
    end
    q_el   <= el_t'(time_done - q_mem[32 +: EL_W]);
    q_span <= q_page ? cfg_span[1] : cfg_span[0];
    q_left <= !q_pending && q_named == '0;

    line_event.pulse.time_      <= q_mem[63:32];
    line_event.pulse.seq        <= q_mem[31:0];
    line_event.pulse.trig_delay <= q_delay;
    line_event.pulse.page       <= q_page;
    line_event.pulse.opened     <= opened[q_slot];
    line_event.pulse.lost       <= lost[q_slot];
    line_event.pulse.buffer     <= buf_of[q_slot];
    line_event.pulse.skipped    <= skipped[q_slot];
    line_event.pulse.ready      <= q_left && q_el >= q_span;
    line_event.pulse.samples    <= q_page ? cfg_samples[1] : cfg_samples[0];
    line_event.pulse.line_start <= q_page ? page_cfg[1].line_start : page_cfg[0].line_start;
  end

`ifndef SYNTHESIS
  // CHECKS
  // stage A of a beat: phase 0 in stage 1, phase 1 in stage 2, phase 2 in stage 3
  wire a_active = (sample_phase == 2'd1 && stage[0]) || (sample_phase == 2'd2 && stage[1])
                  || (sample_phase == 2'd0 && stage[2]);

  function automatic logic elapsed_ok(input logic [31:0] pulse_time);
    logic signed [31:0] elapsed;
    elapsed = $signed(beat_a.time_ - pulse_time);
    return elapsed >= -(2**20) && elapsed < 2**21;
  endfunction

  always_ff @(posedge clk)
    if (!rst) begin
      assert (!cond_in.valid || sample_phase == 2'd0)
        else $error("gate_sched: beat off sample phase 0");
      assert (!cond_in.valid || phase == sample_phase)
        else $error("gate_sched: local sample phase %0d against %0d", phase, sample_phase);
      assert (!numbered || st1)
        else $error("gate_sched: trigger off the beat cycle");
      // the pulse is first tested on the beat after the trigger
      if (accept)
        assert ($signed(beat_a.time_ - trig_time) < 0)
          else $warning("gate_sched: trigger %0d entered after its own sample", trig_time);
      if (c_active)
        for (int l = 0; l < PTR_LANES; l++) begin
          assert (!t_stall[l])
            else $error("gate_sched: pointer of lane %0d ended before its refill", l);
          assert (!(t_skip[l] && ring[l][2].skp_v))
            else $error("gate_sched: SKIPPED of lane %0d overwritten", l);
        end
      if (order_we_r)
        assert (order_wr != {!order_rd[ORDER_W], order_rd[ORDER_W-1:0]})
          else $error("gate_sched: order queue overflow");
      for (int g = 0; g < PAGES; g++)
        assert (page_in_use[g] == (page_count[g] != '0))
          else $error("gate_sched: page %0d in use flag out of step", g);
      assert (head_v == (order_rd != order_wr))
        else $error("gate_sched: order queue head out of step");
      if (lose && !lose_disabled && run_v)
        assert (!run_disabled) else $error("gate_sched: run closed while the pulse table is full");
      // window tests assume every named pulse inside the signed EL_W range
      if (a_active)
        for (int l = 0; l < PTR_LANES; l++) begin
          if (ring[l][0].cur_v)
            assert (elapsed_ok(slot_mem[ring[l][0].cur_slot][63:32]))
              else $error("gate_sched: lane %0d names a pulse out of elapsed range", l);
          if (ring[l][0].nxt_st == NXT_VALID)
            assert (elapsed_ok(slot_mem[ring[l][0].nxt_slot][63:32]))
              else $error("gate_sched: lane %0d holds a next pulse out of elapsed range", l);
        end
    end

  // Every live requester of one page names the same line, else a line would open late.
  always_ff @(posedge clk)
    if (!rst && st6)
      for (int g = 0; g < PAGES; g++)
        for (int e = 0; e < ELEMENTS; e++)
          for (int f = 0; f < ELEMENTS; f++)
            assert (!(ev_req[g][e] && ev_req[g][f] && !opened[ev_slot[g][e]] && !opened[ev_slot[g][f]]
                      && ev_slot[g][e] != ev_slot[g][f]))
              else $error("gate_sched: two lines of page %0d open on one sample", g);
`endif

endmodule
