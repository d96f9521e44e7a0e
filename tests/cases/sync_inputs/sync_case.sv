// Synchronizers fed from a flop, from the trigger pad and from a feed chosen by FEED.
module sync_case #(
  parameter int FEED = 0                 // 0 a flop, 1 an OR of two flops, 2 a pad not in the documents
) (
  input  logic       src_clk,
  input  logic       dst_clk,
  input  logic       rst,
  input  logic       prf_trigger,
  input  logic       spare_pad,
  input  logic [1:0] step,
  output logic [2:0] seen,
  output logic       dst_rst
);
  logic [1:0] count;
  logic busy, feed;

  always_ff @(posedge src_clk) begin
    count <= count + step;
    busy  <= count != 2'd0;
  end

  if (FEED == 0) begin : g_flop
    assign feed = busy;
  end else if (FEED == 1) begin : g_logic
    assign feed = count[0] | count[1];
  end else begin : g_pad
    assign feed = spare_pad;
  end

  cdc_bit u_busy (.clk(dst_clk), .rst(dst_rst), .d(busy), .q(seen[0]));
  cdc_bit u_feed (.clk(dst_clk), .rst(dst_rst), .d(feed), .q(seen[1]));
  cdc_bit u_trig (.clk(dst_clk), .rst(dst_rst), .d(prf_trigger), .q(seen[2]));

  // An inverted request leaves no rst_in net behind
  cdc_reset u_reset (.clk(dst_clk), .rst_in(!rst), .rst_out(dst_rst));
endmodule
