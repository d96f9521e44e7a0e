// Builds line and gap records in sequence order and drains them at the link rate.
module record_seq import sar_pkg::*; import gate_pkg::*; (
  input  logic        clk, rst,
  // scheduler
  input  line_event_t line_event,
  output line_ack_t   line_ack,
  // accumulators
  input  logic [BUFFERS-1:0] accum_idle,
  input  logic [BUFFERS-1:0][15:0] sat_count,
  output logic        accum_drain_en,
  output logic [1:0]  accum_drain_buffer,
  output logic [ADDR_W-1:0] accum_drain_addr,
  output logic        accum_drain_last,
  input  iq18_t       accum_word,               // four cycles after accum_drain_en
  // resume token
  input  logic        resume,
  input  logic [31:0] resume_next_seq,
  input  logic [31:0] resume_recorded,
  input  logic [7:0]  resume_reason,
  // recorder FIFO
  output drain_word_t drain,
  output logic        drain_valid,
  input  logic        drain_ready,
  output logic [5:0]  drain_trig_delay,         // TRIG_DELAY of the line, with its first word
  output logic [31:0] lines_sent, gaps_sent
);

  localparam int READ_LATENCY = 4;
  localparam int OUT_DEPTH    = 4;
  localparam int SETTLE       = 6;               // cycles for the pulse query to follow its slot

  typedef enum logic [2:0] {S_RESUME, S_IDLE, S_LOOK, S_WAIT_BUF, S_EMIT, S_POP} state_t;

  function automatic s16_t link_round(input s18_t v);
    logic signed [18:0] r;
    r = (19'(v) + 19'sd2) >>> 2;
    if (r > 19'sd32767)       return 16'sh7FFF;
    else if (r < -19'sd32768) return 16'sh8000;
    else                      return r[15:0];
  endfunction

  state_t            state;
  logic [2:0]        settle;
  logic              resumed;
  logic [SLOT_W-1:0] slot;
  logic [7:0][31:0] header;
  logic [3:0]        header_len;
  logic              is_line, from_buffer, is_pulse;
  logic              from_order;                // not the resume gap
  logic [1:0]        buffer;
  logic [31:0]       gap_count;
  logic [5:0]        trig_delay;
  logic [ADDR_W+1:0] word_index, word_total;

  // ISSUE PACING
  // One word per sample period, the link's rate, and never more than the output FIFO holds.
  logic [1:0] pace;
  logic [2:0] in_flight, out_count;
  logic       issue;

  always_ff @(posedge clk)
    if (rst) pace <= '0;
    else     pace <= (pace == 2'd2) ? 2'd0 : pace + 2'd1;

  assign issue = state == S_EMIT && pace == 2'd0 && 4'(in_flight) + 4'(out_count) < 4'(OUT_DEPTH);

  wire last_word = word_index == word_total - 1'b1;

  // SEQUENCING
  wire pulse_buffered = line_event.pulse.opened && !line_event.pulse.lost;

  // A buffer may be drained once the scheduler calls it drainable and the accumulator has no
  // sample of it in flight. The decision is registered, so the buffer state, its settle
  // count and the accumulator pipeline are one flop away from the header enables. Both
  // conditions stay true until this sequencer starts the drain (asserted below), so the
  // decision one cycle old is the decision now.
  logic [BUFFERS-1:0] drain_ok;

  always_ff @(posedge clk)
    for (int b = 0; b < BUFFERS; b++)
      drain_ok[b] <= !rst && line_event.buffer[b].drainable && accum_idle[b];

  always_ff @(posedge clk) begin
    line_ack.pop         <= 1'b0;
    line_ack.recorded    <= 1'b0;
    line_ack.drain_start <= 1'b0;
    if (rst) begin
      state      <= S_RESUME;
      resumed    <= 1'b0;
      lines_sent <= '0;
      gaps_sent  <= '0;
      line_ack.query_slot <= '0;
    end else
      case (state)
        S_RESUME:
          if (resume && !resumed) begin
            resumed     <= 1'b1;
            from_order  <= 1'b0;
            header[0]   <= {REC_GAP, REC_FORMAT, GAP_HDR_WORDS};
            header[1]   <= resume_recorded;
            header[2]   <= resume_next_seq - resume_recorded;
            header[3]   <= {24'd0, resume_reason};
            gap_count   <= resume_next_seq - resume_recorded;
            header_len  <= 4'd4;
            is_line     <= 1'b0;
            is_pulse    <= 1'b0;
            from_buffer <= 1'b0;
            word_index  <= '0;
            word_total  <= (ADDR_W+2)'(4);
            state       <= (resume_next_seq != resume_recorded) ? S_EMIT : S_IDLE;
          end

        S_IDLE:
          if (line_event.order.valid) begin
            line_ack.query_slot <= line_event.order.slot;
            slot       <= line_event.order.slot;
            from_order <= 1'b1;
            settle <= 3'(SETTLE);
            state  <= S_LOOK;
          end

        S_LOOK:
          if (settle != '0) settle <= settle - 3'd1;
          else if (line_event.order.is_run) begin
            header[0]   <= {REC_GAP, REC_FORMAT, GAP_HDR_WORDS};
            header[1]   <= line_event.order.first;
            header[2]   <= line_event.order.count;
            header[3]   <= {24'd0, line_event.order.disabled ? GAP_DISABLED : GAP_TABLE_FULL};
            gap_count   <= line_event.order.count;
            header_len  <= 4'd4;
            is_line     <= 1'b0;
            is_pulse    <= 1'b0;
            from_buffer <= 1'b0;
            word_index  <= '0;
            word_total  <= (ADDR_W+2)'(4);
            state       <= S_EMIT;
          end else if (line_event.pulse.ready) begin
            is_pulse   <= 1'b1;
            word_index <= '0;
            if (line_event.pulse.lost) begin
              header[0]   <= {REC_GAP, REC_FORMAT, GAP_HDR_WORDS};
              header[1]   <= line_event.pulse.seq;
              header[2]   <= 32'd1;
              header[3]   <= {24'd0, GAP_NO_BUFFER};
              gap_count   <= 32'd1;
              header_len  <= 4'd4;
              is_line     <= 1'b0;
              from_buffer <= 1'b0;
              word_total  <= (ADDR_W+2)'(4);
              state       <= S_EMIT;
            end else begin
              header[0]   <= {REC_LINE, REC_FORMAT, LINE_HDR_WORDS};
              header[1]   <= line_event.pulse.seq;
              header[2]   <= line_event.pulse.time_;
              header[7]   <= 32'(line_event.pulse.line_start);
              trig_delay  <= line_event.pulse.trig_delay;
              header_len  <= 4'd8;
              is_line     <= 1'b1;
              from_buffer <= pulse_buffered;
              buffer      <= line_event.pulse.buffer;
              word_total  <= (ADDR_W+2)'(8) + (ADDR_W+2)'(line_event.pulse.samples);
              if (pulse_buffered)
                state <= S_WAIT_BUF;
              else begin
                header[3] <= {7'd0, 1'b1, line_event.pulse.skipped, 4'd0, 3'd0, 15'd0, line_event.pulse.page};
                header[4] <= {16'd0, 2'b00, line_event.pulse.samples[ADDR_W-1:0]};
                header[5] <= '0;
                header[6] <= '0;
                state     <= S_EMIT;
              end
            end
          end

        S_WAIT_BUF:
          if (drain_ok[buffer]) begin
            header[3] <= {7'd0, 1'b0, line_event.pulse.skipped,
                          line_event.buffer[buffer].overlap, line_event.buffer[buffer].late_open,
                          sat_count[buffer] != '0, line_event.buffer[buffer].cond_change,
                          line_event.buffer[buffer].chip, 15'd0, line_event.pulse.page};
            header[4] <= {4'd0, line_event.buffer[buffer].contributed, 2'b00,
                          line_event.pulse.samples[ADDR_W-1:0]};
            header[5] <= {line_event.buffer[buffer].dropped_before, line_event.buffer[buffer].dropped_beyond};
            header[6] <= {16'd0, sat_count[buffer]};
            line_ack.drain_start  <= 1'b1;
            line_ack.drain_buffer <= buffer;
            state <= S_EMIT;
          end

        S_EMIT:
          if (issue) begin
            word_index <= word_index + 1'b1;
            if (last_word) begin
              line_ack.pop           <= from_order;
              line_ack.recorded      <= is_pulse;
              line_ack.recorded_slot <= slot;
              if (is_line && lines_sent != '1) lines_sent <= lines_sent + 32'd1;
              if (!is_line)
                gaps_sent <= (33'(gaps_sent) + 33'(gap_count) > 33'hFFFF_FFFF) ? 32'hFFFF_FFFF : gaps_sent + gap_count;
              state <= S_POP;
            end
          end

        // the order queue moves on one cycle after the pop
        S_POP: state <= S_IDLE;

        default: state <= S_IDLE;
      endcase
  end

  // WORD ISSUE
  logic [READ_LATENCY-1:0] pipe_v, pipe_accum, pipe_sop, pipe_eop;
  logic [READ_LATENCY-1:0][31:0] pipe_data;

  always_comb begin
    accum_drain_en     = issue && from_buffer && word_index >= (ADDR_W+2)'(header_len);
    accum_drain_buffer = buffer;
    accum_drain_addr   = ADDR_W'(word_index - (ADDR_W+2)'(header_len));
    accum_drain_last   = last_word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pipe_v <= '0;
    end else begin
      pipe_v <= {pipe_v[READ_LATENCY-2:0], issue};
    end
    pipe_accum   <= {pipe_accum[READ_LATENCY-2:0], accum_drain_en};
    pipe_sop     <= {pipe_sop[READ_LATENCY-2:0], word_index == '0};
    pipe_eop     <= {pipe_eop[READ_LATENCY-2:0], last_word};
    pipe_data[0] <= 32'd0;
    for (int k = 0; k < 8; k++)
      if (word_index == (ADDR_W+2)'(k) && k < int'(header_len)) pipe_data[0] <= header[k];
    for (int k = 1; k < READ_LATENCY; k++) pipe_data[k] <= pipe_data[k-1];
  end

  always_comb begin
    in_flight = '0;
    for (int k = 0; k < READ_LATENCY; k++) in_flight += 3'(pipe_v[k]);
  end

  // OUTPUT FIFO
  drain_word_t out_mem [OUT_DEPTH];
  logic [5:0]  out_delay [OUT_DEPTH];
  logic [1:0]  out_wr, out_rd;
  drain_word_t out_word;

  always_comb begin
    out_word.sop  = pipe_sop[READ_LATENCY-1];
    out_word.eop  = pipe_eop[READ_LATENCY-1];
    out_word.data = pipe_accum[READ_LATENCY-1]
                    ? {link_round(accum_word.i), link_round(accum_word.q)}
                    : pipe_data[READ_LATENCY-1];
  end

  always_ff @(posedge clk)
    if (pipe_v[READ_LATENCY-1]) begin
      out_mem[out_wr]   <= out_word;
      out_delay[out_wr] <= trig_delay;
    end

  always_ff @(posedge clk)
    if (rst) begin
      out_wr <= '0;
      out_rd <= '0;
      out_count <= '0;
    end else begin
      if (pipe_v[READ_LATENCY-1]) out_wr <= out_wr + 1'b1;
      if (drain_valid && drain_ready) out_rd <= out_rd + 1'b1;
      out_count <= out_count + 3'(pipe_v[READ_LATENCY-1]) - 3'(drain_valid && drain_ready);
    end

  assign drain            = out_mem[out_rd];
  assign drain_trig_delay = out_delay[out_rd];
  assign drain_valid = out_count != '0;

`ifndef SYNTHESIS
  // The registered drain decision is taken one cycle late: the buffer must still be drainable
  // and idle on the cycle the sequencer starts its drain.
  always_ff @(posedge clk)
    if (!rst && state == S_WAIT_BUF && drain_ok[buffer])
      assert (line_event.buffer[buffer].drainable && accum_idle[buffer])
        else $error("record_seq: buffer %0d drained on a decision no longer true", buffer);
`endif

endmodule
