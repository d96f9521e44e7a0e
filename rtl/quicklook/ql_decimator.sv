// Takes or skips each line record at the drain tap and decimates a taken line by four into the engine's input buffer.
module ql_decimator import ql_pkg::*; (
  input  logic        clk, rst,
  // drain tap
  input  logic        tap_valid,
  input  logic        tap_sop, tap_eop,
  input  logic [31:0] tap_data,
  input  logic [5:0]  tap_trig_delay,
  // take rule
  input  logic        enable,
  input  logic        buffer_free,
  // input buffer
  output logic        buf_we,
  output logic [BINS_LOG2-1:0] buf_addr,
  output logic signed [WORD_W-1:0] buf_re, buf_im,
  output logic        line_done,
  output ql_line_t    line_info,
  // events
  output logic        line_taken,
  output logic        setup_valid,
  output ql_setup_t   line_setup,
  output logic        line_skipped,
  output logic        gap_seen,
  output logic        busy
);

  localparam logic [7:0] TYPE_LINE = 8'h4C;
  localparam logic [7:0] TYPE_GAP  = 8'h47;
  localparam int FIFO_LOG2 = 4;

  typedef logic signed [15:0] s16_t;
  typedef logic signed [16:0] s17_t;
  typedef logic signed [17:0] s18_t;
  typedef logic signed [33:0] s34_t;

  typedef struct packed {
    logic        last;                         // last payload word of the line
    logic        empty;                        // line without payload, data unused
    logic [31:0] data;
  } entry_t;

  typedef struct packed {
    logic       valid;
    logic [1:0] cycle;                         // accumulator 0 to 2 of multipliers 0 and 1
    logic       shift;                         // new output group: accumulators move down
    logic       emit;                          // accumulator 0 completes an output
    logic       finish;                        // last token of the line
  } token_t;

  // Filter taps h[k] for k = 0..15; h[30 - k] is the same.
  function automatic s18_t pair_coef(input logic [1:0] phase, input logic [1:0] cycle);
    case ({phase, cycle})
      {2'd0, 2'd0}: return  18'sd32860;
      {2'd1, 2'd0}: return -18'sd592;
      {2'd1, 2'd1}: return  18'sd1852;
      {2'd1, 2'd2}: return -18'sd5006;
      {2'd2, 2'd0}: return -18'sd581;
      {2'd2, 2'd1}: return  18'sd2029;
      {2'd2, 2'd2}: return -18'sd5467;
      {2'd3, 2'd0}: return -18'sd267;
      {2'd3, 2'd1}: return  18'sd1095;
      {2'd3, 2'd2}: return -18'sd3022;
      default:      return  18'sd0;
    endcase
  endfunction

  function automatic s18_t inner_coef(input logic [1:0] phase);
    case (phase)
      2'd1:    return 18'sd29393;
      2'd2:    return 18'sd20378;
      default: return 18'sd9294;
    endcase
  endfunction

  function automatic logic [16:0] magnitude(input s18_t v);
    return v[17] ? ~v[16:0] : v[16:0];
  endfunction

  function automatic logic [4:0] size_of(input logic [16:0] v);
    logic [4:0] size;
    size = '0;
    for (int b = 0; b < 17; b++)
      if (v[b]) size = 5'(b + 1);
    return size;
  endfunction

  // INPUT REGISTERS
  logic        in_valid, in_sop, in_eop, in_enable, in_free;
  logic [31:0] in_data;
  logic [5:0]  in_delay;

  always_ff @(posedge clk) begin
    if (rst) in_valid <= 1'b0;
    else     in_valid <= tap_valid;
    in_sop    <= tap_sop;
    in_eop    <= tap_eop;
    in_data   <= tap_data;
    in_delay  <= tap_trig_delay;
    in_enable <= enable;
    in_free   <= buffer_free;
  end

  // TAKE OR SKIP
  // The rule looks at header word 0 only, and the words of a skipped or
  // ignored record pass by unread.
  logic       taking;                          // the record in progress was taken
  logic [3:0] word_index;                      // header index of the next word, 8 in the payload

  wire head_word    = in_valid && in_sop;
  wire line_header  = head_word && in_data[31:24] == TYPE_LINE && in_enable;
  wire take         = line_header && in_free;
  wire word_taken   = in_valid && (in_sop ? take : taking);
  wire payload_word = !in_sop && word_index[3];
  wire record_end   = word_taken && in_eop;

  always_ff @(posedge clk) begin
    if (rst) begin
      taking       <= 1'b0;
      line_taken   <= 1'b0;
      line_skipped <= 1'b0;
      gap_seen     <= 1'b0;
    end else begin
      line_taken   <= take;
      line_skipped <= line_header && !in_free;
      gap_seen     <= head_word && in_data[31:24] == TYPE_GAP;
      if (in_valid) begin
        if (in_sop)      taking <= take && !in_eop;
        else if (in_eop) taking <= 1'b0;
      end
    end
    if (in_valid) begin
      if (in_sop)              word_index <= 4'd1;
      else if (!word_index[3]) word_index <= word_index + 4'd1;
    end
  end

  // HEADER CAPTURE
  // Each taken line has a slot of the line store from its header word 0 to
  // its line_done. Four slots cover a line still in its flush, a short line
  // behind it and the header of the next. Words 1 to 3 are written straight
  // into the store, and the setup fields are kept in head until the record
  // ends.
  localparam int SLOTS_LOG2 = 2;

  ql_setup_t             head;
  logic [31:0]           store_seq   [2**SLOTS_LOG2];
  logic [31:0]           store_time  [2**SLOTS_LOG2];
  logic [15:0]           store_flags [2**SLOTS_LOG2];
  ql_setup_t             store_setup [2**SLOTS_LOG2];
  logic [SLOTS_LOG2-1:0] info_wr, info_rd;
  logic                  info_push;

  always_ff @(posedge clk)
    if (word_taken) begin
      if (in_sop) head.trig_delay <= in_delay;
      else
        case (word_index)
          4'd1: store_seq[info_wr]   <= in_data;
          4'd2: store_time[info_wr]  <= in_data;
          4'd3: begin
            store_flags[info_wr] <= in_data[31:16];
            head.page            <= in_data[0];
          end
          4'd4: head.line_samples <= in_data[13:0];
          4'd7: head.line_start   <= in_data;
          default: ;
        endcase
    end

  // The setup of a taken line is complete with header word 7.
  always_ff @(posedge clk)
    if (rst) setup_valid <= 1'b0;
    else     setup_valid <= word_taken && !in_sop && word_index == 4'd7;

  assign line_setup = head;

  always_ff @(posedge clk) begin
    if (rst) begin
      info_push <= 1'b0;
      info_wr   <= '0;
      info_rd   <= '0;
    end else begin
      info_push <= record_end;
      if (info_push) info_wr <= info_wr + 1'b1;
      if (line_done) info_rd <= info_rd + 1'b1;
    end
    if (info_push) store_setup[info_wr] <= head;
  end

  // SAMPLE FIFO
  // The flush of one line can still hold the multipliers when the first
  // payload words of the next arrive, so payload words wait here. A line
  // of fewer than nine samples takes up to three cycles longer to decimate
  // than to arrive, which the next line's flush inherits.
  entry_t               fifo [2**FIFO_LOG2];
  logic [FIFO_LOG2-1:0] fifo_wr, fifo_rd;
  logic [FIFO_LOG2:0]   fifo_level;
  logic                 fifo_pop;
  entry_t               fifo_head;

  wire fifo_push = word_taken && (payload_word || in_eop);

  always_ff @(posedge clk)
    if (fifo_push) fifo[fifo_wr] <= '{last: in_eop, empty: !payload_word, data: in_data};

  always_ff @(posedge clk)
    if (rst) begin
      fifo_wr    <= '0;
      fifo_rd    <= '0;
      fifo_level <= '0;
    end else begin
      if (fifo_push) fifo_wr <= fifo_wr + 1'b1;
      if (fifo_pop)  fifo_rd <= fifo_rd + 1'b1;
      fifo_level <= fifo_level + (FIFO_LOG2+1)'(fifo_push) - (FIFO_LOG2+1)'(fifo_pop);
    end

  assign fifo_head = fifo[fifo_rd];

  // SAMPLE SEQUENCE
  // Each sample x[n] is issued when it reaches current, and pairs it with
  // x[n - 30 + 2k] for the four taps k of its phase, one accumulator per
  // output in flight. After the last payload word zeros are issued up to
  // x[4J + 15] of the last output J, and the cycles of accumulators whose
  // outputs lie beyond J are left out. line_done then follows the last
  // payload word at the tap by 38 cycles at most (12.7 sample periods).
  logic [31:0] current;                        // x[n]
  logic        have;                           // current is being issued
  logic [1:0]  cycle, cycle_last;
  logic [14:0] sample;                         // n of current
  logic        continuing;                     // the next payload word belongs to this line
  logic        zeros_left;                     // zeros follow the sample being issued
  logic [1:0]  zero_group;                     // output groups since the last payload word
  logic        final_sample, empty_line;

  wire sample_end  = have && cycle == cycle_last;
  wire ready_next  = !have || sample_end;
  wire take_zero   = ready_next && zeros_left;
  assign fifo_pop  = ready_next && !zeros_left && fifo_level != '0;
  wire take_word   = fifo_pop && !fifo_head.empty;

  wire [14:0] next_sample = (take_word && !continuing) ? 15'd0 : sample + 15'd1;
  wire [1:0]  next_phase  = next_sample[1:0];
  wire [1:0]  next_group  = zero_group + 2'(next_phase == 2'd0);
  wire        last_zero   = next_group == 2'd3 && next_phase == 2'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      have       <= 1'b0;
      continuing <= 1'b0;
      zeros_left <= 1'b0;
    end else begin
      if (fifo_pop || take_zero) have <= 1'b1;
      else if (sample_end)       have <= 1'b0;
      if (take_word) begin
        continuing <= !fifo_head.last;
        zeros_left <= fifo_head.last;
      end else if (take_zero && last_zero)
        zeros_left <= 1'b0;
    end

    if (fifo_pop || take_zero) cycle <= 2'd0;
    else if (have)             cycle <= cycle + 2'd1;

    if (take_word) begin
      sample       <= next_sample;
      zero_group   <= 2'd0;
      final_sample <= 1'b0;
      empty_line   <= 1'b0;
      cycle_last   <= (next_phase == 2'd0) ? 2'd0 : 2'd2;
    end else if (fifo_pop) begin
      final_sample <= 1'b1;
      empty_line   <= 1'b1;
      cycle_last   <= 2'd0;
    end else if (take_zero) begin
      sample       <= next_sample;
      zero_group   <= next_group;
      final_sample <= last_zero;
      empty_line   <= 1'b0;
      if (next_phase == 2'd0 || next_group == 2'd3) cycle_last <= 2'd0;
      else if (next_group == 2'd2)                   cycle_last <= 2'd1;
      else                                           cycle_last <= 2'd2;
    end
  end

  // HISTORY
  // x[m] goes into LUT RAM at address m when x[m + 1] arrives, one copy for
  // the outer taps and a shorter one for the inner taps. A tap before
  // address 0 of the line reads zero, so nothing needs clearing between
  // lines.
  (* ram_style = "distributed" *) logic [31:0] outer [32];
  (* ram_style = "distributed" *) logic [31:0] inner [16];

  always_ff @(posedge clk)
    if (take_word || take_zero) begin
      outer[sample[4:0]] <= current;
      inner[sample[3:0]] <= current;
      current            <= take_word ? fifo_head.data : 32'd0;
    end

  // ISSUE
  // Phase 0 has the centre tap alone, and multipliers 0 and 1 take its I
  // and Q for accumulator 3 in one cycle. Phases 1 to 3 take three cycles:
  // multipliers 0 and 1 take I and Q of the pair for accumulator `cycle`,
  // and multiplier 2 the innermost pair for accumulator 3, I in cycle 0 and
  // Q in cycle 1.
  wire [1:0] phase = sample[1:0];
  logic [4:0]  pair_back, inner_back;          // k of x[n - k]
  logic [31:0] far_pair, far_inner;
  token_t      token_1, token_2, token_3;
  s17_t        pre_i, pre_q, pre_inner;
  s18_t        coef_pair, coef_inner;

  always_comb begin
    pair_back  = 5'd24 + {2'd0, phase, 1'b0} - {cycle, 3'd0};
    inner_back = phase == 2'd0 ? 5'd6 : {2'd0, phase, 1'b0};
  end

  wire pair_zero  = phase == 2'd0 || cycle == 2'd3 || (sample[14:5] == '0 && sample[4:0] < pair_back);
  wire inner_zero = sample[14:5] == '0 && sample[4:0] < inner_back;

  assign far_pair  = pair_zero  ? 32'd0 : outer[sample[4:0] - pair_back];
  assign far_inner = inner_zero ? 32'd0 : inner[sample[3:0] - inner_back[3:0]];

  always_ff @(posedge clk) begin
    if (rst) begin
      token_1 <= '0;
      token_2 <= '0;
      token_3 <= '0;
    end else begin
      token_1.valid  <= have && !empty_line;
      token_1.cycle  <= cycle;
      token_1.shift  <= phase == 2'd0 && cycle == 2'd0;
      token_1.emit   <= have && !empty_line && phase == 2'd3 && cycle == 2'd0 && sample[14:2] >= 13'd3;
      token_1.finish <= have && final_sample && cycle == 2'd0;
      token_2 <= token_1;
      token_3 <= token_2;
    end
    pre_i <= 17'(s16_t'(current[31:16])) + 17'(s16_t'(far_pair[31:16]));
    pre_q <= 17'(s16_t'(current[15:0]))  + 17'(s16_t'(far_pair[15:0]));
    if (cycle[0])
      pre_inner <= 17'(s16_t'(current[15:0])) + 17'(s16_t'(far_inner[15:0]));
    else
      pre_inner <= 17'(s16_t'(current[31:16])) + 17'(s16_t'(far_inner[31:16]));
    coef_pair  <= pair_coef(phase, cycle);
    coef_inner <= inner_coef(phase);
  end

  // MULTIPLIERS
  // A product is below 2**31 in magnitude, so its top bits repeat the sign.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [35:0] product_i, product_q, product_inner;
  /* verilator lint_on UNUSEDSIGNAL */

  mult18_reg u_mult_i     (.clk, .a(18'(pre_i)),     .b(coef_pair),  .p(product_i));
  mult18_reg u_mult_q     (.clk, .a(18'(pre_q)),     .b(coef_pair),  .p(product_q));
  mult18_reg u_mult_inner (.clk, .a(18'(pre_inner)), .b(coef_inner), .p(product_inner));

  // ACCUMULATE
  // Accumulator m holds output q - 3 + m while group q is issued. The phase
  // 0 token moves every accumulator down one place and opens accumulator 3
  // with the centre product and 2**15, which makes the final shift by 16 a
  // rounding one. Accumulators 0 to 2 are LUT RAM at base + m, so the move
  // steps base and writes accumulator 3, a register because the inner
  // products add to it in the same cycles, into the RAM behind them. The
  // address of a token's accumulator is registered a stage ahead.
  (* ram_style = "distributed" *) s34_t pair_i [4], pair_q [4];
  s34_t       acc3_i, acc3_q;
  s34_t       sum_i, sum_q;                    // accumulator token_3.cycle and its product
  s34_t       add_inner_i, add_inner_q;
  logic [1:0] base, acc_addr;

  wire step = token_3.valid && token_3.shift;

  always_comb begin
    sum_i = pair_i[acc_addr] + s34_t'(product_i[33:0]);
    sum_q = pair_q[acc_addr] + s34_t'(product_q[33:0]);
    if (token_3.shift) begin
      add_inner_i = s34_t'(product_i[33:0]);
      add_inner_q = s34_t'(product_q[33:0]);
    end else begin
      add_inner_i = (token_3.cycle == 2'd0) ? s34_t'(product_inner[33:0]) : s34_t'(0);
      add_inner_q = (token_3.cycle == 2'd1) ? s34_t'(product_inner[33:0]) : s34_t'(0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst)       base <= '0;
    else if (step) base <= base + 2'd1;
    acc_addr <= base + 2'(step) + token_2.cycle;
    if (token_3.valid) begin
      pair_i[token_3.shift ? base - 2'd1 : acc_addr] <= token_3.shift ? acc3_i : sum_i;
      pair_q[token_3.shift ? base - 2'd1 : acc_addr] <= token_3.shift ? acc3_q : sum_q;
      acc3_i <= (token_3.shift ? s34_t'(34'sd32768) : acc3_i) + add_inner_i;
      acc3_q <= (token_3.shift ? s34_t'(34'sd32768) : acc3_q) + add_inner_q;
    end
  end

  // BUFFER WRITE
  logic [BINS_LOG2-1:0] out_count;
  logic [16:0]          size_bits;             // OR of the magnitudes written before this cycle
  logic [16:0]          size_line;
  logic                 finish_4;

  always_ff @(posedge clk) begin
    if (rst) begin
      buf_we    <= 1'b0;
      finish_4  <= 1'b0;
      line_done <= 1'b0;
      out_count <= '0;
      size_bits <= '0;
    end else begin
      buf_we    <= token_3.emit;
      finish_4  <= token_3.finish;
      line_done <= finish_4;
      if (finish_4) begin
        out_count <= '0;
        size_bits <= '0;
      end else begin
        if (token_3.emit) out_count <= out_count + 1'b1;
        size_bits <= size_line;
      end
    end
    buf_addr <= out_count;
    buf_re   <= sum_i[33:16];
    buf_im   <= sum_q[33:16];
  end

  // LINE INFORMATION
  // The last word of a line is written in the cycle that closes it, so
  // its size is taken from the write port.
  assign size_line = buf_we ? size_bits | magnitude(buf_re) | magnitude(buf_im) : size_bits;

  logic [BINS_LOG2-1:0] done_length;
  logic [4:0]           done_bits;
  ql_setup_t            done_setup;

  always_ff @(posedge clk)
    if (finish_4) begin
      done_length <= out_count;
      done_bits   <= size_of(size_line);
    end

  // line_info is read from the store and holds only in the cycle of line_done.
  assign done_setup = store_setup[info_rd];
  assign line_info  = '{seq: store_seq[info_rd], trig_time: store_time[info_rd], flags: store_flags[info_rd],
                        page: done_setup.page, line_samples: done_setup.line_samples,
                        line_start: done_setup.line_start, trig_delay: done_setup.trig_delay,
                        length: done_length, bits: done_bits};

  // BUSY
  logic [1:0] lines_open;                      // taken and not yet done

  always_ff @(posedge clk)
    if (rst) lines_open <= '0;
    else     lines_open <= lines_open + 2'(take) - 2'(line_done);

  // The take is decided on the registered tap, so it is ORed in to show a
  // line as busy from the edge that takes its header.
  assign busy = lines_open != '0 || take;

endmodule
