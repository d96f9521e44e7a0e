// Releases the three sample FIFOs so that every chip's sample n leaves at sample time n + D.
module chip_aligner import sar_pkg::*; #(
  parameter int          D            = 24,          // samples from conversion to the beat
  parameter int          MEAS_SLOT    = 16,          // sample_time[9:0] at which a measurement starts
  parameter int          MEAS_TIMEOUT = 127,         // proc_clk cycles allowed for a result
  parameter logic [15:0] PHASE_ORIGIN = 16'h00F7     // 1/256 sample, see below
) (
  input  logic                   clk,
  input  logic                   rst,
  // timebase
  input  logic                   locked,
  input  logic [1:0]             sample_phase,
  input  logic [31:0]            sample_time,
  // configuration
  input  logic                   cfg_valid,
  input  logic [5:0]             adc_latency,
  input  logic [7:0]             align_anchor,
  input  logic                   anchor_auto,
  output logic                   learn_valid,        // held until anchor_auto is seen low
  output logic [7:0]             learn_value,
  // chips
  output logic                   marker_toggle,   // each chip's marker copy toggles while high
  input  logic [2:0]             meas_valid,
  input  logic [2:0][24:0]       meas_data,
  input  logic [2:0]             running,
  input  logic [2:0]             streaming,
  input  logic [2:0]             loss_toggle,
  output logic [2:0]             fifo_rd_en,
  input  logic [2:0][120:0]      fifo_rd_data,
  input  logic [2:0]             fifo_rd_empty,
  input  logic [2:0]             fifo_rd_ready,
  // outputs
  output raw_beat_t              raw,
  output logic [2:0]             meas_start,
  output logic [2:0]             meas_done,
  output logic [2:0]             meas_slip,
  output logic [2:0]             chip_aligned,
  output logic [31:0]            chip_phase_reg [3],
  output logic [7:0]             frame_loss_count
);
  typedef enum logic [1:0] {C_OUT, C_ALIGNING, C_ALIGNED} chip_state_t;

  chip_state_t state [3];
  logic [2:0][7:0] read_offset;        // sample time minus frame count of the sample read
  logic [2:0][15:0] phase;
  logic [2:0][7:0] slips;

  // SAMPLE READ
  // The beat for sample_time + 1 is read on phase 1 of the sample before it
  // and held a cycle in a stage beside each FIFO, because the FIFO RAM sits by
  // its converter and the beat registers by the conditioning.
  // A chip being aligned drops entries older than the one due. An aligned chip
  // must find exactly that entry at the head of its FIFO. The frame count due
  // is registered from the offset the chip will have next, so it never lags a
  // new offset. On phase 0 it lags the sample time, which only delays a drop
  // by a cycle.
  //
  // The read decision of each chip is a loop from the FIFO's read pointer
  // through the LUT RAM and the tag compare back to the pointer, and it reads
  // registers only: the frame count due, a copy of the read phase and a copy
  // of the chip's state, one of each per chip (dup_, kept apart in
  // synthesis). Everything else that the decision feeds takes it from a
  // register beside the FIFO (take_q, fail_q, stage_ok), so the placer can
  // keep the loop by the RAM and no path crosses the die between the RAM read
  // and a register. The chip's state therefore follows a take or a failed
  // read one cycle later than the read. In that cycle the read phase is over,
  // so an aligned chip does not read, and a chip still aligning finds the
  // next entry at the head, which is one frame newer than the one due and is
  // not dropped; a chip that failed starts draining one cycle later.
  logic [31:0] next_time;
  logic [2:0][7:0] expected, tag_diff;
  logic [2:0] head_older, head_match, head_frame_ok, take, read_fail;
  logic [2:0] dup_read_now;            // read phase, one copy per chip
  chip_state_t dup_rd_state [3];       // state, one copy per chip
  chip_state_t state_next [3];
  logic [2:0] take_q, fail_q;

  assign next_time = sample_time + 1'b1;

  // The timebase moves from phase 0 to phase 1 only while locked, so this is
  // locked && sample_phase == 1 a cycle early.
  always_ff @(posedge clk or posedge rst)
    if (rst) dup_read_now <= '0;
    else     dup_read_now <= {3{locked && sample_phase == 2'd0}};

  logic [2:0][7:0] offset_next;

  always_ff @(posedge clk or posedge rst)
    if (rst) expected <= '0;
    else for (int c = 0; c < 3; c++) expected[c] <= next_time[7:0] - offset_next[c];

  always_comb
    for (int c = 0; c < 3; c++) begin
      tag_diff[c]      = fifo_rd_data[c][119:112] - expected[c];
      head_older[c]    = !fifo_rd_empty[c] && tag_diff[c][7];
      head_match[c]    = !fifo_rd_empty[c] && fifo_rd_data[c][119:112] == expected[c];
      head_frame_ok[c] = fifo_rd_data[c][120];
      take[c]          = dup_read_now[c] && head_match[c] && dup_rd_state[c] != C_OUT;
      read_fail[c]     = dup_read_now[c] && dup_rd_state[c] == C_ALIGNED && !head_match[c];
      case (dup_rd_state[c])
        C_OUT:      fifo_rd_en[c] = !fifo_rd_empty[c];
        C_ALIGNING: fifo_rd_en[c] = head_older[c] || take[c];
        default:    fifo_rd_en[c] = take[c];
      endcase
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      take_q <= '0;
      fail_q <= '0;
    end else begin
      take_q <= take;
      fail_q <= read_fail;
    end

  logic [2:0] sample_ok, stage_ok;
  logic [2:0][111:0] stage_x;
  logic stage_valid, beat_valid;
  logic [31:0] stage_time, beat_time;
  logic [2:0] beat_ok;
  raw_iq_t [ELEMENTS-1:0] beat_x;

  assign sample_ok = take & head_frame_ok & streaming;

  // stage_ok is loaded only on the read phase, so it is one of the registers
  // beside the FIFO.
  always_ff @(posedge clk or posedge rst)
    if (rst) stage_ok <= '0;
    else for (int c = 0; c < 3; c++) if (dup_read_now[c]) stage_ok[c] <= sample_ok[c];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stage_valid <= 1'b0;
      stage_time  <= '0;
      beat_valid  <= 1'b0;
      beat_time   <= '0;
      beat_ok     <= '0;
    end else begin
      stage_valid <= dup_read_now[0];
      beat_valid  <= stage_valid;
      if (dup_read_now[0]) stage_time <= next_time;
      if (stage_valid) begin
        beat_time <= stage_time;
        beat_ok   <= stage_ok;
      end
    end

  // The clear has priority so that the samples map onto flip-flops with a
  // synchronous reset. They carry no meaning while valid is low, so they take no reset.
  always_ff @(posedge clk)
    for (int c = 0; c < 3; c++) begin
      if (dup_read_now[c]) stage_x[c] <= fifo_rd_data[c][111:0];
      for (int e = 0; e < 4; e++)
        if (stage_valid && !stage_ok[c]) beat_x[4*c + e] <= '0;
        else if (stage_valid)            beat_x[4*c + e] <= {stage_x[c][28*e +: 14], stage_x[c][28*e + 14 +: 14]};
    end

  assign raw = '{valid: beat_valid, time_: beat_time, chip_ok: beat_ok, x: beat_x};

  // MEASUREMENT SCHEDULE
  // Six marker edges on six successive cycles from phase 0 of sample s_m,
  // every 1,024 samples, and every 64 while a streaming chip waits to be aligned.
  // The start is decided on phase 2 of sample s_m - 1. Each chip keeps its own
  // marker flop beside its synchronizer, so the decision is taken a cycle
  // earlier, on phase 1, and the registered marker_toggle crosses the die in
  // proc_clk instead of the marker itself. Nothing that the decision reads can
  // change between phases 1 and 2 while no measurement is waiting or processed.
  logic [2:0] toggles_left;
  logic [7:0] marker_time;
  logic [2:0] waiting, pending, timed_out, aligned_at_start, suspect, waiting_chip;
  logic [6:0] timer;
  logic processing;
  logic start_next, start_now;

  always_comb
    for (int c = 0; c < 3; c++) waiting_chip[c] = streaming[c] && state[c] != C_ALIGNED;

  assign start_next = locked && cfg_valid && sample_phase == 2'd1 && waiting == '0 && pending == '0 &&
                      !processing && (sample_time[9:0] == 10'(MEAS_SLOT) ||
                      (waiting_chip != '0 && sample_time[5:0] == 6'(MEAS_SLOT)));

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      start_now     <= 1'b0;
      marker_toggle <= 1'b0;
      toggles_left  <= '0;
    end else begin
      start_now <= start_next;
      if (start_next) begin
        marker_toggle <= 1'b1;
        toggles_left  <= 3'd5;
      end else if (toggles_left != '0) begin
        toggles_left  <= toggles_left - 1'b1;
      end else begin
        marker_toggle <= 1'b0;
      end
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      marker_time      <= '0;
      meas_start       <= '0;
      waiting          <= '0;
      timed_out        <= '0;
      aligned_at_start <= '0;
      timer            <= '0;
    end else begin
      meas_start <= '0;
      if (start_now) begin
        marker_time  <= next_time[7:0];
        meas_start   <= '1;
        waiting      <= '1;
        timed_out    <= '0;
        timer        <= '0;
        for (int c = 0; c < 3; c++) aligned_at_start[c] <= state[c] == C_ALIGNED;
      end else if (waiting != '0) begin
        timer <= timer + 1'b1;
        for (int c = 0; c < 3; c++) begin
          if (meas_valid[c]) waiting[c] <= 1'b0;
          if (timer == 7'(MEAS_TIMEOUT) && !meas_valid[c] && waiting[c]) begin
            waiting[c]   <= 1'b0;
            timed_out[c] <= 1'b1;
          end
        end
      end
    end

  // PHASE COMPUTATION
  // A marker edge seen at stream position X says that frame 0 (mod 256) began
  // near the launch time minus X/14 samples. Over six edges
  //   phase = s_m - first_count + (5/6 + pipeline) - sum/84 - frame delay
  // in samples. sum*256/84 is taken as (sum*3121 + 512) >> 10, within 0.1 LSB
  // for sum < 512. The frame lane's DELAYF setting is taken off at 49/256 LSB
  // a tap (25 ps at 30 MHz), so the phase does not depend on which eye the
  // training chose. PHASE_ORIGIN folds in 5/6, the mean vernier residue and
  // the capture pipeline, so that the fraction reads the time from the
  // reference edge to the centre of the first frame bit at the pins. Its value
  // was set in simulation with cell models that hand over the four bits taken
  // before the SCLK edge. The IDDRX2F latency of the device has not been
  // measured, and one edge-clock cycle more would move it by 37/256. The
  // selected result is copied when processing starts, and a chip's result
  // cannot change until its next measurement, which waits for the processing.
  logic [1:0] chip_sel, stage;
  logic [24:0] sel_data;
  logic sel_valid;
  logic [15:0] sum_scaled;
  logic [4:0] tap_scaled;
  logic [15:0] phase_now;
  logic [7:0] anchor_now, offset_now;
  logic learned, learn_now, slip_now;

  assign sel_valid  = sel_data[17] && !timed_out[chip_sel];
  assign learn_now  = sel_valid && anchor_auto && !learned;
  assign anchor_now = learn_now ? phase_now[7:0] : learned ? learn_value : align_anchor;
  assign slip_now   = suspect[chip_sel] ||
                      (aligned_at_start[chip_sel] && (!sel_valid || offset_now != read_offset[chip_sel]));

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pending    <= '0;
      processing <= 1'b0;
      chip_sel   <= '0;
      sel_data   <= '0;
      stage      <= '0;
      sum_scaled <= '0;
      tap_scaled <= '0;
      phase_now  <= '0;
      offset_now <= '0;
      learned    <= 1'b0;
      learn_valid <= 1'b0;
      learn_value <= '0;
      meas_done  <= '0;
      meas_slip  <= '0;
    end else begin
      meas_done <= '0;
      meas_slip <= '0;
      for (int c = 0; c < 3; c++)
        if (waiting[c] && (meas_valid[c] || (timer == 7'(MEAS_TIMEOUT)))) pending[c] <= 1'b1;

      // The learned anchor stands in until the register takes it and auto clears
      if (!anchor_auto) begin
        learned     <= 1'b0;
        learn_valid <= 1'b0;
      end

      if (!processing) begin
        if (pending != '0) begin
          processing <= 1'b1;
          stage      <= '0;
          chip_sel   <= pending[0] ? 2'd0 : pending[1] ? 2'd1 : 2'd2;
          sel_data   <= pending[0] ? meas_data[0] : pending[1] ? meas_data[1] : meas_data[2];
        end
      end else begin
        stage <= stage + 1'b1;
        case (stage)
          2'd0: begin
            sum_scaled <= 16'((21'(sel_data[8:0]) * 21'd3121 + 21'd512) >> 10);
            tap_scaled <= 5'(({6'd0, sel_data[24:18]} + {1'b0, sel_data[24:18], 5'd0} +
                               {2'b0, sel_data[24:18], 4'd0} + 13'd128) >> 8);      // tap * 49 / 256
          end
          2'd1: phase_now <= {marker_time - sel_data[16:9], 8'h00} + PHASE_ORIGIN - sum_scaled
                             - {11'd0, tap_scaled};
          2'd2: begin
            if (learn_now) begin
              learned     <= 1'b1;
              learn_valid <= 1'b1;
              learn_value <= phase_now[7:0];
            end
            offset_now <= 8'((phase_now - {8'h00, anchor_now} + 16'h0080) >> 8) - {2'b00, adc_latency} + 8'(D);
          end
          default: begin
            processing          <= 1'b0;
            pending[chip_sel]   <= 1'b0;
            meas_done[chip_sel] <= 1'b1;
            meas_slip[chip_sel] <= slip_now;
          end
        endcase
      end
    end

  // CHIP STATE
  logic [2:0] decide;
  assign decide = {3{processing && stage == 2'd3}} & (3'b001 << chip_sel);

  always_comb
    for (int c = 0; c < 3; c++) offset_next[c] = decide[c] && sel_valid ? offset_now : read_offset[c];

  // SLIP HOLD
  // An aligned chip whose offset moves stays out for HOLD_SAMPLES before a
  // measurement may realign it, so that the conversions in flight at the slip,
  // which still carry the old timing, leave while it is out.
  localparam int HOLD_SAMPLES = 32;        // more than D + 1

  logic [2:0] slip_seen, holding;
  logic [2:0][5:0] hold_left;

  always_comb
    for (int c = 0; c < 3; c++) begin
      slip_seen[c] = decide[c] && sel_valid && state[c] == C_ALIGNED && offset_now != read_offset[c];
      holding[c]   = hold_left[c] != '0;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) hold_left <= '0;
    else
      for (int c = 0; c < 3; c++)
        if (slip_seen[c])                   hold_left[c] <= 6'(HOLD_SAMPLES);
        else if (holding[c] && locked && sample_phase == 2'd1) hold_left[c] <= hold_left[c] - 1'b1;

  always_comb
    for (int c = 0; c < 3; c++)
      if (!streaming[c] || !locked || slip_seen[c])
        state_next[c] = C_OUT;
      else if (decide[c] && sel_valid && !holding[c] && state[c] != C_ALIGNED)
        state_next[c] = C_ALIGNING;
      else if (decide[c] && !sel_valid && state[c] == C_ALIGNED)
        state_next[c] = C_OUT;
      else if (fail_q[c])
        state_next[c] = C_OUT;
      else if (state[c] == C_ALIGNING && take_q[c])
        state_next[c] = C_ALIGNED;
      else
        state_next[c] = state[c];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int c = 0; c < 3; c++) begin
        state[c]        <= C_OUT;
        dup_rd_state[c] <= C_OUT;
      end
      read_offset <= '0;
      phase       <= '0;
      slips       <= '0;
      suspect     <= '0;
    end else begin
      for (int c = 0; c < 3; c++) begin
        state[c]        <= state_next[c];
        dup_rd_state[c] <= state_next[c];

        // An aligned chip that misses its entry while streaming, and not
        // because its FIFO is being reset, may have slipped
        if (fail_q[c] && streaming[c] && fifo_rd_ready[c]) suspect[c] <= 1'b1;
        else if (decide[c])                                suspect[c] <= 1'b0;

        if (decide[c]) begin
          if (sel_valid) begin
            phase[c]       <= phase_now;
            read_offset[c] <= offset_now;
          end
          if (slip_now && slips[c] != 8'hFF) slips[c] <= slips[c] + 1'b1;
        end
      end
    end

  always_comb
    for (int c = 0; c < 3; c++) begin
      chip_aligned[c]   = state[c] == C_ALIGNED;
      chip_phase_reg[c] = {slips[c], read_offset[c], phase[c]};
    end

  // FRAME-LOCK LOSSES
  // A loss is counted two cycles after its toggle is seen, and only if the
  // ADC domain has been out of reset throughout, so that a reset, which also
  // clears the toggle, is not counted.
  logic [2:0] loss_last;
  logic [2:0][1:0] loss_delay;
  logic [2:0][3:0] running_history;
  logic [1:0] losses_now;

  always_comb begin
    losses_now = '0;
    for (int c = 0; c < 3; c++)
      if (loss_delay[c][1] && running[c] && running_history[c] == 4'hF) losses_now = losses_now + 1'b1;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      loss_last        <= '0;
      loss_delay       <= '0;
      running_history  <= '0;
      frame_loss_count <= '0;
    end else begin
      loss_last <= loss_toggle;
      for (int c = 0; c < 3; c++) begin
        loss_delay[c]      <= {loss_delay[c][0], loss_toggle[c] ^ loss_last[c]};
        running_history[c] <= {running_history[c][2:0], running[c]};
      end
      if (9'(frame_loss_count) + 9'(losses_now) > 9'd255) frame_loss_count <= 8'hFF;
      else                                                 frame_loss_count <= frame_loss_count + 8'(losses_now);
    end
endmodule
