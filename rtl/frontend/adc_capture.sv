// Lane capture, gearbox, marker timing and sample FIFO for one octal ADC.
module adc_capture #(
  parameter int FIFO_DEPTH_LOG2 = 4
) (
  // pads
  input  logic             dco,
  input  logic             fco,
  input  logic [7:0]       lane,
  // eth_clk side
  input  logic             eth_clk,
  input  logic             eth_rst,
  input  logic             rst_req,             // asynchronous
  input  logic             train_start,         // pulse
  input  logic             auto_train,
  output logic             running_eth,
  output logic             train_done_eth,
  output logic             frame_lock_eth,
  output logic [3:0]       bit_slip_eth,
  output logic [8:0][6:0]  lane_delay_eth,
  output logic             want_pattern_eth,
  input  logic             pattern_applied_eth,
  // proc_clk side
  input  logic             proc_clk,
  input  logic             proc_rst,
  input  logic             marker_toggle,       // proc_clk, toggles this chip's marker copy
  output logic             meas_valid,          // pulse
  output logic [24:0]      meas_data,           // {frame-lane tap, clean, first frame count, summed positions}
  output logic             running_proc,
  output logic             streaming_proc,
  output logic             loss_toggle_proc,
  input  logic             fifo_rd_en,
  output logic [120:0]     fifo_rd_data,        // {frame ok, frame count, lanes 7..0}
  output logic             fifo_rd_empty,
  output logic             fifo_rd_ready
);
  localparam logic [13:0] FRAME_WORD = 14'b11111110000000;

  logic eclk, sclk_div, sclk;
  logic eclk_stop, div_rst, domain_rst, sclk_rst;
  logic sclk_alive;

  // CLOCK START-UP
  adc_clock_start u_start (
    .eth_clk, .rst_req, .sclk_alive,
    .eclk_stop, .div_rst, .domain_rst, .running(running_eth)
  );

  ECLKSYNCB u_eclk (.ECLKI(dco), .STOP(eclk_stop), .ECLKO(eclk));
  CLKDIVF #(.DIV("2.0")) u_div (.CLKI(eclk), .RST(div_rst), .ALIGNWD(1'b0), .CDIVX(sclk_div));

  // The divided clock reaches the IDDRX2F and the capture logic over a global
  // network.
  DCCA u_sclk_global (.CLKI(sclk_div), .CE(1'b1), .CLKO(sclk));

  always_ff @(posedge sclk or posedge div_rst)
    if (div_rst) sclk_alive <= 1'b0;
    else         sclk_alive <= ~sclk_alive;

  cdc_reset u_sclk_rst (.clk(sclk), .rst_in(domain_rst), .rst_out(sclk_rst));

  // LANE INPUTS
  logic [8:0] pad, delayed;
  logic [8:0] delay_loadn, delay_move;
  logic [8:0][3:0] iddr_q;             // Q0 is the earliest bit

  assign pad = {fco, lane};

  for (genvar l = 0; l < 9; l++) begin : g_lane
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) u_delay (
      .A(pad[l]), .LOADN(delay_loadn[l]), .MOVE(delay_move[l]), .DIRECTION(1'b0),
      .Z(delayed[l]), .CFLAG()
    );
    IDDRX2F u_iddr (
      .D(delayed[l]), .SCLK(sclk), .ECLK(eclk), .RST(div_rst), .ALIGNWD(1'b0),
      .Q0(iddr_q[l][0]), .Q1(iddr_q[l][1]), .Q2(iddr_q[l][2]), .Q3(iddr_q[l][3])
    );
  end

  // GEARBOX
  // avail counts the bits in hist not yet given to a word, newest at bit 0.
  // Four arrive per cycle and a word takes 14, so two words leave every seven
  // cycles. In odd mode the stream runs one bit late, which keeps avail even
  // and the word select down to two positions. A slip drops one bit: leaving
  // odd mode skips the held bit, entering it repeats one bit and drops two.
  logic [8:0][15:0] hist;
  logic [8:0][3:0] group;              // oldest bit in [3]
  logic [8:0] held;
  logic odd;
  logic [4:0] avail;
  logic [7:0] frame_count;
  logic emit, slip;
  logic word_valid;
  logic [8:0][13:0] word;
  logic [7:0] word_count;

  assign emit = avail >= 5'd14;

  always_comb
    for (int l = 0; l < 9; l++)
      group[l] = odd ? {held[l], iddr_q[l][0], iddr_q[l][1], iddr_q[l][2]}
                     : {iddr_q[l][0], iddr_q[l][1], iddr_q[l][2], iddr_q[l][3]};

  always_ff @(posedge sclk)
    for (int l = 0; l < 9; l++) begin
      hist[l] <= {hist[l][11:0], group[l]};
      held[l] <= iddr_q[l][3];
    end

  always_ff @(posedge sclk or posedge sclk_rst)
    if (sclk_rst) begin
      odd         <= 1'b0;
      avail       <= '0;
      frame_count <= '0;
      word_valid  <= 1'b0;
      word        <= '0;
      word_count  <= '0;
    end else begin
      odd        <= odd ^ slip;
      avail      <= avail + 5'd4 - (emit ? 5'd14 : 5'd0) - ((slip && !odd) ? 5'd2 : 5'd0);
      word_valid <= emit;
      if (emit) begin
        frame_count <= frame_count + 1'b1;
        word_count  <= frame_count;
        for (int l = 0; l < 9; l++)
          word[l] <= avail[4] ? hist[l][15:2] : hist[l][13:0];   // avail is 14 or 16
      end
    end

  // TRAINING AND FRAME LOCK
  logic train_req, auto_train_sync, pattern_applied_sync, want_pattern;
  logic [8:0][6:0] tap;
  logic [3:0] slip_count;
  logic frame_locked, loss_toggle, train_done, streaming;

  cdc_word #(.W(1)) u_train_req (
    .src_clk(eth_clk), .src_rst(eth_rst), .src_valid(train_start), .src_data(1'b1), .src_ready(),
    .dst_clk(sclk), .dst_rst(sclk_rst), .dst_valid(train_req), .dst_data()
  );
  cdc_bit #(.RESET_VALUE(1'b1)) u_auto (.clk(sclk), .rst(sclk_rst), .d(auto_train), .q(auto_train_sync));
  cdc_bit u_applied (.clk(sclk), .rst(sclk_rst), .d(pattern_applied_eth), .q(pattern_applied_sync));

  adc_train u_train (
    .clk(sclk), .rst(sclk_rst), .word_valid, .word, .train_req, .auto_train(auto_train_sync),
    .pattern_applied(pattern_applied_sync),
    .want_pattern, .delay_loadn, .delay_move, .tap, .slip, .slip_count, .frame_locked,
    .loss_toggle, .train_done, .streaming
  );

  // MARKER TIMING
  // Each marker edge is stamped with the stream position 14*frame_count +
  // avail + odd of the cycle it is seen in, odd adding back the bit by which
  // odd mode runs late. Six edges arrive within seven cycles. The frames
  // emitted since the first edge are counted rather than subtracted from
  // frame_count. A window of twelve cycles holds at most four of them, so the
  // count never saturates, and it is zero again when the next window opens.
  // The frame offsets and the avail values are summed apart and added once
  // for the result.
  localparam int WINDOW = 12;
  logic [2:0] marker_sync;
  logic marker_edge;
  logic collecting, clean, send;
  logic [3:0] window;
  logic [2:0] seen;
  logic [7:0] first_count;
  logic [2:0] frames_since;
  logic [8:0] offset_sum, avail_sum, position_sum;
  logic [5:0] frame_offset;            // 14 per frame since the first edge, and odd

  // Each chip has its own marker flop in proc_clk, placed by its synchronizer,
  // so the marker routes of the three chips differ only by local wiring.
  logic dup_marker;

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) dup_marker <= 1'b0;
    else          dup_marker <= dup_marker ^ marker_toggle;

  always_ff @(posedge sclk or posedge sclk_rst)
    if (sclk_rst) marker_sync <= '0;
    else          marker_sync <= {marker_sync[1:0], dup_marker};

  assign marker_edge = marker_sync[2] ^ marker_sync[1];

  always_comb begin
    unique case (frames_since[1:0])
      2'd0: frame_offset = 6'd0;
      2'd1: frame_offset = 6'd14;
      2'd2: frame_offset = 6'd28;
      2'd3: frame_offset = 6'd42;
    endcase
    frame_offset[0] = odd;
  end

  always_ff @(posedge sclk or posedge sclk_rst)
    if (sclk_rst) begin
      collecting   <= 1'b0;
      clean        <= 1'b0;
      send         <= 1'b0;
      window       <= '0;
      seen         <= '0;
      first_count  <= '0;
      frames_since <= '0;
      offset_sum   <= '0;
      avail_sum    <= '0;
    end else begin
      send <= 1'b0;
      if (!collecting) begin
        if (marker_edge) begin
          collecting   <= 1'b1;
          clean        <= streaming;
          window       <= '0;
          seen         <= 3'd1;
          first_count  <= frame_count;
          frames_since <= {2'd0, emit};
          offset_sum   <= {3'd0, frame_offset};
          avail_sum    <= {4'd0, avail};
        end
      end else begin
        window <= window + 1'b1;
        if (emit && frames_since != 3'd7) frames_since <= frames_since + 1'b1;
        if (!streaming) clean <= 1'b0;
        if (marker_edge) begin
          seen         <= seen + 1'b1;
          offset_sum   <= offset_sum + {3'd0, frame_offset};
          avail_sum    <= avail_sum + {4'd0, avail};
          if (frames_since > 3'd3) clean <= 1'b0;   // six edges cannot span more than three frames
        end
        if (window == 4'(WINDOW - 1)) begin
          collecting   <= 1'b0;
          send         <= 1'b1;
          frames_since <= '0;
        end
      end
    end

  assign position_sum = offset_sum + avail_sum;

  cdc_word #(.W(25)) u_result (
    .src_clk(sclk), .src_rst(sclk_rst), .src_valid(send),
    .src_data({tap[8], clean && seen == 3'd6, first_count, position_sum}), .src_ready(),
    .dst_clk(proc_clk), .dst_rst(proc_rst), .dst_valid(meas_valid), .dst_data(meas_data)
  );

  // SAMPLE FIFO
  logic [120:0] fifo_wr_data;
  assign fifo_wr_data = {word[8] == FRAME_WORD, word_count,
                         word[7], word[6], word[5], word[4], word[3], word[2], word[1], word[0]};

  cdc_fifo #(.W(121), .DEPTH_LOG2(FIFO_DEPTH_LOG2), .WRITE_STAGE(1'b1)) u_fifo (
    .wr_clk(sclk), .wr_rst(sclk_rst), .wr_en(word_valid && streaming), .wr_data(fifo_wr_data),
    .wr_full(), .wr_ready(), .wr_level(),
    .rd_clk(proc_clk), .rd_rst(proc_rst), .rd_en(fifo_rd_en), .rd_data(fifo_rd_data),
    .rd_empty(fifo_rd_empty), .rd_ready(fifo_rd_ready), .rd_level()
  );

  // STATUS TO PROC_CLK
  // streaming is the AND of two flops, so it is registered again before it crosses, to
  // keep a glitch of the gate out of the synchronizer.
  logic streaming_sclk;

  always_ff @(posedge sclk or posedge sclk_rst)
    if (sclk_rst) streaming_sclk <= 1'b0;
    else          streaming_sclk <= streaming;

  cdc_bit u_running_proc (.clk(proc_clk), .rst(proc_rst), .d(running_eth), .q(running_proc));
  cdc_bit u_stream_proc (.clk(proc_clk), .rst(proc_rst), .d(streaming_sclk), .q(streaming_proc));
  cdc_bit u_loss_proc (.clk(proc_clk), .rst(proc_rst), .d(loss_toggle), .q(loss_toggle_proc));

  // STATUS TO ETH_CLK
  // The taps are read as they stand. They only move during a training, and
  // the slip count only while the frame is unlocked, so it is copied when
  // lock is seen.
  logic done_sync, lock_last;

  cdc_bit u_done_eth (.clk(eth_clk), .rst(eth_rst), .d(train_done), .q(done_sync));
  cdc_bit u_lock_eth (.clk(eth_clk), .rst(eth_rst), .d(frame_locked), .q(frame_lock_eth));
  cdc_bit u_want_eth (.clk(eth_clk), .rst(eth_rst), .d(want_pattern), .q(want_pattern_eth));

  always_ff @(posedge eth_clk or posedge eth_rst)
    if (eth_rst) begin
      lock_last    <= 1'b0;
      bit_slip_eth <= '0;
    end else begin
      lock_last <= frame_lock_eth;
      if (frame_lock_eth && !lock_last) bit_slip_eth <= slip_count;
    end

  assign lane_delay_eth = tap;
  assign train_done_eth = done_sync;
endmodule
