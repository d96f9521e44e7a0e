// Forward transform, spectrum product and inverse transform of one decimated line.
module ql_engine import ql_pkg::*; (
  input  logic               clk, rst,
  // input buffer write
  input  logic               buf_we,
  input  logic [11:0]        buf_addr,
  input  logic signed [17:0] buf_re, buf_im,
  // line
  input  logic               start,
  input  logic [11:0]        length,
  input  logic [4:0]         in_bits,
  input  logic [5:0]         scale_shift,
  output logic               buffer_free,
  // chirp spectrum store
  output logic [11:0]        spec_addr,
  input  logic signed [15:0] spec_re, spec_im,
  // compressed bins
  output logic               out_valid,
  output logic [11:0]        out_bin,
  output logic signed [15:0] out_i, out_q,
  output logic               out_last,
  output logic [5:0]         exponent,
  output logic               busy
);

  typedef logic signed [WORD_W-1:0] word_t;

  // Passes 0 to 5 are the forward stages, 6 the spectrum product, 7 to 12 the
  // inverse stages and 13 the output of the bins.
  localparam logic [3:0] PRODUCT = 4'd6;
  localparam logic [3:0] OUTPUT  = 4'd13;
  localparam int         POINTS  = 1 << BINS_LOG2;
  localparam int         INPUT_MAX = 2176;       // words the input buffer holds

  // The first item of a pass is issued GAP + 1 cycles after the last item of
  // the previous pass, so it reads the banks (stage 4) after that item has
  // written them (stage 15), whatever the order of the words.
  localparam logic [3:0] GAP = 4'd11;

  function automatic logic forward_order(input logic [3:0] pass);
    return pass <= PRODUCT;
  endfunction

  function automatic logic inverse_pass(input logic [3:0] pass);
    return pass > PRODUCT && pass < OUTPUT;
  endfunction

  // digit of the quarter span: 4**(5 - s) forward, 4**s inverse
  function automatic logic [2:0] span_digit(input logic [3:0] pass);
    return pass <= 4'd5 ? 3'(4'd5 - pass) : 3'(pass - 4'd7);
  endfunction

  function automatic logic [1:0] headroom_shift(input logic [4:0] bits);
    if (bits >= 5'd17)      return 2'd3;
    else if (bits > 5'd14)  return 2'(bits - 5'd14);
    else                    return 2'd0;
  endfunction

  // LINE CONTROL
  logic        running, pending, finish, launch;
  logic [11:0] pend_length, length_q;
  logic [4:0]  pend_bits;
  logic [5:0]  pend_scale, scale_q;
  logic [11:0] launch_length;
  logic [4:0]  launch_bits;
  logic [5:0]  launch_scale;

  always_comb begin
    launch        = (!running || finish) && (pending || start);
    launch_length = pending ? pend_length : length;
    launch_bits   = pending ? pend_bits   : in_bits;
    launch_scale  = pending ? pend_scale  : scale_shift;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      pending <= 1'b0;
    end else begin
      if (launch)      running <= 1'b1;
      else if (finish) running <= 1'b0;
      if (launch)      pending <= pending && start;
      else if (start)  pending <= 1'b1;
    end
    if (start && !(launch && !pending)) begin
      pend_length <= length;
      pend_bits   <= in_bits;
      pend_scale  <= scale_shift;
    end
    if (launch) begin
      length_q <= launch_length;
      scale_q  <= launch_scale;
    end
  end

  assign busy        = running || pending;
  assign buffer_free = !pending;

  // ISSUE
  // Stage 0: one butterfly, product or bin per cycle
  logic        issue, issue_last, empty_done;
  logic [3:0]  pass, gap;
  logic [11:0] count, pass_words;

  always_comb begin
    pass_words = pass == PRODUCT ? 12'(POINTS - 1) : pass == OUTPUT ? length_q - 12'd1 : 12'd1023;
    issue_last = count == pass_words;
  end

  always_ff @(posedge clk) begin
    empty_done <= 1'b0;
    if (rst) begin
      issue <= 1'b0;
      gap   <= '0;
    end else if (launch) begin
      issue <= 1'b1;
      pass  <= '0;
      count <= '0;
      gap   <= '0;
    end else if (issue) begin
      count <= count + 12'd1;
      if (issue_last) begin
        issue <= 1'b0;
        gap   <= pass == OUTPUT ? 4'd0 : GAP;
      end
    end else if (gap != '0) begin
      gap <= gap - 4'd1;
      if (gap == 4'd1) begin
        pass  <= pass + 4'd1;
        count <= '0;
        if (pass + 4'd1 == OUTPUT && length_q == '0) empty_done <= 1'b1;
        else                                        issue <= 1'b1;
      end
    end
  end

  // ADDRESSES
  // Word n sits in bank (sum of its base-4 digits) mod 4 at address n / 4, so
  // the four words of a butterfly, which differ in one digit only, are in
  // four banks. Stage 1 places the butterfly count around a zero digit,
  // stage 2 forms the four word addresses and stage 3 hands them to the banks.
  function automatic logic [11:0] insert_digit(input logic [9:0] t, input logic [2:0] digit);
    logic [11:0] base;
    base = '0;
    for (int d = 0; d < 6; d++)
      if (d < int'(digit))      base[2*d +: 2] = t[2*d +: 2];
      else if (d > int'(digit)) base[2*d +: 2] = t[2*d-2 +: 2];
    return base;
  endfunction

  function automatic logic [1:0] digit_sum(input logic [11:0] n);
    logic [1:0] sum;
    sum = '0;
    for (int d = 0; d < 6; d++) sum = sum + n[2*d +: 2];
    return sum;
  endfunction

  function automatic logic [11:0] digit_reverse(input logic [11:0] n);
    logic [11:0] r;
    for (int d = 0; d < 6; d++) r[2*d +: 2] = n[10-2*d +: 2];
    return r;
  endfunction

  typedef struct packed {
    logic             valid;
    logic [3:0]       pass;
    logic             last;
    logic [1:0]       read_turn;       // lane m reads bank m + read_turn
    logic [1:0]       write_turn;      // bank b writes lane b - write_turn
    logic [3:0]       write_mask;
    logic [3:0]       zero;            // forward stage 0: lane reads as zero
    logic [3:0][9:0]  addr;            // address in each bank
    logic [11:0]      pos;             // base word of a butterfly, or the word of a product or output
  } meta_t;

  logic        valid_1, last_1, valid_2, last_2;
  logic [3:0]  pass_1, pass_2;
  logic [11:0] base_1, base_2;
  logic [1:0]  turn_2;
  logic [9:0]  word_addr_2 [4];
  meta_t       meta [3:14];

  always_ff @(posedge clk) begin
    valid_1 <= !rst && issue;
    last_1  <= issue_last;
    pass_1  <= pass;
    base_1  <= pass == PRODUCT || pass == OUTPUT ? count : insert_digit(count[9:0], span_digit(pass));

    valid_2 <= !rst && valid_1;
    last_2  <= last_1;
    pass_2  <= pass_1;
    base_2  <= base_1;
    turn_2  <= digit_sum(base_1);
    for (int m = 0; m < 4; m++)
      word_addr_2[m] <= 10'((base_1 | (12'(m) << (2 * int'(span_digit(pass_1))))) >> 2);
  end

  logic       single_2;
  logic [9:0] addr_half_2 [4], addr_turned_2 [4];

  // the addresses turned by one bank and then by two, as the lanes are
  always_comb begin
    single_2 = pass_2 == PRODUCT || pass_2 == OUTPUT;
    for (int b = 0; b < 4; b++)
      addr_half_2[b] = turn_2[0] ? word_addr_2[2'(b - 1)] : word_addr_2[b];
    for (int b = 0; b < 4; b++)
      addr_turned_2[b] = turn_2[1] ? addr_half_2[2'(b - 2)] : addr_half_2[b];
  end

  always_ff @(posedge clk) begin
    meta[3].valid      <= !rst && valid_2;
    meta[3].pass       <= pass_2;
    meta[3].last       <= last_2;
    meta[3].read_turn  <= turn_2;
    meta[3].write_turn <= pass_2 == PRODUCT ? turn_2 - 2'd1 : turn_2;
    meta[3].write_mask <= pass_2 == OUTPUT ? 4'b0000 : pass_2 == PRODUCT ? 4'b0001 << turn_2 : 4'b1111;
    for (int m = 0; m < 4; m++)
      meta[3].zero[m] <= {2'(m), base_2[9:0]} >= length_q || {2'(m), base_2[9:0]} >= 12'(INPUT_MAX);
    for (int b = 0; b < 4; b++)
      meta[3].addr[b] <= single_2 ? word_addr_2[0] : addr_turned_2[b];
    meta[3].pos <= base_2;

    for (int k = 4; k <= 14; k++) meta[k] <= meta[k-1];
    if (rst)
      for (int k = 4; k <= 14; k++) meta[k].valid <= 1'b0;
  end

  // LATE FIELDS
  // The bank addresses, write mask and write turn are next used in stage 13
  // and the position in stage 10, so they wait in LUT RAM written from
  // stage 3 every cycle, not in the stage registers, which keep them only
  // for the hazard check. The registers that take these reads are named
  // kept_, because Yosys would otherwise move them to the read address and
  // put the RAM read in front of the bank write address and out_bin.
  typedef struct packed {
    logic [1:0]      write_turn;
    logic [3:0]      write_mask;
    logic [3:0][9:0] addr;
  } late_t;

  (* ram_style = "distributed" *) late_t       late_mem [16];
  (* ram_style = "distributed" *) logic [11:0] pos_mem [16];
  logic [3:0]  slot, late_rd, pos_rd;
  late_t       late_13;
  logic [11:0] pos_10;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot    <= 4'd0;
      late_rd <= -4'd10;
      pos_rd  <= -4'd7;
    end else begin
      slot    <= slot + 4'd1;
      late_rd <= late_rd + 4'd1;
      pos_rd  <= pos_rd + 4'd1;
    end
    late_mem[slot] <= '{write_turn: meta[3].write_turn, write_mask: meta[3].write_mask, addr: meta[3].addr};
    pos_mem[slot]  <= meta[3].pos;
  end

  assign late_13 = late_mem[late_rd];
  assign pos_10  = pos_mem[pos_rd];

  // INPUT BUFFER
  // Bank m holds words 1,024 m to 1,024 m + 1,023, so forward stage 0 reads
  // one word of each. Bank 2 is a single EBR and keeps the 128 words up to
  // 2,175; bank 3 is not built and reads as zero.
  logic        in_we_q;
  logic [11:0] in_addr_q;
  logic [35:0] in_data_q;

  always_ff @(posedge clk) begin
    in_we_q   <= !rst && buf_we && buf_addr < 12'(INPUT_MAX);
    in_addr_q <= buf_addr;
    in_data_q <= {buf_re, buf_im};
  end

  logic [35:0] in_word [3];

  for (genvar m = 0; m < 3; m++) begin : input_bank
    localparam int DEPTH = m == 2 ? 512 : 1024;

    ql_ram #(.DEPTH(DEPTH), .WIDTH(36)) u_ram (
      .clk,
      .we(in_we_q && in_addr_q[11:10] == 2'(m)),
      .write_addr($clog2(DEPTH)'(in_addr_q[9:0])),
      .write_data(in_data_q),
      .read_addr($clog2(DEPTH)'(meta[3].pos[9:0])),
      .read_data(in_word[m])
    );
  end

  // WORKING MEMORY
  logic        bank_we [4];
  logic [9:0]  kept_bank_waddr [4];
  logic [35:0] bank_wdata [4];
  logic [35:0] bank_word [4];

  for (genvar b = 0; b < 4; b++) begin : bank
    ql_ram #(.DEPTH(1024), .WIDTH(36)) u_ram (
      .clk,
      .we(bank_we[b]),
      .write_addr(kept_bank_waddr[b]),
      .write_data(bank_wdata[b]),
      .read_addr(meta[3].addr[b]),
      .read_data(bank_word[b])
    );
  end

  // LANES
  // Stage 6: bank words turned into butterfly order, by one bank and then
  // by two, which takes two LUTs a bit where a four-way choice takes three
  word_t       lane_re [4], lane_im [4];
  logic [35:0] lane_word [4], bank_half [4], bank_turned [4];

  always_comb begin
    for (int m = 0; m < 4; m++)
      bank_half[m] = meta[5].read_turn[0] ? bank_word[2'(m + 1)] : bank_word[m];
    for (int m = 0; m < 4; m++)
      bank_turned[m] = meta[5].read_turn[1] ? bank_half[2'(m + 2)] : bank_half[m];
    for (int m = 0; m < 4; m++)
      if (meta[5].pass == '0)
        lane_word[m] = meta[5].zero[m] ? '0 : in_word[m < 3 ? m : 0];
      else if ((meta[5].pass == PRODUCT || meta[5].pass == OUTPUT) && m != 0)
        lane_word[m] = '0;
      else
        lane_word[m] = bank_turned[m];
  end

  always_ff @(posedge clk)
    for (int m = 0; m < 4; m++) begin
      lane_re[m] <= lane_word[m][35:18];
      lane_im[m] <= lane_word[m][17:0];
    end

  // CHIRP SPECTRUM
  // The address leaves in stage 6 and its data is registered in stage 9,
  // where the product meets the twiddle multipliers.
  word_t spec_c, spec_s;

  always_ff @(posedge clk) begin
    spec_addr <= digit_reverse(meta[5].pos);
    spec_c    <= {spec_re[15], spec_re, 1'b0};
    spec_s    <= {spec_im[15], spec_im, 1'b0};
  end

  // TWIDDLES
  // Ready in stage 6 for an inverse stage, which turns its inputs first, and
  // in stage 9 for a forward stage, which turns its outputs.
  logic        inverse_0;
  logic [9:0]  twiddle_index;
  logic [2:0]  twiddle_digit;
  word_t       tw_c [1:3], tw_s [1:3];

  always_comb begin
    inverse_0     = issue && inverse_pass(pass);
    twiddle_index = inverse_0 ? count[9:0] : meta[3].pos[9:0];
    twiddle_digit = inverse_0 ? span_digit(pass) : span_digit(meta[3].pass);
  end

  ql_twiddle u_twiddle (
    .clk,
    .index(twiddle_index),
    .digit(twiddle_digit),
    .conj(inverse_0),
    .c(tw_c),
    .s(tw_s)
  );

  // TWIDDLE PRODUCTS
  // Forward items enter in stage 9 after the butterfly, inverse items in
  // stage 6 before it; both leave the datapath in stage 13. Lane 0 has the
  // unit twiddle and is only delayed. The spectrum product uses lane 1 with
  // the stored value doubled, so that its rounding at 2**16 is the rounding
  // at 2**15 of the specification.
  logic  forward_9, product_9, inverse_10, inverse_13;
  word_t rot_in_re [4], rot_in_im [4];
  word_t rot_re [4], rot_im [4];
  word_t bf_re [4], bf_im [4];

  always_comb begin
    forward_9  = meta[9].valid && forward_order(meta[9].pass);
    product_9  = meta[9].valid && meta[9].pass == PRODUCT;
    inverse_10 = meta[10].valid && inverse_pass(meta[10].pass);
    inverse_13 = inverse_pass(meta[13].pass);
    for (int m = 0; m < 4; m++) begin
      rot_in_re[m] = forward_9 ? bf_re[m] : lane_re[m];
      rot_in_im[m] = forward_9 ? bf_im[m] : lane_im[m];
    end
  end

  // Lane 0 waits the four cycles of a twiddle product, three of them in LUT RAM.
  (* ram_style = "distributed" *) logic [35:0] lane0_mem [16];
  logic [3:0]  lane0_rd;
  logic [35:0] kept_lane0;

  always_ff @(posedge clk) begin
    if (rst) lane0_rd <= -4'd3;
    else     lane0_rd <= lane0_rd + 4'd1;
    lane0_mem[slot] <= {rot_in_re[0], rot_in_im[0]};
    kept_lane0      <= lane0_mem[lane0_rd];
  end

  assign rot_re[0] = kept_lane0[35:18];
  assign rot_im[0] = kept_lane0[17:0];

  for (genvar m = 1; m < 4; m++) begin : rotate
    word_t c, s;

    always_comb begin
      c = product_9 && m == 1 ? spec_c : tw_c[m];
      s = product_9 && m == 1 ? spec_s : tw_s[m];
    end

    ql_rotate u_rotate (
      .clk,
      .in_re(rot_in_re[m]), .in_im(rot_in_im[m]),
      .c, .s,
      .out_re(rot_re[m]), .out_im(rot_im[m])
    );
  end

  // BUTTERFLY
  logic        sigma_zero;
  logic [1:0]  sigma;
  word_t       bf_in_re [4], bf_in_im [4];

  always_comb begin
    sigma_zero = !inverse_10 && meta[6].pass == PRODUCT;
    for (int m = 0; m < 4; m++) begin
      bf_in_re[m] = inverse_10 ? rot_re[m] : lane_re[m];
      bf_in_im[m] = inverse_10 ? rot_im[m] : lane_im[m];
    end
  end

  ql_butterfly u_butterfly (
    .clk,
    .inverse(inverse_10),
    .shift(sigma_zero ? 2'd0 : sigma),
    .a_re(bf_in_re), .a_im(bf_in_im),
    .y_re(bf_re), .y_im(bf_im)
  );

  // WRITE BACK
  // Stage 14: results turned back into banks, written at the next edge
  logic [35:0] result [4], result_half [4], result_turned [4];

  always_comb begin
    for (int m = 0; m < 4; m++)
      result[m] = inverse_13 ? {bf_re[m], bf_im[m]} : {rot_re[m], rot_im[m]};
    for (int b = 0; b < 4; b++)
      result_half[b] = late_13.write_turn[0] ? result[2'(b - 1)] : result[b];
    for (int b = 0; b < 4; b++)
      result_turned[b] = late_13.write_turn[1] ? result_half[2'(b - 2)] : result_half[b];
  end

  always_ff @(posedge clk)
    for (int b = 0; b < 4; b++) begin
      bank_we[b]         <= !rst && meta[13].valid && late_13.write_mask[b];
      kept_bank_waddr[b] <= late_13.addr[b];
      bank_wdata[b]      <= result_turned[b];
    end

  // BLOCK EXPONENT
  // Bits 16 to 14 of the magnitudes a pass writes give the shift of the next
  // pass. The product takes no shift and the last inverse stage has no next
  // pass, so the shifts after forward stage 5 and inverse stage 5 are dropped.
  logic [2:0] magnitude, seen;
  logic [1:0] next_sigma;
  logic [5:0] exp_sum;

  always_comb begin
    magnitude = '0;
    for (int b = 0; b < 4; b++)
      if (bank_we[b])
        magnitude = magnitude | (bank_wdata[b][34:32] ^ {3{bank_wdata[b][35]}})
                              | (bank_wdata[b][16:14] ^ {3{bank_wdata[b][17]}});
  end

  always_comb
    if (seen[2] || magnitude[2])      next_sigma = 2'd3;
    else if (seen[1] || magnitude[1]) next_sigma = 2'd2;
    else if (seen[0] || magnitude[0]) next_sigma = 2'd1;
    else                              next_sigma = 2'd0;

  always_ff @(posedge clk)
    if (rst) begin
      seen    <= '0;
      sigma   <= '0;
      exp_sum <= '0;
    end else if (launch) begin
      seen    <= '0;
      sigma   <= headroom_shift(launch_bits);
      exp_sum <= 6'd15 + 6'(headroom_shift(launch_bits));
    end else if (meta[14].valid && meta[14].last) begin
      seen <= '0;
      if (meta[14].pass != 4'd5 && meta[14].pass < 4'd12) begin
        sigma   <= next_sigma;
        exp_sum <= exp_sum + 6'(next_sigma);
      end
    end else
      seen <= seen | magnitude;

  assign exponent = exp_sum;

  // OUTPUT SCALING
  // scale(z, S - E) as one right shift of z 2**16 by S - E + 16, limited to
  // 0 to 34, with the rounding half added first when S - E is positive.
  logic signed [7:0] out_shift;
  logic [5:0]        amount;
  logic [17:0]       half;

  always_ff @(posedge clk) begin
    out_shift <= 8'(scale_q) - 8'(exp_sum);
    if (out_shift > 8'sd18)       amount <= 6'd34;
    else if (out_shift < -8'sd16) amount <= 6'd0;
    else                          amount <= 6'(out_shift + 8'sd16);
    half <= out_shift > 8'sd18 ? 18'h20000 : out_shift > 8'sd0 ? 18'd1 << (out_shift - 8'sd1) : '0;
  end

  typedef logic signed [34:0] wide_t;

  logic signed [18:0] rounded_re, rounded_im;
  logic [11:0]        kept_out_bin;
  wide_t              coarse_re, coarse_im, medium_re, medium_im, fine_re, fine_im;

  function automatic logic signed [15:0] sat16(input wide_t v);
    if (v > 35'sd32767)       return 16'sd32767;
    else if (v < -35'sd32768) return -16'sd32768;
    else                      return v[15:0];
  endfunction

  always_ff @(posedge clk) begin
    rounded_re <= 19'(lane_re[0]) + 19'($signed({1'b0, half}));
    rounded_im <= 19'(lane_im[0]) + 19'($signed({1'b0, half}));
    coarse_re  <= wide_t'({rounded_re, 16'b0}) >>> {amount[5:4], 4'b0};
    coarse_im  <= wide_t'({rounded_im, 16'b0}) >>> {amount[5:4], 4'b0};
    medium_re  <= coarse_re >>> {amount[3:2], 2'b0};
    medium_im  <= coarse_im >>> {amount[3:2], 2'b0};
    fine_re    <= medium_re >>> amount[1:0];
    fine_im    <= medium_im >>> amount[1:0];
    out_i      <= sat16(fine_re);
    out_q      <= sat16(fine_im);
    kept_out_bin <= pos_10;
  end

  assign out_bin = kept_out_bin;

  always_ff @(posedge clk)
    if (rst) begin
      out_valid <= 1'b0;
      out_last  <= 1'b0;
    end else begin
      out_valid <= meta[10].valid && meta[10].pass == OUTPUT;
      out_last  <= meta[10].valid && meta[10].pass == OUTPUT && meta[10].last;
    end

  assign finish = out_last || empty_done;

  // HAZARDS
`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst) begin
      assert (!(start && pending && !launch))
        else $error("ql_engine: start while a line already waits");
      if (meta[3].valid && meta[3].pass != '0)
        for (int b = 0; b < 4; b++) begin
          if ((meta[3].pass == PRODUCT || meta[3].pass == OUTPUT) && 2'(b) != meta[3].read_turn)
            continue;
          for (int k = 4; k <= 14; k++)
            assert (!(meta[k].valid && meta[k].write_mask[b] && meta[k].addr[b] == meta[3].addr[b]))
              else $error("ql_engine: bank %0d address %0d read while its write is in flight", b,
                          meta[3].addr[b]);
        end
    end
`endif

endmodule
