// Complex product rnd(re(u w), 16), rnd(im(u w), 16) with w = c - j s, four cycles.
module ql_rotate (
  input  logic               clk,
  input  logic signed [17:0] in_re, in_im,
  input  logic signed [17:0] c, s,
  output logic signed [17:0] out_re, out_im
);
  logic signed [35:0] re_c, im_s, im_c, re_s;

  mult18_reg u_re_c (.clk, .a(in_re), .b(c), .p(re_c));
  mult18_reg u_im_s (.clk, .a(in_im), .b(s), .p(im_s));
  mult18_reg u_im_c (.clk, .a(in_im), .b(c), .p(im_c));
  mult18_reg u_re_s (.clk, .a(in_re), .b(s), .p(re_s));

  // SUM
  logic signed [36:0] sum_re, sum_im;

  always_ff @(posedge clk) begin
    sum_re <= 37'(re_c) + 37'(im_s);
    sum_im <= 37'(im_c) - 37'(re_s);
  end

  // ROUND AND SATURATE
  // Only the spectrum product can reach the 18-bit limit; the transform stages
  // stay inside it by their block exponent.
  function automatic logic signed [17:0] round16(input logic signed [21:0] top);
    logic signed [21:0] r;
    r = (top >>> 1) + $signed({21'b0, top[0]});
    if (r > 22'sd131071)       return 18'sd131071;
    else if (r < -22'sd131072) return -18'sd131072;
    else                       return r[17:0];
  endfunction

  always_ff @(posedge clk) begin
    out_re <= round16(sum_re[36:15]);
    out_im <= round16(sum_im[36:15]);
  end

  wire unused_low = &{1'b0, sum_re[14:0], sum_im[14:0], 1'b0};
endmodule
