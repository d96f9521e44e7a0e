// ADC front end: three captures, the chip aligner, the timebase and the ADC SPI port.
module frontend import sar_pkg::*; (
  // pads (true pins of LVDS pairs; the top passes them straight through)
  input  logic [2:0]  adc_dco,          // bit clocks, 210 MHz DDR
  input  logic [2:0]  adc_fco,          // frame lanes
  input  logic [23:0] adc_lane,         // data lanes, 8*chip + lane
  input  logic        prf_trigger,
  output logic        adc_spi_sclk,
  output logic        adc_spi_mosi,
  input  logic        adc_spi_miso,
  output logic [2:0]  adc_spi_cs_n,
  // clocks and resets
  input  logic        ref_phase_clk,    // 30 MHz from the processing PLL, phase-aligned with the reference
  input  logic        proc_clk,
  input  logic        proc_rst,         // synchronous to proc_clk, active high
  input  logic        eth_clk,
  input  logic        eth_rst,          // synchronous to eth_clk
  input  logic [2:0]  adc_rst_req,      // asynchronous, active high, per chip
  // register window 0x000200..0x0002FF (eth_clk)
  input  rb_req_t     rb_req,
  output rb_rsp_t     rb_rsp,
  // quasi-static configuration (eth_clk registers)
  input  logic [5:0]  adc_latency,
  input  logic [5:0]  trig_delay,       // signed
  input  logic [7:0]  align_anchor,
  input  logic        anchor_auto,
  output logic        anchor_learned,   // eth_clk pulse
  output logic [7:0]  anchor_value,
  output logic [2:0]  frame_lock_eth,
  output logic [2:0]  chip_aligned_eth,
  // proc_clk outputs
  output logic [1:0]  sample_phase,
  output logic [31:0] sample_time,
  output raw_beat_t   raw,
  output trig_t       trig,
  output logic [2:0]  meas_start,
  output logic [2:0]  meas_done,
  output logic [2:0]  meas_slip,
  output logic [31:0] chip_phase_reg [3],
  output logic [7:0]  frame_loss_count
);
  localparam int D          = 24;       // sample n reaches raw at sample time n + D
  localparam int FIFO_DEPTH = 5;        // log2 of the sample FIFO depth, for ADC_LATENCY up to D - 5

  // CONFIGURATION INTO PROC_CLK
  // The registers are sent over and over, so a change arrives within one
  // transfer. The last word received is kept through an eth_clk reset, which
  // clears the crossing's own output.
  logic cfg_valid, cfg_update;
  logic [20:0] cfg_received, cfg_word;
  logic [5:0] latency_proc, trig_delay_proc;
  logic [7:0] anchor_proc;
  logic auto_proc;

  cdc_word #(.W(21)) u_cfg (
    .src_clk(eth_clk), .src_rst(eth_rst), .src_valid(1'b1),
    .src_data({anchor_auto, align_anchor, trig_delay, adc_latency}), .src_ready(),
    .dst_clk(proc_clk), .dst_rst(proc_rst), .dst_valid(cfg_update), .dst_data(cfg_received)
  );

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      cfg_valid <= 1'b0;
      cfg_word  <= '0;
    end else if (cfg_update) begin
      cfg_valid <= 1'b1;
      cfg_word  <= cfg_received;
    end

  assign {auto_proc, anchor_proc, trig_delay_proc, latency_proc} = cfg_word;

  // TIMEBASE
  logic locked;

  fe_timebase #(.D(D)) u_timebase (
    .ref_phase_clk, .clk(proc_clk), .rst(proc_rst), .prf_trigger,
    .trig_delay(trig_delay_proc), .sample_phase, .sample_time, .locked, .trig
  );

  // CAPTURE
  logic marker_toggle;
  logic [2:0] train_start, auto_train, running_eth, train_done_eth;
  logic [2:0][3:0] bit_slip_eth;
  logic [2:0][8:0][6:0] lane_delay_eth;
  logic [2:0] want_pattern_eth, pattern_applied_eth;
  logic [2:0] meas_valid, running_proc, streaming_proc, loss_toggle_proc;
  logic [2:0][24:0] meas_data;
  logic [2:0] fifo_rd_en, fifo_rd_empty, fifo_rd_ready;
  logic [2:0][120:0] fifo_rd_data;

  for (genvar c = 0; c < 3; c++) begin : g_chip
    adc_capture #(.FIFO_DEPTH_LOG2(FIFO_DEPTH)) u_capture (
      .dco(adc_dco[c]), .fco(adc_fco[c]), .lane(adc_lane[8*c +: 8]),
      .eth_clk, .eth_rst, .rst_req(adc_rst_req[c]),
      .train_start(train_start[c]), .auto_train(auto_train[c]),
      .running_eth(running_eth[c]), .train_done_eth(train_done_eth[c]),
      .frame_lock_eth(frame_lock_eth[c]), .bit_slip_eth(bit_slip_eth[c]),
      .lane_delay_eth(lane_delay_eth[c]), .want_pattern_eth(want_pattern_eth[c]),
      .pattern_applied_eth(pattern_applied_eth[c]),
      .proc_clk, .proc_rst, .marker_toggle,
      .meas_valid(meas_valid[c]), .meas_data(meas_data[c]),
      .running_proc(running_proc[c]), .streaming_proc(streaming_proc[c]),
      .loss_toggle_proc(loss_toggle_proc[c]),
      .fifo_rd_en(fifo_rd_en[c]), .fifo_rd_data(fifo_rd_data[c]), .fifo_rd_empty(fifo_rd_empty[c]),
      .fifo_rd_ready(fifo_rd_ready[c])
    );
  end

  // ALIGNER
  logic learn_valid;
  logic [7:0] learn_value;
  logic [2:0] chip_aligned;

  chip_aligner #(.D(D)) u_aligner (
    .clk(proc_clk), .rst(proc_rst), .locked, .sample_phase, .sample_time,
    .cfg_valid, .adc_latency(latency_proc), .align_anchor(anchor_proc), .anchor_auto(auto_proc),
    .learn_valid, .learn_value, .marker_toggle, .meas_valid, .meas_data,
    .running(running_proc), .streaming(streaming_proc), .loss_toggle(loss_toggle_proc),
    .fifo_rd_en, .fifo_rd_data, .fifo_rd_empty, .fifo_rd_ready, .raw, .meas_start, .meas_done, .meas_slip,
    .chip_aligned, .chip_phase_reg, .frame_loss_count
  );

  // Sent again after each transfer until auto is seen low, so a learned
  // anchor cut by a reset of either side is not lost
  cdc_word #(.W(8)) u_learn (
    .src_clk(proc_clk), .src_rst(proc_rst), .src_valid(learn_valid), .src_data(learn_value),
    .src_ready(), .dst_clk(eth_clk), .dst_rst(eth_rst), .dst_valid(anchor_learned),
    .dst_data(anchor_value)
  );

  // ALIGNED FLAGS TO ETH_CLK
  // The aligner decodes them from its state, so they are registered before they cross.
  logic [2:0] chip_aligned_proc;

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) chip_aligned_proc <= '0;
    else          chip_aligned_proc <= chip_aligned;

  for (genvar c = 0; c < 3; c++) begin : g_status
    cdc_bit u_aligned (.clk(eth_clk), .rst(eth_rst), .d(chip_aligned_proc[c]), .q(chip_aligned_eth[c]));
  end

  // REGISTERS AND ADC SPI
  logic host_valid, host_done;
  logic [1:0] host_chip;
  logic [23:0] host_frame;
  logic [7:0] host_rdata;

  fe_regs u_regs (
    .clk(eth_clk), .rst(eth_rst), .rb_req, .rb_rsp, .running(running_eth),
    .train_done(train_done_eth), .frame_lock(frame_lock_eth), .bit_slip(bit_slip_eth),
    .lane_delay(lane_delay_eth), .train_start, .auto_train,
    .host_valid, .host_chip, .host_frame, .host_done, .host_rdata
  );

  adc_spi u_spi (
    .clk(eth_clk), .rst(eth_rst), .host_valid, .host_chip, .host_frame, .host_done, .host_rdata,
    .want_pattern(want_pattern_eth), .pattern_applied(pattern_applied_eth),
    .spi_sclk(adc_spi_sclk), .spi_mosi(adc_spi_mosi), .spi_miso(adc_spi_miso), .spi_cs_n(adc_spi_cs_n)
  );
endmodule
