// Receive image top level: pins, clocks and the units of the sample path.
module sweepsar_top import sar_pkg::*; #(
  parameter bit GOLDEN    = 1'b0,  // golden image build
  parameter bit QUICKLOOK = 1'b0   // field upgrade: quick-look range compression
) (
  // RADAR REFERENCE AND TRIGGER
  input  logic        ref_clk,
  input  logic        prf_trigger,

  // ADCS
  input  logic [2:0]  adc_dco,
  input  logic [2:0]  adc_fco,
  input  logic [23:0] adc_lane,
  output logic        adc_spi_sclk,
  output logic        adc_spi_mosi,
  input  logic        adc_spi_miso,
  output logic [2:0]  adc_spi_cs_n,

  // RECORDER
  output logic [1:0]  rec_lane,
  output logic        rec_clk,

  // ETHERNET
  input  logic        clk_25m,
  input  logic        eth_rxc,
  input  logic        eth_rx_ctl,
  input  logic [3:0]  eth_rxd,
  output logic        eth_txc,
  output logic        eth_tx_ctl,
  output logic [3:0]  eth_txd,
  output logic        eth_mdc,
  inout  wire         eth_mdio,
  output logic        eth_rst_n,

  // FLASH, RECONFIGURATION AND STATUS
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso,
  output logic        reconfig_n,
  output logic        supervisor_kick,
  output logic [3:0]  status_led
);

  // CLOCKS AND RESETS
  logic proc_clk, ref_phase_clk, rec_eclk_pll, eth_clk;
  logic proc_rst, eth_rst, rec_rst_req;
  logic [2:0] adc_rst_req;
  logic proc_reset_hold, rec_reset_hold;
  logic [2:0] adc_reset_hold;
  logic eth_locked, ref_present, proc_locked, rec_locked, ref_lost_event;

  clock_reset u_clocks (
    .ref_clk, .clk_25m,
    .proc_clk, .ref_phase_clk, .rec_eclk_pll, .eth_clk,
    .eth_rst, .proc_rst, .rec_rst_req, .adc_rst_req,
    .proc_reset_hold, .rec_reset_hold, .adc_reset_hold,
    .eth_locked, .ref_present, .proc_locked, .rec_locked, .ref_lost_event
  );

  // proc_clk, eth_clk, proc_rst and eth_rst leave the clock unit on global
  // networks, so each unit takes them directly.

  // REGISTER BUS
  rb_req_t eth_req, fe_req, flash_req, ql_req;
  rb_rsp_t eth_rsp, fe_rsp, flash_rsp, ql_rsp;

  // Second bus master for the testbench, which forces it. Tied off here.
  rb_req_t aux_req /* verilator public_flat_rw */;
  assign aux_req = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  rb_rsp_t aux_rsp /* verilator public_flat_rd */;
  logic rec_sclk;                                    // status only
  /* verilator lint_on UNUSEDSIGNAL */

  // FRONT END
  logic [5:0] adc_latency, trig_delay;
  logic [7:0] align_anchor, anchor_value;
  logic anchor_auto, anchor_learned;
  logic [2:0] frame_lock, chip_aligned;
  logic [1:0] sample_phase;
  logic [31:0] sample_time;
  raw_beat_t raw;
  trig_t trig;
  logic [2:0] meas_start, meas_done, meas_slip;
  logic [31:0] chip_phase_reg [3];
  logic [7:0] frame_loss_count;

  frontend u_frontend (
    .adc_dco, .adc_fco, .adc_lane, .prf_trigger,
    .adc_spi_sclk, .adc_spi_mosi, .adc_spi_miso, .adc_spi_cs_n,
    .ref_phase_clk, .proc_clk, .proc_rst, .eth_clk, .eth_rst, .adc_rst_req,
    .rb_req(fe_req), .rb_rsp(fe_rsp),
    .adc_latency, .trig_delay, .align_anchor, .anchor_auto, .anchor_learned, .anchor_value,
    .frame_lock_eth(frame_lock), .chip_aligned_eth(chip_aligned),
    .sample_phase, .sample_time, .raw, .trig,
    .meas_start, .meas_done, .meas_slip,
    .chip_phase_reg, .frame_loss_count
  );

  // CONDITIONING
  logic        cond_write, cond_apply, cond_changed;
  logic        sched_write, sched_page;
  logic [6:0]  word_index;
  logic [31:0] word_data;
  cond_beat_t cond;

  cond_bank u_cond (
    .clk(proc_clk), .rst(proc_rst), .rst_element({ELEMENTS{proc_rst}}), .rst_group({(ELEMENTS/3){proc_rst}}),
    .sample_phase, .raw,
    .coef_we(cond_write), .coef_index(word_index), .coef_data(word_data),
    .apply(cond_apply), .applied(cond_changed), .cond
  );

  // GATING, ACCUMULATION AND RECORDS
  page_cfg_t page_cfg [PAGES];
  logic commit, commit_page, trig_enable;
  logic resume;
  logic [31:0] resume_next_seq, resume_recorded;
  logic [7:0] resume_reason;
  cond_beat_t cond_gated;
  gate_beat_t gate;
  routed_beat_t routed;
  drain_word_t drain;
  logic drain_valid, drain_ready;
  logic [5:0] drain_trig_delay;
  logic [1:0] page_in_use;
  logic current_page;
  logic [5:0] pulse_count;
  logic [7:0] table_full_count, no_buffer_count, buffer_states;
  logic [31:0] lines_sent, gaps_sent;

  line_core u_line (
    .clk(proc_clk), .rst(proc_rst), .sample_phase, .sample_time,
    .cond_in(cond), .trig, .trig_enable, .page_cfg,
    .sched_write, .sched_page, .sched_index(word_index), .sched_data(word_data),
    .resume, .resume_next_seq, .resume_recorded, .resume_reason,
    .commit, .commit_page, .cond_changed,
    .meas_start, .meas_done, .meas_slip,
    .cond_out(cond_gated), .gate, .routed,
    .drain, .drain_valid, .drain_ready, .drain_trig_delay,
    .page_in_use, .current_page, .pulse_count, .table_full_count, .no_buffer_count,
    .lines_sent, .gaps_sent, .buffer_states
  );

  // WEIGHTING AND ADDER TREES
  wt_write_t wt_write;
  weighted_beat_t weighted;

  weight_bank u_weight (
    .clk(proc_clk), .rst(proc_rst), .sample_phase,
    .cond(cond_gated), .gate, .weighted,
    .eth_clk, .wt_write
  );

  router_bank u_router (
    .clk(proc_clk), .rst(proc_rst), .weighted, .routed
  );

  // RECORDER LINK
  logic [31:0] recorded_count;
  logic rec_running, rec_idle;

  rec_link u_rec (
    .proc_clk, .proc_rst, .drain, .drain_valid, .drain_ready,
    .rec_eclk_pll, .rec_rst_req, .rec_sclk,
    .rec_lane, .rec_clk,
    .eth_clk, .eth_rst,
    .recorded_count_eth(recorded_count), .rec_running_eth(rec_running), .rec_idle_eth(rec_idle)
  );

  // CALIBRATION SNAPSHOT
  logic snap_arm, snap_source, snap_done, snap_rd_en;
  logic [19:0] snap_offset;
  logic [3:0] snap_rd_elem;
  logic [8:0] snap_rd_addr;
  logic [31:0] snap_rd_data;

  snapshot u_snap (
    .proc_clk, .proc_rst, .raw, .cond, .trig,
    .eth_clk, .eth_rst,
    .arm(snap_arm), .source(snap_source), .offset(snap_offset), .done_eth(snap_done),
    .rd_en(snap_rd_en), .rd_elem(snap_rd_elem), .rd_addr(snap_rd_addr), .rd_data(snap_rd_data)
  );

  // ETHERNET
  logic [47:0] mac_addr;
  logic [31:0] ip_addr;
  logic [15:0] udp_port;
  logic link_active;
  logic [31:0] frame_count [4];
  logic ql_tx_want, ql_tx_go, ql_tx_en, ql_tx_busy;
  logic [7:0] ql_tx_data;

  // The receive clock reaches its input registers and the receive FIFO's
  // write side over a global network; its pad is a dedicated clock input.
  logic eth_rxc_global;

  DCCA u_eth_rxc_global (.CLKI(eth_rxc), .CE(1'b1), .CLKO(eth_rxc_global));

  eth_top u_eth (
    .clk(eth_clk), .rst(eth_rst),
    .eth_rxc(eth_rxc_global), .eth_rx_ctl, .eth_rxd, .eth_txc, .eth_tx_ctl, .eth_txd,
    .eth_mdc, .eth_mdio, .eth_rst_n,
    .mac_addr, .ip_addr, .udp_port,
    .rb_req(eth_req), .rb_rsp(eth_rsp), .link_active, .frame_count,
    .ql_tx_want, .ql_tx_go, .ql_tx_en, .ql_tx_data, .ql_tx_busy
  );

  // QUICK-LOOK
  // The tap only watches the drain FIFO's write port, so the recorded lines
  // are the same with the quick-look on or off. Without it the register
  // window answers DECODE and the transmitter is never asked for.
  if (QUICKLOOK) begin : g_quicklook
    quicklook u_quicklook (
      .proc_clk, .proc_rst, .eth_clk, .eth_rst,
      .tap_valid(drain_valid && drain_ready), .tap_sop(drain.sop), .tap_eop(drain.eop),
      .tap_data(drain.data), .tap_trig_delay(drain_trig_delay),
      .rb_req(ql_req), .rb_rsp(ql_rsp),
      .src_mac(mac_addr), .src_ip(ip_addr), .src_port(udp_port),
      .tx_want(ql_tx_want), .tx_go(ql_tx_go), .tx_en(ql_tx_en), .tx_data(ql_tx_data), .tx_busy(ql_tx_busy)
    );
  end else begin : g_no_quicklook
    /* verilator lint_off UNUSEDSIGNAL */
    logic unused_ports;
    assign unused_ports = ^{ql_req.we, ql_req.addr, ql_req.wdata, drain_trig_delay, ql_tx_go};
    /* verilator lint_on UNUSEDSIGNAL */

    assign ql_tx_want = 1'b0;
    assign ql_tx_en   = 1'b0;
    assign ql_tx_data = '0;
    assign ql_tx_busy = 1'b0;

    always_ff @(posedge eth_clk or posedge eth_rst)
      if (eth_rst) ql_rsp <= '0;
      else         ql_rsp <= '{ack: ql_req.req && !ql_rsp.ack, status: RB_DECODE, rdata: '0};
  end

  // REGISTERS AND CONFIGURATION
  logic proc_running;

  control u_control (
    .eth_clk, .eth_rst, .proc_clk, .proc_rst,
    .eth_req, .eth_rsp, .aux_req, .aux_rsp,
    .fe_req, .fe_rsp, .flash_req, .flash_rsp, .ql_req, .ql_rsp,
    .snap_rd_en, .snap_rd_elem, .snap_rd_addr, .snap_rd_data,
    .wt_write,
    .proc_reset_hold, .rec_reset_hold, .adc_reset_hold,
    .adc_latency, .trig_delay, .align_anchor, .anchor_auto, .anchor_learned, .anchor_value,
    .snap_arm, .snap_source, .snap_offset, .snap_done,
    .mac_addr, .ip_addr, .udp_port,
    .eth_locked, .ref_present, .proc_locked, .rec_locked, .rec_running, .rec_idle,
    .frame_lock, .chip_aligned, .ref_lost_event, .prf_trigger, .recorded_count, .frame_count,
    .proc_running,
    .page_cfg, .cond_write, .sched_write, .sched_page, .word_index, .word_data,
    .commit, .commit_page, .cond_apply, .trig_enable,
    .resume, .resume_next_seq, .resume_recorded, .resume_reason,
    .page_in_use, .current_page,
    .sample_time, .lines_sent, .gaps_sent, .pulse_count, .buffer_states,
    .chip_phase_reg, .frame_loss_count, .table_full_count, .no_buffer_count
  );

  // FLASH
`ifdef SIMULATION
  localparam int KICK_WIDTH = 12;          // 33 us
`else
  localparam int KICK_WIDTH = 26;          // 0.54 s
`endif

  flash_ctrl #(.GOLDEN(GOLDEN), .KICK_WIDTH(KICK_WIDTH)) u_flash (
    .clk(eth_clk), .rst(eth_rst), .rb_req(flash_req), .rb_rsp(flash_rsp),
    .flash_cs_n, .flash_mosi, .flash_miso, .reconfig_n, .supervisor_kick
  );

  // STATUS
  // STATUS LEDS
  // Registered, so that the pads do not pull the status logic towards them.
  always_ff @(posedge eth_clk or posedge eth_rst)
    if (eth_rst) status_led <= '0;
    else         status_led <= {link_active, &chip_aligned, rec_running, proc_running};

endmodule
