// Radix-4 butterfly with its block-exponent shift, three cycles.
module ql_butterfly (
  input  logic               clk,
  input  logic               inverse,          // signs of j reversed
  input  logic [1:0]         shift,            // sigma, with a
  input  logic signed [17:0] a_re [4],
  input  logic signed [17:0] a_im [4],
  output logic signed [17:0] y_re [4],
  output logic signed [17:0] y_im [4]
);
  typedef logic signed [18:0] s19_t;
  typedef logic signed [19:0] s20_t;

  // PAIRS
  s19_t       sum02_re, sum02_im, dif02_re, dif02_im;
  s19_t       sum13_re, sum13_im, dif13_re, dif13_im;
  logic       inverse_1, inverse_2;
  logic [1:0] shift_1, shift_2;

  always_ff @(posedge clk) begin
    sum02_re <= s19_t'(a_re[0]) + s19_t'(a_re[2]);
    sum02_im <= s19_t'(a_im[0]) + s19_t'(a_im[2]);
    dif02_re <= s19_t'(a_re[0]) - s19_t'(a_re[2]);
    dif02_im <= s19_t'(a_im[0]) - s19_t'(a_im[2]);
    sum13_re <= s19_t'(a_re[1]) + s19_t'(a_re[3]);
    sum13_im <= s19_t'(a_im[1]) + s19_t'(a_im[3]);
    dif13_re <= s19_t'(a_re[1]) - s19_t'(a_re[3]);
    dif13_im <= s19_t'(a_im[1]) - s19_t'(a_im[3]);
    inverse_1 <= inverse;
    shift_1   <= shift;
  end

  // OUTPUTS
  // minus_j is y1 of the forward transform and y3 of the inverse
  s20_t y0_re, y0_im, y2_re, y2_im;
  s20_t minus_j_re, minus_j_im, plus_j_re, plus_j_im;

  always_ff @(posedge clk) begin
    y0_re      <= s20_t'(sum02_re) + s20_t'(sum13_re);
    y0_im      <= s20_t'(sum02_im) + s20_t'(sum13_im);
    y2_re      <= s20_t'(sum02_re) - s20_t'(sum13_re);
    y2_im      <= s20_t'(sum02_im) - s20_t'(sum13_im);
    minus_j_re <= s20_t'(dif02_re) + s20_t'(dif13_im);
    minus_j_im <= s20_t'(dif02_im) - s20_t'(dif13_re);
    plus_j_re  <= s20_t'(dif02_re) - s20_t'(dif13_im);
    plus_j_im  <= s20_t'(dif02_im) + s20_t'(dif13_re);
    inverse_2  <= inverse_1;
    shift_2    <= shift_1;
  end

  // SHIFT
  // The shift is taken by one and then by two places, two LUTs a bit where
  // a four-way choice takes three.
  function automatic logic signed [17:0] rnd(input s20_t v, input logic [1:0] sigma);
    s20_t by_one, shifted;
    logic half;
    by_one  = sigma[0] ? v >>> 1 : v;
    shifted = sigma[1] ? by_one >>> 2 : by_one;
    case (sigma)
      2'd0:    half = 1'b0;
      2'd1:    half = v[0];
      2'd2:    half = v[1];
      default: half = v[2];
    endcase
    shifted = shifted + s20_t'($unsigned(half));
    return shifted[17:0];
  endfunction

  s20_t y1_re, y1_im, y3_re, y3_im;

  always_comb begin
    y1_re = inverse_2 ? plus_j_re  : minus_j_re;
    y1_im = inverse_2 ? plus_j_im  : minus_j_im;
    y3_re = inverse_2 ? minus_j_re : plus_j_re;
    y3_im = inverse_2 ? minus_j_im : plus_j_im;
  end

  always_ff @(posedge clk) begin
    y_re[0] <= rnd(y0_re, shift_2);
    y_im[0] <= rnd(y0_im, shift_2);
    y_re[1] <= rnd(y1_re, shift_2);
    y_im[1] <= rnd(y1_im, shift_2);
    y_re[2] <= rnd(y2_re, shift_2);
    y_im[2] <= rnd(y2_im, shift_2);
    y_re[3] <= rnd(y3_re, shift_2);
    y_im[3] <= rnd(y3_im, shift_2);
  end
endmodule
