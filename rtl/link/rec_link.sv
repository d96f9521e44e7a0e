// Recorder link: drain FIFO, framer, edge clock start-up and record count.
module rec_link import sar_pkg::*; #(
  parameter int PREFILL = 64    // words held before a record longer than this starts
) (
  input  logic        proc_clk, proc_rst,
  input  drain_word_t drain,
  input  logic        drain_valid,
  output logic        drain_ready,
  input  logic        rec_eclk_pll,
  input  logic        rec_rst_req,
  output logic        rec_sclk,
  output logic [1:0]  rec_lane,
  output logic        rec_clk,
  input  logic        eth_clk, eth_rst,
  output logic [31:0] recorded_count_eth,
  output logic        rec_running_eth,
  output logic        rec_idle_eth
);
  localparam int DEPTH_LOG2 = 11;

  // EDGE CLOCK START-UP (eth_clk)
  // eth_clk runs through a reference loss, so it sequences the edge clock:
  // the divider and the output gearing leave reset while the edge clock is
  // stopped, and the edge clock then starts on both at once.
  logic       seq_rst, eclk_stop, div_rst, rec_ready;
  logic [5:0] seq_count;

  cdc_reset u_seq_rst (.clk(eth_clk), .rst_in(rec_rst_req | eth_rst), .rst_out(seq_rst));

  always_ff @(posedge eth_clk or posedge seq_rst)
    if (seq_rst) begin
      seq_count <= '0;
      eclk_stop <= 1'b1;
      div_rst   <= 1'b1;
      rec_ready <= 1'b0;
    end else begin
      if (seq_count != 6'd63) seq_count <= seq_count + 1'b1;
      if (seq_count == 6'd16) div_rst   <= 1'b0;
      if (seq_count == 6'd32) eclk_stop <= 1'b0;
      if (seq_count == 6'd48) rec_ready <= 1'b1;
    end

  // CLOCKS
  // The divided clock and the domain reset each reach their loads over a
  // global network from the buffers below. The reset asserts at once and
  // releases on a rec_sclk edge at every register of the domain.
  logic rec_eclk, rec_sclk_div, rec_rst_src, rec_rst;

  ECLKSYNCB u_eclk_sync (.ECLKI(rec_eclk_pll), .STOP(eclk_stop), .ECLKO(rec_eclk));

  CLKDIVF #(.DIV("2.0")) u_eclk_div (
    .CLKI(rec_eclk), .RST(div_rst), .ALIGNWD(1'b0), .CDIVX(rec_sclk_div)
  );

  DCCA u_rec_sclk_global (.CLKI(rec_sclk_div), .CE(1'b1), .CLKO(rec_sclk));

  cdc_reset u_rec_rst (.clk(rec_sclk), .rst_in(!rec_ready), .rst_out(rec_rst_src));
  DCCA u_rec_rst_global (.CLKI(rec_rst_src), .CE(1'b1), .CLKO(rec_rst));

  // DRAIN FIFO
  // The sequencer drains one word per sample (30 M words/s) and the link
  // sends one word per five rec_sclk cycles (30 M words/s), both locked to the
  // reference. Once a record starts with PREFILL words in hand the level stays
  // near PREFILL, so the record is cut only by a drain pause longer than
  // PREFILL words (2.1 us at 64).
  logic [33:0]         head;
  logic                empty, last_pending, pop, full;
  logic [DEPTH_LOG2:0] level;

  rec_fifo #(.W(34), .DEPTH_LOG2(DEPTH_LOG2)) u_fifo (
    .wr_clk(proc_clk), .wr_rst(proc_rst),
    .wr_en(drain_valid), .wr_data({drain.sop, drain.eop, drain.data}), .wr_last(drain.eop),
    .wr_full(full),
    .rd_clk(rec_sclk), .rd_rst(rec_rst),
    .rd_en(pop), .rd_data(head), .rd_empty(empty), .rd_level(level),
    .rd_last_pending(last_pending)
  );

  assign drain_ready = !full;

  // FRAMER
  logic [1:0][3:0] lane_bits;
  logic            publish, framer_idle;
  logic [31:0]     publish_count;

  rec_framer #(.PREFILL(PREFILL), .LEVEL_W(DEPTH_LOG2 + 1)) u_framer (
    .clk(rec_sclk), .rst(rec_rst),
    .head(head), .empty(empty), .level(level), .last_pending(last_pending), .pop(pop),
    .lane_bits(lane_bits),
    .publish(publish), .publish_count(publish_count), .idle(framer_idle)
  );

  // OUTPUT GEARING
  for (genvar l = 0; l < 2; l++) begin : g_lane
    ODDRX2F u_oddr (
      .SCLK(rec_sclk), .ECLK(rec_eclk), .RST(div_rst),
      .D0(lane_bits[l][0]), .D1(lane_bits[l][1]), .D2(lane_bits[l][2]), .D3(lane_bits[l][3]),
      .Q(rec_lane[l])
    );
  end

  ODDRX2F u_clk_oddr (
    .SCLK(rec_sclk), .ECLK(rec_eclk), .RST(div_rst),
    .D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0),
    .Q(rec_clk)
  );

  // RECORDED COUNT
  // The held count and its toggle reset only with the Ethernet domain, so a
  // count published just before a recorder reset still reaches eth_clk. The
  // held word is read three eth_clk cycles after the toggle and changes at
  // most once per record (35 rec_sclk cycles at the shortest).
  logic        eth_rst_at_rec, count_toggle, count_toggle_eth, count_seen;
  logic [31:0] count_hold;

  cdc_reset u_eth_at_rec (.clk(rec_sclk), .rst_in(eth_rst), .rst_out(eth_rst_at_rec));

  always_ff @(posedge rec_sclk or posedge eth_rst_at_rec)
    if (eth_rst_at_rec) begin
      count_hold   <= '0;
      count_toggle <= 1'b0;
    end else if (publish) begin
      count_hold   <= publish_count;
      count_toggle <= ~count_toggle;
    end

  cdc_bit u_count_sync (.clk(eth_clk), .rst(eth_rst), .d(count_toggle), .q(count_toggle_eth));

  always_ff @(posedge eth_clk or posedge eth_rst)
    if (eth_rst) begin
      count_seen         <= 1'b0;
      recorded_count_eth <= '0;
    end else if (count_toggle_eth != count_seen) begin
      count_seen         <= count_toggle_eth;
      recorded_count_eth <= count_hold;
    end

  // STATUS
  logic running, idle, running_eth, idle_eth;

  always_ff @(posedge rec_sclk or posedge rec_rst)
    if (rec_rst) begin
      running <= 1'b0;
      idle    <= 1'b0;
    end else begin
      running <= 1'b1;
      idle    <= framer_idle;
    end

  cdc_bit u_running_sync (.clk(eth_clk), .rst(eth_rst), .d(running), .q(running_eth));
  cdc_bit u_idle_sync    (.clk(eth_clk), .rst(eth_rst), .d(idle), .q(idle_eth));

  // Idle waits for the last count to land, so the resume token never sees a
  // stale RECORDED_COUNT.
  always_ff @(posedge eth_clk or posedge eth_rst)
    if (eth_rst) begin
      rec_running_eth <= 1'b0;
      rec_idle_eth    <= 1'b0;
    end else begin
      rec_running_eth <= running_eth;
      rec_idle_eth    <= running_eth && idle_eth && count_toggle_eth == count_seen;
    end

endmodule
